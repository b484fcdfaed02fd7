#!/usr/bin/env python3
import argparse
import concurrent.futures
import subprocess
import sys
from pathlib import Path

from flat_timing import INSTANCES, ROOT, Report, add_arguments, run_sta, session_inputs

# LIMITS
LEVEL_SPREAD_PS = 30.0          # each register from its level's mean
MEAN_OFFSET_PS = 40.0           # between the two levels' means
TOTAL_SPREAD_PS = 100.0         # between any two port registers


def read_arrivals(table):
    """{group: {clock pin: ps}}, each arrival midway between early and late."""
    groups = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{table} line {number} is not 'group pin early late': {line!r}")
        group, pin, early, late = fields
        groups.setdefault(group, {})[pin] = (float(early) + float(late)) / 2
    return groups


def check_corner(report, corner, groups):
    levels = {"top": groups.get("top", {}), "slice": {}}
    for instance in INSTANCES:
        arrivals = groups.get(instance, {})
        if not arrivals:
            raise ValueError(f"no port registers for {instance}")
        values = list(arrivals.values())
        print(f"INFO  skew/{corner}/{instance}: {len(values)} port registers, mean {sum(values) / len(values):.1f} ps, "
              f"{min(values):.1f} to {max(values):.1f} ps")
        levels["slice"].update(arrivals)
    if not levels["top"]:
        raise ValueError("no top port registers")

    means = {}
    for level, arrivals in levels.items():
        mean = sum(arrivals.values()) / len(arrivals)
        means[level] = mean
        farthest = max(arrivals, key=lambda pin: abs(arrivals[pin] - mean))
        offset = arrivals[farthest] - mean
        report.check(f"skew/{corner}/{level}", abs(offset) <= LEVEL_SPREAD_PS,
                     f"{len(arrivals)} port registers, mean {mean:.1f} ps, farthest {offset:+.1f} ps at {farthest}, "
                     f"limit {LEVEL_SPREAD_PS:.0f}")
    offset = means["slice"] - means["top"]
    report.check(f"skew/{corner}/means", abs(offset) <= MEAN_OFFSET_PS,
                 f"slice mean {offset:+.1f} ps from the top's, limit {MEAN_OFFSET_PS:.0f}")
    every = {**levels["top"], **levels["slice"]}
    early = min(every, key=every.get)
    late = max(every, key=every.get)
    report.check(f"skew/{corner}/all", every[late] - every[early] <= TOTAL_SPREAD_PS,
                 f"{every[late] - every[early]:.1f} ps from {early} to {late}, limit {TOTAL_SPREAD_PS:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers of both levels, flat in OpenSTA.")
    add_arguments(parser)
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/port_skew")
    args = parser.parse_args()

    report = Report()
    script = ROOT / "scripts/port_skew.tcl"
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            folder = args.out / corner
            try:
                environment = session_inputs(args, corner, args.func_sdc)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                report.check(f"inputs/{corner}", False, str(error))
                continue
            environment["FLAT_OUT"] = str(folder.resolve())
            sessions[corner] = pool.submit(run_sta, script, environment, folder, args.timeout)

        for corner, future in sessions.items():
            try:
                future.result()
                check_corner(report, corner, read_arrivals(args.out / corner / "arrivals.tsv"))
            except (RuntimeError, ValueError, OSError) as error:
                report.check(f"run/{corner}", False, str(error))

    if args.no_parasitics or args.ideal_clocks:
        report.check("inputs/final", False, "run without parasitics or with ideal clocks: the figures are not sign-off figures")
    print(f"{'PORT SKEW FAIL' if report.failures else 'PORT SKEW PASS'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
