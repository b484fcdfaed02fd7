Fifteenth pass: port-register skew in the slices
================================================

Rebuild-16 passed every design check of the sign-off command, but our skew script failed the
slices' port registers at SS, and the make run failed the record check because the recorded
figures were still rebuild-14's. This pass traces the skew, mends it in the slice's ECO stage
and lays both levels out again in one clean build (rebuild-17).

Diagnosis
---------

Our skew script on rebuild-16::

    INFO  skew/SS/u_slice0: 712 port registers, mean 587.8 ps, 550.7 to 604.7 ps
    FAIL  skew/SS/slice: 2848 port registers, mean 585.9 ps, farthest -39.2 ps at u_slice3/u_intake.nhid[18]$_DFF_P_/CLK, limit 30
    PASS  skew/FF/slice: 2848 port registers, mean 356.0 ps, farthest -20.5 ps at u_slice1/u_intake.nhid[10]$_DFF_P_/CLK, limit 30

The four slices' means lie within 4 ps of each other at SS, so the spread is inside the slice.
We read the arrivals of the slice's 712 port registers on its own databases at three stages:
the tree stage with placement estimates, global route with its estimates, and the final
database with the extracted SPEF. Grouped by leaf buffer, against the port registers' mean
(ps, SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 14

   * - Leaf
     - Registers
     - Tree stage
     - Global route
     - Extracted
   * - ``clkbuf_split_3`` (intake)
     - 2
     - -19.4, +1.9
     - -30.1, -10.8
     - -37.0, -15.1
   * - ``clkbuf_leaf_0_core_clk_regs`` (intake)
     - 16
     - +17.4, +36.5
     - -9.9, +8.0
     - -18.4, +0.1
   * - ``clkbuf_leaf_13_core_clk_regs`` (intake)
     - 8
     - +32.4, +49.2
     - -22.4, -4.7
     - -19.9, -2.0
   * - ``clkbuf_4_2__f_..._u_interface_buffer.load_clk``
     - 8
     - -2.9, -5.3
     - +12.0, +8.6
     - +16.8, +12.4

Two things add up. The tree hook balances each branch midway between the slow and the fast
corner, on placement estimates corrected once by a global route. The intake registers hang on
the ungated register tree (root, two buffers a half, then the leaves), which has no clock gate
on its paths, and it gains less delay from FF to SS than the gated branches do: the intake
leaves sit near the mean at FF and 18 ps ahead of it at SS. On top of that the extracted wires
put the ungated leaves another 8 ps earlier at SS than the global-route estimate, and the
interface buffer's gated leaves 4 ps later. ``clkbuf_split_3`` is the hook's twin for two
``nhid`` registers on the far side of an 11 um gap, fed straight from the half buffer, and it is
the earliest leaf of all.

Fix
---

The slice's ECO stage now balances the port registers on the extracted wires before its
repairs (``flow/scripts/eor_eco_port_clock.tcl``, 0d0792d). Cells on the clock paths of port
registers more than 6 ps early take their RVT twins, one a round, while that brings the
furthest port register at least 0.5 ps nearer the mean at either corner and the registers below
the cell keep their setup and hold margins. Buffers whose subtree holds an SRAM clock pin keep
their cells. A twin keeps the cell's outline and pins, so the routing stays as it is. The SDC is
then read again, so that the port budgets count from the new mean.

On rebuild-16's routed slice (trial-eco-1)::

    [INFO FLW-0967] eor_eco_port_clock.tcl: 712 port registers, furthest 37.0 ps from their mean (u_intake.nhid[18]$_DFF_P_ slow)
    [INFO FLW-0969] eor_eco_port_clock.tcl: clkbuf_1_0_1_core_clk_regs to BUFx24_ASAP7_75t_R, furthest 28.3 ps (u_intake.nhid[18]$_DFF_P_ slow)
    [INFO FLW-0969] eor_eco_port_clock.tcl: clkbuf_split_3 to BUFx24_ASAP7_75t_R, furthest 22.4 ps (u_intake.nhid[17]$_DFF_P_ slow)
    [INFO FLW-0969] eor_eco_port_clock.tcl: clkbuf_1_1_0_core_clk_regs to BUFx24_ASAP7_75t_R, furthest 21.3 ps (u_intake.valid$_SDFF_PN0_ slow)
    [INFO FLW-0968] eor_eco_port_clock.tcl: clkbuf_1_0_0_core_clk_regs left as BUFx24_ASAP7_75t_L, its registers 54.8 -> 62.3 ps setup, 4.0 -> 0.7 ps hold

The finished slice of the trial, with rebuild-16's top, passed our skew script (slices -23.6 ps
at SS, +18.8 ps at FF) and flat timing (func setup +5.7 ps at SS, hold +8.4 ps at FF). The
slice's sign-off, run for its timing, power, IR and record checks only, passed them all: port
skew 18.7 ps at SS against 34.7 ps before, setup +16.8 ps at SS (the later mean moves
``tw_valid``'s input delay 3 ps later), hold +8.4 ps at FF.

Rebuild-17
----------

Rebuild-17 is a clean build of 0d0792d (``make signoff NUM_CORES=8`` on a fresh clone with an
empty build folder and an empty HOME, 126 min). The slice's flow reached the same routed
database as rebuild-16 (the same wire length and the same figures at the start of the ECO
stage), and its ECO stage made the same three swaps as the trial. The make run ended::

    SIGNOFF PASS eor_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PORT SKEW PASS: 0 checks failed
    FLAT TIMING PASS: 0 checks failed
    SIGNOFF PASS eor_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: slice sign-off 0, hand-off 0, top sign-off 0, own checks 0, reports 0

The record check compared both levels with rebuild-16's figures in ``runs/signoff.csv`` and
passed (the top's cell area 3,202.1 against 3,233.6 um2, its hold 5.3 against 10.0 ps, both
within their tolerances). The slice's new views moved its insertion delay by 1 ps at SS and
changed its timing arcs, and the top's flow, which reads them, gave a different layout (22,284
placed cells against 22,727). The top's figures::

    slack setup/func/SS 0.003938 ns, u_core_regs.addr_q[3]$_DFFE_PP_/QN to u_core_regs.chan_rdata[14]$_SDFFCE_PP0P_/D
    slack hold/func/FF 0.005278 ns, req_data_q[69]$_DFF_P_/QN to res0_data[278]$_SDFF_PN0_/SI
    clocks port_skew/func/SS/core_clk 0.037823 ns (at most 0.04715), res2_data[34]$_SDFF_PN0_/CLK at 0.5904, mean 0.5526
    clocks slew/func/TT 44.777 ps (at most 60), result_run_q$_DFF_P_/CLK
    ir drop/VDD 1.6194 %, drop/VSS 1.6303 % (at most 2.4)

