Fourth pass: clean rebuild, flat reference, far clock sinks
==========================================================

This pass timed ``make signoff`` on a clean checkout, mended the reference of the flat timing
script, and tried two ways of clearing the top's last sign-off miss, the clock-pin slew under
one leaf of the register tree. Neither fix was kept. Commits a9642c2 to the one that adds this
record.

Clean rebuild
-------------

``make signoff NUM_CORES=8`` ran on a fresh clone of commit a9642c2 with an empty ``build/`` and
an empty HOME. It took 13,196 s (3 h 40 min) and ended with exit code 2::

    start Wed Dec 23 08:41:20 UTC 2026
    end Wed Dec 23 12:21:16 UTC 2026 rc 2 elapsed 13196 s
    make signoff: slice sign-off 0, hand-off 0, top sign-off 2, own checks 2

The stages took about 65 minutes for the slice through its views, 89 minutes for the top to GDS
(detailed routing 59 minutes), 48 minutes for the slice's sign-off beside the top's flow, and
about an hour for the top's sign-off with the own scripts beside it. Commit a9642c2 runs the own
scripts side by side, beside the top's run.

The rebuild repeats the main builds exactly at 8 threads. The top's router logged the same
violation counts as top-route-5 (7479 1341 1279 64 28 20 20 0), its ECO stage the same 15 swaps,
and the slice's run the same figures as slice-signoff-8.

==========================  =============================================================
Level                       Verdict and misses
==========================  =============================================================
eor_slice                   SIGNOFF PASS, 28 checks passed; setup +14.5 ps, hold +8.2 ps SS
                            and +4.5 ps FF, clock-pin slew 41.6 ps, IR 0.38%, 83.8 mW
eor_top (top-signoff-3)     SIGNOFF FAIL, 28 checks passed. Real miss: clock-pin slew 153.5 ps
                            at TT on 4 of 3622 pins (listed as open). slack failed only on its
                            stale pending row: setup +5.2 ps SS, hold +3.9 ps FF and +32.1 ps
                            SS on the ECO'd database. IR 1.63%, 346.0 mW, drc and lvs pass
==========================  =============================================================

This is the top's first whole run after its ECO stage, so the hold miss of top-signoff-2
(-0.4 ps) is closed. The row ``eor_top:slack`` has been removed from ``signoff/pending``.

Flat timing reference
---------------------

The top's SDC sets its port budgets from ``at_mean_arrival``, the register nearest the mean
clock arrival. In the top's own run the slices are blocks, so the mean is over the top's
registers. Read flat, the same call averaged the four slices' 10,076 flops in as well, which moved
the reference later and took that shift from every input path of the top. The flat session now reads
a copy of the SDC in which the mean is taken over the top's registers only, and the script
fails if the SDC has no ``at_mean_arrival`` (tried with a copy that has none)::

    FLAT INFO reference of core_clk gen_counters[2].u_counters.count[188]$_SDFFE_PN0P_/CLK, mean of 3260 top registers
    FLAT SLACK setup_wns_ps 5.2

==========================  ================  ================
Flat, clean rebuild         before            after (11fa62b)
==========================  ================  ================
func setup WNS, SS          -30.6 ps          +5.2 ps
func setup TNS, SS          -278.3 ps         0.0 ps
func hold WNS, SS           +12.5 ps          +12.5 ps
func setup WNS, FF          +190.0 ps         +200.6 ps
func hold WNS, FF           +3.9 ps           +3.9 ps
shift setup, SS and FF      +554.8, +750.6    +554.8, +750.6
shift hold, SS and FF       +32.4, +8.3       +32.4, +8.3
==========================  ================  ================

Both columns are runs of the script on the clean rebuild's databases, the first inside
``make signoff`` and the second on its own (23.6 minutes at 4 sessions). Flat setup and hold now
pass in every mode and corner.

The budgets are unchanged by the reference, since the split is measured along each path. The
top still takes 481.5 ps into ``u_slice1`` requests and 461.9 and 459.7 ps on the far slices'
results at SS, against 449 ps.

Far clock sinks
---------------

The four pins over the slew limit hang on ``clkbuf_leaf_87_core_clk_regs`` in the spine at
(132.8, 338.6) um. The builder gave it three north-strip registers 80 um away and
``req_valid_q[1]`` 120 um south. There are 6 sinks over 40 um from their leaf in the whole
top; the other two are the APB reset synchronizer's flops, which pass.

**top-leafmove-1** moved each such sink in the tree hook to the nearest leaf of the same tree
within 30 um (``clknet_leaf_1`` and ``clknet_leaf_71``), kept where its arrival moved by less
than 30 ps, and also aimed the latest slice at 10 ps after the top's port registers in place of
30 ps. At the tree, every slice stood within -2.8 to +9.8 ps of the top (up to +27.4 ps in
top-route-5), and no register clock pin was over 80 ps at SS at global route. Setup fell to
-20.5 ps at global route on a functional path from a north-strip register to a scan output::

    Startpoint: req_data_q[19]$_DFF_P_
    Endpoint: scan_out[6] (output port clocked by core_clk)
                 143.26   46.70  649.89 ^ clkbuf_leaf_0_core_clk_regs/A (BUFx24_ASAP7_75t_L)
                                -20.49   slack (VIOLATED)

The wire of ``clknet_3_5_0_core_clk_regs`` to ``clkbuf_leaf_0`` took 46.7 ps with 143 ps of slew
(30.7 ps and 97.6 ps in top-route-5), so the launch came 46 ps late.

**top-eco-clock-1** made the same move on the routed top-route-5 instead: reconnect the four
clock pins, drop the wires of the three nets, and route incrementally. The router stopped in
its first round on two scan-enable pins without an access point (DRT-1231), and after their
nets were routed again it ended with 62 violations after 57 iterations (81 minutes at 6
threads): 59 metal spacing and 3 shorts, nearly all between the upper clock tree's nets (which
carry the tree's non-default rule) and the supply rails, on nets that the move had not touched. It was not kept.

**top-leafmove-2** kept only the sink move in the tree hook, with the slices' aim at 30 ps. The
tree and its repair matched top-route-5 (setup +7.4 ps, hold +9.8 ps), but global route put the
same scan-output path at -16.9 ps, again through 148 ps of slew at ``clkbuf_leaf_0``. It was not
routed, since routing and a whole run would not have ended within the session.

==========================  ================  ================  ================
At global route             top-route-5       top-leafmove-1    top-leafmove-2
==========================  ================  ================  ================
setup WNS                   +5.1 ps           -20.5 ps          -16.9 ps
hold WNS                    +5.2 ps           +3.7 ps           +5.1 ps
overflow                    0                 0                 0
far register clock sinks    4                 0                 0
==========================  ================  ================  ================

Both moves cleared the far sinks, and both changed the global route of the parent net in the
north strip. The scan-output path in functional mode carries 377 ps of output delay, and it
has no margin against that net's routing. The next attempt should buffer the parent net's
branch to the north strip leaves, or judge the move with that path in view.

Not run
-------

- No routed database with the sink move, so the clock item stays open.
- The own scripts other than flat timing were not run again after the rebuild.
