#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# TARGETS
START_UTILIZATION = 54.0        # percent of the core, cells from synthesis plus macros
UTILIZATION_TOLERANCE = 1.5     # percentage points
ROUTING_TOP = "M6"
PIN_LAYERS = {"M4", "M6"}
SUPPLY_PIN_LAYER = "M6"
ADJACENCY_MASTER = "fakeram_256x64"
TABLE_MASTER = "fakeram_256x128"
ADJACENCY_CHANNEL = 14.56       # um between the two adjacency columns
BUILDER_CHANNEL = 14.56         # um between the encap column and the interface macro
CHANNEL_TOLERANCE = 0.44        # one site of snapping and up to seven sites of shift off M5 tracks
BACK_GAP = 0.5                  # most room between the adjacency and encap columns
FLUSH = 0.5                     # most room between the east column and the core edge
INTAKE_WIDTH = 25.0             # least room west of the interface macro
HOLD_ROOM = 5.0                 # least free width in front of a macro's pins
HOLD_STRIP = 3.0                # strip in front of the pins, judged after placement
HOLD_STRIP_DENSITY = 50.0       # most cell density in that strip, percent

DUMP_TCL = r"""
set layout $::env(CHECK_LAYOUT)
if {[string match *.def $layout]} {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box {b} {
  global dbu
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
}
set out [open $::env(CHECK_JSON) w]
set tech [[ord::get_db] getTech]
puts $out "\{\"dbu\": $dbu, \"grid\": [$tech getManufacturingGrid], \"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
set rows {}
foreach row [$block getRows] { lappend rows [box [$row getBBox]] }
puts $out "\"rows\": \[[join $rows ,]\],"
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend pins [box [$iterm getBBox]]
    }
  }
  lappend insts [format {{"name": "%s", "master": "%s", "block": %d, "box": %s, "orient": "%s", "status": "%s", "pins": [%s]}} \
    [string map {\\ \\\\ \" \\\"} [$inst getName]] [$master getName] [$master isBlock] [box [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus] [join $pins ,]]
}
puts $out "\"insts\": \[[join $insts ,\n]\],"
set terms {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] { lappend shapes [format {{"layer": "%s", "box": %s}} [[$b getTechLayer] getName] [box $b]] }
  }
  lappend terms [format {{"name": "%s", "type": "%s", "shapes": [%s]}} [$bterm getName] [$bterm getSigType] [join $shapes ,]]
}
puts $out "\"terms\": \[[join $terms ,\n]\],"
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [format {{"box": %s, "density": %s}} [box [$blockage getBBox]] [$blockage getMaxDensity]]
}
puts $out "\"blockages\": \[[join $blockages ,]\],"
set layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set layers [[$wire getTechLayer] getName] 1
    }
  }
}
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing "\"[$layer getName]\"" }
}
set used {}
foreach name [dict keys $layers] { lappend used "\"$name\"" }
puts $out "\"routing_layers\": \[[join $routing ,]\], \"supply_layers\": \[[join $used ,]\]\}"
close $out
"""


def read_settings(config):
    """Plain 'export NAME = value' assignments of the flow's config.mk."""
    settings = {}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for line in Path(config).read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def synth_cell_area(stat):
    """Standard-cell area of the synthesised netlist, macros left out."""
    area = 0.0
    found = False
    for line in Path(stat).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and "_ASAP7_" in fields[2]:
            area += float(fields[1])
            found = True
    if not found:
        raise ValueError(f"{stat} lists no ASAP7 cells")
    return area


