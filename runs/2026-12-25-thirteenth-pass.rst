Thirteenth pass: closure at the cause
=====================================

Rebuild-13 signed off both levels, but its thinnest margins had not been traced. This pass
traces them, fixes the two that had a cause in our own scripts, bounds the APB access latency
so that the top's surviving mutant is caught, and ends in a clean rebuild of the result
(rebuild-14). The outline goals of the frozen RTL joined the limits: ``die_area_um2`` at most
22,561 um2 for the slice and 123,039 um2 for the top.

The top's worst setup path carried no data
------------------------------------------

At SS in the functional mode the top's worst path in rebuild-13 ran from the result register
``res0_data[46]`` in the north strip to ``scan_out[6]`` on the south edge, +2.5 ps. In rebuild-12
the same path had +40.2 ps, and the worst path was ``u_core_regs.addr_q[2]`` to
``chan_rdata[1]`` at +14.6 ps. We timed the path on both builds with sign-off's inputs::

                                        rebuild-12   rebuild-13
    res0_data[46]/CLK (launch)             624.2        624.1 ps
    wire9566/Y (BUFx12f)                    62.7         81.3 ps   load of wire9567 20.7 -> 25.8 fF
    scan_out[6] (arrival)                 1110.2       1130.7 ps
    reference register CLK (capture)      1557.4       1540.2 ps   count[174] -> tw_data[27]
    slack                                   40.2          2.5 ps

Of the 37.7 ps, 20.5 ps is the data path, nearly all of it one buffer stage whose net was
routed longer. The other 17.2 ps is the reference of the port delay. Sign-off counts output
delays from the register nearest the mean clock arrival of all the top's ``core_clk``
registers, and that mean moved 17.2 ps earlier. The root of the tree got 30 ps faster at SS
(``clkbuf_top_trim_1`` became a BUFx4 LVT, 55.5 to 41.6 ps; ``wire9718`` 24.6 to 19.3 ps;
``clkbuf_0_core_clk`` 53.8 to 44.5 ps), while the result gate's branch grew by about the same
amount, so ``res0_data[46]`` kept its arrival and moved later against the mean.

The path exists only because the stitch script ended each core chain wherever the nearest
neighbour tour of its top segment stopped, here in the north strip, 370 um from the port. The
stitch script now ends each core chain on the core flop nearest its ``scan_out`` port, taken out
of the angular runs before they are cut (``flow/scripts/eor_top_scan_stitch.tcl``, FLW 947 and
948). The long hop then lies between two flops with a whole period. We chose this over a tail
register in the RTL because the paths show the end flop only needs to be near the port, and
the RTL tail would have needed an RTL change, new mutants and a new equivalence point for the
same gain. The core flops nearest the south edge are the table writer's, at the south end of
the spine, about 110 um from the ports, so the last register does not lie in the south strip
itself, which holds no ``core_clk`` flop.

Flow and sign-off hold at FF
----------------------------

We timed the ten worst hold endpoints of each level at SS and FF on rebuild-13's routed
databases, once as the flow's ECO stage times them and once with sign-off's inputs. The
Liberty files, derates, propagated clocks and SPEF bodies are the same in both. Sign-off's
copies of the sequential Liberty drop the ``when`` condition of the ICG cells' clock arc, which
changed none of these endpoints. Two real differences were found:

* The ECO stage loads both corners and read its SPEF once without a corner. The fast corner
  then did not get the SPEF's full wire capacitance (``clknet_1_1_0_clk_3`` 24.95 fF against
  31.18 fF), so its clock arrived 7 to 14 ps early and hold read up to 2.9 ps off sign-off's.
  The stage now reads the SPEF once per corner, and matches sign-off to 0.01 ps on every
  endpoint compared.
* With both corners loaded, the port-delay reference is one register for both corners, which
  moves the inputs' launch by 1.1 ps (slice, FF) and 2.0 to 2.2 ps (top).

