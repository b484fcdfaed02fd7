Fourteenth pass: resets at the ports
====================================

Release 1.0 had three faults at its resets and one in the Makefile. This pass mends them in
the RTL, adds a bench test for each RTL fault, has the fix reviewed, and lays both levels out
again in one clean build (rebuild-15).

Stray result after a short core reset
-------------------------------------

A core reset pulse that no rising edge of ``core_clk`` samples clears the core reset
synchronizer, which then holds ``core_rst_sync_n`` low for two edges (E1 and E2). The slices
are reset through ``slice_rst_n_q`` and their own input register, so their logic is reset at
E3 and E4 and runs through E1 and E2. The top's result valid and the slice counters were
cleared by ``core_rst_sync_n`` alone. At E3 the result valid took the output register of a
slice that was still running, while ``res_data`` was held at zero by ``result_run_q``, and
all four pipes returned an all-zero FORWARD, which the counters counted.

The result valid, the counters and the table writer (whose busy copy samples the slices'
``tw_busy``) now reset with ``slices_run``, the AND of the synchronized reset and the slices'
copy, as the request valid already did (``rtl/eor_top.sv``).

Core answer cleared under the APB side
--------------------------------------

``eor_core_regs`` cleared ``chan_rdata`` and ``chan_error`` at the first core edge of a reset,
while the APB side, having seen the acknowledge, loaded them into ``apb_prdata`` and
``apb_pslverr`` with a ``core_ready`` that was two ``apb_pclk`` edges old. The answer
registers now have no reset and are loaded only when the core executes an access, so they
hold from the acknowledge until the APB side has taken them. The crossing entry in
``signoff/eor_top.toml`` says so.

Table copies left different by a lost write
-------------------------------------------

A core reset cleared the slices' write buffers. When slice 0 had drained a write and slices 1
to 3 still held it, the copies differed, and the only report, ``STATUS.lost``, lives in the APB
domain. An APB reset after the core reset cleared it, and an APB reset with it kept it from
being set. Each write buffer now drains into its macro at the first edge of the slices' reset
(``due`` is forced by the reset in ``rtl/eor_write_buffer.sv``), and the lookup that needed the
macro in that cycle is dropped by the same reset. The engine sends a write at the edge that
raises the acknowledge and the slices load it at the next edge, two edges before their reset
can begin, so a write whose ``TW_CMD`` ended with OKAY is in all four copies after any core
reset. ``STATUS.lost`` is kept, and software now repeats only the writes whose ``TW_CMD``
ended with PSLVERR.

Review of the fix
-----------------

A review that read only the requirements and the changed plan raised four findings (C1 to C4
in the design review). Three were already handled in the RTL and missing from the plan: the
request valid is held by ``slices_run`` too, and the channel holds ``core_ready`` low for 15
cycles and then until it sees the request low, so the APB side sees every core reset and no
access is taken twice. The fourth was a real hazard. The reset is asserted asynchronously, so
the channel's acknowledge register and the engine's send register can see it one edge apart,
and an acknowledged write could go unsent. The send register (``tw_valid`` in
``eor_table_writer``) now has no reset (3c1a869). No simulation can show this race, and none
was run for it.

Pin-order target
----------------

``make pin-order`` redirected the script's standard output into ``flow/eor_top/pin_order.txt``,
which the script writes itself, so its closing message overwrote the head of the file::

    the Top-level ports table, west to east
    req0_valid
    ...
    pin_order.txt is not what pin_order.py writes: run it again

The redirection is gone. In a copy of the checkout ``make pin-order`` now leaves a file that
``pin_order.py --check`` reads as up to date.

Rebuild-15 and the slice's clock slew
-------------------------------------

Rebuild-15 was a clean build of 3c1a869 (``make signoff NUM_CORES=8`` on a fresh clone, brought
to 25b5223, which changes only the testbench, the models and the documents, before any
sign-off run). The slice failed one check::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 71.792 ps (at most 60), u_adj_table.u_buffer.data[21]$_DFF_P_/CLK; 10 of 2519 pins over
    SIGNOFF FAIL eor_slice (not signed off): 27 passed; failed: clocks

