#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SLICE_RESULTS = ROOT / "build/eor_slice/results/asap7/eor_slice/base"
TOP_RESULTS = ROOT / "build/eor_top/results/asap7/eor_top/base"
CONFIGS = [ROOT / "flow/eor_slice/config.mk", ROOT / "flow/eor_top/config.mk"]
INSTANCES = [f"u_slice{number}" for number in range(4)]

# BUDGETS
TOP_SHARE_PS = 449.0            # top register to slice pin, and slice pin to top register
SLICE_SHARE_PS = 394.0          # slice pin to slice register, and slice register to slice pin

CORNER_LIBS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
MODE_SDC = {"func": ROOT / "flow/eor_top/func.sdc", "shift": ROOT / "flow/eor_top/shift.sdc"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def flow_variable(config, name):
    """A variable as the flow's make sees it, platform defaults included."""
    run = subprocess.run(["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={config}", f"print-{name}"],
                         capture_output=True, text=True, timeout=120)
    prefix = f"{name}: "
    for line in run.stdout.splitlines():
        if line.startswith(prefix):
            return line[len(prefix):].split()
    raise RuntimeError(f"make could not print {name} for {config}:\n{run.stdout[-1000:]}{run.stderr[-1000:]}")


def corner_liberty(corner):
    """The kit Liberty of the corner that either level's flow reads, plus the fakerams."""
    paths = []
    for config in CONFIGS:
        for path in flow_variable(config, CORNER_LIBS[corner]) + flow_variable(config, "ADDITIONAL_LIBS"):
            if Path(path).name.startswith("eor_slice"):
                continue
            if path not in paths:
                paths.append(path)
    if not paths:
        raise RuntimeError(f"the flows name no Liberty for {corner}")
    for path in paths:
        if not Path(path).is_file():
            raise RuntimeError(f"Liberty {path} does not exist")
    return paths


def add_arguments(parser):
    parser.add_argument("--slice-netlist", type=Path, default=SLICE_RESULTS / "6_final.v")
    parser.add_argument("--top-netlist", type=Path, default=TOP_RESULTS / "6_final.v")
    parser.add_argument("--slice-spef", default=str(SLICE_RESULTS / "6_final.spef"),
                        help="slice parasitics; {corner} is replaced by SS or FF")
    parser.add_argument("--top-spef", default=str(TOP_RESULTS / "6_final.spef"),
                        help="top parasitics; {corner} is replaced by SS or FF")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="run without SPEF; the figures are printed but the check fails")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="keep clocks ideal (placed data); the figures are printed but the check fails")
    parser.add_argument("--func-sdc", type=Path, default=MODE_SDC["func"])
    parser.add_argument("--shift-sdc", type=Path, default=MODE_SDC["shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNER_LIBS))
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")


def session_inputs(args, corner, sdc):
    """The FLAT_* environment of one session, after every input file is found."""
    missing = [str(path) for path in (args.slice_netlist, args.top_netlist, sdc) if not Path(path).is_file()]
    spefs = {}
    if not args.no_parasitics:
        for level, pattern in (("SLICE", args.slice_spef), ("TOP", args.top_spef)):
            spefs[level] = Path(pattern.replace("{corner}", corner))
            if not spefs[level].is_file():
                missing.append(str(spefs[level]))
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(corner_liberty(corner)),
                       FLAT_SLICE_NETLIST=str(Path(args.slice_netlist).resolve()),
                       FLAT_TOP_NETLIST=str(Path(args.top_netlist).resolve()),
                       FLAT_SDC=str(Path(sdc).resolve()),
                       FLAT_INSTANCES=" ".join(INSTANCES),
                       FLAT_PARASITICS="0" if args.no_parasitics else "1",
                       FLAT_PROPAGATED="0" if args.ideal_clocks else "1")
    for level, path in spefs.items():
        environment[f"FLAT_{level}_SPEF"] = str(path.resolve())
    return environment


def run_sta(script, environment, folder, timeout):
    """Runs one sta session; its lines starting with FLAT, or an error."""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env=environment, cwd=folder,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"sta did not finish in {timeout} s, see {log}")
    lines = [line.rstrip("\n") for line in open(log) if line.startswith("FLAT ")]
    errors = [line for line in lines if line.startswith("FLAT ERROR")]
    if errors:
        raise RuntimeError(f"{errors[0][len('FLAT ERROR '):]} (see {log})")
    if run.returncode != 0 or "FLAT DONE" not in lines:
        tail = [line for line in open(log).read().splitlines() if not line.startswith("Warning")][-3:]
        raise RuntimeError(f"sta stopped with code {run.returncode}, see {log}: {' | '.join(tail)}")
    return lines


# BOUNDARY SPLIT

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(.*\)$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")
ALONE = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|slack \(\w+\))$")


def read_paths(path):
    """The paths of an OpenSTA report in its full format, times in ps."""
    paths = []
    for block in re.split(r"^Startpoint: ", path.read_text(), flags=re.M)[1:]:
        head, _, body = block.partition("\nEndpoint: ")
        tail, _, _ = body.partition("\nPath Group:")
        found = {"start": head.split()[0], "end": tail.split()[0], "start_port": "(input port" in head,
                 "end_port": "(output port" in tail, "points": [], "launch": None, "arrival": None,
                 "margin": 0.0, "slack": None}
        for line in body.splitlines():
            point = POINT.match(line)
            if point and found["arrival"] is None:
                found["points"].append((point.group(3), float(point.group(2))))
                continue
            alone = ALONE.match(line)
            if alone:
                if alone.group(2) == "data arrival time" and found["arrival"] is None:
                    found["arrival"] = float(alone.group(1))
                elif alone.group(2).startswith("slack"):
                    found["slack"] = float(alone.group(1))
                continue
            total = TOTAL.match(line)
            if total and total.group(3).startswith("clock network delay") and found["launch"] is None:
                found["launch"] = float(total.group(2))
            elif total and total.group(3) in ("library setup time", "clock gating setup time"):
                found["margin"] = -float(total.group(1))
        if found["arrival"] is None or found["slack"] is None or not found["points"]:
            raise ValueError(f"{path}: cannot read the path from {found['start']} to {found['end']}")
        paths.append(found)
    return paths


