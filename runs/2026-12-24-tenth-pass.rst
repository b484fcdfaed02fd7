Tenth pass: reset synchronizers on the scan chains, and a top head flop on each core chain
=========================================================================================

The seventh clean rebuild (fe64c56) passed the whole sign-off run at both levels and every own
script but one: scan flush found the 4 flops of the top's two reset synchronizers off the
chains. No ASAP7 scan flop has an asynchronous reset, so the swap step had left them as
``DFFASRHQNx1``.

Scan mux on the reset synchronizers
-----------------------------------

The top's stitch step now gives each of the 4 flops an ``AO22x1`` at D, with ``scan_en`` and
its inverse on the select legs, and ORs ``scan_en`` into their reset. Each synchronizer gets one
inverter and one OR gate, placed at its flops after global placement. With ``scan_en`` low both
cells pass the functional signal, which is how equivalence and the functional SDC see them. In
shift the reset is held off and the flops shift like the others. The first stage is stitched
straight into the second, as for every synchronizer.

Before the flow ran, the 4 muxes were put into rebuild-7's final database by the same code and
checked with the sign-off command alone (``--only``): structure, equivalence, crossings, rtl,
gatesim, constrained and exceptions all passed. In shift the reset ports now reach no timing
endpoint, and the exceptions on them still match paths in func.

top-scanmux-1: a perturbed top
------------------------------

The top ran from rebuild-7's ``3_2_place_iop`` database with the new stitch step (same slice,
same thread count). Global placement is unchanged up to the stitch, but the chains changed by
one unit in several runs, and from there the tree and routes differ. The whole sign-off run
passed 26 checks. DRC and LVS could not run, because the trial's finish stage wrote no GDS, and
record failed on 1,376 excepted endpoints against the recorded 1,380 (the 4 RESETN pins that
scan_en now holds off in shift). Flat timing failed::

    FAIL  slack/func/SS/setup: WNS -23.1 ps, TNS -33.5 ps
    FAIL  slack/func/FF/hold: WNS -6.1 ps, TNS -30.3 ps

The setup miss runs from ``scan_in[14]`` straight into ``u_slice3``, to the first flop of its
chain 2 (``u_entry_tables.u_encap_buffer.address[2]``)::

     377.00 1002.04 ^ input external delay
      ...   (four BUFx12f repeaters up the spine, some 370 um)
      37.10 1198.98 ^ u_slice3/hold6819/A (BUFx2_ASAP7_75t_R)
      ...   (four hold buffers inside the slice)
       0.28 1453.68 ^ u_slice3/u_entry_tables.u_encap_buffer.address[2]$_DFF_P_/SI
     547.42 1490.42   clock network delay (propagated)
             -23.14   slack (VIOLATED)

The top's part is 197 ps and the slice's 255 ps, each well inside its budget, but this path
has no top register: the port's 377 ps, the long wire and the slice's hold buffers add up
in one cycle, and the capture flop is 46 ps ahead of the slice's mean. Sign-off read the same
path at +22.0 ps through the slice's views, 45 ps looser than flat timing (rebuild-7: +47.9 ps
against +3.7 ps). The top's ECO guard keeps 40 ps for this, but here it started at 12.1 ps after
the port-register step, which had made the top's trunk buffers RVT and moved the top's mean
19 ps later at SS (575.8 to 594.8 ps), and the input budget counts from that mean.

The hold miss is again a slice result register into the top's ``res0`` register
(``u_slice0/res_data[117]``), +7.4 ps through the views and -6.1 ps flat.

Scan flush also failed on this build, because its trace did not follow the APB synchronizer's
mux through a hold buffer (``hold11300``) that repair had put before D. That was the script's
fault, and the trace now follows buffers and inverters there.

The clean rebuild of this commit that had been started (rebuild-8) was stopped, since its flow
was the trial's.

Fix: one top flop ahead of each slice chain
-------------------------------------------

Each core chain now starts with one top flop, the unit of its run nearest the slice's scan_in
pin. The long wire from the south edge then ends on a top register, which the top times alone,
and the top flop reaches the slice within the boundary budgets. The rest of the run still
follows the slice chain, so the ``scan_out[15]`` miss of top-route-2 does not come back.

top-scanhead-1 ran the top again from ``3_2_place_iop``, as the flow does.

