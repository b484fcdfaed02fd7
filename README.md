# Sabalan-EOR

Sabalan-EOR is the egress object resolver of a disaggregated router's egress chip. It translates
the 20-bit global next-hop ID that an ingress chip stamps on a packet into the 12 to 30 byte
rewrite string that the egress pipe puts on the wire, through SEC-DED protected adjacency,
interface and encapsulation tables kept in four identical copies. Four mirrored resolver slices
(the hardened partition `eor_slice`, 11 SRAMs each) sit around a spine (`eor_top`) that holds the
north-edge port registers, the epoch controller, the APB table-write engine and the counters.
Each slice resolves one request per cycle at 1.06 GHz (943 ps) in ASAP7.

<img src="runs/eor_top_route.png" width="300" alt="eor_top with its four slices (rebuild-17)">

## Targets and results

The current build is rebuild-17, a clean build of commit 0d0792d (`make signoff NUM_CORES=8` on
a fresh checkout with an empty build folder, 126 min; runs of 2026-12-26, fifteenth pass). It
replaces release 1.0 (commit b1e78c3, rebuild-14), mends three faults of that release at the
resets (findings D1 to D3 in the design review) and the pin-order target, and balances the
slices' port registers in the slice's ECO stage. Its make run gave `SIGNOFF PASS` at both levels
(slice 28 checks, top 29, record and levels included), and every one of our own scripts of that
time passed. The slice misses its SDC's 60 ps slew limit on clock paths at the inputs of some
tree buffers, which the sign-off command does not see. Our clock-slew script, added since, fails
on it (see Known issues), so the design is not signed off. Slack figures rest on the fakeram's
typical-only timing view and power and IR drop on the specification's SRAM power, so they are
estimates (see Open items).

