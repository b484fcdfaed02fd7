#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import ROOT, SLICE_RESULTS, Report, flow_variable

SLICE_CONFIG = ROOT / "flow/eor_slice/config.mk"
CORNER_LIBS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
MODE_SDC = {"func": ROOT / "flow/eor_slice/func.sdc", "shift": ROOT / "flow/eor_slice/shift.sdc"}
CLOCK_LIMIT = re.compile(r"^\s*set_max_transition\s+([\d.]+)\s+-clock_path\b", re.M)


def clock_limit(sdc):
    """The SDC's slew limit on clock paths, in its own unit (ps)."""
    found = CLOCK_LIMIT.findall(Path(sdc).read_text())
    if len(found) != 1:
        raise ValueError(f"{sdc} sets {len(found)} clock-path transition limits, not one")
    return float(found[0])


def read_pins(lines):
    """{pin: slew} from the session's SLEW lines; every line must parse."""
    pins = {}
    count = None
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "PIN":
            pins[fields[2]] = float(fields[3])
        elif len(fields) == 3 and fields[1] == "COUNT":
            count = int(fields[2])
        elif line != "SLEW DONE":
            raise ValueError(f"unreadable line: {line!r}")
    if count is None or count != len(pins):
        raise ValueError(f"the session counted {count} clock pins and listed {len(pins)}")
    if not pins:
        raise ValueError("no pin lies on a clock network")
    return pins


def check_session(report, label, pins, limit):
    over = sorted((pin for pin in pins if pins[pin] > limit), key=pins.get, reverse=True)
    worst = max(pins, key=pins.get)
    shown = ", ".join(f"{pin} {pins[pin]:.1f} ps" for pin in over[:3]) or f"{worst} {pins[worst]:.1f} ps"
    report.check(f"clock_slew/{label}", not over,
                 f"{len(over)} of {len(pins)} clock-network pins over {limit:.0f} ps; worst {shown}")


def run_session(environment, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/clock_slew.tcl")], env=environment,
                                 cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"sta did not finish in {timeout} s, see {log}")
    lines = [line.rstrip("\n") for line in open(log) if line.startswith("SLEW ")]
    errors = [line for line in lines if line.startswith("SLEW ERROR")]
    if errors:
        raise RuntimeError(f"{errors[0][len('SLEW ERROR '):]} (see {log})")
    if run.returncode != 0 or "SLEW DONE" not in lines:
        raise RuntimeError(f"sta stopped with code {run.returncode}, see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Slew on the slice's clock networks against its SDC's clock-path limit.")
    parser.add_argument("--netlist", type=Path, default=SLICE_RESULTS / "6_final.v")
    parser.add_argument("--spef", type=Path, default=SLICE_RESULTS / "6_final.spef")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=sorted(CORNER_LIBS))
    parser.add_argument("--modes", nargs="+", default=sorted(MODE_SDC), choices=sorted(MODE_SDC))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/clock_slew")
    args = parser.parse_args()

    report = Report()
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                label = f"{mode}/{corner}"
                try:
                    missing = [str(path) for path in (args.netlist, args.spef, MODE_SDC[mode]) if not path.is_file()]
                    if missing:
                        raise RuntimeError(f"missing {', '.join(missing)}")
                    limit = clock_limit(MODE_SDC[mode])
                    liberty = flow_variable(SLICE_CONFIG, CORNER_LIBS[corner]) + flow_variable(SLICE_CONFIG, "ADDITIONAL_LIBS")
                except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
                    report.check(f"inputs/{label}", False, str(error))
                    continue
                environment = dict(os.environ, SLEW_LIBERTY=" ".join(liberty), SLEW_NETLIST=str(args.netlist.resolve()),
                                   SLEW_SPEF=str(args.spef.resolve()), SLEW_SDC=str(MODE_SDC[mode]), SLEW_DESIGN="eor_slice")
                environment.pop("EOR_SCAN_EN_FREE", None)
                folder = args.out / f"{mode}_{corner}"
                sessions[label] = (limit, pool.submit(run_session, environment, folder, args.timeout))

        for label, (limit, future) in sessions.items():
            try:
                check_session(report, label, read_pins(future.result()), limit)
            except (RuntimeError, ValueError, OSError) as error:
                report.check(f"run/{label}", False, str(error))

    print(f"{'CLOCK SLEW FAIL' if report.failures else 'CLOCK SLEW PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
