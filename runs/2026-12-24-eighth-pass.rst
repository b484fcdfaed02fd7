Eighth pass: the top held to its share, the slices' clocks aligned on extracted wires
=====================================================================================

The seventh pass ended with the clock-tree hooks of 802c1f6 run only as trials. This pass
rebuilt that flow clean, then went after the two misses of our own scripts that it left: the
top's share of the far slices' paths, and the pooled slice level of skew at the port registers.

Fifth clean rebuild at 3c8460d
------------------------------

``make signoff NUM_CORES=8`` ran on a fresh clone of 3c8460d (the flow of 802c1f6) with an empty
build folder and an empty HOME. It took 147 min, with trials beside it::

    SIGNOFF PASS eor_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 0, own checks 2

Every figure of both whole runs and of our own scripts is the same as in the trial pair
slice-bal-7-route and top-align-4-route. With the slice inside the project folder, levels and
record pass at the top as well.

=========================  ========================  ========================
Item                       eor_slice (rebuild-5)     eor_top (rebuild-5)
=========================  ========================  ========================
setup, func SS             +2.7 ps                   +4.7 ps
hold, func SS / FF         +8.9 ps / +2.4 ps         +28.4 ps / +5.8 ps
clock-pin slew, TT         48.1 ps                   37.8 ps
sign-off port skew         22.6 ps                   31.4 ps (limit 47.15)
IR drop                    0.41%                     1.63%
power                      83.8 mW                   345.9 mW
verdict                    PASS                      PASS
=========================  ========================  ========================

Our own scripts fail on three items: the top's share of the far slices (488.2 ps into
``u_slice2`` requests, 470.8 ps on its results, against 449), the pooled slice level at SS
(+36.0 ps at ``u_slice2/u_entry_tables.u_interface_buffer.data[118]``, limit 30) and the 4
reset-synchronizer flops off the scan chains. Flat timing meets setup (+4.7 ps SS) and hold
(+2.4 ps FF).

The top's share: a budget view of the slice
-------------------------------------------

The far path that missed most runs from a north-strip register through an ``INVx1`` and a
``BUFx3`` that each take over 80 ps, and still has 129.7 ps of slack::

    req_data_q[147]$_DFF_P_ to u_slice2/u_intake.nhid[19]$_DFF_P_, top share 488.2 ps, slack 129.7 ps
       83.70  973.00 ^ place8964/Y (BUFx3_ASAP7_75t_R)
       82.73 1091.17 v _22342_/Y (INVx1_ASAP7_75t_R)

The top's flow times the slice with its real views, in which the slice's own path from the pin
is short, so repair saw slack and left the top's part slow. The budget of 449 ps never entered
the top's flow. The top now reads a budget view at the slow corner, written by the slice's
abstract stage (``flow/scripts/eor_budget_view.py``): every setup arc at least 394 + 70 ps less
the slice's insertion delay, every clock-to-output arc at least 394 + 70 ps plus the insertion
delay, over the SDC's 5% late derate. A slack of zero on that view means a top share of 449 ps.
The scan ports keep their real arcs, since their paths start or end at the chip's ports, which
the budgets do not cover.

top-budget-1 ran this flow from synthesis against slice-bal-7's views, at 6 threads to global
route and 8 after. The tree stage's repair left -51.5 ps on the budget view, and global route's
repair -3.5 ps (``u_epoch_ctrl.message_q[24]``), with no overflow. The router went 7164, 1229,
1201, 109, 8, 5, 5, 0 in 36 min, at 14.3 GB against 29 GB before. The top's area grew by
37 um2. Flat timing on this top with slice-bal-7:

=========================  ========================  ========================
Item (SS)                  top-align-4 (rebuild-5)   top-budget-1
=========================  ========================  ========================
top share, far requests    453.5 / 488.2 ps          390.9 / 386.8 ps
top share, far results     458.6 / 470.8 ps          344.4 / 349.6 ps
top share, near slices     at most 393.5 ps          at most 373.1 ps
flat setup SS / hold FF    +4.7 / +2.4 ps            +10.2 / +2.4 ps
verdict                    FAIL (4 budgets)          PASS
=========================  ========================  ========================

The slices' clocks: alignment on extracted wires
------------------------------------------------

On top-align-4's routed top, read with its SPEF, the slices stood 22.0, 32.8, 46.3 and 23.1 ps
after the top's port registers at SS. The tree hook had aimed them at -2.3 to +10.6 ps. Both
of the hook's estimates read the top's own tree slower than extraction does, on the same
database::

    top port register mean, SS:  extracted 552.1 ps, placement estimate 606.1 ps, global route 603.8 ps
    u_slice0 pin, SS:            extracted 300.1 ps, placement estimate 331.3 ps, global route 342.1 ps