| Target | Limit | Measured in rebuild-17 | Measured by (rebuild-17) |
|---|---|---|---|
| Resolutions per cycle (4 pipes) | 4 (4.24 G/s at 943 ps) | 4 | bench `+test=workload`, both whole runs |
| Resolution latency | at most 12 cycles | 11 | bench `+test=workload` |
| Window latency | at most 4 cycles | 3 | bench `+test=workload` |
| Bench, mutants, coverage | every run; mutants 85% of the draw and 70% of the control; 90% | 10 of 10 runs; top and slice 30/30 and 20/20; top 99.7% lines, 99.3% branches, slice 100% | whole runs |
| Outline | slice at most 22,561 um2, top at most 123,039 um2 | 22,560 um2 (129.546 x 174.150 um), 123,038 um2 (311.252 x 395.300 um) | `goals` in the whole runs |
| Slice starting utilization | 54% | 54.0% (57.9% routed) | `scripts/check_floorplan.py` in CI; slice whole run |
| Channel between slices | at most 12 um | 11.9 um | `scripts/check_channels.py` |
| North-edge pin order | the pin-order file | 1,548 pins in order | `scripts/check_pin_order.py` |
| SLVT share | at most 32% | 0% (LVT and RVT only, 80,872 cells) | `scripts/slvt_share.py` |
| Setup at SS, slice (sign-off) | 0 ps | +16.8 ps (`tw_valid` to the adjacency write buffer's clock gate enable) | slice whole run |
| Hold, slice (sign-off) | 0 ps | +18.8 ps SS, +8.4 ps FF | slice whole run |
| Setup at SS, top (sign-off) | 0 ps | +3.9 ps (`u_core_regs.addr_q[3]` to the answer register `chan_rdata[14]`) | top whole run |
| Hold, top (sign-off) | 0 ps | +33.3 ps SS, +5.3 ps FF | top whole run |
| Flat timing, both levels | met at SS and FF | func setup +3.9 ps SS, +228.7 ps FF; func hold +18.8 ps SS, +5.3 ps FF; shift setup +547.1 ps SS; shift hold +33.3 ps SS, +0.5 ps FF | `scripts/flat_timing.py` |
| Budgets on all placements | slice 394 ps, top 449 ps | slice at most 334.7 ps, top at most 403.5 ps at SS; all met at FF | `scripts/flat_timing.py` |
| Skew at port registers | within 100 ps in all; each level within 30 ps of its mean; means within 40 ps | 46.1 ps SS, 34.2 ps FF in all; top within 19.3 ps SS, 17.5 ps FF; slices within 23.2 ps SS, 20.1 ps FF of their pooled mean; means 11.1 ps SS, 5.5 ps FF apart | `scripts/port_skew.py` |
| Port skew at one level (sign-off) | 47.15 ps | top 37.8 ps (SS), slice 18.7 ps (SS) | whole runs |
| Static IR drop | 0.6% slice, 2.4% top | slice 0.36% VDD, 0.34% VSS; top 1.62% VDD, 1.63% VSS | whole runs |
| Scan flush | every chain | all 21 chains flush with every flop on a chain | `scripts/scan_flush.py` |
| No unknown control output after reset | 0 | 0 | `scripts/reset_x_sim.py` |
| Clock-pin slew (sign-off) | 60 ps | slice 22.3 ps, top 44.8 ps at TT | whole runs |
| Clock-network slew, slice (every pin on the clock network) | 60 ps (slice SDC, both modes) | **missed**: 141.4 ps at SS, 139.0 ps at TT, 141.0 ps at FF; 66, 58 and 57 pins over (rebuild-18, built from the same flow inputs as rebuild-17) | `scripts/clock_slew.py` |
| Data slew, top (sign-off) | 320 ps | 294.3 ps at SS | top whole run |
| SIGNOFF PASS at both levels | required, in one clean build | `SIGNOFF PASS` at both levels in the make run (slice 28 checks, top 29) | `make signoff`, 126 min |

Cells at first synthesis: 9,058 a slice with `ADJ_WAYS` = 4 (11 macros, 44 in all) and about
14,475 at the top's own level; 80,872 standard cells as routed, all levels, far below
the estimates of 23,000 and 16,000. No logic is added to reach a size (see the plan, section
Sizing). The RTL was frozen at commit 778f33c. Three later commits change it: 59aef75 (the scan
head registers) and 88bf5c8 and 3c1a869 (the resets), for the reasons given in the plan's Status
section.

## Known issues

The slice's clock tree misses the slice SDC's slew limit on clock paths
(`set_max_transition 60 -clock_path`). The register clock pins are within it; the pins over it
are the inputs of tree buffers on about ten long branch nets, where one branching buffer drives
ten to fifteen leaf buffers 40 to 80 um away. Figures of `scripts/clock_slew.py` on rebuild-18,
a clean build of f657bbf, whose flow inputs are those of rebuild-17:

| Item | Pins over 60 ps | Worst |
|---|---|---|
| `eor_slice:electrical:slew/func/SS` | 66 | `clkbuf_split_8/A` 141.4 ps |
| `eor_slice:electrical:slew/func/TT` | 58 | `clkbuf_split_8/A` 139.0 ps |
| `eor_slice:electrical:slew/func/FF` | 57 | `clkbuf_split_8/A` 141.0 ps |
| `eor_slice:electrical:slew/shift/SS` | 66 | `clkbuf_split_8/A` 141.4 ps |
| `eor_slice:electrical:slew/shift/TT` | 58 | `clkbuf_split_8/A` 139.0 ps |
| `eor_slice:electrical:slew/shift/FF` | 57 | `clkbuf_split_8/A` 141.0 ps |

The sign-off command passes these items, because its electrical check reads the timer's
max-slew report, which has no row for a clock-path limit. `scripts/clock_slew.py` stands in
for it and fails, and so does `make signoff`'s own-check step. Eight trials of a step in the
slice's tree hook that mends the long clock nets are in the run record of the sixteenth pass.
The best, rebuild-20, brought the slice down to 2 pins over, at 68.7 ps, with every sign-off
design check of the slice passing and the top's sign-off slack check passing too (setup
+3.7 ps at SS, hold +9.4 ps at FF) and every one of our own scripts but the clock-slew check
passing on both levels (flat timing func setup +3.7 ps at SS, hold +8.2 ps at FF). Its top's
finish stage was cut short before the GDS and the top was not taken through the rest of
sign-off, so the step has not landed.

## Open items and weaknesses

The pending list `signoff/pending` is empty. The clock-slew miss above is a known issue and
stands outside it, since the sign-off command does not report it. What is thin, estimated or
not checked:

- Thin margins (rebuild-17): the top's setup at SS is +3.9 ps, on the channel's answer register (`u_core_regs.addr_q[3]` to `chan_rdata[14]`), which loads only when the core executes an access; the top's hold at FF is +5.3 ps (a scan hop), and flat timing of the shift mode reads +0.5 ps of hold at FF from `req3_data[13]` into its port register; the slice's setup at SS is +16.8 ps (`tw_valid` against its 519 ps input delay) and its hold at FF +8.4 ps; sign-off's port skew at the top is 37.8 ps of 47.15 ps (rebuild-15 read 52.4 ps there, so this figure moves by several ps between builds); the top's clock-pin slew at TT is 44.8 ps of 60.
- `signoff run --release` on rebuild-17 from the project's checkout gave `SIGNOFF PASS` at both
  levels (slice 29 checks, top 30, lock and record included).
