#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RESULTS = ROOT / "build/eor_top/results/asap7/eor_top/base"

# TARGETS
CHANNEL_LIMIT = 12.0            # um between a near and a far slice
SPINE_TRACKS = 45.3             # um of M7 tracks for the far pair's 708 wires
SPINE_PLANNED = 50.0            # um, with room for the M7 straps
PLAN = {                        # quadrant and orientation of each pipe's slice
    "u_slice0": ("west", "near", "MY"),
    "u_slice1": ("west", "far", "MY"),
    "u_slice2": ("east", "far", "R0"),
    "u_slice3": ("east", "near", "R0"),
}

DUMP_TCL = r"""
read_db $::env(CHANNEL_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box {b} {
  global dbu
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [format {{"name": "%s", "master": "%s", "box": %s, "orient": "%s", "status": "%s"}} \
    [$inst getName] [[$inst getMaster] getName] [box [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]]
}
set out [open $::env(CHANNEL_JSON) w]
puts $out "\{\"die\": [box [$block getDieArea]], \"macros\": \[[join $macros ,]\]\}"
close $out
"""


def dump_layout(layout):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        result = Path(scratch) / "layout.json"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, CHANNEL_LAYOUT=str(layout), CHANNEL_JSON=str(result))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                 env=environment, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"openroad did not read {layout} in 600 s")
        if run.returncode != 0 or not result.exists():
            raise RuntimeError(f"openroad could not read {layout}:\n{(run.stdout + run.stderr)[-1500:]}")
        return json.loads(result.read_text())


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def check(report, layout):
    slices = {macro["name"]: macro for macro in layout["macros"] if macro["master"] == "eor_slice"}
    report.check("slices/count", sorted(slices) == sorted(PLAN), f"eor_slice instances {sorted(slices)}")
    if sorted(slices) != sorted(PLAN):
        return
    loose = [name for name, macro in slices.items() if macro["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    report.check("slices/placed", not loose, f"{len(loose)} slices not placed" + (f", first {loose[0]}" if loose else ""))
    box = {name: macro["box"] for name, macro in slices.items()}

    # QUADRANTS
    die = layout["die"]
    middle_x = (die[0] + die[2]) / 2
    misplaced = []
    for name, (side, pair, orient) in PLAN.items():
        centre_x = (box[name][0] + box[name][2]) / 2
        if (centre_x < middle_x) != (side == "west") or slices[name]["orient"] != orient:
            misplaced.append(f"{name} {slices[name]['orient']} at x {box[name][0]:.2f}")
    near_above = box["u_slice0"][1] > box["u_slice1"][3] and box["u_slice3"][1] > box["u_slice2"][3]
    report.check("slices/quadrants", not misplaced and near_above,
                 "pipe 0 north-west, 1 south-west, 2 south-east, 3 north-east, west MY and east R0"
                 + (f"; off plan: {', '.join(misplaced)}" if misplaced else "")
                 + ("" if near_above else "; a near slice is not above its far one"))
    aligned = (abs(box["u_slice0"][0] - box["u_slice1"][0]) < 1e-3 and abs(box["u_slice3"][0] - box["u_slice2"][0]) < 1e-3
               and abs(box["u_slice0"][1] - box["u_slice3"][1]) < 1e-3 and abs(box["u_slice1"][1] - box["u_slice2"][1]) < 1e-3)
    report.check("slices/aligned", aligned, "columns share x and pairs share y")

    # CHANNELS
    for side, near, far in (("west", "u_slice0", "u_slice1"), ("east", "u_slice3", "u_slice2")):
        channel = box[near][1] - box[far][3]
        report.check(f"channel/{side}", 0.0 < channel <= CHANNEL_LIMIT,
                     f"{channel:.3f} um between {near} and {far}, limit {CHANNEL_LIMIT:.0f}")

    # SPINE
    for pair, west, east in (("near", "u_slice0", "u_slice3"), ("far", "u_slice1", "u_slice2")):
        spine = box[east][0] - box[west][2]
        report.check(f"spine/{pair}", spine >= SPINE_TRACKS,
                     f"{spine:.3f} um between {west} and {east}, at least {SPINE_TRACKS} for the M7 tracks "
                     f"(planned {SPINE_PLANNED:.0f})")

    north = die[3] - max(box["u_slice0"][3], box["u_slice3"][3])
    south = min(box["u_slice1"][1], box["u_slice2"][1]) - die[1]
    print(f"INFO  strips: north {north:.3f} um, south {south:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


def main():
    parser = argparse.ArgumentParser(description="Channels and spine between the top's four slices.")
    parser.add_argument("--layout", type=Path, default=TOP_RESULTS / "6_final.odb", help="the top's placed or final .odb")
    args = parser.parse_args()

    report = Report()
    if not args.layout.is_file():
        print(f"FAIL  inputs: missing {args.layout}")
        report.failures += 1
    else:
        try:
            layout = dump_layout(args.layout.resolve())
            print(f"INFO  layout {args.layout}")
            check(report, layout)
        except (RuntimeError, ValueError, KeyError) as error:
            print(f"FAIL  inputs: {error}")
            report.failures += 1
    print(f"{'CHANNELS FAIL' if report.failures else 'CHANNELS PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
