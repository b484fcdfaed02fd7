#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
PIN_ORDER = ROOT / "flow" / "eor_top" / "pin_order.txt"
SOUTH_PATTERNS = (r"apb_.*", r"scan_.*", r"core_clk", r"core_rst_n")

# DEF orientation of a pin: how its shape's (x, y) turns about the placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def def_from_odb(odb, folder):
    path = pathlib.Path(folder) / "pins.def"
    script = pathlib.Path(folder) / "write_def.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_def {{{path}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        sys.exit(f"openroad could not write a DEF from {odb}:\n{result.stdout}{result.stderr}")
    return path.read_text()


def read_def(text):
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        sys.exit("DEF has no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("DEF has no PINS section")

    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        shapes = []
        place = None
        orient = "N"
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER":
                layer = tokens[index + 1]
                numbers = tokens[index + 2:index + 6]
                if numbers[0] == "MASK":
                    numbers = tokens[index + 4:index + 8]
                shapes.append((layer, [int(value) for value in numbers]))
                index += 6
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 1]), int(tokens[index + 2]))
                orient = tokens[index + 3]
                index += 4
            else:
                index += 1
        pins.setdefault(name, []).append((place, orient, shapes))
    return die, pins


def pin_box(name, ports):
    boxes = []
    for place, orient, shapes in ports:
        if place is None:
            return None
        for _, (x0, y0, x1, y1) in shapes:
            corners = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = [place[0] + x for x, _ in corners]
            ys = [place[1] + y for _, y in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def edge_of(box, die):
    x0, y0, x1, y1 = die
    if box[3] == y1:
        return "north"
    if box[1] == y0:
        return "south"
    if box[0] == x0:
        return "west"
    if box[2] == x1:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="check eor_top's pin edges and north-edge order")
    parser.add_argument("layout", type=pathlib.Path, help="DEF or odb of eor_top")
    parser.add_argument("--order", type=pathlib.Path, default=PIN_ORDER)
    args = parser.parse_args()

    if args.layout.suffix == ".odb":
        with tempfile.TemporaryDirectory() as folder:
            text = def_from_odb(args.layout.resolve(), folder)
    else:
        text = args.layout.read_text()
    die, pins = read_def(text)

    order = [line.strip() for line in args.order.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if len(set(order)) != len(order):
        sys.exit(f"{args.order} names a pin twice")

    faults = []
    boxes = {}
    for name, ports in pins.items():
        box = pin_box(name, ports)
        if box is None:
            faults.append(f"{name} is not placed")
            continue
        boxes[name] = box

    # NORTH EDGE
    previous = None
    for name in order:
        if name not in boxes:
            if name not in pins:
                faults.append(f"{name} is in the pin order but not in the layout")
            continue
        box = boxes[name]
        edge = edge_of(box, die)
        if edge != "north":
            faults.append(f"{name} is on the {edge} edge, not the north edge")
            continue
        center = (box[0] + box[2]) / 2
        if previous is not None and center <= previous[1]:
            faults.append(f"{name} at x {center:.0f} is not east of {previous[0]} at x {previous[1]:.0f}")
        previous = (name, center)
    listed = set(order)
    for name, box in boxes.items():
        if name not in listed and edge_of(box, die) == "north":
            faults.append(f"{name} is on the north edge but not in the pin order")

    # SOUTH EDGE
    south = [name for name in boxes if any(re.fullmatch(pattern, name) for pattern in SOUTH_PATTERNS)]
    for name in south:
        edge = edge_of(boxes[name], die)
        if edge != "south":
            faults.append(f"{name} is on the {edge} edge, not the south edge")
    if not south:
        faults.append("no APB, scan, clock or reset pin found")

    if faults:
        for fault in faults[:40]:
            print(f"FAIL {fault}")
        if len(faults) > 40:
            print(f"FAIL ... {len(faults) - 40} more")
        print(f"pin order check failed: {len(faults)} faults")
        sys.exit(1)
    print(f"pin order check passed: {len(order)} north pins in order, {len(south)} south pins")


if __name__ == "__main__":
    main()