=========================  ========================  ========================
Item                       top-scanmux-1             top-scanhead-1
=========================  ========================  ========================
ECO scan-port guard, SS    12.1 ps before            288.1 ps before
flat setup SS (func)       -23.1 ps                  +2.5 ps
flat hold FF (func)        -6.1 ps                   +2.4 ps
flat hold SS (func)        +13.3 ps                  +13.2 ps
top share of budget, SS    at most 390.4 ps          at most 391.9 ps of 449
slice share, SS            at most 358.0 ps          at most 352.4 ps of 394
top port registers         -26.1 / -29.1 ps          +27.6 / +26.8 ps (SS / FF)
pooled slices              -25.7 / +19.3 ps          -26.2 / +22.4 ps
means apart                -1.4 / -9.6 ps            +4.4 / +7.6 ps
sign-off setup SS          +22.0 ps                  +2.5 ps
sign-off hold              +7.4 ps                   +8.6 ps
scan flush                 APB chain unread          PASS, 17 chains
=========================  ========================  ========================

On top-scanhead-1 the sign-off command ran size, placement, routing, slack, clocks,
electrical, constrained and exceptions (``--only``, all passed) and renewed the top's recorded
figures with them. Its worst setup path is now inside the core (``u_core_regs.addr_q[4]`` to
``chan_rdata[5]``, +2.5 ps at SS). Flat timing, the skew script and scan flush passed. The other
own checks and the rest of the sign-off run were left to the clean rebuild.

Clean rebuild at 724893d, and the change withdrawn
--------------------------------------------------

``make signoff NUM_CORES=8`` ran on a fresh clone of 724893d with an empty build folder and an
empty HOME (rebuild-9, 146 min). The slice's views, netlist and SPEF are the same as the
seventh rebuild's (only the SPEF's date differs), and the top's databases through global
routing are the same bytes as top-scanhead-1's. The ECO stage made the same 102 swaps::

    SIGNOFF PASS eor_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL eor_top (not signed off): 27 passed; failed: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 2, own checks 2, reports 0

    FAIL  equiv        5 of 6 items passed, 276 s
            fail macros: 16 of 936 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed, 1647 s
            error registers: 8 of 3665 registers' next states are undecided, with differences elsewhere: u_table_writer.tw_data[0], ...
            fail macros: 16 of 936 macro inputs differ from the RTL: u_slice3/scan_in[0], ...

The RTL ties each slice's ``scan_in`` pins to the top's ``scan_in`` ports. Equivalence holds
``scan_en`` low and compares every input of a hardened block, so the 16 pins that the head
flops now drive differ from the RTL, although the slice ignores them in functional mode. The
sign-off command lists only ports as rewired by insertion (a trial with ``u_slice*/scan_in*``
in ``[[inserted]] ports`` was refused: it "matches no port of the final netlist"). The old
stitch step kept the slice's ``scan_in`` on its RTL connection for this reason, and we had
missed it.

Our own scripts on that build: flat timing PASS (func setup +2.5 ps SS, hold +2.4 ps FF),
skew PASS, SLVT share, channels, pin order and the reset simulation PASS. Scan flush failed in
the build, because its script at 724893d lacked the trace fix. With the fix of c12742b it was
run again on the same netlists and passed on all 17 top chains and the 4 slice chains, with no
flop off the chains.

A top that passes both sign-off and our scripts therefore needs the scan mux without the head
flop, and top-scanmux-1 shows that this top misses flat timing by 23.1 ps at SS on the
port-to-slice scan path. That path is in the RTL, so its fix is an RTL change: a register
between each ``scan_in`` port and its slice, in the top's RTL, with the stitch step keeping it
as the chain's head. That needs its own rebuild and was not started in this pass.

The three commits were reverted (97103cd), so the flow, our scripts and the recorded sign-off
figures are again those of the seventh clean rebuild at fe64c56, whose results stand. The
scan-flush miss stays in the pending list with its figure from that build.

=========================  ========================  ========================  ========================
Item                       rebuild-7 (fe64c56)       top-scanmux-1             rebuild-9 (724893d)
=========================  ========================  ========================  ========================
top sign-off               PASS                      26 passed (no GDS)        FAIL: equiv, rtl
flat setup SS / hold FF    +1.6 / +2.4 ps            -23.1 / -6.1 ps           +2.5 / +2.4 ps
top port registers, SS     -28.4 ps                  -26.1 ps                  +27.6 ps
scan flush                 4 flops off the chains    (script fault)            PASS with the fix
=========================  ========================  ========================  ========================
