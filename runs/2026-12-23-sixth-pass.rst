Sixth pass: third clean rebuild, the slice's tree balanced on routed wires
=========================================================================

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

The pending rows now carry these figures. ``eor_top:electrical`` is removed and
``eor_top:clocks`` is back with the new pins.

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
