Twelfth pass: routing short, port-register spread and scan-input hold
=====================================================================

The clean rebuild at c61c09c (rebuild-12) left three misses at the top: one M6 short beside
``u_slice3``'s pin column, the top's port registers 38.2 ps from their mean against 30, and
flat shift hold at FF 0.2 ps short on ``scan_in[7]`` into its head register. This pass finds
the cause of each, changes the top's flow scripts, and tries the changes on the top from
rebuild-12's placed database before a clean rebuild. The RTL and the slice's flow are
unchanged.

Routing short
-------------

The shorted net's wire, read from rebuild-12's ``5_route.odb``, runs on M6 from the AND2 at
(178.4, 366.9) um east to x = 180.624 um, climbs there to M7, runs north over the slice's edge
and drops back to M6 at y = 375.6 um in the north strip::

    PATH M6  POINT 178428 366928  POINT 180624 366928  TECH_VIA VIA67
    PATH M7  POINT 180624 366928  POINT 180624 375632

``u_slice3``'s west edge is at x = 180.576 um. The M7 track at 180.624 um lies 48 nm inside the
slice, where M7 is free, but the via's M6 pad (27 nm either side) and the M6 wire's end lie
over the slice's M6 pins: the marker spans 180.576 to 180.651 um. The detailed router kept
this via through its last 30 iterations.

The fix keeps M7 out within one M7 pitch (64 nm) of each slice's east and west edges, over the
slice's full height (``flow/scripts/eor_top_route_keepout.tcl``). That removes the two M7
tracks whose vias to M6 reach the slice. M7 wires that cross a slice's north or south edge
are not touched.

Added before global route (top-keepout-1), the keep-out changed the global route of the clock
net from ``clkbuf_1_1_0_core_clk`` to the result gate of pipe 0, 100 um to the north-west. With
the global-route estimate, on the same placed database, the gate's delay at FF read::

    without the keep-out   65.61  319.52 ^ gen_result[0].u_result_gate.u_icg/GCLK
    with the keep-out     129.53  383.01 ^ gen_result[0].u_result_gate.u_icg/GCLK
    tns min -15.34 (without)      tns min -3122.17 (with)

Global route's hold repair then met 540 short endpoints, most of them the scan inputs of the
``res0`` registers, against 123 without the keep-out, and had inserted 151 buffers after 45
minutes when we stopped it. The keep-out now comes before detailed routing instead
(top-keepout-2), so global route and its repair see the stock layers. Detailed routing
then ended with 0 violations after 35 minutes.

Port-register spread
--------------------

Our skew script on rebuild-12 put two groups outside the 30 ps band at the top. Three early
registers stand outside the north strip fence and had been moved by the tree hook's far-sink
steps (``u_epoch_ctrl.message_valid_q`` -38.2 ps, ``req_valid_q[1]`` -36.9 ps, ``req_valid_q[2]``
-31.3 ps at SS). The late group was the north-strip registers of pipes 2 and 3 and the epoch
registers, some 260 of them at +20 to +38 ps. They hang under ``clkbuf_3_6_0``, which stands in
the spine 52 um south of its nine north-strip leaves and also drives three leaves 40 um
further south. The late-leaf step had put its twin at the middle of all twelve, next to the
driver, which gained 2 ps, and refused it.

Three changes in the tree hook and the ECO stage:

* The late-leaf step takes a driver's far leaves north and south of it as two groups. In
  top-keepout-1 the twin of ``clkbuf_3_6_0`` beside its nine north leaves was kept::

    [INFO FLW-0905] eor_top_cts_post.tcl: clkbuf_top_late_1 beside 9 leaves of clknet_3_6_0_core_clk_regs, their port registers 20.7 -> 4.8 ps from the mean

* Port registers outside the fence that end more than 10 ps early get delay buffers ahead of
  their clock pins, and hold is repaired again (45 buffers)::

    [INFO FLW-0990] eor_top_cts_post.tcl: BUFx6f_ASAP7_75t_L ahead of req_valid_q[1]$_SDFF_PN0_, now 0.3 ps
    [INFO FLW-0990] eor_top_cts_post.tcl: BUFx6f_ASAP7_75t_L ahead of req_valid_q[2]$_SDFF_PN0_, now 1.6 ps
    [INFO FLW-0990] eor_top_cts_post.tcl: BUFx12_ASAP7_75t_L ahead of u_epoch_ctrl.message_valid_q$_SDFF_PN0_, now 1.8 ps

* The ECO stage's port-register step ranked its 16 tries before it looked for twins. In
  rebuild-12 every one of them was a faster twin of an LVT cell under the late group, which
  has none, so the step stopped after two swaps. It now ranks only cells with a twin in the
  wanted direction, and no swap may take the furthest register past 28 ps or its value
  before. Its guard also handed the timer a list of escaped names, which matched no cell: in
  top-keepout-2 that stopped the stage with ``STA-0471``, and with a first fix every swap
  under the result registers was refused (top-keepout-3). The names now go in bare.

