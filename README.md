# Sabalan-EOR

Sabalan-EOR is the egress object resolver of a disaggregated router's egress chip. It translates
the 20-bit global next-hop ID that an ingress chip stamps on a packet into the 12 to 30 byte
rewrite string that the egress pipe puts on the wire, through SEC-DED protected adjacency,
interface and encapsulation tables kept in four identical copies. Four mirrored resolver slices
(the hardened partition `eor_slice`, 11 SRAMs each) sit around a spine (`eor_top`) that holds the
north-edge port registers, the epoch controller, the APB table-write engine and the counters.
Each slice resolves one request per cycle at 1.06 GHz (943 ps) in ASAP7.

<img src="runs/eor_top_route.png" width="300" alt="eor_top with its four slices (clean rebuild at 28580ff)">

## Targets and results

**Signed off at both levels in one clean build.** `make signoff NUM_CORES=8` on a fresh checkout of commit 28580ff (rebuild-13, runs of 2026-12-25, twelfth pass; the checkout was brought to d3dfda3, which changes only the pending list and the run records, before the top's sign-off began) gives `SIGNOFF PASS` for the slice (27 checks) and for the top (29 checks), and every one of our own scripts passes: flat timing in both modes at SS and FF with every budget, skew at the port registers, scan flush with every flop of both levels on a chain, SLVT share, channels, pin order and the reset simulation. The top's thinnest margins in that build are setup +2.5 ps at SS (`res0_data[46]` to `scan_out[6]` in the functional mode) and hold +1.5 ps at FF, and sign-off's port skew reads 32.0 ps against its 47.15.

The RTL was frozen at commit 778f33c. One change came after it, in commit 59aef75: a register between each core `scan_in` port and its slice (`scan_head_q` in `eor_top`), because straight from the port the scan path into the slice missed flat setup by 23.1 ps at SS (top-scanmux-1) and a head flop added only in the netlist failed equivalence (rebuild-9-top). An RTL change still needs a reason from a report, a review finding or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resolutions per cycle (4 pipes) | 4 (4.24 G/s at 943 ps) | 4 | bench `+test=workload`, both whole runs |
| Resolution latency | at most 12 cycles | 11 | bench `+test=workload` |
| Window latency | at most 4 cycles | 3 | bench `+test=workload` |
| Bench, mutants, coverage | every run; 26/30 and 14/20; 90% | 10 of 10 runs; top 29/30 and 20/20, slice 30/30 and 20/20; top 99.7% lines, 99.3% branches, slice 100% | whole runs of the clean rebuild at 28580ff; CI pre-check at d3dfda3 |
| Slice starting utilization | 54% | 54.0% (58.1% routed) | `scripts/check_floorplan.py`; slice whole run |
| Channel between slices | at most 12 um | 11.9 um | `scripts/check_channels.py`, clean rebuild at 28580ff |
| North-edge pin order | the pin-order file | 1,548 pins in order | `scripts/check_pin_order.py`, clean rebuild at 28580ff |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `scripts/slvt_share.py`, clean rebuild at 28580ff |
| Setup at SS, slice (sign-off) | 0 ps | +2.7 ps | rebuild-13-slice (clean rebuild at 28580ff), as rebuild-7-slice and rebuild-12-slice |
| Hold at SS and FF, slice (sign-off) | 0 ps | +8.9 ps SS, +2.4 ps FF | rebuild-13-slice (clean rebuild at 28580ff) |
| Setup at SS, top (sign-off) | 0 ps | +2.5 ps (`res0_data[46]` to `scan_out[6]`) | rebuild-13-top (clean rebuild at 28580ff) |
| Hold, top (sign-off) | 0 ps | +21.6 ps SS, +1.5 ps FF after the ECO stage | rebuild-13-top (clean rebuild at 28580ff) |
| Flat timing, both levels | met at SS and FF | func setup +2.5 ps SS, +204.6 ps FF; func hold +13.2 ps SS, +1.5 ps FF; shift setup +600.5 ps SS; shift hold +33.4 ps SS, +5.3 ps FF | `scripts/flat_timing.py`, clean rebuild at 28580ff |
| Budgets on all placements | slice 394 ps, top 449 ps | slice at most 359.1 ps, top at most 395.1 ps at SS; all met at FF | `scripts/flat_timing.py`, clean rebuild at 28580ff |
| Skew at port registers | within 100 ps in all; each level within 30 ps of its mean; means within 40 ps | 50.1 ps SS, 44.1 ps FF in all; top within 16.1 ps SS, 12.9 ps FF; slices within 27.3 ps SS, 23.1 ps FF of their pooled mean; means 3.8 ps SS, 0.5 ps FF apart | `scripts/port_skew.py`, clean rebuild at 28580ff |
| Static IR drop | 0.6% slice, 2.4% top | slice 0.41%, top 1.63% | whole runs of the clean rebuild at 28580ff |
| Scan flush | every chain | all 21 chains flush with every flop on a chain (16 core chains of head register, slice chain and top segment; APB chain; 4 slice chains) | `scripts/scan_flush.py`, clean rebuild at 28580ff |
| No unknown control output after reset | 0 | 0 | `scripts/reset_x_sim.py` |
| Clock-pin slew, top (sign-off) | 60 ps | 46.0 ps at TT | rebuild-13-top (clean rebuild at 28580ff) |
| Data slew, top (sign-off) | 320 ps | 297.0 ps (worst at SS) | rebuild-13-top (clean rebuild at 28580ff) |
| SIGNOFF PASS at both levels | required, in one clean build | slice PASS (27 checks), top PASS (29 checks), rebuild-13, clean rebuild at 28580ff | `make signoff`, 160 min |

Cells at first synthesis: 9,057 a slice with `ADJ_WAYS` = 4 (11 macros, 44 in all) and about
14,266 at the top's own level; 82,451 standard cells as routed, all levels (rebuild-13), far below the estimates of 23,000 and 16,000. No logic is added
to reach a size (see the plan, section Sizing).

The pending list `signoff/pending` holds no row.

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
| `make handoff` (default) | the hand-off views in `build/handoff`: GDS, LEF, Liberty (with the slice's budget view at SS), netlists, SPEF, SDC, pin order |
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
- `doc/interface.rst`: ports, registers, formats and every ordering rule, complete enough to
  verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/model_check.rst`: the Murphi models and what they found
- `runs/`: the run table (`runs/runs.csv`), a record of each run that decided something, and
  the layout pictures