.. list-table:: Hold at FF, ps (rebuild-13's routed databases)
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - ECO stage, SPEF read once
     - ECO stage, SPEF per corner
   * - slice ``nhid_4[2]/D``
     - 2.41
     - 2.40
     - 2.41
   * - slice ``encap`` ``data[60]/SI``
     - 8.04
     - 10.97
     - 8.04
   * - top ``u_table_writer.command_data_q[27]/SI``
     - 1.50
     - -0.29
     - 1.50
   * - top ``u_table_writer.command_data_q[25]/SI``
     - 7.36
     - 5.68
     - 7.36

The ECO guard's -2.9 ps was not the table writer's hop but ``res1_data[58]/SI`` from
``res0_data[257]``, read before the ECO's own swaps. With the SPEF per corner it reads -1.9 ps
there, and the ECO then repairs it.

The two flow-only input minimums stay, because their cause is the estimate of wires not yet
routed. Placement estimates read the slice's inputs up to 27 ps looser at FF than the
extracted wires (``tw_data[45]``), and global-route estimates read the top's core scan inputs
up to 22 ps looser, mostly from a longer estimate of the port wire. On the routed databases
the two agree within 0.2 and 2.3 ps. The SDC comments now give these figures.

The table writer's hop (``tw_data[1]`` to ``command_data_q[27]/SI``) is thin because launch and
capture hang on two gated branches below ``clkbuf_1_0_0_core_clk``. The capture is one buffer
level deeper (355.4 against 310.0 ps at FF), and after 28.2 ps of clock reconvergence
pessimism removal, 8 ps of uncertainty and 6.1 ps of library hold the data, a direct QN to SI
wire of 32.9 ps, arrives 1.5 ps after the required time. Hold repair saw it at 10.0 ps with
placement estimates and left it. A swap of ``tw_data[1]`` to RVT would give +7.4 ps, but the
flow's slow view (the slice's budget view) reads setup through it under its 30 ps margin.

The surviving mutant
--------------------

The interface specification now bounds the wait states of every APB access class (section
APB access latency), and a monitor in the testbench checks every access against it. The
mutant that holds ``state_q == IDLE`` at 0 in ``eor_apb_if`` adds one wait state to core-side
accesses. It now fails all ten bench runs (first error ``APB write of 040 took 4 wait states
with PSLVERR 0, expected 3 to 3``), and the top's mutant run reads 30 of 30 and 20 of 20
caught. The testbench with the monitor also passes on rebuild-13's netlists (gatesim, 20 of
20 items).

Trials
------

Both fixes were tried on rebuild-13's databases before the clean rebuild. The slice's routed
database through the ECO stage with the SPEF read per corner (slice-ecospef-1) took 174 swaps
instead of 280 and kept sign-off's figures (setup +2.66 ps SS, hold +2.41 ps FF). The top from
its IO placement with both changes, against rebuild-13's slice (top-scanend-1), passed every
check of a whole run (29) and every own script. Its worst setup at SS became a functional path
(``u_core_regs.addr_q[7]`` to ``chan_rdata[6]``, +22.8 ps) and its hold at FF +8.5 ps.

Rebuild-14
----------

``make signoff NUM_CORES=8`` on a fresh clone of ac369d7 with an empty build folder and an
empty home folder. The clone was brought to 5dfb884 eight minutes in, while the slice was being
placed and before any sign-off run began; the commits between change only the testbench and the
interface specification. The slice's netlist is the same bytes as slice-ecospef-1's. The tool's
own lines::

    SIGNOFF PASS eor_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 0, own checks 0, reports 0
    real	132m51.992s

The lock check is not applicable in a clone outside the project's folder. It passes in the
release runs below, which read the same build. Every own script passed: flat timing, port
skew, scan flush, SLVT share, channels, pin order and the reset simulation.