- The hand-off SDC, loaded on its own in a plain timer with rebuild-17's netlists, agrees with
  sign-off within 0.1 ps in the functional mode. In the shift mode it differs, most likely
  because it names a different reference register from sign-off's (as measured on rebuild-14,
  where sign-off's own copies of the sequential Liberty gave another mean). The slice reads
  11.4 ps more setup at SS and 1.4 ps less at FF, and the top's hold at FF reads +0.5 ps (as in
  our flat timing) against sign-off's +5.3 ps.
- No bench run shows what the APB side sees of a core reset pulse shorter than one `apb_pclk`
  period, or the race between the channel's acknowledge and the table writer's send register
  when the reset's assertion falls in a register's setup window (design review C3 and C4). Both
  rest on the reasoning in the plan. The table-write Murphi model gives a write one edge more to
  reach the slices' buffers than the RTL takes.
- Estimates. Every path through an SRAM is timed on the fakeram's typical-only view with a 10%
  derate, because the kit has no SS or FF view of it, so every slack above is an estimate. SRAM
  power is the specification's 3.5 mW per 256x64 and 6 mW per 256x128, not a characterized
  figure, so the power and IR drop figures are estimates too.
- Not checked by us or by the sign-off command: DRC runs on a sample of windows with the
  fakerams as black boxes; ASAP7 has no LVS deck, so LVS traces metal to cell pins and extracts
  no device; the kit has no antenna rules; one set of RC rules serves both corners; equivalence
  compares the functional mode only (scan is covered by our scan flush simulation).
- The end register of each core scan chain is the table writer's flop nearest the `scan_out`
  port, about 110 um from it, because no `core_clk` flop stands in the south strip.

## Using it

The test command, run by CI, is

    make check

It runs the reference model's tests; `signoff run --only lock,design,bench,mutants,coverage` at
both levels; the slice flow through placement with the sign-off command's early and layout
checks and our floorplan check; views of the placed slice; the top's synthesis; and the top's
early check. It prints `N passed, N failed` and fails on any failed step.

| Target | What it does |
|---|---|
| `make check` | the CI suite above, about 25 minutes on 15 cores |
| `make model` | the two Murphi models (Debian package `rumur`; outside CI) |
| `make slice-final`, `make slice-abstract` | the slice to GDS through the ECO stage on its routed database, then its LEF and one Liberty view a corner |
| `make top-final` | the top to GDS with the four placed slices, through the same ECO stage as the slice |
| `make handoff` (default) | the hand-off views in `build/handoff`: GDS, LEF, Liberty (with the slice's budget view at SS), netlists, SPEF, stand-alone SDC per level, mode and corner, the slice budgets and the pin order |
| `make handoff-reports` | the flat timing reports and both levels' IR reports into `build/handoff/reports`, once `make signoff` has made them (its last step) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels (the slice's beside the top's flow on `SIGNOFF_JOBS` cores, the top's on `TOP_SIGNOFF_JOBS`), and our own scripts beside the top's run (`CHECK_JOBS` at once); routing repeats exactly only at the same `NUM_CORES` (our runs use 8) |
| `make own-checks` | our own scripts on the final databases (each also a target of its own, `check-flat` and so on) |

Needed tools: `signoff` (the machine's sign-off command, which judges every level),
OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout, OpenSTA (`sta`), Verilator, Icarus
Verilog, Python 3 with pytest, and rumur for `make model`.

Our own scripts cover only what the sign-off command does not measure: flat timing across both
levels (`scripts/flat_timing.py`), skew at port registers through the hierarchy
(`scripts/port_skew.py`), SLVT share, channels and utilization, pin order, a scan shift
simulation through every chain (`scripts/scan_flush.py`) and a four-state reset simulation in
Icarus (`scripts/reset_x_sim.py`). One more stands in where the command cannot serve the
design: its electrical check does not see the slice SDC's 60 ps slew limit on clock paths,
because the timer's max-slew report that it reads leaves that limit out, so
`scripts/clock_slew.py` checks every clock-network pin of the extracted slice against it in
both modes at SS, TT and FF. `tests/test_own_checks.py` shows each failing once on a bad
input.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, registers, formats, access latency and every ordering rule,
  complete enough to verify from
- `doc/integration.rst`: the integration notes for the hand-off
- `doc/design_review.rst`: the review findings and what covers each
- `doc/model_check.rst`: the Murphi models and what they found
- `runs/`: the run table (`runs/runs.csv`), a record of each run that decided something, and
  the layout pictures