The top's ECO stage now reads the offsets on the extracted wires and gives buffers on the
unshared clock paths their RVT twins, one at a time, while that lowers a cost made of the
slices' spread about their own mean and a quarter of that mean's offset from the top
(``flow/scripts/eor_eco_clock.tcl``). The chain ahead of the top's tree and each slice's feed
are the candidates, the feed's pin buffer excepted. The trials on top-align-4's routed database:

- Without a guard, 11 swaps brought the slices to -9.0 to -0.2 ps at SS and +5.9 to +13.1 ps at
  FF, and flat timing put the pooled slice level at -27.6 ps. Two faults showed. The top's
  port registers reached +35.1 ps, because the setup swaps that follow took the far result
  gates to LVT, which moved their 576 registers 18 ps against the rest. The result gates now
  keep their cells at the top. And ``scan_in[13]`` into ``u_slice3`` missed setup by 18.2 ps in
  flat timing, since the scan inputs are timed from the chip's port against the top's mean.
- With a guard on the setup slack through the slices' scan ports and on hold, the ECO stage's
  own view read that scan path 36 ps looser than flat timing did (the slice's views carry no
  OCV derate inside the slice). The guard margin is 40 ps. With only the top's chain to move,
  the stage stopped after one swap, which is why the cost now weighs the slices' spread first.

On top-budget-1's routed database (top-budget-1-eco) the slices stood 11.2, 26.9, 29.3 and
25.1 ps after the top at SS. The stage swapped ``clkbuf_u_slice0_feed_0`` to RVT, which moved
``u_slice0`` to 25.2 ps, and every other candidate either raised the cost or failed the guard.

=========================  ========================  ========================
Item (SS / FF)             top-align-4 (rebuild-5)   top-budget-1-eco
=========================  ========================  ========================
slices' means              579.9 to 603.9 ps SS      578.6 to 585.5 ps SS
top level, furthest        +28.4 / +27.2 ps          +41.0 / +36.3 ps
slice level, furthest      +36.0 / -19.1 ps          -24.6 / +22.6 ps
means apart                +36.7 / +18.0 ps          +32.2 / +14.7 ps
all port registers         86.5 / 48.7 ps            75.4 / 56.2 ps
=========================  ========================  ========================

The pooled slice level now meets its limit, but the top's own port registers miss theirs. In
top-budget-1 the 64 request registers of pipe 3 (``req_data_q[192]`` to ``[255]``) sit 40 ps
after the top's mean, against the far results of ``u_slice1`` at -19.8 ps. At global route the
tree hook had already read the furthest at 50.2 ps (twin beside the far leaves of
``clknet_3_5_0`` kept, 45.9 to 42.5 ps; the twin for ``clknet_3_4_0`` refused, since the
furthest would have gone to 57.2 ps). The budget view changed the placement, and the tree on it,
and we have not yet found a hook change that brings that subtree in.

Whole run of the trial
----------------------

top-budget-1-eco's whole run against slice-bal-7-route (at 8 threads) passed every check that
does not depend on where the files lie, with setup +10.2 ps SS, hold +30.3 ps SS and +5.1 ps
FF, clock-pin slew 37.2 ps, and the top's port skew 43.5 ps against 47.15. Levels and record
fail as in top-align-4, because the trial's slice lies outside the project folder::

    levels fail eor_slice: no run of its own has judged this GDS; see 'signoff help levels'
    record fail power_mw: 11.01, recorded as 346.05 (within 6.92)

Size, equivalence and the gate-level simulation could not run at first, because the run
started before the synthesized netlist was linked into the trial's folder. They were run again
on their own (``--only size,equiv,gatesim``) and passed, 28 items in all.

Sixth clean rebuild
-------------------

``make signoff NUM_CORES=8`` on a fresh clone of e6e077d, the commit with the budget view and
the clock alignment, took 152 min::

    SIGNOFF PASS eor_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 0, own checks 2

Our own scripts now meet every budget and the pooled slice level of skew, and fail on:

- flat hold at FF, -3.4 ps (TNS -4.6 ps), a new miss,
- the top's own port registers at -33.8 ps SS and -31.3 ps FF from their mean, at
  ``res1_data[191]`` (limit 30),
- the 4 reset-synchronizer flops off the scan chains.

The rebuilt top is not the same as top-budget-1-eco, which was run on a worktree. We did not
have time in this pass to find where the two part, or to read the hold path.

Not done
--------

- The top's port register skew of top-budget-1 (+41.0 ps SS) has no fix yet.
- The 4 reset-synchronizer flops stay off the scan chains.
- The ECO stage's view and flat timing differ by 36 ps on the scan path into ``u_slice3``; the
  guard's margin covers it, but the slice's views still carry no OCV derate inside the slice.
