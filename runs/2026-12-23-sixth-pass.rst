Sixth pass: third clean rebuild, a twin leaf at the top, a balanced slice tree tried
====================================================================================

The fifth pass left the top one data pin over the slew limit and raised the tree hook's repair
margin for slew from 20% to 30% without a whole run. This pass rebuilt everything from a clean
clone of f281af0, which holds that margin, and then took up the two clock misses that the
rebuild showed.

Clean rebuild at f281af0
------------------------

``make signoff NUM_CORES=8`` ran on a fresh clone with an empty build folder and an empty HOME.
It took 161 min, with global-route trials running beside it, and ended with exit code 2::

    SIGNOFF PASS eor_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL eor_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 2, own checks 2

The slice flow is the same as at 6fe424d, and the slice came out with the same figures as
before. The top's global route matched top-slewmargin-1 to the picosecond (setup -0.83 ps on
``scan_out[6]``, hold +4.9 ps), and the router went from 7133 violations to 0 in 56 min.

The 30% margin closed the data slew. The electrical check failed only on the pending row that
the fifth pass left::

    electrical pass slew/func/SS 0 pins over; worst _14877_/A 0.2986 ns (at most 0.32)
    electrical fail pending/* nothing fails under the pending row eor_top:electrical: remove the row

The clocks check found a new miss::

    clocks fail slew/func/TT 68.904 ps (at most 60), u_apb_reset_sync.stage1_q$_DFF_PN0_/CLK; 2 of 3622 pins over

Both flops of the APB reset synchronizer stand 85 and 86 um from the only leaf of their tree.
The hook's far-sink move had already logged that it found no nearer leaf::

    [WARNING FLW-0993] eor_top_cts_post.tcl: u_apb_reset_sync.stage1_q$_DFF_PN0_ is 86 um from its leaf, none nearer
    [WARNING FLW-0993] eor_top_cts_post.tcl: u_apb_reset_sync.rst_out_n$_DFF_PN0_ is 85 um from its leaf, none nearer

The same two pins read 52.0 ps in top-signoff-4. The extra repair buffers of the 30% margin
changed the route of that leaf net, and the global-route estimate of the rebuild already put
the pins at 68.6 ps at the slow corner.

=========================  ========================  ========================
Item                       top-signoff-4 (6fe424d)   top-signoff-5 (f281af0)
=========================  ========================  ========================
setup, func SS             +10.8 ps                  +3.6 ps
hold, func SS / FF         +31.6 ps / +3.3 ps        +21.7 ps / +4.5 ps
worst data slew, SS        321.9 ps (1 pin over)     298.6 ps (0 over)
clock-pin slew, TT         52.0 ps                   68.9 ps (2 pins over)
IR drop                    1.63%                     1.63%
power                      346.0 mW                  346.1 mW
drc, lvs, routing          pass                      pass
verdict                    FAIL                      FAIL
=========================  ========================  ========================

The worst setup path at SS is now ``result_run_q`` to ``res1_data[6]``, with 3.6 ps to spare.

Our own scripts on that build:

- Flat timing met in both modes at both corners (func setup +4.6 ps SS and +199.4 ps FF, hold
  +12.5 ps SS and +4.5 ps FF). The top's share of the far slices' budgets grew, to 482.3 ps
  into ``u_slice1`` requests (``req_data_q[83]`` to ``u_slice1/req_data[19]``), 457.3 ps into
  ``u_slice2`` requests and 451.8 and 451.2 ps on their results, against 449. The slice's share
  is at most 347.9 ps against 394.
- Skew at port registers: the top's port registers lie within +29.3 ps of their mean at SS.
  The slices' means lie 536.7 to 574.4 ps, and each slice's own port registers lie -29.8 to
  +49.3 ps about its mean, so the pooled slice level reaches +66.7 ps and the whole set 117.3 ps
  at SS, against 30 and 100.
- Scan flush, SLVT share, channels, pin order and the four-state reset simulation gave the
  same results as in the fifth pass. The 4 reset-synchronizer flops of the top are still off
  the chains.

The pending rows took these figures. ``eor_top:electrical`` was removed, and
``eor_top:clocks`` came back with the new pins and left again once top-signoff-6 passed.

A twin leaf for sinks with no leaf near
---------------------------------------

The hook's far-sink move only reconnects a sink to another leaf of its own tree within 30 um.
The APB clock has no such leaf near the reset synchronizer, so the hook now puts a twin of the
sinks' leaf buffer beside them, fed from the leaf's own input net, and keeps it only where no
arrival moves by 30 ps or more at the slow corner. This adds one cell and one detailed
placement after repair. top-twin-1 ran the tree and global route again on the rebuild's
placement, at 4 threads::

    [INFO FLW-0918] eor_top_cts_post.tcl: clkbuf_top_twin_0 beside 2 sinks of clknet_leaf_15_apb_pclk, arrival 247.7 -> 253.7 ps slow

=====================================  ====================  ====================
At global route, slow corner           rebuild at f281af0    top-twin-1
=====================================  ====================  ====================
``u_apb_reset_sync`` clock-pin slew    68.6 ps               14.2 ps
worst other register clock-pin slew    40.0 ps               40.0 ps
setup WNS                              -0.83 ps              -0.83 ps
hold WNS                               +4.93 ps              +4.93 ps
=====================================  ====================  ====================

top-twin-1 was then routed at 8 threads (router 7106 1202 1169 104 13 6 5 5 0 in 37 min),
passed the ECO stage (10 swaps) and finish, and was run whole as top-signoff-6, against the
rebuild's slice and its passing run. Its first whole run was stopped: the GDS merge of the trial
folder had resolved the slice's LEF by a path relative to the rebuild's build folder, did not
find it, and placed the two mirrored slices one slice width west, which LVS caught. With the
path resolved, the merge matched the rebuild's, and the run said::

    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=========================  ========================  ========================
Item                       top-signoff-5 (f281af0)   top-signoff-6 (c6e8471)
=========================  ========================  ========================
setup, func SS             +3.6 ps                   +2.8 ps
hold, func SS / FF         +21.7 ps / +4.5 ps        +21.7 ps / +4.7 ps
worst data slew            298.6 ps SS               309.3 ps FF
clock-pin slew, TT         68.9 ps (2 pins over)     35.5 ps
IR drop                    1.63%                     1.63%
power                      346.1 mW                  346.1 mW
verdict                    FAIL                      PASS
=========================  ========================  ========================

This is not a clean build. The top ran its tree stage and everything after it again, from the
clean rebuild's placement, with the hook of c6e8471; the stages before the tree and the slice
are the rebuild's own.

The slice's clock tree balanced on routed wires
-----------------------------------------------

Each slice's own port registers spread over 79 ps at SS in the last two clean rebuilds, against the 30
ps about its mean that the plan gives each level. We read the slice's tree at global route in
the rebuild (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, slow corner, the 712
registers on the slice's data ports). They lay from 300.7 to 397.3 ps, mean 338.1 ps, and the
late ones were all the write buffers' registers behind their load gates (adjacency buffer mean
379.2 ps, encap buffer 369.4 ps), while the ungated intake and the result registers sat near
320 ps. Over the whole slice the clock-gate groups' means ran from 319 to 390 ps.

The builder had balanced those gates to within a few picoseconds, on its own estimate of
straight M5 wires. The level-one net ``clknet_1_1__leaf_core_clk`` drives two buffers 21 and 31
um east of it across the interface macro, 37 um of half-perimeter, and the builder saw
10.75 fF on it. Its global route leaves the macro's west side, climbs round the macro's north
end to y = 135 um and comes back down, and carries 25.4 fF. The stage behind it grew from 35.5
to 81.7 ps, and every gate east of the macro (both write buffers, the word gate, the adjacency
read gates) came out 40 to 70 ps late.

Four trials ran the tree and global route again on the rebuild's placement, at 4 threads:

- slice-bal-1: the hook measures every clock pin once at global route and adds each pin's
  difference from the placement estimate to every later estimate, so that its SRAM feed and
  clock-gate trims balance the routed tree. A late gate may also lose the builder's delay
  buffers above it. Four were removed. The port registers came to 303.2 to 370.3 ps, but the
  ungated register tree, which the trims did not cover, now reached 370 ps: its level-one net
  drives 15 leaves across the slice (63 fF), and in this route its far leaves came 121 ps
  behind the driver instead of 67.
- slice-bal-2: as slice-bal-1, with the builder told to place a buffer every 50 um
  (``-distance_between_buffers 50 -branching_point_buffers_distance 25``), so that no tree wire
  is long enough for its route to matter this much. The hook put every gate within -7.6 to
  +9.0 ps of the mean, and at global route the gates' means lay within 330 to 345 ps (one at
  363 ps), but the ungated tree's mean sat at 360.5 ps.
- slice-bal-3: the ungated tree joins the branches that the hook trims or relieves of delay
  buffers. One delay buffer came off its root. Two leaves of intake registers (13 and 9) were
  then some 40 ps early.
- slice-bal-4: each leaf more than 15 ps early gets trims of its own.

======================================  ============  ============  ============  ============  ============
At global route, slow corner            rebuild       slice-bal-1   slice-bal-2   slice-bal-3   slice-bal-4
======================================  ============  ============  ============  ============  ============
port registers, range                   300.7-397.3   303.2-370.3   323.9-382.7   301.1-359.7   325.5-355.9
port registers about their mean         -37.4/+59.2   -25.3/+41.8   -20.1/+38.7   -41.0/+17.6   -15.0/+15.4
setup WNS                               -45.1 ps      -5.8 ps       +24.8 ps      +29.3 ps      +28.9 ps
hold WNS                                -4.7 ps       -5.5 ps       -6.7 ps       -7.4 ps       -1.1 ps
======================================  ============  ============  ============  ============  ============

The setup miss at global route in the rebuild (-45.1 ps, the interface buffer's gate enable)
is the same skew seen from the data side, and it went with the skew. Commit a755c9b took
slice-bal-4's hook and builder settings into the flow.

slice-bal-4 was then routed at 8 threads and run whole (slice-bal-4-route). On extracted wires
its port registers lay -21.6 to +11.2 ps about their mean at SS (-34.3 to +53.1 ps in the
rebuild's slice, read the same way), and sign-off's own port skew read 16.0 ps. It failed on
electrical alone::

    fail slew/func/SS: 2 pins over; worst u_entry_tables.interface_bypass_codeword[69]$_DFF_P_/D 0.3612 ns (at most 0.32), u_entry_tables.interface_bypass_codeword[71]$_DFF_P_/D 0.3533 ns (at most 0.32)

Those two nets left global route at 463 and 404 ps of estimated slew, behind a BUFx2 that
drives 34.9 fF, although the slew repair of that stage had reported none left. Hold repair
comes after it there and adds buffers and moves cells. The rebuild's own slice left the same
stage with 382 ps on another bit of that bus, and its whole run passed electrical. Commit
a755c9b also set the slice's slew margin to 30%, as in the top's tree hook. slice-bal-5 ran the
whole slice flow again from the rebuild's floorplan with that margin and the balanced tree:

=====================================  ====================  ====================
At global route, slow corner           slice-bal-4           slice-bal-5
=====================================  ====================  ====================
port registers about their mean        -15.0/+15.4 ps        -16.3/+15.4 ps
worst estimated input slew             463.4 ps              293.3 ps
setup WNS                              +28.9 ps              +25.9 ps
hold WNS                               -1.1 ps               +1.7 ps
=====================================  ====================  ====================

slice-bal-5 was routed at 8 threads (router 5490 979 649 36 10 10 0), passed the ECO stage (9
swaps) and was run whole (slice-bal-5-route). Electrical passed, at most 320 ps everywhere, but
slack failed by a tenth of a picosecond::

    fail hold/func/FF: -0.000107 ns (at least 0), taken_7$_DFF_P_/QN to taken_8$_DFF_P_/D; 1 of 6057 endpoints miss, by 0.000107 ns in all
    SIGNOFF FAIL eor_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The ECO stage's own view of hold ended at +2.88 ps, so it did not see that miss. Sign-off's
own port skew read 23.2 ps at SS and 29.8 ps at FF (41.7 ps at SS in slice-signoff-7), setup
+8.2 ps at SS, hold +16.3 ps at SS, IR 0.42%.

Since HEAD must stay the flow that passes, the balanced tree and the 30% slew margin were taken
back out of the slice's flow in the commit after a755c9b, which holds them. They come back with
a fix for that hold path.

Own checks on the passing pair
------------------------------

Our own scripts ran on top-twin-1-route with the rebuild's slice, the pair that passed at both
levels:

- Flat timing met in both modes at both corners (func setup +3.7 ps SS and +202.5 ps FF, hold
  +12.5 ps SS and +4.7 ps FF). The top's share of the far slices' paths still misses 449 ps at
  SS: 481.5 ps into ``u_slice1`` requests, 460.7 ps into ``u_slice2`` requests, 458.9 and
  450.3 ps on their results. The slice's share is at most 347.9 ps.
- Skew at port registers: top within +29.8 ps of its mean at SS, slices up to +70.9 ps from
  their pooled mean, 122.5 ps in all (99.3 ps at FF).

The same skew script on the top of top-twin-1-route with slice-bal-5's netlist and parasitics in
each slice (a mixed estimate, since the top's tree was built for the older slice's views) read
91.0 ps in all at SS and FF, but the pooled slice level still missed by -44.6 ps at SS and
+52.4 ps at FF. The slices' means spread over 44 ps at SS (540.7 to 584.2 ps), with the near
pair late, and that part belongs to the top's tree.

What was not done
-----------------

- No clean build includes c6e8471. top-signoff-6 ran the top's tree stage onward at 8 threads
  on the rebuild's placement, while its tree and global route were made at 4 threads.
- The top's flow still does not constrain its share of the far slices' budgets.
- The hold path of slice-bal-5 was not fixed, and the balanced tree was not run at the top.