The ten pins are the data registers of the adjacency write buffer that sit in the compare
channel between the two adjacency columns. Their leaf buffer,
``clkbuf_3_7__f_u_adj_table.u_buffer.load_clk``, stood at x = 58.4 um in the channel between the
interface and encap macros, 41.6 um from the centre of its registers, so its wire crossed the
encap and adjacency columns. The tree builder puts each leaf on a point of its H-tree (26
instances of the slice sit at that x), and the hook's existing split step only separates
registers that lie on both sides of a gap, not a compact group far from its driver. Eight leaf
buffers of rebuild-15 stood more than 20 um from their registers, all on gated branches.

The slice's tree hook now moves a leaf buffer that stands more than 20 um from the centre of its
registers to that centre, with the builder's dummy load, before the arrivals are balanced
(9ba1aea, FLW 949 and 950). Rerun on rebuild-15's placement (trial-cts-1), the tree stage moved
the eight leaves (20.7 to 41.6 um) and ended at +17.2 ps setup and +7.0 ps hold, against
+21.5 ps and +4.8 ps before. The rest of the slice's sign-off passed in rebuild-15: setup
+13.8 ps at SS, hold +5.1 ps at FF, port skew 44.8 ps of 47.15 ps at SS, IR drop 0.34%.

The top of rebuild-15 was built against that slice. It failed sign-off's port skew and, through
the slice, the levels check::

    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.052362 ns (at most 0.04715), req_data_q[56]$_DFF_P_/CLK at 0.6429, mean 0.5905; 63 of 1533 port registers over
            fail port_skew/func/FF/core_clk: 0.051761 ns (at most 0.04715), req_data_q[56]$_DFF_P_/CLK at 0.411, mean 0.3592; 60 of 1533 port registers over

Every other check of the top passed: setup +7.7 ps at SS (``u_core_regs.addr_q[1]`` to
``chan_rdata[17]``, the answer register that lost its reset), hold +3.5 ps at FF, IR drop
1.63%, 346.3 mW. Our own scripts failed flat hold at FF by 2.8 ps (``scan_head_q[13]`` into
``u_slice3``'s first scan flop, ``interface_word[37]``, which the slice alone reads at
+5.1 ps at FF and the top through the views at +3.5 ps) and the port-register spread (top
+31.4 ps at ``req_data_q[56]``, slices -44.3 ps at ``u_slice3/u_intake.valid``, limit 30).
Sign-off takes the port registers' deviation from the mean of all the top's ``core_clk``
registers, which lay 21 ps earlier at SS than the port registers' own mean (590.5 against
611.5 ps). The late group is the 25 request registers under ``clkbuf_leaf_2_core_clk_regs``,
whose branch buffer ``clkbuf_3_7_0_core_clk_regs`` stands on its H-tree point 47 um east and
53 um south of them. The tree hook saw these leaves 38.8 ps from the mean and kept them,
because its twin would have moved the furthest register from 46.5 to 49.5 ps.

Rebuild-16
----------

Rebuild-16 is a clean build of 9ba1aea (``make signoff NUM_CORES=8`` on a fresh clone with an
empty build folder and an empty HOME). The tree hook moved the same eight leaves as in the
trial, and the slice's clock slew at TT fell to 22.2 ps. Every design check of the slice
passed, but its sign-off verdict failed on the record alone::

    FAIL  record       16 of 17 items passed
            fail wire_length_um: 1.6287e+05, recorded as 1.676e+05 (within 3.35e+03)
    SIGNOFF FAIL eor_slice (not signed off): 27 passed; failed: record

The recorded figures were rebuild-14's, and the moved leaves and the new netlist shortened the
slice's wiring by 2.8%. A run with ``--record`` on the same build renewed the slice's rows of
``runs/signoff.csv`` and gave ``SIGNOFF PASS eor_slice: 27 passed``, with the same figures as
the make run (record-16-slice). It finished before the top's run read the slice's verdict for
its levels check.

The top of rebuild-16 passed every design check. Its make run failed the record alone::

    FAIL  record       18 of 19 items passed
            fail cell_area_um2: 3233.6, recorded as 3159.3 (within 63.2)
    SIGNOFF FAIL eor_top (not signed off): 28 passed; failed: record