Our skew script on rebuild-17::

    PASS  skew/SS/top: 1501 port registers, mean 571.1 ps, farthest +19.3 ps at res2_data[31]$_SDFF_PN0_/CLK, limit 30
    PASS  skew/SS/slice: 2848 port registers, mean 582.2 ps, farthest -23.2 ps at u_slice0/u_intake.valid$_SDFF_PN0_/CLK, limit 30
    PASS  skew/SS/means: slice mean +11.1 ps from the top's, limit 40
    PASS  skew/FF/slice: 2848 port registers, mean 355.2 ps, farthest +20.1 ps at u_slice0/u_entry_tables.u_interface_buffer.data[44]$_DFF_P_/CLK, limit 30
    PASS  skew/SS/all: 46.1 ps from u_epoch_ctrl.epoch_out_valid$_SDFF_PN0_/CLK to u_slice1/u_entry_tables.u_interface_buffer.data[44]$_DFF_P_/CLK, limit 100

Flat timing passed with func setup +3.9 ps at SS, func hold +5.3 ps at FF and shift hold
+0.5 ps at FF. The last is the port ``req3_data[13]`` into ``req_data_q[205]`` under the shift
SDC's minimum input delay, whose leaf buffer ``clkbuf_leaf_36_core_clk_regs`` took its RVT twin
in the top's ECO stage. Scan flush, SLVT share, channels, pin order and the reset simulation
passed as before.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rebuild-16
     - rebuild-17
   * - Slice port registers from their pooled mean, SS and FF (our script)
     - 39.2 ps (over), 20.5 ps
     - 23.2 ps, 20.1 ps
   * - Top port registers from their mean, SS and FF (our script)
     - 24.7 ps, 26.7 ps
     - 19.3 ps, 17.5 ps
   * - Port skew in the slice, SS (sign-off)
     - 34.7 ps
     - 18.7 ps
   * - Port skew at the top, SS (sign-off)
     - 38.6 ps
     - 37.8 ps
   * - Setup at SS, slice and top (sign-off)
     - +19.7 ps, +5.7 ps
     - +16.8 ps, +3.9 ps
   * - Hold at FF, slice and top (sign-off)
     - +8.4 ps, +10.0 ps
     - +8.4 ps, +5.3 ps
   * - Flat hold at FF, func and shift
     - +8.4 ps, +10.1 ps
     - +5.3 ps, +0.5 ps
   * - Clock-pin slew at TT, top (sign-off)
     - 29.9 ps
     - 44.8 ps
   * - Make run verdicts
     - FAIL at both levels (record only); own skew FAIL
     - PASS at both levels; every own script PASS