On the routed database of top-keepout-2 the step started from a much smaller spread::

    [INFO FLW-0933] eor_eco_clock.tcl: 1501 port registers, cost 40802 ps2, furthest 16.9 ps from their mean
    [INFO FLW-0933] eor_eco_clock.tcl: after 9 swaps, cost 2462 ps2, furthest 16.2 ps from their mean

(rebuild-12: 2,013,817 ps2 and 41.6 ps before, 38.1 ps after.)

Scan-input hold
---------------

The flat miss runs from ``scan_in[7]`` through four hold buffers into ``scan_head_q[7]/SI``.
The capture clock reaches the head register through a leaf whose wire spans the far slices'
heads, and read 52 ps of leaf delay at FF after extraction, later than the placement estimate
that the repair worked from with its 10 ps margin. Every cell on the data path was already
RVT, so the ECO stage's swaps could not add delay. The flow's SDC now gives the 16 core scan
inputs a minimum input delay 20 ps below sign-off's (``flow/eor_top/func.sdc``, flow-only
branch), so the repair at the clock-tree stage leaves that much more margin. Sign-off and our
flat timing read the file without that branch.

Trials
------

=============  ==================================================  ===============================
Run            What changed                                        Outcome
=============  ==================================================  ===============================
top-keepout-1  tree hook changes, keep-out before global route     stopped in global route's repair
top-keepout-2  keep-out before detailed routing                    0 violations; ECO stage stopped
top-keepout-3  guard without the stop                              no port swap; stopped
top-keepout-4  guard names fixed                                   whole run: only the stale row
=============  ==================================================  ===============================

Each ran from rebuild-12's ``3_place`` database at 8 threads against rebuild-12's slice, the
later ones from the database of the one before. top-keepout-4 ran the whole sign-off: routing
had 0 shorts and 0 violations and failed only on the pending row for it, which the command
asks to remove once nothing fails under it. Every other check passed, with setup +2.5 ps at SS
on ``res0_data[46]`` to ``scan_out[6]``, hold +1.5 ps at FF and sign-off's port skew at 32.0 ps.
Our own scripts all passed on it. We then removed the routing row (d3dfda3).

Clean rebuild at 28580ff
------------------------

``make signoff NUM_CORES=8`` ran on a fresh clone of 28580ff with an empty build folder and an
empty HOME (rebuild-13, 160 min). While the slice flow ran, the clone was brought forward to
d3dfda3, which removes the routing row from the pending list and adds run records, and changes
no input of the flow. The top's databases through global route and its final netlist and
database are the same bytes as top-keepout-4's, and the slice's netlist the same as
rebuild-12's::

    SIGNOFF PASS eor_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 0, own checks 0, reports 0

Our own scripts on that build::

    FLAT TIMING PASS: 0 checks failed
    PASS  slack/shift/FF/hold: WNS 5.3 ps, TNS 0.0 ps
    PASS  skew/SS/top: 1501 port registers, mean 575.6 ps, farthest -16.1 ps at u_epoch_ctrl.message_valid_q$_SDFF_PN0_/CLK, limit 30
    PASS  skew/FF/top: 1501 port registers, mean 354.7 ps, farthest +12.9 ps at req_data_q[20]$_DFF_P_/CLK, limit 30
    PORT SKEW PASS: 0 checks failed
    SCAN FLUSH PASS: 0 checks failed

===========================  ========================  ========================
Item                         rebuild-12 (c61c09c)      rebuild-13 (28580ff)
===========================  ========================  ========================
slice sign-off               PASS, 27 passed           PASS, 27 passed
top sign-off                 FAIL: routing, 1 short    PASS, 29 passed
top setup SS (sign-off)      +14.6 ps                  +2.5 ps
top hold FF (sign-off)       +1.1 ps                   +1.5 ps
sign-off port skew, top      46.1 ps (limit 47.15)     32.0 ps
top IR drop                  1.67%                     1.63%
flat func setup SS           +14.6 ps                  +2.5 ps
flat func hold FF            +1.1 ps                   +1.5 ps
flat shift hold FF           -0.2 ps                   +5.3 ps
top port registers, SS       -38.2 ps                  -16.1 ps
top port registers, FF       +38.0 ps                  +12.9 ps
hold buffers at global route 395                       123
===========================  ========================  ========================

The pending list holds no row after this build.

Weak points
-----------

* The top's setup margin at SS fell from +14.6 to +2.5 ps. The worst path runs from
  ``res0_data[46]`` to ``scan_out[6]`` in the functional mode, where the scan outputs keep the
  shift mode's 40% of the cycle outside. We did not trace what moved it, and nothing in the
  flow aims at this output path beyond repair's 30 ps setup margin.
* Hold at FF is +1.5 ps at the top in sign-off and in flat timing, on a scan hop inside the
  table writer.
* The ECO stage read -2.9 ps of hold at FF in its guard, on the flow's SDC, which gives the
  scan inputs 20 ps less minimum delay than sign-off. We did not trace which path that was.
* The sign-off command counts the 16 head registers as port registers. In this build the
  furthest of its 1,519 is ``scan_head_q[3]``, 32.0 ps early against the 47.15 ps limit. Our
  skew script leaves the scan ports out, as before.
* The keep-out's effect on global route, a detour of one clock net, was seen but not
  explained. It is now added after global route, where it cannot have that effect.
