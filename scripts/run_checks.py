#!/usr/bin/env python3
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "check"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORES = os.environ.get("CHECK_CORES", "8")

SLICE_WORK = "build/check/eor_slice"
SLICE_BASE = f"{SLICE_WORK}/results/asap7/eor_slice/base"
TOP_WORK = "build/check/eor_top"
TOP_BASE = f"{TOP_WORK}/results/asap7/eor_top/base"


def slice_flow(target):
    return ["make", "--no-print-directory", "-C", FLOW_HOME,
            f"DESIGN_CONFIG={ROOT}/flow/eor_slice/config.mk",
            f"WORK_HOME={ROOT}/{SLICE_WORK}", "NUM_CORES=4", target]


def top_flow(target):
    return ["make", "--no-print-directory", "-C", FLOW_HOME,
            f"DESIGN_CONFIG={ROOT}/flow/eor_top/config.mk",
            f"WORK_HOME={ROOT}/{TOP_WORK}", f"SLICE_ABSTRACT_DIR={ROOT}/{SLICE_BASE}",
            "NUM_CORES=4", target]


# STEPS
# Each step is a name, a command and a time limit in seconds. A step whose
# command is missing, crashes or runs out of time fails.
STEPS = [
    ("model_tests", [sys.executable, "-m", "pytest", "-q", "tests"], 600),
    ("top_function", ["signoff", "run", "signoff/eor_top.toml", "-j", CORES,
                      "--only", "lock,design,bench", "--out", "build/check/top_function"], 3600),
    ("slice_function", ["signoff", "run", "signoff/eor_slice.toml", "-j", CORES,
                        "--only", "lock,design,bench", "--out", "build/check/slice_function"], 3600),
    ("slice_place", slice_flow("place"), 1800),
    ("slice_early", ["signoff", "run", "signoff/eor_slice.toml", "--early", f"{SLICE_BASE}/3_place.odb",
                     "--out", "build/check/slice_early"], 1800),
    ("slice_placed_layout", ["signoff", "run", "signoff/eor_slice.toml", "--only", "placement,macros,grid",
                             "-D", f"results={SLICE_BASE}", "-D", "database=3_place.odb",
                             "--out", "build/check/slice_placed_layout"], 1800),
    ("slice_floorplan", [sys.executable, "scripts/check_floorplan.py", "--work", SLICE_WORK,
                         "--layout", f"{SLICE_BASE}/3_place.odb"], 600),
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
    passed = failed = 0
    for name, command, limit in STEPS:
        if wanted and name not in wanted:
            continue
        if run(name, command, limit):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
