# Sabalan-EOR

Sabalan-EOR is the egress object resolver of a disaggregated router's egress chip. It translates
the 20-bit global next-hop ID that an ingress chip stamps on a packet into the 12 to 30 byte
rewrite string that the egress pipe puts on the wire, through SEC-DED protected adjacency,
interface and encapsulation tables kept in four identical copies. Four mirrored resolver slices
(the hardened partition `eor_slice`, 11 SRAMs each) sit around a spine (`eor_top`) that holds the
north-edge port registers, the epoch controller, the APB table-write engine and the counters.
Each slice resolves one request per cycle at 1.06 GHz (943 ps) in ASAP7.

<img src="runs/eor_top_route.png" width="300" alt="eor_top with its four slices (clean rebuild at fe64c56)">

## Targets and results

**Not signed off.** `make signoff NUM_CORES=8` on a clean checkout of commit fe64c56 took 168 min (runs of 2026-12-24, ninth pass). In that one build both levels say `SIGNOFF PASS`: the slice (rebuild-7-slice) with 27 checks passed and the top (rebuild-7-top) with 29. Our own scripts meet flat timing at SS and FF in both modes with every budget on all four placements, skew at the port registers at both levels and corners, SLVT share, channels, pin order and the reset simulation. One miss remains: 4 reset-synchronizer flops of the top are off the scan chains, because no ASAP7 scan flop has an asynchronous reset, so the design is not signed off as a whole. The margins are thin: flat setup at SS +1.6 ps on `epoch_in_data[28]`, and the furthest port register of the top 28.4 ps from its mean against 30. A later attempt put the reset synchronizers on the chains behind a scan mux, with one top flop ahead of each slice chain. Its clean rebuild at 724893d met flat timing, skew and scan flush, but the top failed sign-off's equivalence and RTL checks at the 16 slice `scan_in` pins, which the RTL ties to the ports. It was withdrawn, so every result here is still that of fe64c56 (runs of 2026-12-24, tenth pass).

The RTL is frozen at commit 778f33c. The runs of this pass called for no RTL change, and from now
on an RTL change needs a reason from a report, a review finding or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Resolutions per cycle (4 pipes) | 4 (4.24 G/s at 943 ps) | 4 | bench `+test=workload`, both whole runs |
| Resolution latency | at most 12 cycles | 11 | bench `+test=workload` |
| Window latency | at most 4 cycles | 3 | bench `+test=workload` |
| Bench, mutants, coverage | every run; 26/30 and 14/20; 90% | 10 of 10 runs; top 29/30 and 20/20, slice 30/30 and 20/20; top 99.7% lines, 99.3% branches, slice 100% | CI, commit 2af9165 |
| Slice starting utilization | 54% | 54.0% (58.1% routed) | `scripts/check_floorplan.py`; slice whole run |
| Channel between slices | at most 12 um | 11.9 um | `scripts/check_channels.py`, clean rebuild at fe64c56 |
| North-edge pin order | the pin-order file | 1,548 pins in order | `scripts/check_pin_order.py`, clean rebuild at fe64c56 |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `scripts/slvt_share.py`, clean rebuild at fe64c56 |
| Setup at SS, slice (sign-off) | 0 ps | +2.7 ps | rebuild-7-slice (clean rebuild at fe64c56) |
| Hold at SS and FF, slice (sign-off) | 0 ps | +8.9 ps SS, +2.4 ps FF | rebuild-7-slice (clean rebuild at fe64c56) |
| Setup at SS, top (sign-off) | 0 ps | +1.6 ps | rebuild-7-top (clean rebuild at fe64c56) |
| Hold, top (sign-off) | 0 ps | +30.6 ps SS, +4.6 ps FF after the ECO stage | rebuild-7-top (clean rebuild at fe64c56) |
| Flat timing, both levels | met at SS and FF | func setup +1.6 ps SS, +210.1 ps FF; hold +13.2 ps SS, +2.4 ps FF; shift met at both | `scripts/flat_timing.py`, clean rebuild at fe64c56 |
| Budgets on all placements | slice 394 ps, top 449 ps | slice at most 353.7 ps, top at most 384.1 ps at SS; all met at FF | `scripts/flat_timing.py`, clean rebuild at fe64c56 |
| Skew at port registers | within 100 ps in all; each level within 30 ps of its mean; means within 40 ps | 66.8 ps SS, 45.4 ps FF in all; top within 28.4 ps SS, 26.8 ps FF; slices within 26.9 ps SS, 21.2 ps FF of their pooled mean; means 13.6 ps SS, 2.5 ps FF apart | `scripts/port_skew.py`, clean rebuild at fe64c56 |
| Static IR drop | 0.6% slice, 2.4% top | slice 0.41%, top 1.63% | whole runs of the clean rebuild at fe64c56 |
| Scan flush | every chain | all 21 chains flush (16 slice-first core chains, APB chain, 4 slice chains); 4 top reset-synchronizer flops off chains | `scripts/scan_flush.py`, clean rebuild at fe64c56 |
| No unknown control output after reset | 0 | 0 | `scripts/reset_x_sim.py` |
| Clock-pin slew, top (sign-off) | 60 ps | 30.3 ps at TT | rebuild-7-top (clean rebuild at fe64c56) |
| Data slew, top (sign-off) | 320 ps | 296.2 ps (worst at SS) | rebuild-7-top (clean rebuild at fe64c56) |
| SIGNOFF PASS at both levels | required, in one clean build | both levels pass in the clean rebuild at fe64c56 (rebuild-7-slice, rebuild-7-top), as at 8e45184, 3c8460d and e6e077d | `make signoff`, 168 min |

Cells at first synthesis: 9,057 a slice with `ADJ_WAYS` = 4 (11 macros, 44 in all) and about
14,365 at the top's own level; 83,118 standard cells as routed, all levels (slice-route-6 and top-route-5), far below the estimates of 23,000 and 16,000. No logic is added
to reach a size (see the plan, section Sizing).

Every open item stands in `signoff/pending` with its figure.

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
