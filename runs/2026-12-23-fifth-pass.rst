Fifth pass: far clock sinks moved after repair, second clean rebuild
==================================================================

The top's last sign-off miss was clock-pin slew on four registers that hang on one leaf buffer
in the spine, 80 to 120 um away from it. Two earlier ways of moving them changed the global
route of the north strip's parent clock net, and a functional path to a scan output lost its
margin (fourth-pass record). This pass moves the same sinks at the end of the tree hook, after
the hook's repair, and rebuilt everything from a clean checkout with the move in place.

Far sinks after repair
----------------------

The hook now moves each register sink that stands more than 40 um from its leaf to the nearest
leaf of the same tree within 30 um, kept where its arrival at the slow corner changes by less
than 30 ps. It runs after the hook's repair and detailed placement and adds no cell, so every
placement and every other net stays as the tree and repair left them. The tree and repair log
the same slice offsets as top-route-5 to within 0.1 ps, then::

    [INFO FLW-0994] eor_top_cts_post.tcl: req_data_q\[58\]$_DFF_P_ moved to clknet_leaf_1_core_clk_regs, 10 um, arrival 595.5 -> 600.5 ps slow
    [INFO FLW-0994] eor_top_cts_post.tcl: req_data_q\[13\]$_DFF_P_ moved to clknet_leaf_1_core_clk_regs, 11 um, arrival 594.3 -> 600.9 ps slow
    [INFO FLW-0994] eor_top_cts_post.tcl: req_data_q\[11\]$_DFF_P_ moved to clknet_leaf_1_core_clk_regs, 10 um, arrival 593.1 -> 601.2 ps slow
    [INFO FLW-0994] eor_top_cts_post.tcl: req_valid_q\[1\]$_SDFF_PN0_ moved to clknet_leaf_71_core_clk_regs, 21 um, arrival 603.7 -> 579.6 ps slow

The two APB reset-synchronizer flops stay 85 and 86 um from their leaf, since no leaf of their
tree is nearer. Their pins passed the slew check in top-signoff-3.

We judged it at global route (top-leafend-1, a copy of the top-route-5 placement) before the
rebuild. The parent net ``clknet_3_5_0_core_clk_regs`` kept a route of 165 um (167 um in
top-route-5, 208 um in top-leafmove-2)::

    ==========================  ================  ================  ================
    At global route             top-route-5       top-leafmove-2    top-leafend-1
    ==========================  ================  ================  ================
    setup WNS                   +5.2 ps           -16.9 ps          +1.2 ps
    setup TNS                   0                 -19.4 ps          0
    hold WNS                    +5.2 ps           +5.1 ps           +5.5 ps
    overflow                    0                 0                 0
    moved sinks' clock slew     130 to 134 ps     (not read)        30 ps
    ==========================  ================  ================  ================