def split_paths(folder, instance, direction):
    """Each path's top and slice shares in ps; paths that start or end at a chip port are counted apart."""
    stem = folder / f"{instance}.{direction}"
    listed = [line.split() for line in Path(f"{stem}.pins").read_text().splitlines()]
    pins = [name for name, count in listed for _ in range(int(count))]
    silent = sum(1 for name, count in listed if count == "0")
    paths = read_paths(Path(f"{stem}.rpt"))
    if len(paths) != len(pins):
        raise ValueError(f"{stem}.rpt holds {len(paths)} paths, its pin list {len(pins)}")

    shares, skipped = [], 0
    for pin, path in zip(pins, paths):
        if path["start_port"] or path["end_port"]:
            skipped += 1
            continue
        inside = [name.startswith(f"{instance}/") for name, _ in path["points"]]
        # The net that crosses the boundary counts to the top on both sides.
        if direction == "input":
            crossing = inside.index(True) if True in inside else 0
            boundary = crossing
        else:
            crossing = inside.index(False) if False in inside else 0
            boundary = crossing - 1
        if crossing == 0 or path["launch"] is None:
            raise ValueError(f"{stem}.rpt: the path through {pin} to {path['end']} does not cross {instance}")
        at_boundary = path["points"][boundary][1]
        before, after = at_boundary - path["launch"], path["arrival"] - at_boundary + path["margin"]
        top, slice_part = (before, after) if direction == "input" else (after, before)
        shares.append({"pin": pin, "top": top, "slice": slice_part, "slack": path["slack"],
                       "start": path["start"], "end": path["end"]})
    return shares, skipped, silent


def check_boundary(report, corner, folder, lines):
    for instance in INSTANCES:
        for direction in ("input", "output"):
            tag = f"FLAT BOUNDARY {instance} {direction} "
            line = next((line for line in lines if line.startswith(tag)), None)
            if line is None:
                raise RuntimeError(f"sta reported no boundary paths for {instance} {direction}")
            pin_count = int(line.split()[5])
            shares, skipped, silent = split_paths(folder, instance, direction)
            name = f"budget/{corner}/{instance}/{direction}"
            if not shares:
                report.check(name, False, f"no register-to-register path through {pin_count} pins")
                continue
            top = max(shares, key=lambda share: share["top"])
            inside = max(shares, key=lambda share: share["slice"])
            slack = min(shares, key=lambda share: share["slack"])
            print(f"INFO  {name}: {pin_count} pins ({silent} without a timed path), {len(shares)} register paths, "
                  f"{skipped} from or to chip ports; "
                  f"worst slack {slack['slack']:.1f} ps at {slack['pin']}")
            report.check(f"{name}/top", top["top"] <= TOP_SHARE_PS,
                         f"{top['top']:.1f} ps at {top['pin']} ({top['start']} to {top['end']}), budget {TOP_SHARE_PS:.0f}")
            report.check(f"{name}/slice", inside["slice"] <= SLICE_SHARE_PS,
                         f"{inside['slice']:.1f} ps at {inside['pin']} ({inside['start']} to {inside['end']}), "
                         f"budget {SLICE_SHARE_PS:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top and its four slices in OpenSTA.")
    add_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(MODE_SDC))
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/flat_timing")
    args = parser.parse_args()

    report = Report()
    script = ROOT / "scripts/flat_timing.tcl"
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                folder = args.out / f"{mode}_{corner}"
                try:
                    environment = session_inputs(args, corner, getattr(args, f"{mode}_sdc"))
                except (RuntimeError, subprocess.TimeoutExpired) as error:
                    report.check(f"inputs/{mode}/{corner}", False, str(error))
                    continue
                environment["FLAT_OUT"] = str(folder.resolve())
                environment["FLAT_BOUNDARY"] = "1" if mode == "func" else "0"
                sessions[(mode, corner)] = pool.submit(run_sta, script, environment, folder, args.timeout)

        for (mode, corner), future in sessions.items():
            folder = args.out / f"{mode}_{corner}"
            try:
                lines = future.result()
                slack = {line.split()[2]: float(line.split()[3]) for line in lines if line.startswith("FLAT SLACK ")}
                for label in ("setup", "hold"):
                    worst, total = slack[f"{label}_wns_ps"], slack[f"{label}_tns_ps"]
                    report.check(f"slack/{mode}/{corner}/{label}", worst >= 0.0,
                                 f"WNS {worst:.1f} ps, TNS {total:.1f} ps (paths in {folder}/worst_{label}.rpt)")
                if mode == "func":
                    check_boundary(report, corner, folder, lines)
            except (RuntimeError, ValueError, KeyError, IndexError) as error:
                report.check(f"run/{mode}/{corner}", False, str(error))

    if args.no_parasitics or args.ideal_clocks:
        report.check("inputs/final", False, "run without parasitics or with ideal clocks: the figures are not sign-off figures")
    print(f"{'FLAT TIMING FAIL' if report.failures else 'FLAT TIMING PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