Record and release runs
-----------------------

``signoff run --record`` of each level on rebuild-17 (in clones whose build folder is
rebuild-17's, each with its own ``--out``) gave ``SIGNOFF PASS eor_slice: 27 passed`` and
``SIGNOFF PASS eor_top: 28 passed``, with the same figures as the make run, and renewed
``runs/signoff.csv`` with rebuild-17's figures. ``signoff run --release`` on rebuild-17 from the
project's checkout at d05d741, whose ``runs/signoff.csv`` holds those figures, then gave
``SIGNOFF PASS eor_slice: 29 passed`` and ``SIGNOFF PASS eor_top: 30 passed``, lock and record
included.

Stand-alone hand-off SDC
------------------------

Each of rebuild-17's eight hand-off SDC files was loaded in a plain OpenSTA session with only
the hand-off netlist and SPEF of its level and the Liberty files that sign-off's session of that
mode and corner lists (with the slice's timing view for the top). None gave an error or a
warning other than ``check_setup``'s two reset ports without an input delay, which the project's
SDC bounds with ``set_max_delay``.

.. list-table:: Hand-off SDC in plain OpenSTA, rebuild-17 (slack in ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup, hand-off / sign-off
     - Hold, hand-off / sign-off
   * - slice func SS
     - 16.78 / 16.8
     - 18.77 / 18.8
   * - slice func FF
     - 188.82 / 188.8
     - 8.37 / 8.4
   * - slice shift SS
     - 9085.23 / 9073.8
     - 18.77 / 18.8
   * - slice shift FF
     - 9244.42 / 9245.8
     - 8.37 / 8.4
   * - top func SS
     - 3.94 / 3.9
     - 33.25 / 33.3
   * - top func FF
     - 228.73 / 228.7
     - 5.28 / 5.3
   * - top shift SS
     - 547.13 / 547.1
     - 33.25 / 33.3
   * - top shift FF
     - 745.77 / 745.8
     - 0.54 / 5.3

The functional mode agrees within 0.1 ps at both levels. In the shift mode the slice's setup
reads 11.4 ps more at SS and 1.4 ps less at FF, and the top's hold at FF reads 0.54 ps, on the
port ``req3_data[13]`` into ``req_data_q[205]``, against sign-off's 5.3 ps on a scan hop. Our flat
timing reads the same 0.5 ps. The port delays of the shift mode count from the register nearest
the mean clock arrival. In rebuild-14 (thirteenth pass) the kit's Liberty, which the plain
session reads, moved that mean with ``scan_en`` high and sign-off's own copies of the sequential
Liberty did not, so the two named different reference registers. We did not measure the
reference registers in this build, so that cause is likely here but not shown.

Not checked
-----------

The top's hold margins fell (flat shift hold at FF from +10.1 to +0.5 ps). The request leaf of
that path, ``clkbuf_leaf_36_core_clk_regs``, took its RVT twin in the last of the four
port-register swaps of the top's ECO stage, whose guard times the functional mode only. The top's clock slew at TT
rose from 29.9 to 44.8 ps at ``result_run_q``, and its cause was not traced.