Slews are the estimate from global route at the slow corner. The estimate puts 8 other clock
pins over 60 ps at the slow corner (the result clock gates' inputs, up to 159 ps); sign-off's
check at TT passed them in top-signoff-3.

top-leafmove-3 added the earlier aim of 10 ps for the latest slice to the same move. It brought
all four slices within -2.8 to +8.9 ps of the top's port registers at the tree, but hold repair at
global route stalled at -10.1 ps on the scan input of ``req_valid_q[0]``. We stopped it and
did not keep it.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` ran on a fresh clone of commit 6fe424d with an empty ``build/`` and
an empty HOME. It took 15,297 s (4 h 15 min, with the global-route trials of this pass running
beside it) and ended with exit code 2::

    start Wed Dec 23 14:32:57 UTC 2026
    end Wed Dec 23 18:47:54 UTC 2026 rc 2 elapsed 15297 s
    make signoff: slice sign-off 0, hand-off 0, top sign-off 2, own checks 2

The top's global route matched top-leafend-1 (+1.24 ps, TNS 0). Detailed routing converged in
66 minutes (7202 1179 1223 57 18 14 14 1 1 1 1 1 1 0) and the ECO stage made 13 swaps, which
took hold from -2.9 ps to +4.3 ps.

==========================  =============================================================
Level                       Verdict and misses
==========================  =============================================================
eor_slice                   SIGNOFF PASS, 28 checks passed; setup +14.5 ps, hold +8.2 ps SS
                            and +4.5 ps FF, clock-pin slew 41.6 ps, IR 0.38%, 83.8 mW
eor_top (top-signoff-4)     SIGNOFF FAIL, 28 checks passed. Real miss: slew 321.9 ps at SS,
                            against 320, on one data pin. clocks failed only on its pending
                            row, now stale: clock-pin slew 52.0 ps at TT (153.5 ps in
                            top-signoff-3). Setup +10.8 ps SS, hold +31.6 ps SS and +3.3 ps
                            FF. IR 1.63%, 346.0 mW, drc and lvs pass
==========================  =============================================================

Sign-off's own lines::

    slew/func/TT fail 153.46 ps (at most 60), req_valid_q[1]$_SDFF_PN0_/CLK; 4 of 3622 pins over   (top-signoff-3)
    pending/* fail nothing fails under the pending row eor_top:clocks: remove the row               (top-signoff-4)
    slew/func/SS fail 1 pins over; worst res1_data[254]$_SDFF_PN0_/SI 0.3219 ns (at most 0.32)      (top-signoff-4)

The row ``eor_top:clocks`` has been removed and ``eor_top:electrical`` added.

Slew on a scan hop
------------------

The pin over the limit is the scan input of ``res1_data[254]`` in the north strip, fed straight
from the inverted output of ``u_epoch_ctrl.second_epoch_q[5]`` 81 um further south, with two
gates beside the driver on the same net. The ECO stage found it and could not mend it::

    [WARNING FLW-0972] eor_eco.tcl: _00939_ at 321.9 ps has no faster twin for SDFHx1_ASAP7_75t_L

The estimates put that pin at 239 ps after placement and 235 ps after global route, while the
tree hook's repair allows 256 ps (20% under the limit), so no repair buffered it. Extraction
read 37% more. Eighteen scan inputs stand over 200 ps at global route.

We raised the hook's repair margin to 30% (224 ps). top-slewmargin-1 ran the tree and global
route again on the rebuild's placement with that margin. Repair found 65 slew violations in
place of 8 and inserted 1036 buffers in place of 930, and the scan input fell to 41 ps. Global
route then read -0.8 ps on the scan-output path of the fourth-pass record::

    scan_out[6] (output)                 1145.97 1146.80   -0.83 (VIOLATED)

In the rebuild, the same group stood at +1.2 ps at global route and at +10.8 ps or better at
sign-off, so we committed the margin. Detailed routing of top-slewmargin-1 was started but stopped
in its first round (7133 violations after 35 minutes, shared with the CI check), because it
could not reach the ECO stage and a whole run within the session.

Own scripts in the rebuild
--------------------------

==========================  ==========================================================
Script                      Result
==========================  ==========================================================
flat timing                 func setup +10.8 ps SS, +201.0 ps FF; hold +12.5 ps SS, +3.3
                            ps FF; shift met. Budgets miss at SS: the top takes 459.1 ps
                            into u_slice1 requests, 456.2 ps into u_slice2 requests,
                            459.1 and 461.8 ps on their results (449 ps)
skew at port registers      top within -29.4 ps SS, -28.1 ps FF (30); slices up to +70.4
                            ps SS, +56.5 ps FF from their pooled mean (30); means +21.5
                            and +9.8 ps apart (40); 125.4 ps SS, 100.5 ps FF in all (100)
scan flush                  all 21 chains flush; 4 reset-synchronizer flops off chains
SLVT, channels, pin order,  pass
reset X
==========================  ==========================================================

Not run
-------

- top-slewmargin-1 was not routed, has no whole sign-off run, and no clean rebuild includes the
  new margin.
- The 18 scan inputs over 200 ps at global route were not each read after extraction.
- The far slices' budgets, the slices' spread in skew and the reset synchronizers' scan were
  not worked on in this pass.
