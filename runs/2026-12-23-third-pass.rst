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
the cause. The port delays were: the stage read ``5_route.sdc``, in which the input delays count
from ``u_entry_tables.encap_word[103]``, the register that was at the mean arrival when the
tree was built. On the routed tree that register arrives at 310.2 ps while the mean is
332.0 ps, which is where sign-off's reference register sits::

    flow:     519.0000  829.2095 v input external delay
    sign-off:   0.5190    0.8510 v input external delay

The stage now reads the SDC after the SPEF, so ``at_mean_arrival`` picks its register on the
extracted tree (commit aa5cf4d). The hold swaps now look at 500 paths in place of 50; with 50
the stage had left this endpoint's flop alone, while its worst hold (-27.6 ps) lay on input
paths that the flow holds 30 ps harder than sign-off. A new step tries the faster twin of every cell on a failing setup path, the endpoint's clock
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

Sign-off's mean clock arrival at SS is 306.5 ps, 25.8 ps above the abstract run's 280.7 ps. We
take the difference to be the BUFx4 that the SDC's ``set_driving_cell`` puts on the clock port,
which the views leave out on purpose, but did not measure it on its own. A second whole run of
the same database with ``--record`` (slice-signoff-8) also says ``SIGNOFF PASS`` and wrote the
slice's figures to ``runs/signoff.csv``.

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

Top route 5
-----------

top-route-5 is top-route-4 with the wider band (commit b13d0ec), from synthesis at 8 threads.
After the tree the near slices arrive 27.4 ps (slow) and 20.8 ps (fast) after the top's port
registers. At global route there was no overflow, and the flow's estimate was +5.2 ps setup and
+10.2 ps hold. The box of the old marker spot held 63 output buffers and 57 hold buffers, from
106 and 132. Detailed routing converged in 79 minutes::

    7479  1341  1279  64  28  20  20  0

=============================  ===================  ===================
Figure (flow, SS)              top-route-4          top-route-5
=============================  ===================  ===================
Near slices after the top      26.3 ps              27.4 ps
Setup WNS at global route      +11.6 ps             +5.2 ps
Hold WNS at global route       +10.0 ps             +10.2 ps
Global route overflow          0                    0
Routing markers                273, stopped         0
Setup WNS, final report        not reached          +5.2 ps
=============================  ===================  ===================

The final report's drop estimate was 1.39% with the flow's own sources, which are not sign-off's
feed points. Cell area with the slices is 93,522 um2 (77% of the core).

Top sign-off
------------

