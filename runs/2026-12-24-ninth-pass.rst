Ninth pass: the top's port registers brought together on extracted wires
========================================================================

The sixth clean rebuild (e6e077d) passed the whole sign-off run at both levels, and our own
scripts failed on flat hold at FF (-3.4 ps), on the top's own port registers (-33.8 ps at SS
against 30) and on the 4 reset-synchronizer flops off the scan chains. This pass read the first
two and fixed them in the top's ECO stage.

Two misses, one cause
---------------------

The flat hold miss runs from a slice's result register to the top's result register of the
same bit. The top's capture clock comes through the result gate of pipe 0, which hangs at the
end of a 150 um wire from the gate level of the top's tree::

    u_slice0/res_data[124]$_SDFF_PN0_ to res0_data[124]$_SDFF_PN0_, func FF
     1    2.91   22.22  108.20  332.42 ^ gen_result[0].u_result_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                                 -3.38   slack (VIOLATED)

The tree stage builds a small tree for the six clock gates of the top, whose two lower buffers
stand near the die's centre (about 161, 289 um and 146, 234 um), while the four result gates
stand in the north strip at y = 388 um. Each result gate's subtree then lands where its wire
puts it. On the extracted wires of the sixth rebuild, at SS against the mean of the top's 1,501
port registers:

=========================  ==============  ==============
Group                      mean offset     furthest
=========================  ==============  ==============
``res0_data`` (288)        +11.0 ps        +14.4 ps
``res1_data`` (288)        -30.0 ps        -33.8 ps
``res2_data`` (288)        +6.9 ps         +10.4 ps
``res3_data`` (288)        +5.9 ps         +8.3 ps
``req_data_q`` (256)       +7.2 ps         +13.3 ps
``req_valid_q`` (4)        -21.2 ps        -33.2 ps
``message_valid_q`` (1)    -28.3 ps        -28.3 ps
=========================  ==============  ==============

The tree hook's own measure at global route had put the furthest at 29.2 ps. After its hold
repair the ECO stage read no hold path under +0.65 ps, and on this path it has no twin left to
take (the AND gate is already RVT). In top-budget-1-eco the far request registers had been the late
group instead, so this spread comes from where the subtrees land, and the estimates do not
see it.

The fix: a port-register step in the ECO stage
-----------------------------------------------

