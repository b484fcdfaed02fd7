# Sabalan-EOR

Sabalan-EOR is the egress object resolver of a disaggregated router's egress chip. It translates
the 20-bit global next-hop ID that an ingress chip stamps on a packet into the 12 to 30 byte
rewrite string that the egress pipe puts on the wire, through SEC-DED protected adjacency,
interface and encapsulation tables kept in four identical copies. Four mirrored resolver slices
(the hardened partition `eor_slice`, 11 SRAMs each) sit around a spine (`eor_top`) that holds the
north-edge port registers, the epoch controller, the APB table-write engine and the counters.
Each slice resolves one request per cycle at 1.06 GHz (943 ps) in ASAP7.

<img src="runs/eor_top_route.png" width="300" alt="eor_top with its four slices (rebuild-14)">

## Targets and results

Release 1.0 is the commit tagged `v1.0`. It is signed off by rebuild-14, a clean build of
commit ac369d7 (`make signoff NUM_CORES=8` on a fresh checkout with an empty build folder; the
checkout was brought to 5dfb884, which changes only the testbench and the interface
specification, before any sign-off run began). Both levels give `SIGNOFF PASS` (slice 28
checks, top 29), and every one of our own scripts passes. `signoff run --release` passes at
both levels on the same build (slice 29 checks, top 30, with the lock and the record; runs of
2026-12-25, thirteenth pass). Slack figures rest on the
fakeram's typical-only timing view and power and IR drop on the specification's SRAM power, so
they are estimates (see Open items).

| Target | Limit | Measured in rebuild-14 | Measured by (rebuild-14) |
|---|---|---|---|
| Resolutions per cycle (4 pipes) | 4 (4.24 G/s at 943 ps) | 4 | bench `+test=workload`, both whole runs |
| Resolution latency | at most 12 cycles | 11 | bench `+test=workload` |
| Window latency | at most 4 cycles | 3 | bench `+test=workload` |
| Bench, mutants, coverage | every run; mutants 85% of the draw and 70% of the control; 90% | 10 of 10 runs; top and slice 30/30 and 20/20; top 99.7% lines, 99.3% branches, slice 100% | whole runs |
| Outline | slice at most 22,561 um2, top at most 123,039 um2 | 22,560 um2 (129.546 x 174.150 um), 123,038 um2 (311.252 x 395.300 um) | `goals` in the whole runs |
| Slice starting utilization | 54% | 54.0% (58.1% routed) | `scripts/check_floorplan.py` in CI; slice whole run |
| Channel between slices | at most 12 um | 11.9 um | `scripts/check_channels.py` |
| North-edge pin order | the pin-order file | 1,548 pins in order | `scripts/check_pin_order.py` |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `scripts/slvt_share.py` |
| Setup at SS, slice (sign-off) | 0 ps | +2.7 ps (`tw_valid` to the adjacency write buffer's clock gate enable) | slice whole run |
| Hold, slice (sign-off) | 0 ps | +8.9 ps SS, +2.4 ps FF | slice whole run |
| Setup at SS, top (sign-off) | 0 ps | +12.6 ps (`epoch_in_data[6]` to `u_epoch_ctrl.message_q[6]`) | top whole run |
| Hold, top (sign-off) | 0 ps | +18.6 ps SS, +3.7 ps FF | top whole run |
| Flat timing, both levels | met at SS and FF | func setup +12.6 ps SS, +215.8 ps FF; func hold +13.2 ps SS, +2.4 ps FF; shift setup +565.4 ps SS; shift hold +35.0 ps SS, +10.1 ps FF | `scripts/flat_timing.py` |
| Budgets on all placements | slice 394 ps, top 449 ps | slice at most 354.4 ps, top at most 392.7 ps at SS; all met at FF | `scripts/flat_timing.py` |
| Skew at port registers | within 100 ps in all; each level within 30 ps of its mean; means within 40 ps | 45.5 ps SS, 41.7 ps FF in all; top within 23.2 ps SS, 19.8 ps FF; slices within 23.7 ps SS, 21.0 ps FF of their pooled mean; means 2.1 ps SS, 3.4 ps FF apart | `scripts/port_skew.py` |
| Port skew at one level (sign-off) | 47.15 ps | top 38.2 ps (FF), slice 22.6 ps (SS) | whole runs |
| Static IR drop | 0.6% slice, 2.4% top | slice 0.41% VDD, 0.39% VSS; top 1.62% VDD, 1.63% VSS | whole runs |
| Scan flush | every chain | all 21 chains flush with every flop on a chain | `scripts/scan_flush.py` |
| No unknown control output after reset | 0 | 0 | `scripts/reset_x_sim.py` |
| Clock-pin slew, top (sign-off) | 60 ps | 33.9 ps at TT | top whole run |
| Data slew, top (sign-off) | 320 ps | 291.7 ps at SS | top whole run |
| SIGNOFF PASS at both levels | required, in one clean build | slice PASS (28 checks), top PASS (29 checks) | `make signoff`, 133 min |

Cells at first synthesis: 9,057 a slice with `ADJ_WAYS` = 4 (11 macros, 44 in all) and about
14,266 at the top's own level; 82,669 standard cells as routed, all levels, far below the
estimates of 23,000 and 16,000. No logic is added to reach a size (see the plan, section
Sizing). The RTL was frozen at commit 778f33c, with one later change (59aef75, the scan head
registers, for the reason given in the plan's Status section).

## Open items and weaknesses

The pending list `signoff/pending` holds no row. What is thin, estimated or not checked:

- Thin margins (rebuild-14): the slice's setup at SS is +2.7 ps, on the input
  `tw_valid` against its 519 ps input delay; the slice's hold at
  FF is +2.4 ps (`nhid_4[2]`); the top's hold at FF is +3.7 ps, on a scan hop between two
  result registers; the top's setup at SS is +12.6 ps, on the epoch inputs against their 520 ps
  budget; sign-off's port skew at the top is 38.2 ps of 47.15 ps, with a head register
  (`scan_head_q[10]`) the latest at FF, because its leaf buffer stands 20 um away (cause of
  that placement not found).
- Estimates. Every path through an SRAM is timed on the fakeram's typical-only view with a 10%
  derate, because the kit has no SS or FF view of it, so every slack above is an estimate. SRAM
  power is the specification's 3.5 mW per 256x64 and 6 mW per 256x128, not a characterized
  figure, so the power and IR drop figures are estimates too.
- Not checked by us or by the sign-off command: DRC runs on a sample of windows with the
  fakerams as black boxes; ASAP7 has no LVS deck, so LVS traces metal to cell pins and extracts
  no device; the kit has no antenna rules; one set of RC rules serves both corners; equivalence
  compares the functional mode only (scan is covered by our scan flush simulation).
- The hand-off SDC of the slice's shift mode names a different reference register from
  sign-off's, because sign-off reads its own copies of the sequential Liberty (ICG clock arcs
  without their `when` condition). Its setup reads 15.8 ps more at SS and 2.5 ps less at FF than sign-off's in a plain
  timer with the kit's Liberty.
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
Icarus (`scripts/reset_x_sim.py`). `tests/test_own_checks.py` shows each failing once on a bad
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
