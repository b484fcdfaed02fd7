#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BUDGETS
# The slice keeps 394 ps from pin to register and from register to pin. The clock terms, 40 ps
# of offset between the levels' mean arrivals and 30 ps of OCV on unshared clock paths, count to
# the slice here, so that the top's flow closes its own 449 ps and no more.
SLICE_SHARE_PS = 394.0
CLOCK_TERMS_PS = 70.0
# The flow's SDC derates every cell arc by 5% late, the slice model's arcs too.
LATE_DERATE = 1.05

VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def budget_view(text, insertion):
    """The view with every setup arc and clock-to-output arc raised to the budget, and the count of each."""
    setup_floor = SLICE_SHARE_PS + CLOCK_TERMS_PS - insertion
    output_floor = (SLICE_SHARE_PS + CLOCK_TERMS_PS + insertion) / LATE_DERATE
    lines = text.splitlines(keepends=True)
    pin, timing_type, table = None, None, None
    counts = {"setup": 0, "output": 0}
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("library ("):
            lines[number] = re.sub(r"library \((\w+)\)", r"library (\1_budget)", line)
        elif stripped.startswith("pin("):
            pin = stripped.split('"')[1]
        elif stripped.startswith("timing()"):
            timing_type, table = None, None
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped):
            table = stripped.split("(")[0]
        elif stripped.startswith("values("):
            match = VALUES.match(line)
            if match is None:
                raise ValueError(f"line {number + 1}: cannot read {stripped}")
            numbers = [float(value) for value in match.group(2).split(",")]
            if pin is None:
                raise ValueError(f"line {number + 1}: a table outside any pin")
            if pin.startswith("scan_"):
                # The chains enter and leave the slices at the scan ports, which the SDC times
                # from the chip's own ports, outside the slice budget. Their arcs stay real.
                continue
            if timing_type == "setup_rising" and table in ("rise_constraint", "fall_constraint"):
                numbers = [max(value, setup_floor) for value in numbers]
                counts["setup"] += 1
            elif timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
                # The whole table moves, so that the load still counts as the slice's.
                shift = max(0.0, output_floor - numbers[0])
                numbers = [value + shift for value in numbers]
                counts["output"] += 1
            else:
                continue
            lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)
    return "".join(lines), counts


def main():
    parser = argparse.ArgumentParser(description="Budget view of a slice timing model for the top's flow.")
    parser.add_argument("liberty", type=Path, help="the slice's timing model at one corner")
    parser.add_argument("out", type=Path)
    parser.add_argument("--insertion", type=float, required=True, help="the slice's mean register arrival in ps")
    args = parser.parse_args()

    text, counts = budget_view(args.liberty.read_text(), args.insertion)
    if counts["setup"] == 0 or counts["output"] == 0:
        print(f"eor_budget_view.py: {args.liberty} has {counts['setup']} setup tables and "
              f"{counts['output']} clock-to-output tables", file=sys.stderr)
        return 1
    args.out.write_text(text)
    print(f"eor_budget_view.py: {counts['setup']} setup and {counts['output']} clock-to-output tables "
          f"held at or above the budget in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