``flow/scripts/eor_eco_clock.tcl`` now works on the top's port registers before it aligns the
slices, on the extracted wires. Cells on the clock paths of port registers more than 6 ps from
the mean (buffers and clock gates below the chain ahead of the tree) take an RVT twin where the
registers are early and an LVT twin where they are late. Each round tries the 16 moves with the
most excess offset under them, and keeps the one that lowers the cost most: the squared excess
over 6 ps, summed over the port registers at both corners, with excess beyond 24 ps weighted 50
times. A swap stays only while the registers that the cell clocks keep their setup slack at SS
(20 ps or no worse) and their hold slack at FF (the stage's margin or no worse). The port
registers are taken as the skew script takes them, one stage from a north-edge port. The north
strip fence, which the stage used before, leaves out the 4 request valid registers and the
epoch message valid register, which are among the earliest. The top's ECO stage now works to 10 ps
of hold, as the slice's does.

Two first attempts were stopped. The first took the north strip fence as the port registers
(1,496 against the skew script's 1,501). The second tried every cell on the clock path of every
register beyond 6 ps, and its rounds slowed to 7 minutes. The cap of 16 moves a round and the
weight beyond 24 ps came in the third.

top-portbal-1 ran the stage on the sixth rebuild's router database (5_3_fillcell.odb and
5_route.sdc of rebuild-6-top), then the apply and finish stages::

    eor_eco_clock.tcl: 1501 port registers, cost 954775 ps2, furthest 33.8 ps from their mean
    clkbuf_1_0_0_core_clk to BUFx24_ASAP7_75t_R for the port registers, cost 196731 ps2, furthest 35.0 ps
    clkbuf_0_gen_result\[1\].result_clk to BUFx24_ASAP7_75t_R for the port registers, cost 119149 ps2, furthest 36.6 ps
    gen_result\[0\].u_result_gate.u_icg to ICGx1_ASAP7_75t_L for the port registers, cost 85710 ps2, furthest 32.5 ps
    ...
    clkbuf_leaf_11_core_clk_regs to BUFx24_ASAP7_75t_R for the port registers, cost 47341 ps2, furthest 28.4 ps
    eor_eco_clock.tcl: after 8 swaps, cost 47341 ps2, furthest 28.4 ps from their mean

The slice alignment then swapped three feed buffers, and the repairs 100 more cells.

=========================  ========================  ========================
Item                       rebuild-6-top             top-portbal-1
=========================  ========================  ========================
top level, SS / FF         -33.8 / -31.3 ps          -28.4 / -26.8 ps
pooled slices, SS / FF     within 30 ps              -26.9 / +21.2 ps
means apart, SS / FF       within 40 ps              +13.6 / -2.5 ps
flat setup SS              +4.4 ps                   +1.6 ps
flat hold FF               -3.4 ps                   +2.4 ps
``res0_data[124]`` hold    -3.4 ps                   +3.2 ps
sign-off setup SS          +4.4 ps                   +1.6 ps
sign-off hold SS / FF      +31.1 / +1.0 ps           +30.6 / +4.6 ps
sign-off port skew         31.4 ps                   27.9 ps (limit 47.15)
=========================  ========================  ========================

Flat timing and the skew script pass at both corners, with every budget met. The sign-off
command ran only its slack, clocks and electrical checks on this trial (``--only``), and all
passed. Setup at SS lost 2.8 ps on ``epoch_in_data[28]``, because the input budget counts from
the port registers' mean, which the slower ``res1`` subtree moved later. The furthest port
register, ``req_valid_q[1]``, keeps only 1.6 ps of the 30 ps limit.

Seventh clean rebuild at fe64c56
--------------------------------

``make signoff NUM_CORES=8`` ran on a fresh clone of fe64c56 with an empty build folder and an
empty HOME. It took 168 min::

    SIGNOFF PASS eor_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 0, own checks 2

The slice is the same as the sixth rebuild's, and the top's databases through the tree stage
are the same bytes; the router took the same steps (6865, 1243, 1124 violations and on to 0),
and the ECO stage made the same 8 port-register swaps and 111 swaps in all as top-portbal-1.
Every figure of flat timing and of the skew script is the same as in the trial.

=========================  ========================  ========================
Item                       eor_slice (rebuild-7)     eor_top (rebuild-7)
=========================  ========================  ========================
setup, func SS             +2.7 ps                   +1.6 ps
hold, func SS / FF         +8.9 ps / +2.4 ps         +30.6 ps / +4.6 ps
clock-pin slew, TT         48.1 ps                   30.3 ps
sign-off port skew         22.6 ps                   27.9 ps (limit 47.15)
IR drop                    0.41%                     1.63%
power                      83.8 mW                   346.0 mW
verdict                    PASS                      PASS
=========================  ========================  ========================

Our own scripts, beside the top's run:

- flat timing PASS: func setup +1.6 ps SS and +210.1 ps FF, hold +13.2 ps SS and +2.4 ps FF,
  shift met at both; the slice at most 353.7 ps of its 394 and the top at most 384.1 ps of its
  449 at SS on all four placements,
- skew PASS: the top within 28.4 ps SS and 26.8 ps FF of its mean, the slices within 26.9 ps SS
  and 21.2 ps FF of theirs, the means 13.6 ps SS and 2.5 ps FF apart, 66.8 ps SS in all,
- SLVT share, channels, pin order (1,548 north pins) and the reset simulation PASS,
- scan flush FAIL: every chain flushes, but 4 top flops are off the chains
  (``u_apb_reset_sync.rst_out_n`` and the other reset-synchronizer stages).

Hand-off reports and CI
-----------------------

The commit after this build adds ``make handoff-reports`` as the last step of ``make signoff``.
It copies the flat timing reports, with the verdict lines that ``check-flat`` now keeps, and
both levels' IR reports into ``build/handoff/reports``. It was run on the rebuild's folder with
``make check-flat handoff-reports`` (flat timing PASS again, 4 timing folders and 8 IR files).
A bad input was tried once: with the verdict file missing, the target stops with an error. The
rebuild itself ran the Makefile of fe64c56, without this step.

``.ci/run`` on a clean clone of that commit, with an empty HOME, gave 12 passed and 0 failed in
14.9 min.

Why the sixth rebuild's top was not top-budget-1
-------------------------------------------------

The slice of the sixth rebuild is the same as slice-bal-7's: its netlist, LEF and fast view
have the same checksums. Its budget view is not. Every arc of the trial's differs by about
0.03 ps::

    trial (slice-bal-7):   values("190.00000");
    rebuild-6:             values("189.96896");

The trial's view was written by hand from the insertion delay as the abstract run logs it,
rounded to 274.0 ps, while the abstract stage of the committed flow passes the unrounded
figure. The top's flow reads the view from synthesis on, so the two tops can part at any stage
after it; we did not look for the first. Neither view is wrong. The top that counts is the one the clean build makes.

Not done
--------

- The 4 reset-synchronizer flops stay off the scan chains. No ASAP7 scan flop has an
  asynchronous reset, and a scan path through them needs RTL, stitching and check changes that
  this pass did not make.
- The slice's views carry no OCV derate inside the slice. The clock alignment's guard keeps a
  40 ps margin for it on the scan paths.
- The port-register step acts on the extracted wires only, at the end of the flow. The tree
  hook still cannot see where the result gates' subtrees land.