.. list-table:: Before and after (sign-off's figures unless marked, ps)
   :header-rows: 1

   * - Figure
     - rebuild-13
     - rebuild-14
   * - Top, worst functional-mode setup at SS
     - +2.5, ``res0_data[46]`` to ``scan_out[6]`` (scan port)
     - +12.6, ``epoch_in_data[6]`` to ``u_epoch_ctrl.message_q[6]`` (port budget)
   * - Slice, worst functional-mode setup at SS
     - +2.7, ``tw_valid`` to the adjacency buffer's clock gate enable (port budget)
     - +2.7, the same path
   * - Top, hold at FF, ECO stage / sign-off
     - -0.3 / +1.5
     - +3.7 / +3.7
   * - Slice, hold at FF, ECO stage / sign-off
     - +2.4 / +2.4
     - +2.4 / +2.4
   * - Top, hold at SS
     - +21.6
     - +18.6
   * - Flat func setup at SS / hold at FF (own script)
     - +2.5 / +1.5
     - +12.6 / +2.4
   * - Flat shift hold at FF (own script)
     - +5.3
     - +10.1
   * - Port skew at one level, sign-off (limit 47.15)
     - top 32.0, slice 22.6
     - top 38.2 (``scan_head_q[10]`` at FF), slice 22.6
   * - Port registers from their level's mean, own script at SS (limit 30)
     - top 16.1, slices 27.3
     - top 23.2, slices 23.7
   * - IR drop, top VDD / VSS (estimate)
     - 1.62% / 1.63%
     - 1.62% / 1.63%

Of the top's 20 worst functional-mode setup endpoints at SS, rebuild-13 had 11 scan ports
(``scan_out[6]`` first) and 9 functional paths (``chan_rdata[1]`` first, +29.3 ps). In
rebuild-14 all 20 are epoch inputs against their 520 ps budget, from +12.6 to +23.6 ps, and no
scan port is among them. The slice's list is the same in both builds: 17 port-budget inputs
(``tw_valid``, ``win_low``, ``win_high`` and ``tw_data`` bits, +2.7 to +27.0 ps) and 3
functional paths from ``tag_4[1]`` into the way select (+20.0 to +25.5 ps). The lists were
made with sign-off's inputs of each build.

The top's thinnest margins moved, and two are worse than in rebuild-13. Sign-off's port skew
rose from 32.0 to 38.2 ps, the latest register now the head register ``scan_head_q[10]`` at FF,
and the top's port registers lie within 23.2 ps of their mean at SS instead of 16.1 ps. The
top's placement changed with the slice's new views and the new chain ends, so the tree was
built anew; we did not trace which of the two moved ``scan_head_q[10]``. Both stay inside their
limits, and the build is kept because every other margin is better.

Stand-alone hand-off SDC
------------------------

``make handoff`` now writes the SDC of each level, mode and corner with
``scripts/handoff_views.tcl`` in a session of one corner, as sign-off reads them: no sourced
file, no flow-only branch, and the port-delay reference written as ``-reference_pin`` on the
register nearest the mean clock arrival at that corner. A first version loaded both corners
and picked one register for both, and its setup read up to 3.5 ps off sign-off's on rebuild-13.

Each of rebuild-14's eight files was loaded in a plain OpenSTA session with only the hand-off
netlist, the Liberty files that sign-off's session of that corner lists (with the slice's
timing view for the top), and a SPEF. Regenerated outside the build, the files are the same
bytes as the build's.

.. list-table:: Hand-off SDC in plain OpenSTA, rebuild-14 (slack in ps)
   :header-rows: 1

   * - Level, mode, corner
     - Errors, unmatched objects, unconstrained endpoints
     - Setup, hand-off / sign-off
     - Hold, hand-off / sign-off
   * - slice func SS
     - 0, 0, 0
     - 2.66 / 2.70
     - 8.91 / 8.90
   * - slice func FF
     - 0, 0, 0
     - 169.68 / 169.70
     - 2.41 / 2.40
   * - slice shift SS
     - 0, 0, 0
     - 9075.49 / 9059.70
     - 8.91 / 8.90
   * - slice shift FF
     - 0, 0, 0
     - 9224.25 / 9226.70
     - 2.41 / 2.40
   * - top func SS
     - 0, 0, 0
     - 12.57 / 12.60
     - 18.61 / 18.60
   * - top func FF
     - 0, 0, 0
     - 215.82 / 215.80
     - 3.71 / 3.70
   * - top shift SS
     - 0, 0, 0
     - 565.43 / 565.40
     - 18.61 / 18.60
   * - top shift FF
     - 0, 0, 0
     - 761.15 / 761.20
     - 3.71 / 3.70

Sign-off's reports round to 0.1 ps. Both the hand-off SPEF and sign-off's own extraction give
the same figures. ``check_setup`` lists ``core_rst_n`` and ``apb_presetn`` without an input
delay, as in the project's SDC, where ``set_max_delay`` bounds them.

The slice's shift mode does not agree within 1 ps (+15.8 ps at SS, -2.5 ps at FF). Sign-off
reads its own copies of the sequential Liberty, in which the ICG cells' clock arc has no
``when`` condition. With ``scan_en`` high the kit's Liberty moves the slice's mean clock
arrival at SS from 299.5 to 286.0 ps, so the generator picks ``handle_6[15]`` where sign-off
picks ``u_entry_tables.encap_word[100]`` (at FF ``handle_5[10]`` against
``encap_bypass_codeword[90]``). With sign-off's Liberty the generator picks sign-off's register
in all six shift cases. We left the rule as sign-off's, so the difference comes only from the
Liberty that the timer reads.
