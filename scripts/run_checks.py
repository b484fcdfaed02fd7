#!/usr/bin/env python3
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "check"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

SLICE_WORK = "build/check/eor_slice"
SLICE_BASE = f"{SLICE_WORK}/results/asap7/eor_slice/base"
TOP_WORK = "build/check/eor_top"
TOP_BASE = f"{TOP_WORK}/results/asap7/eor_top/base"
SLICE_VIEWS = "build/check/slice_abstract"


def slice_flow(target):
    return ["make", "--no-print-directory", "-C", FLOW_HOME,
            f"DESIGN_CONFIG={ROOT}/flow/eor_slice/config.mk",
            f"WORK_HOME={ROOT}/{SLICE_WORK}", "NUM_CORES=4", target]


def top_flow(target):
    return ["make", "--no-print-directory", "-C", FLOW_HOME,
            f"DESIGN_CONFIG={ROOT}/flow/eor_top/config.mk",
            f"WORK_HOME={ROOT}/{TOP_WORK}", f"SLICE_ABSTRACT_DIR={ROOT}/{SLICE_VIEWS}",
            "NUM_CORES=4", target]


# Views of the placed slice, with placement parasitics and an ideal clock, so
# that the top can be synthesized against the slice's pins and arcs.
def slice_views(corner, lef):
    return ["make", "--no-print-directory", "-C", FLOW_HOME,
            f"DESIGN_CONFIG={ROOT}/flow/eor_slice/config.mk",
            f"WORK_HOME={ROOT}/{SLICE_WORK}", "NUM_CORES=4", f"CORNERS={corner}",
            "EOR_ABSTRACT_STAGE=3_place", f"EOR_ABSTRACT_DIR={ROOT}/{SLICE_VIEWS}", f"EOR_WRITE_LEF={lef}",
            f"LOG_DIR={ROOT}/{SLICE_VIEWS}", f"RUN_LOG_NAME_STEM=abstract_{corner}",
            f"RUN_SCRIPT={ROOT}/flow/scripts/eor_abstract.tcl", "run"]


# STEPS
# Each step is a name, a command and a time limit in seconds. A step whose
# command is missing, crashes or runs out of time fails. Steps of one group run
# side by side, and the groups run in order.
FUNCTION = "lock,design,bench,mutants,coverage"
GROUPS = [
    [
        ("model_tests", [sys.executable, "-m", "pytest", "-q", "tests"], 600),
        ("top_function", ["signoff", "run", "signoff/eor_top.toml", "-j", "6",
                          "--only", FUNCTION, "--out", "build/check/top_function"], 3600),
        ("slice_function", ["signoff", "run", "signoff/eor_slice.toml", "-j", "6",
                            "--only", FUNCTION, "--out", "build/check/slice_function"], 3600),
    ],
    [
        ("slice_place", slice_flow("place"), 1800),
    ],
    [
        ("slice_early", ["signoff", "run", "signoff/eor_slice.toml", "--early", f"{SLICE_BASE}/3_place.odb",
                         "--out", "build/check/slice_early"], 1800),
        ("slice_placed_layout", ["signoff", "run", "signoff/eor_slice.toml", "--only", "placement,macros,grid",
                                 "-D", f"results={SLICE_BASE}", "-D", "database=3_place.odb",
                                 "--out", "build/check/slice_placed_layout"], 1800),
        ("slice_floorplan", [sys.executable, "scripts/check_floorplan.py", "--work", SLICE_WORK,
                             "--layout", f"{SLICE_BASE}/3_place.odb"], 600),
        ("slice_views_slow", slice_views("slow", 1), 600),
        ("slice_views_fast", slice_views("fast", 0), 600),
        ("slice_views_typical", slice_views("typical", 0), 600),
    ],
    [
        ("top_synth", top_flow("synth"), 1200),
    ],
    [
        ("top_early", ["signoff", "run", "signoff/eor_top.toml", "--early", f"{TOP_BASE}/1_2_yosys.v",
                       "-D", f"results={TOP_BASE}", "-D", f"slice={SLICE_VIEWS}",
                       "--out", "build/check/top_early"], 1800),
    ],
]


def run(name, command, limit):
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
            ok = result.returncode == 0
            why = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ok = False
            why = f"time-out after {limit} s"
        except OSError as error:
            ok = False
            why = str(error)
    if ok and name.endswith(("_function", "_early", "_layout")):
        verdict = log.read_text().strip().splitlines()[-1:] or [""]
        ok = verdict[0].startswith(("SIGNOFF PARTIAL", "SIGNOFF PASS"))
        why = verdict[0]
    seconds = time.time() - start
    print(f"{'PASS' if ok else 'FAIL'} {name} ({why}, {seconds:.0f} s, log {log.relative_to(ROOT)})", flush=True)
    if not ok:
        tail = log.read_text(errors="replace").splitlines()[-25:]
        print("\n".join("    " + line for line in tail), flush=True)
    return ok


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    wanted = set(sys.argv[1:])
    results = []
    for group in GROUPS:
        steps = [step for step in group if not wanted or step[0] in wanted]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(steps))) as pool:
            results += list(pool.map(lambda step: run(*step), steps))
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
