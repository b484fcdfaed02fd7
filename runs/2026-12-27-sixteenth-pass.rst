Sixteenth pass: clock-network slew in the slice
===============================================

The slice of f657bbf is over its SDC's clock-path slew limit (``set_max_transition 60
-clock_path`` in both modes) at the inputs of tree buffers, which the sign-off command passes.
This pass measures the miss, adds a check of our own that stands in for the command, and tries
to mend the slice's clock tree. The mend is not finished: the design still misses the limit,
and the README lists it as a known issue.

The miss
--------

Rebuild-18 is a clean build of f657bbf (``make signoff NUM_CORES=8`` on a fresh clone), stopped
once the slice was finished. ``scripts/clock_slew.py`` reads every pin that the timer puts on a clock network, with the
extracted SPEF, the slice SDC of each mode and the Liberty of each corner::

    FAIL  clock_slew/func/SS: 66 of 3545 clock-network pins over 60 ps; worst clkbuf_split_8/A 141.4 ps, clkbuf_leaf_16_clk_3/A 122.5 ps, clkbuf_leaf_17_clk_3/A 122.1 ps
    FAIL  clock_slew/func/TT: 58 of 3545 clock-network pins over 60 ps; worst clkbuf_split_8/A 139.0 ps, clkbuf_leaf_16_clk_3/A 122.1 ps, clkbuf_leaf_17_clk_3/A 121.7 ps
    FAIL  clock_slew/func/FF: 57 of 3545 clock-network pins over 60 ps; worst clkbuf_split_8/A 141.0 ps, clkbuf_leaf_16_clk_3/A 127.6 ps, clkbuf_leaf_17_clk_3/A 127.2 ps

The shift mode gives the same figures. Every pin over the limit is the input of a tree buffer
(a leaf buffer, a split twin or a trim) on one of about ten branch nets. The register clock
pins, which the sign-off command's clock check reads, stay at 22.3 ps or less.

The sign-off command's electrical check passed all 13 of its items on the same slice
(``signoff run signoff/eor_slice.toml --only electrical``). Its sessions read the limit
(``set_max_transition -clock_path 0.060000 [get_clocks {core_clk}]`` in their effective SDC),
but the timer's max-slew report, which the check reads, has no row for it: in a plain OpenSTA
session on the same files ``report_check_types -max_slew -violators`` printed no pin. Our
script therefore reads the slew of every clock-network pin itself.

Cause
-----

The builder places each branching buffer at the middle of its region. A gated branch whose
registers stand in one column by the pins then hangs all its leaf buffers on one long wire.
``clkbuf_1_0_0_clk_3`` stands at x = 59.5 um and drives 14 leaf buffers at x = 99 to 106 um,
y = 42 to 103 um. Each leaf is a BUFx24 with 2.27 fF at its input, so the net carries about
34 fF of pins on about 140 um of M4 to M6. Its extraction gives 22.4 fF of wire and 3.5 kohm in
all. The tree hook's placement estimate read this net at 147.7 ps with the M5 figures that
it uses, but nothing acted on the inputs of tree buffers.

Trials
------