The top's cells grew by 2.4% against rebuild-14's record. A record run on the same build
(record-16-top, in a clone whose build folder is rebuild-16's) renewed the top's rows and gave ``SIGNOFF PASS eor_top: 28 passed``, with the same figures as
the make run. The top's figures::

    slack setup/func/SS 0.005677 ns, u_core_regs.addr_q[1]$_DFFE_PP_/QN to u_core_regs.chan_rdata[5]$_SDFFCE_PP0P_/D
    slack hold/func/FF 0.010031 ns, res0_data[126]$_SDFF_PN0_/QN to res0_data[82]$_SDFF_PN0_/SI
    clocks port_skew/func/SS/core_clk 0.038589 ns (at most 0.04715), req_valid_q[3]$_SDFF_PN0_/CLK at 0.6023, mean 0.5637
    clocks slew/func/TT 29.945 ps (at most 60)
    ir drop/VDD 1.6196 %, drop/VSS 1.6303 % (at most 2.4)

The worst setup path at the top is now the channel's answer register. With its reset gone, the
register loads only when the core executes an access, and synthesis builds that enable into
its input, so the read-mux path from the decoded address gained a stage.

Our own scripts on rebuild-16::

    FLAT TIMING PASS: func setup +5.7 ps SS, func hold +8.4 ps FF, shift hold +10.1 ps FF
    budgets at SS: slice at most 336.5 ps of 394, top at most 383.0 ps of 449
    PASS  skew/SS/top: 1501 port registers, mean 577.6 ps, farthest +24.7 ps at req_valid_q[3]$_SDFF_PN0_/CLK, limit 30
    FAIL  skew/SS/slice: 2848 port registers, mean 585.9 ps, farthest -39.2 ps at u_slice3/u_intake.nhid[18]$_DFF_P_/CLK, limit 30
    PASS  skew/FF/slice: 2848 port registers, mean 356.0 ps, farthest -20.5 ps at u_slice1/u_intake.nhid[10]$_DFF_P_/CLK, limit 30
    PASS  skew/SS/all: 58.1 ps, limit 100
    pin order check passed: 1548 north pins in order, 120 south pins
    SCAN FLUSH PASS, SLVT SHARE PASS, CHANNELS PASS, RESET X PASS

The slices' port registers spread further than the plan's 30 ps about their pooled mean at SS.
The intake's request registers sit on a leaf that the tree hook placed within a few ps of the
mean on estimated wires, and that came out about 35 ps early on the routed slice, against the
slice's own mean (sign-off's port skew in the slice is 34.7 ps of its 47.15 ps limit). In
rebuild-15 the same registers were 44.3 ps early. We did not trace why the routed leaf runs
early, so the miss stands in ``signoff/pending`` with its figure.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rebuild-14 (release 1.0)
     - rebuild-16
   * - Stray result after an unsampled core reset pulse
     - all four pipes, counted
     - none (bench ``+test=core_reset``)
   * - Core answer after a core reset (64 points each)
     - 26 reads with OKAY and 0, 25 refused writes with OKAY
     - 52 reads with the value, 12 PSLVERR, 64 refused writes with PSLVERR
   * - Four copies after a core reset and an APB reset
     - pipe 0 new entry, pipes 1 to 3 old
     - all four new
   * - Setup at SS, slice and top (sign-off)
     - +2.7 ps, +12.6 ps
     - +19.7 ps, +5.7 ps
   * - Hold at FF, slice and top (sign-off)
     - +2.4 ps, +3.7 ps
     - +8.4 ps, +10.0 ps
   * - Port skew, slice and top (sign-off, limit 47.15 ps)
     - 22.6 ps, 38.2 ps
     - 34.7 ps, 38.6 ps
   * - Clock slew at TT, slice and top
     - not recorded, 33.9 ps
     - 22.2 ps, 29.9 ps
   * - Flat timing: func setup SS, func hold FF, shift hold FF
     - +12.6, +2.4, +10.1 ps
     - +5.7, +8.4, +10.1 ps
   * - Port-register spread, own script, SS (limit 30 ps)
     - top 23.2 ps, slices 23.7 ps
     - top 24.7 ps, slices 39.2 ps (over)
   * - IR drop, slice and top
     - 0.41%, 1.63%
     - 0.36%, 1.63%
   * - ``make signoff``
     - 133 min
     - 190 min, beside the record runs of the other level and a CI check

Not run or not checked
----------------------

* ``signoff run --release`` was not run on rebuild-16, and the hand-off SDC were not loaded on
  their own in a plain timer. ``make handoff`` and ``make handoff-reports`` ran in the make run.
* The review findings C3 and C4 have no simulation, as the design review says.
* The slices' port-register spread at SS misses the plan's 30 ps (pending row ``port_skew``),
  and its cause is not traced.
* Every slack and power figure rests on the fakeram's typical-only view and the
  specification's SRAM power, so all are estimates.