def dump_layout(layout, lefs):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        result = Path(scratch) / "layout.json"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, CHECK_LAYOUT=str(layout), CHECK_JSON=str(result), CHECK_LEFS=" ".join(lefs))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                             env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not result.exists():
            raise RuntimeError(f"openroad could not read {layout}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.loads(result.read_text())


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def pin_side(macro):
    """West or east: the side of the macro that its signal pins lie on."""
    box = macro["box"]
    middle = (box[0] + box[2]) / 2
    centres = [(pin[0] + pin[2]) / 2 for pin in macro["pins"]]
    if not centres:
        return None
    west = sum(1 for x in centres if x < middle)
    if west == len(centres):
        return "west"
    if west == 0:
        return "east"
    return "mixed"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def check_settings(report, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("settings/max_routing_layer", top == ROUTING_TOP, f"MAX_ROUTING_LAYER is {top}, target {ROUTING_TOP}")
    for name in ("DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        report.check(f"settings/{name.lower()}", name in settings, f"{name} = {settings.get(name)}")


def check_utilization(report, layout, cell_area):
    core = layout["core"]
    macros = [inst for inst in layout["insts"] if inst["block"]]
    macro_area = sum(area(inst["box"]) for inst in macros)
    start = 100.0 * (cell_area + macro_area) / area(core)
    report.check("utilization/start", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{start:.1f}% ({cell_area:.0f} um2 of cells from synthesis and {macro_area:.0f} um2 of macros "
                 f"in {area(core):.0f} um2 of core), target {START_UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    placed = sum(area(inst["box"]) for inst in layout["insts"])
    print(f"INFO  utilization/placed: {100.0 * placed / area(core):.1f}% with taps, scan and repair buffers")


def check_pins(report, layout):
    die = layout["die"]
    middle = (die[1] + die[3]) / 2
    signals = [term for term in layout["terms"] if term["type"] not in ("POWER", "GROUND")]
    misplaced, south, layers, unplaced = [], [], set(), []
    for term in signals:
        if not term["shapes"]:
            unplaced.append(term["name"])
            continue
        for shape in term["shapes"]:
            layers.add(shape["layer"])
            box = shape["box"]
            if abs(box[0] - die[0]) > 1e-3:
                misplaced.append(term["name"])
            if (box[1] + box[3]) / 2 < middle:
                south.append(term["name"])
    report.check("pins/placed", not unplaced, f"{len(signals) - len(unplaced)} of {len(signals)} signal pins placed"
                 + (f", not {unplaced[:3]}" if unplaced else ""))
    report.check("pins/west_edge", not misplaced, f"{len(misplaced)} signal pins off the west edge"
                 + (f", first {sorted(set(misplaced))[:3]}" if misplaced else ""))
    report.check("pins/northern_half", not south, f"{len(south)} signal pins below y = {middle:.2f}"
                 + (f", first {sorted(set(south))[:3]}" if south else ""))
    report.check("pins/layers", layers == PIN_LAYERS, f"signal pins on {sorted(layers)}, target {sorted(PIN_LAYERS)}")
    supplies = [term for term in layout["terms"] if term["type"] in ("POWER", "GROUND")]
    supply_layers = {shape["layer"] for term in supplies for shape in term["shapes"]}
    report.check("pins/supply", supplies and supply_layers == {SUPPLY_PIN_LAYER},
                 f"{len(supplies)} supply ports with pins on {sorted(supply_layers)}, target {SUPPLY_PIN_LAYER}")


def columns(macros):
    found = {}
    for macro in macros:
        found.setdefault(round(macro["box"][0], 3), []).append(macro)
    return [found[x] for x in sorted(found)]


def check_macros(report, layout):
    core, grid = layout["core"], layout["grid"] / layout["dbu"]
    macros = [inst for inst in layout["insts"] if inst["block"]]
    adjacency = [m for m in macros if m["master"] == ADJACENCY_MASTER]
    tables = [m for m in macros if m["master"] == TABLE_MASTER]
    report.check("macros/count", len(adjacency) % 2 == 0 and len(adjacency) >= 4 and len(tables) == 3,
                 f"{len(adjacency)} {ADJACENCY_MASTER} and {len(tables)} {TABLE_MASTER}")
    loose = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    report.check("macros/fixed", not loose, f"{len(loose)} macros not fixed" + (f", first {loose[0]}" if loose else ""))
    outside = [m["name"] for m in macros
               if m["box"][0] < core[0] - 1e-4 or m["box"][1] < core[1] - 1e-4
               or m["box"][2] > core[2] + 1e-4 or m["box"][3] > core[3] + 1e-4]
    report.check("macros/inside_core", not outside, f"{len(outside)} macros outside the core")
    off_grid = [m["name"] for m in macros
                if any(abs(v / grid - round(v / grid)) > 1e-6 for v in m["box"][:2])]
    report.check("macros/grid", not off_grid, f"{len(off_grid)} macros off the {grid:.3f} um grid")
    overlapping = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
                   if overlap(a["box"], b["box"]) > 1e-6]
    report.check("macros/overlap", not overlapping, f"{len(overlapping)} overlapping pairs")

    # ADJACENCY COLUMNS
    adjacency_columns = columns(adjacency)
    if len(adjacency_columns) != 2 or len({len(c) for c in adjacency_columns}) != 1:
        report.check("macros/adjacency_columns", False,
                     f"{ADJACENCY_MASTER} in {len(adjacency_columns)} columns, target two equal ones")
        return
    west, east = adjacency_columns
    report.check("macros/adjacency_columns", True, f"two columns of {len(west)}")
    east_gap = core[2] - max(m["box"][2] for m in east)
    report.check("macros/adjacency_flush", 0 <= east_gap <= FLUSH, f"east column {east_gap:.2f} um from the core's east edge")
    facing = all(m["orient"] == "R0" and pin_side(m) == "west" for m in east) and \
        all(m["orient"] == "MY" and pin_side(m) == "east" for m in west)
    report.check("macros/adjacency_facing", facing,
                 f"east column {sorted({m['orient'] for m in east})} pins {sorted({str(pin_side(m)) for m in east})}, "
                 f"west column {sorted({m['orient'] for m in west})} pins {sorted({str(pin_side(m)) for m in west})}")
    channel = east[0]["box"][0] - west[0]["box"][2]
    report.check("macros/adjacency_channel", abs(channel - ADJACENCY_CHANNEL) <= CHANNEL_TOLERANCE,
                 f"{channel:.2f} um, target {ADJACENCY_CHANNEL}")

    # ENCAP AND INTERFACE
    encap = [m for m in tables if abs(m["box"][2] - west[0]["box"][0]) <= BACK_GAP]
    interface = [m for m in tables if m not in encap]
    report.check("macros/encap_column", len(encap) == 2 and len(columns(encap)) == 1
                 and all(m["orient"] == "R0" and pin_side(m) == "west" for m in encap),
                 f"{len(encap)} table macros back to back with the adjacency, "
                 f"{sorted({m['orient'] for m in encap})} pins {sorted({str(pin_side(m)) for m in encap})}")
    if len(interface) != 1 or len(encap) != 2:
        report.check("macros/interface", False, f"{len(interface)} table macros left for the interface")
        return
    interface = interface[0]
    builder = encap[0]["box"][0] - interface["box"][2]
    report.check("macros/interface", interface["orient"] == "MY" and pin_side(interface) == "east"
                 and abs(builder - BUILDER_CHANNEL) <= CHANNEL_TOLERANCE,
                 f"{interface['orient']} with pins {pin_side(interface)}, {builder:.2f} um of builder channel, "
                 f"target MY, east, {BUILDER_CHANNEL}")
    intake = interface["box"][0] - core[0]
    report.check("macros/intake_width", intake >= INTAKE_WIDTH, f"{intake:.2f} um west of the interface macro, "
                 f"target at least {INTAKE_WIDTH}")


def check_keepouts(report, layout, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    core = layout["core"]
    macros = [inst for inst in layout["insts"] if inst["block"]]
    cells = [inst for inst in layout["insts"] if not inst["block"]]
    crowded, near_rows, cramped = [], [], []
    for macro in macros:
        box = macro["box"]
        halo = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        if any(overlap(halo, row) > 1e-6 for row in layout["rows"]):
            near_rows.append(macro["name"])
        side = pin_side(macro)
        if side not in ("west", "east"):
            cramped.append(f"{macro['name']} (pins {side})")
            continue
        if side == "west":
            front = [box[0] - HOLD_ROOM, box[1], box[0], box[3]]
            strip = [box[0] - HOLD_STRIP, box[1], box[0], box[3]]
            inside = front[0] >= core[0] - 1e-4
        else:
            front = [box[2], box[1], box[2] + HOLD_ROOM, box[3]]
            strip = [box[2], box[1], box[2] + HOLD_STRIP, box[3]]
            inside = front[2] <= core[2] + 1e-4
        if not inside or any(overlap(front, other["box"]) > 1e-6 for other in macros if other is not macro):
            cramped.append(macro["name"])
        used = sum(overlap(strip, cell["box"]) for cell in cells)
        density = 100.0 * used / area(strip)
        if density > HOLD_STRIP_DENSITY:
            crowded.append(f"{macro['name']} ({density:.0f}%)")
    report.check("keepouts/rows", not near_rows, f"{len(near_rows)} macros with rows inside their "
                 f"{halo_x} x {halo_y} um halo" + (f", first {near_rows[0]}" if near_rows else ""))
    report.check("keepouts/pin_room", not cramped, f"{len(cramped)} macros without {HOLD_ROOM} um free in front of their pins"
                 + (f", first {cramped[0]}" if cramped else ""))
    report.check("keepouts/hold_strip", not crowded, f"{len(crowded)} macros with over {HOLD_STRIP_DENSITY}% cells "
                 f"in the {HOLD_STRIP} um in front of their pins" + (f", first {crowded[0]}" if crowded else ""))


def check_layers(report, layout):
    names = layout["routing_layers"]
    limit = names.index(ROUTING_TOP)
    above = sorted(layer for layer in layout["supply_layers"] if layer in names and names.index(layer) > limit)
    report.check("layers/supply", not above, f"supply wires on {sorted(layout['supply_layers'])}, none above {ROUTING_TOP}")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed slice and its flow settings to the floorplan targets.")
    parser.add_argument("--config", default=ROOT / "flow/eor_slice/config.mk")
    parser.add_argument("--work", default=ROOT / "build/eor_slice", help="the flow's WORK_HOME")
    parser.add_argument("--layout", help="placed .odb or .def (default: the flow's 3_place.odb)")
    parser.add_argument("--synth-stat", help="Yosys cell report (default: the flow's synth_stat.txt)")
    args = parser.parse_args()

    work = Path(args.work)
    layout_path = Path(args.layout) if args.layout else work / "results/asap7/eor_slice/base/3_place.odb"
    stat_path = Path(args.synth_stat) if args.synth_stat else work / "reports/asap7/eor_slice/base/synth_stat.txt"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [str(platform / "asap7_tech_1x_201209.lef")]
    lefs += [str(path) for path in sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef"))]
    lefs += [str(platform / f"{ADJACENCY_MASTER}.lef"), str(platform / f"{TABLE_MASTER}.lef")]

    report = Report()
    try:
        settings = read_settings(args.config)
        cell_area = synth_cell_area(stat_path)
        layout = dump_layout(layout_path.resolve(), lefs)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    # A DEF carries no core box, and the database's box is the one that the flow set
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        print("FAIL  inputs: CORE_AREA is not set in the flow's settings")
        return 1
    if layout_path.suffix == ".odb" and any(abs(a - b) > 1e-3 for a, b in zip(core, layout["core"])):
        report.check("settings/core_area_used", False, f"the database's core {layout['core']} is not CORE_AREA {core}")
    layout["core"] = core
    print(f"INFO  layout {layout_path}, die {layout['die']}, core {layout['core']}")
    check_settings(report, settings)
    check_utilization(report, layout, cell_area)
    check_pins(report, layout)
    check_macros(report, layout)
    check_keepouts(report, layout, settings)
    check_layers(report, layout)
    print(f"{'FLOORPLAN FAIL' if report.failures else 'FLOORPLAN PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