Each trial ran the tree stage again on rebuild-18's placed slice, with a step in the tree hook
that mends the clock nets over a target. The baseline's worst setup at the end of the tree
stage is +17.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Trial
     - Step
     - Result
   * - trial-slew-1
     - placement estimate, target 30 ps; levels of driver twins for groups of loads within 20
       and 40 um, then a twin at the loads' centre, then twins halfway to the loads
     - 103 added buffers; the gated branches ``u_gate_3`` and ``u_gate_4`` 24 and 32 ps late;
       setup -36.2 ps at the tree stage; stopped there
   * - trial-slew-2
     - as trial-slew-1 with BUFx12 twins
     - 151 added buffers, the weaker twins needing further levels; stopped
   * - trial-slew-3
     - as trial-slew-1, with the driver moved to its loads' centre in place of the centre twin
     - ``u_gate_3`` 41 ps late; setup -29.8 ps at the tree stage; stopped
   * - trial-slew-4
     - placement estimate, target 30 ps; each net mended once before the balancing and once
       after it: the branching buffer moved to its loads' centre, else one level of twins per
       group of loads within 20 um, else twins halfway
     - setup -26.1 ps at the tree stage; stopped
   * - trial-slew-5
     - as trial-slew-4, each net mended up to twice before the balancing and twice after it
     - setup -2.8 ps at the tree stage; routed: 1 pin over at SS (``clkbuf_cluster_31/A``
       62.5 ps, on a net routed round a macro), none at TT and FF; setup -11.8 ps at the ECO
       stage on ``tw_valid`` into the adjacency buffer's clock gate
   * - trial-slew-6
     - as trial-slew-5 on the global-route estimate, target 50 ps
     - setup +9.3 ps at the tree stage; routed: 2 pins over at SS (``clkbuf_cluster_47/A``
       70.9 ps), 1 at TT and FF; setup +8.2 ps at the ECO stage; port registers up to 58.6 ps
       from their mean (the adjacency buffer's data registers), because the levels added
       below their gate after the balancing stand outside it
   * - trial-slew-7
     - as trial-slew-6 with three mends before the balancing and none after
     - setup -12.4 ps at the tree stage; stopped
   * - rebuild-20
     - as trial-slew-7 with a target of 55 ps, in a clean build of both levels
     - slice: 2 pins over at SS (68.7 ps), every sign-off design check passed; top: sign-off
       slack passed (setup +3.7 ps, hold +9.4 ps); see below

Rebuild-20
----------

Rebuild-20 is a clean build of the step of trial-slew-7 with a target of 55 ps (``make signoff
NUM_CORES=8`` on a fresh clone with an empty build folder and HOME). At 55 ps the adjacency
buffer's gated branch is left alone but for one move. The tree hook added 54 buffers, and the
worst setup at the end of the slice's tree stage was +15.5 ps (+17.2 ps in rebuild-18). Our
check on the finished slice::

    FAIL  clock_slew/func/SS: 2 of 3631 clock-network pins over 60 ps; worst clkbuf_leaf_2_core_clk/A 68.7 ps, clkbuf_leaf_1_core_clk/A 68.2 ps
    FAIL  clock_slew/func/TT: 2 of 3631 clock-network pins over 60 ps; worst clkbuf_leaf_2_core_clk/A 66.8 ps, clkbuf_leaf_1_core_clk/A 66.3 ps
    FAIL  clock_slew/func/FF: 2 of 3631 clock-network pins over 60 ps; worst clkbuf_leaf_2_core_clk/A 67.5 ps, clkbuf_leaf_1_core_clk/A 66.9 ps

The two pins are the loads of ``clknet_1_1__leaf_core_clk``, a net of the ungated tree above
the clock gates, whose two loads lie about 33 um from its driver. The router took it 93 um
(57.6 um of M5 and 30.5 um of M4), against 47 um in rebuild-18, where it read 25.4 ps. The tree
hook never mended it, since its global route read it under the target.

The slice's sign-off passed every design check and failed the record check only on the wire
length (154,356 um against the recorded 162,869 um)::

    SIGNOFF FAIL eor_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    slack setup/func/SS 0.019544 ns, tw_valid to u_entry_tables.u_encap_buffer.u_load_gate.u_icg/ENA
    slack hold/func/FF 0.008208 ns, u_builder.result[152]$_SDFF_PN0_/QN to res_data[155]$_SDFF_PN0_/SI
    clocks port_skew/func/SS/core_clk 0.035387 ns (at most 0.04715), tag_3[2]$_DFF_P_/CLK at 0.3508, mean 0.3154

Our scan flush passed on the slice's four chains. The slice's mean clock arrival rose from
276.0 to 315.4 ps at SS, and the top delays its own tree to match, with a chain of trim buffers
ahead of it. The top's own flow read its worst setup on the enables of its result gates, which
it times against the slice's budget view::

    4_1_cts    final ... -62.136 ... gen_result\[1\].u_result_gate.u_icg/ENA
    5_1_grt    final ... -69.843 ... gen_result\[2\].u_result_gate.u_icg/ENA
    5_4_eco    worst slack max -85.19

The sign-off command's slack check on the finished top, which times the slice by its routed
views, passed all 33 items (``signoff run signoff/eor_top.toml --only slack``)::

    figures: period_ns=0.943 setup_slack_ns=0.003725 hold_slack_ns=0.009437

The make run of rebuild-20 was stopped in the top's finish stage, after the final database,
netlist and SPEF were written but before the final reports and the GDS, so the top's sign-off
did not run beyond its slack check. Our own scripts, run afterwards on those databases
(``make own-checks`` in a clone whose build folder is rebuild-20's), gave::

    PASS  skew/SS/top: 1501 port registers, mean 587.5 ps, farthest -27.9 ps at res_valid_q[1]$_SDFF_PN0_/CLK, limit 30
    PASS  skew/SS/slice: 2848 port registers, mean 591.8 ps, farthest -19.3 ps at u_slice3/u_intake.handle[10]$_DFF_P_/CLK, limit 30
    PASS  skew/SS/means: slice mean +4.4 ps from the top's, limit 40
    PASS  slack/shift/FF/hold: WNS 9.9 ps, TNS 0.0 ps
    pin order check passed: 1548 north pins in order, 120 south pins

Scan flush (all 21 chains), SLVT share (0 of 79,812 cells), channels (11.898 um) and the reset
simulation passed as well, and so did flat timing, run again on its own once its first
functional-mode sessions had been stopped::

    PASS  slack/func/SS/setup: WNS 3.7 ps, TNS 0.0 ps
    PASS  slack/func/FF/hold: WNS 8.2 ps, TNS 0.0 ps
    PASS  slack/shift/FF/hold: WNS 9.9 ps, TNS 0.0 ps
    FLAT TIMING PASS: 0 checks failed

The budgets held on all four placements, the slice using at most 321.9 ps of its 394 ps and
the top at most 387.3 ps of its 449 ps at SS.

Two effects set the limits of this step. A level added below a clock gate before the balancing
makes the branch late, the balancing then removes delay above the gate, and the gate's clock pin
ends earlier against the registers' mean. The adjacency buffer's gate takes its enable from
``tw_valid``, whose 519 ps input delay counts from that mean, so that path loses what the
level adds. A level added after the balancing stands outside it and moves the port registers.
The placement estimate does not see routes that go round a macro, and the global-route estimate
read from 2% under to 50% over the extracted slew on these nets.

Outcome
-------

No flow change has landed: the best trial (rebuild-20) left 2 pins over, and its top was not
taken through the rest of sign-off and our own scripts in this pass. The landed flow is f657bbf's, which signs off and misses the limit as above.
``scripts/clock_slew.py`` is part of ``make own-checks`` and fails on that flow. No trial flow
is on main.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slice, SS)
     - rebuild-18
     - rebuild-20
   * - Clock-network pins over 60 ps (our check)
     - 66, worst 141.4 ps
     - 2, worst 68.7 ps
   * - Setup, sign-off
     - +16.8 ps (rebuild-17)
     - +19.5 ps
   * - Hold at FF, sign-off
     - +8.4 ps (rebuild-17)
     - +8.2 ps
   * - Port skew, sign-off
     - 18.7 ps (rebuild-17)
     - 35.4 ps
   * - Mean clock arrival
     - 276.0 ps (rebuild-17)
     - 315.4 ps
   * - Top setup and hold, sign-off slack check
     - +3.9 ps, +5.3 ps (rebuild-17)
     - +3.7 ps, +9.4 ps

Not run in this pass: sign-off, flat timing and the other own scripts on any trial slice, and
the top on any trial slice but rebuild-20's, whose top was stopped in its finish stage,
checked by sign-off for slack only and by all our own scripts.
Rebuild-18 was stopped after its slice.
