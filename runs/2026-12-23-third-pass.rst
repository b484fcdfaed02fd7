Third pass: slice ECO against the routed mean, top strip band
==============================================================

This pass promoted slice-route-6 to the main slice build, found why the ECO stage had not
seen its last setup miss, and took the top through routing again. Commits aa5cf4d to the one
that adds this record.

Slice route 6 and the ECO stage
-------------------------------

slice-route-6 is the slice flow at commit c16033a (the fixed clock-leaf split), routed with 0
violations. Its ``--only clocks,slack`` run (slice-signoff-5) passed every clock item and left
setup -9.8 ps at SS (``tw_table[1]`` into the gate enable of the interface buffer) and hold
-2.5 ps at FF (``ttl_6[5]`` to ``tc_4[2]/SI``). The ECO stage had reported +12.0 ps at that
setup endpoint.

Reading sign-off's own SPEF into the flow's timer gave the same +12.0 ps, so the wires were not
the cause. The port delay was: the stage read ``5_route.sdc``, in which the input delays count
from ``u_entry_tables.encap_word[103]``, the register that was at the mean arrival when the
tree was built. On the routed tree that register arrives at 310.2 ps while the mean is
332.0 ps, which is where sign-off's reference register sits::

    flow:     519.0000  829.2095 v input external delay
    sign-off:   0.5190    0.8510 v input external delay

The stage now reads the SDC after the SPEF, so ``at_mean_arrival`` picks its register on the
extracted tree (commit aa5cf4d). The hold swaps now look at 500 paths in place of 50; with 50
the stage had left this endpoint's flop alone, while its worst hold (-27.6 ps) lay on input
paths that the flow holds 30 ps harder than sign-off. A
new step tries the faster twin of every cell on a failing setup path, the endpoint's clock
gate included, and keeps it only where no endpoint's hold gets worse (input paths counted at
sign-off's minimum delay). The clock gate's LVT twin has a setup time about 16 ps shorter at
SS than the RVT one::

    worst slack max -8.62        (before the swaps, SDC read after the SPEF)
    worst slack min -8.63
    [INFO FLW-0971] eor_eco.tcl: ttl_6[5]$_DFF_P_ to SDFHx1_ASAP7_75t_R for tc_4[2]$_DFF_P_/SI
    [INFO FLW-0977] eor_eco.tcl: u_entry_tables.u_interface_buffer.u_load_gate.u_icg to ICGx1_ASAP7_75t_L for u_entry_tables.u_interface_buffer.u_load_gate.u_icg/ENA
    [INFO FLW-0974] eor_eco.tcl: 105 cells swapped
    worst slack max 14.95
    worst slack min -7.76        (flow view: input paths at a minimum delay of -30 ps)

The views written afterwards give an insertion delay of 280.7 ps slow, 182.7 ps fast and
217.8 ps typical (281.3, 182.9 and 218.2 ps before the swaps).

The whole run of the result (slice-signoff-7) says ``SIGNOFF PASS``: every one of its checks
passed, and levels, goals and faults had nothing to judge. An earlier whole run of the same
database (slice-signoff-6) was stopped once slack and clocks had passed, since the two pending
rows under them would have failed it.

=========================  ====================  ====================
Item                       slice-signoff-5       slice-signoff-7
=========================  ====================  ====================
setup, func SS             -9.8 ps               +14.5 ps
hold, func SS              not recorded          +8.2 ps
hold, func FF              -2.5 ps               +4.5 ps
clock items                pass                  pass (clock-pin slew 41.6 ps, port skew 41.7 ps)
IR drop                    not run               0.38% (2.64 mV)
power                      not run               83.8 mW
drc, lvs, routing          not run               pass, 0 router violations
verdict                    PARTIAL (--only)      PASS
=========================  ====================  ====================

Sign-off's mean clock arrival at SS is 306.5 ps, 25.8 ps above the abstract run's 280.7 ps,
because sign-off's SDC drives the clock port through the BUFx4 of ``set_driving_cell``, which
the views leave out on purpose.

Top power grid over the strips
------------------------------

The top's M7 VDD and VSS pairs now belong to the slices' macro grid, one pair astride each
slice's centre line at a 10.8 um pitch, and the spine and strips keep single straps of
alternate rails. On the floorplan database with the slices' current, the drop is 1.65% VDD and
1.66% VSS, against 1.64% and 1.67% with pairs everywhere.

Top route 4
-----------

top-route-4 is top-route-3 with that grid, the slice views above and a tree hook that adds up
to four delay cells where one was allowed before. After the tree the near slices arrive
26.3 ps (slow) after the top's port registers, in place of 48.2 ps::

    [INFO FLW-0989] eor_top_cts_post.tcl: repaired, u_slice0 26.3 ps slow, 21.1 ps fast from the top's port registers
    [INFO FLW-0989] eor_top_cts_post.tcl: repaired, u_slice3 23.0 ps slow, 18.6 ps fast from the top's port registers

Global routing had no overflow, and the flow's estimate was +11.6 ps setup and +10.0 ps hold.
Detailed routing went 8252, 1765, 1944, 587, 418, 389, 299, 273 markers, the same course as
top-route-3, and we stopped it. 374 of the 389 markers of iteration 5 lay in x 90 to 100 um,
y 390 to 395 um, all on M2 to M5, with no M7 pair above them any longer. So the pairs were not
the cause.

That spot is in the band between the fence of the port registers and the north pins, which
was 3.24 um tall. Every cell on the way to a north pin that is not a register lands there: the
output buffers, the result inverters (the scan flop has only QN) and chains of up to eight hold
buffers on each request input. A 9 x 9 um box at the spot held 530 cells (132 hold buffers, 106
output buffers, 223 inverters, 38 registers). The band is now 6.48 um (commit b13d0ec).

TOP_ROUTE_5