The whole run of top-route-5 before its ECO stage (top-signoff-2, ``--record``) took 65 minutes
at 9 jobs. It left two real misses, slack (open, under its row) and clocks. Every other check
that had a pending row passed, so equiv, rtl, structure, crossings, ir, electrical and levels
failed on their stale rows, and the verdict is ``SIGNOFF FAIL`` with 20 checks passed::

    SIGNOFF FAIL eor_top (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, ir, clocks, electrical, levels; open: slack

=========================  ==================================  ==================================
Item                       top-signoff-1                       top-signoff-2
=========================  ==================================  ==================================
setup, func SS             -18.1 ps; -58.7 ps at scan_out[15]  met
hold                       -4.2 ps SS, -6.6 ps FF              -0.4 ps FF, 1 of 7863 endpoints
slew, SS                   0.478 ns on 69 pins                 met
clock-pin slew, TT         not a listed miss                   153.5 ps on 4 of 3622 pins
equiv, rtl                 16 slice scan_in pins differ        pass
structure, crossings       fail before the [[allow]] entries   pass
IR drop (limit 2.4%)       3.17% VDD, 2.70% VSS                1.62% VDD, 1.63% VSS
drc, lvs, routing          pass                                pass (0 judged markers)
levels                     slice run not a pass                pass (slice-signoff-7)
bench, mutants, gatesim    pass                                pass
power                      not recorded                        346.1 mW (each slice 83.8 mW)
verdict                    FAIL                                FAIL
=========================  ==================================  ==================================

The hold miss is a scan path at FF::

    fail hold/func/FF: -0.000437 ns (at least 0), req_data_q[245]$_DFF_P_/QN to res2_data[262]$_SDFF_PN0_/SI; 1 of 7863 endpoints miss

The clock-pin slew miss is one leaf of the register tree. ``clkbuf_leaf_87_core_clk_regs``
stands in the spine at (132.8, 338.6) um and drives three request registers of the north strip
80 um away, ``req_valid_q[1]`` 118 um to the south and a dummy load. The top's tree hook has no
leaf split like the slice's, and it needs one before the next run.

The ECO stage that the slice uses now runs at the top too (commit bdda148). On a copy of
top-route-5 it swapped 13 flops to RVT and 2 inverters to LVT::

    worst slack min -3.96
    [INFO FLW-0971] eor_eco.tcl: req_data_q[245]$_DFF_P_ to SDFHx1_ASAP7_75t_R for res2_data[262]$_SDFF_PN0_/SI
    [INFO FLW-0974] eor_eco.tcl: 15 cells swapped
    worst slack min 4.05

Sign-off's slack and electrical checks on the result (``--only slack,electrical``) passed every
item, with setup +5.2 ps and hold +3.9 ps. That database has had no whole run.

Own scripts on top-route-5
--------------------------

These ran on the database before the ECO stage.

- Flat timing (``scripts/flat_timing.py``): func SS setup -30.6 ps (TNS -278.3 ps) from
  ``scan_in[12]`` into ``u_slice3`` and -21.4 ps from ``epoch_in_data`` into
  ``u_epoch_ctrl.message_q``; hold FF -0.4 ps at the endpoint above; shift met. The top's
  budget of 449 ps is missed on the far slices' paths (481.5 ps into ``u_slice1`` requests,
  461.9 and 459.7 ps on ``u_slice1`` and ``u_slice2`` results). The slice's 394 ps hold on all
  four placements. The flat session reads the top's SDC, whose port budgets count from the mean
  arrival over every register, the slices' included, while the top's sign-off counts from the
  top's own registers. The epoch input misses may come from that, and the script has not been
  mended for it.
- Skew at port registers (``scripts/port_skew.py``): at SS the top's port registers lie within
  -30.04 ps of their mean (limit 30), the four slices' port registers up to +73.3 ps from their
  pooled mean, 125.6 ps in all (limit 100), and the two means 19.2 ps apart (limit 40). At FF:
  28.8 ps, +58.9 ps, 100.5 ps and 7.7 ps. The near slices' means are 582.5 and 568.6 ps at SS,
  the far ones' 536.0 and 547.0 ps, because the tree hook brings the near slices only within
  30 ps of the top.
- Scan flush: every chain flushes with no wrong bit; 4 reset-synchronizer flops of the top are
  off the chains, as before.
- SLVT share 0%, channels 11.9 um, pin order (1,548 north pins in order) and the four-state
  reset simulation pass.

Leaf split at the top, tried to global route
--------------------------------------------

We tried the slice's leaf split in the top's tree hook on a copy of top-route-5's placement,
with the leaf buffer itself counted in the gaps and up to three rounds, so that the leaf in the
spine lost both its south register and its three north-strip registers to twins::

    [INFO FLW-0993] eor_top_cts_post.tcl: 1 of 4 registers on clknet_leaf_87_core_clk_regs moved to clkbuf_split_3 across a 118.0 um gap
    [INFO FLW-0993] eor_top_cts_post.tcl: 3 of 3 registers on clknet_leaf_87_core_clk_regs moved to clkbuf_split_6 across a 43.0 um gap
    [INFO FLW-0994] eor_top_cts_post.tcl: 7 leaf nets split

At global route (slow corner, estimated wires) no register clock pin was over 80 ps any longer,
against 130 to 134 ps on the four pins before. But the clock pins of the result gates
(``gen_result[*].u_result_gate.u_icg/CLK``) rose from up to 163 ps to up to 215 ps, since the
twins load the nets above the leaves, and setup fell from +5.2 ps to -32.4 ps at
``epoch_in_data[37]`` into ``u_epoch_ctrl.message_q[37]``. The change was not kept. A split for
the top has to buffer the parent net as well, and the epoch inputs' budget moves with the
registers' mean arrival, which the split shifts.
