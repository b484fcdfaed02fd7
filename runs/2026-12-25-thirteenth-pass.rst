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

The ten worst hold endpoints of each level at FF, in ps (rebuild-13's routed databases). With
the SPEF read per corner the ECO stage's timer gives sign-off's slack to 0.01 ps on all twenty::

    endpoint                                   sign-off   ECO stage, SPEF read once
    slice  nhid_4[2]/D                             2.41       2.40
    slice  nhid_4[12]/D                            5.62       5.63
    slice  nhid_4[16]/D                            5.95       5.58
    slice  encap buffer data[60]/SI                8.04      10.97
    slice  nhid_4[15]/D                            8.12       7.42
    slice  handle_4[8]/SI                          8.30       7.26
    slice  data[115]/SI                            8.56      10.35
    slice  nhid_4[3]/SI                            8.64       7.33
    slice  ifindex[0][3]/SI                        8.98       6.32
    slice  encap buffer data[92]/SI                9.08      11.68
    top    u_table_writer.command_data_q[27]/SI    1.50      -0.29
    top    command_data_q[25]/SI                   7.36       5.68
    top    command_data_q[107]/SI                  7.43       5.65
    top    gen_counters[3] count[89]               8.38      10.66
    top    command_mask_q[115]/SI                  8.73       7.37
    top    command_data_q[72]/SI                   9.28       6.79
    top    gen_counters[2] count[124]              9.53       9.59
    top    mismatch[27]                            9.86      10.13
    top    mismatch[7]                             9.86       7.90
    top    command_mask_q[99]/SI                  10.31       9.19

At SS the ten worst register-to-register endpoints of each level already matched sign-off in
both readings. Inputs differ only through the reference register (below).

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
built anew. The four head registers of slice 2 (``scan_head_q[8]`` to ``[11]``) hang on
``clkbuf_leaf_80_core_clk_regs``, which stands 20 to 23 um north of them with its balancing
load beside it. In rebuild-13 their leaf stood within 1 um of them. The leaf stage now takes
101.8 ps at FF against 59.7 ps, which makes ``scan_head_q[10]`` the latest port register. We did
not find why the tree builder placed the leaf there. Both figures stay inside their limits, and
the build is kept because every other margin is better.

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

Record and release runs
-----------------------

runs/signoff.csv was renewed from rebuild-14 by one signoff run --record of each level
on that build (the slice's from the project's checkout with the build linked in, the top's from
the rebuild's own clone, whose file gave the top's rows), both SIGNOFF PASS. The top's setup
figure moved from 5.2 to 12.6 ps and its hold from -0.4 to +3.7 ps against the last record.

signoff run --release then ran at both levels from the project's checkout, with the build
folder linked to rebuild-14's and nothing on the pending list. The tool's own lines::

    SIGNOFF PASS eor_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make handoff (with the top's flow taken as done) and make handoff-reports then ran from
the same build. The SDC and budgets file they wrote are the same bytes as the ones that
rebuild-14's own make signoff wrote. The hand-off, as sizes in bytes and SHA-256 sums (not
committed)::

    eor_slice.gds                                  26988556  760dd7c99294bd079a0b1db397ca6b9941bd388d923cd0d72b1e14c171e7a247
    eor_slice.lef                                     83813  2351dcd97e31c77e4a83f94bf0b021847cfb695af8afa77d3bac5e3b0f263f6c
    eor_slice.spef                                 24306040  e9abadead9761b65ce8fc04c76b798d5acac92707c11e2a1a58f302888e34c79
    eor_slice.v                                     1795465  43b1fd42372e190fbc46cbbf487d8bc1342d8fd4492d08136aebc4f81202520c
    eor_slice_budgets.txt                              3387  0ed4c08ef8d0ac5defeb4ead888e8b640d01f8cf07eb2846f55be7fb8badb030
    eor_slice_fast.lib                               435500  36578e3844cf44689d112173c97703d0d78a336e9c5f6d7709eab266f1f965bf
    eor_slice_func_FF.sdc                              2430  75b72e68514f31a88b079458ec35967df47826dff5202762f4121c9c357361c4
    eor_slice_func_SS.sdc                              2380  33cbaf45a5a80c8497ee995404d8ad8b3ae2d881d2d7504db55cb6ea3d7535e3
    eor_slice_shift_FF.sdc                             2110  cd79a54b0efa3b9da7159369e167664fcf1be016152660c21fe4b9693374852e
    eor_slice_shift_SS.sdc                             2110  8849d72a77c83050bc6161ab3d8de6ade6b2f1e0f83ec91f8b45dcb6ea5426de
    eor_slice_slow.lib                               436360  3fccb9040e545a56c964c8f7769e97274ae59c3195cee26b142642540a8aa0be
    eor_slice_slow_budget.lib                        436628  2150257321445fbf74a5d10997bc9e3470d852ff932241164841cbd1d8a77676
    eor_slice_typical.lib                            436050  8d27230a40fc4a48ed4affa5aff1d1c340f6ef0bfc1d300c5ab8ebc35f153a54
    eor_top.gds                                    67947294  51c4ad764785b06295ee8e80f8de0e3dcb4d175e9959638013ed44bf8d15ea72
    eor_top.spef                                   39145546  6820064c1f7cd519c87378e13ceaa9f77ad0615e860a315b5d39d44aa48c23f7
    eor_top.v                                       2499824  926a9506b7845a9e39ae3224014ed1e5e501a48ee06d4b4c1d4ba6bf1bd0ed2f
    eor_top_func_FF.sdc                                6203  3d495587efe8d50cd4d08cb8ad1d17796178726aa34145379f3ae5c881fc0cb8
    eor_top_func_SS.sdc                                5868  49adf5990ec17f1c734bb0c87400b621b6452cde32b83c5faef70435e89cb900
    eor_top_shift_FF.sdc                               5809  c22cee58e8b9d61d0fb14812373e48304fa3440a617d6c60a22fc54c085f4e73
    eor_top_shift_SS.sdc                               6141  b10b900465549109919cf0ae56086d217c80b7b292217a6250cfaf5e8a83ac50
    pin_order.txt                                     22968  e45c40921c9b32ea873f6e65c41e7d56f0398d9f4de7bec74b792fca8cf23cd3
    reports/flat_timing/func_FF/u_slice0.input.rpt     531311  cf4949bd46649c66c8cb2847808625a27ed9dec6dba36de4cc3df3482338e106
    reports/flat_timing/func_FF/u_slice0.output.rpt     451732  05bd7416242e0af36f000b245cbaaffa55d7a3109fddf2a0f231c22f4d7ce0d1
    reports/flat_timing/func_FF/u_slice1.input.rpt     524349  7985120848347275253f70a5d5115987036cd04b6716f0634fe1c4c25826e68f
    reports/flat_timing/func_FF/u_slice1.output.rpt     529268  3e0343aafb264ebf714f6d4d078511e6c18fc388556d02c7288299afaebfdf1e
    reports/flat_timing/func_FF/u_slice2.input.rpt     514421  cd7235bc4b975189a7a41994b34d3c265b3ef78a4da8a4fec881a006445c23a8
    reports/flat_timing/func_FF/u_slice2.output.rpt     527313  33115fb253f82d5589d7e50367298250211b7895418646fe17880db27eba3fa0
    reports/flat_timing/func_FF/u_slice3.input.rpt     531618  f4442f18bfd3078c8eb2b6e4b8c6d7c02af5248d97d2598f8ed066f98122a9f0
    reports/flat_timing/func_FF/u_slice3.output.rpt     457694  278855c469a54804d2c2ad6de637726889be607b7b878dd78f3241467cade26e
    reports/flat_timing/func_FF/worst_hold.rpt        34945  096783634e08f82b5a3baed2db118140004d9222e0210a9ce4181517ae8171ea
    reports/flat_timing/func_FF/worst_setup.rpt       48547  bab04c156575a10344451c9e576389175e85ebf6ad3382c08185f53be23e0e59
    reports/flat_timing/func_SS/u_slice0.input.rpt     531584  899022eb45734c3b12aa5d44138aa34ec6f136a303e1fdeb9160e7d4f6c9cac3
    reports/flat_timing/func_SS/u_slice0.output.rpt     451734  d8f44e4cf7055cde2bb299296448ea28d771f7b5d3e2959d5edce8f9cd76a1ab
    reports/flat_timing/func_SS/u_slice1.input.rpt     524563  f88f80a4f59e8d47b5daa9bc0af8fca78d8143e37ee041365ac0972371ffa169
    reports/flat_timing/func_SS/u_slice1.output.rpt     529528  f8648b299668c31ec189dba3835648d81234f30afb8af590a4bbd6793dbe9b8f
    reports/flat_timing/func_SS/u_slice2.input.rpt     514599  835accbdc6f6993704ac9ef7e2126904e50eb4342c92a5d54e9e1983d88210c7
    reports/flat_timing/func_SS/u_slice2.output.rpt     527556  d74eec7bfc7ee87097387b4bbdbe7eff6bd0deb36791468088035163a22572ab
    reports/flat_timing/func_SS/u_slice3.input.rpt     531889  4817f3e7605e5157f3b8146005925ee43d6604eba000200fb8e0dd26698a8ba4
    reports/flat_timing/func_SS/u_slice3.output.rpt     457698  cb57ce41383568a0f8c33fac872f1bdde61d97a158ffb0075553570e1ab49b0b
    reports/flat_timing/func_SS/worst_hold.rpt        36936  cd793424f389e494b84fd6be579b6af431c9128b428c201c5e581d9cc8bc6634
    reports/flat_timing/func_SS/worst_setup.rpt       48326  1f7e22113c65dcabc1168934aee2cbdc2c4813d7628143e2eac255be9f1d970c
    reports/flat_timing/shift_FF/worst_hold.rpt       34798  8644080fa13f4aeb95bc85154f92c4869b28f4af212fd674bf46af07ecd948ca
    reports/flat_timing/shift_FF/worst_setup.rpt      46216  3b354ae2bf6c11b1bd72015e4d0251c260a16e3168b84fbfc3dd3d6c0235fd35
    reports/flat_timing/shift_SS/worst_hold.rpt       34248  b6f23ffe2718bff80400cdc77455d06893be4eeba50c082a73359591551c2671
    reports/flat_timing/shift_SS/worst_setup.rpt      48131  6cc935b22859013d1bc04f773bfe455a4ee9a7af9813ca0d35f49418e147f4ea
    reports/flat_timing/summary.txt                    8904  9523fe553857245b9cbdde81ea32d6878e91535d838641f2e6473de4ef328b7e
    reports/ir/eor_slice_VDD.log                        627  7af82c9fe66f12ce06f170db66796a36b739a88849ce3417155c673f64b8a16f
    reports/ir/eor_slice_VDD.voltage.csv            2692170  5cbd27bc737a6afe686fb3dcb64ae7df055f294333a76b033f9dcdb04b9a10fc
    reports/ir/eor_slice_VSS.log                        627  aee0b89f70e38731458e439b34942a79f99198fa29e0ee49f21402c01476c14c
    reports/ir/eor_slice_VSS.voltage.csv            2692157  e1d64a4448d70aa9bdb5fd448a960a1498452db5951eda218b93c547d8e22014
    reports/ir/eor_top_VDD.log                          628  eb349ac322d57f2ce15ac003e56db3a72216fb5280a14e47d7f250e4a055d28b
    reports/ir/eor_top_VDD.voltage.csv              6178208  ac0477888112734a9211328bbb70cca47147ce23567cb0ad5de45a0a9d3c0389
    reports/ir/eor_top_VSS.log                          628  f55bbc783559813cb511f8ea416d1cff2149cbb13211e6062aefb67cd6415241
    reports/ir/eor_top_VSS.voltage.csv              6178434  a79ab52f8eab301b20e639443aa59f4c7b425621a628a251e19600c677bdd4af
