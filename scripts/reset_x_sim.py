#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from scan_flush import FAKERAM_MODELS, ChainError, cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xsim/eor_top_xsim_tb.sv"
RUN_CYCLES = 400
LEAST_APB_SAMPLES = 60          # about 80 APB cycles fit in the run


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise ChainError(f"missing RTL {', '.join(missing)}")
    return files


def masters_in(paths):
    """Kit cell names instantiated in the given sources."""
    found = set()
    for path in paths:
        found |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", path.read_text()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of eor_top in Icarus with X on every data input.")
    parser.add_argument("--sources", nargs="+", type=Path,
                        help="simulate these files (netlists of both levels, or other RTL) instead of design.json's RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/xsim")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    folder = (args.out / ("sources" if args.sources else "rtl")).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        if args.sources:
            sources = list(args.sources)
            missing = [str(path) for path in sources if not path.is_file()]
            if missing:
                raise ChainError(f"missing {', '.join(missing)}")
        else:
            sources = rtl_files()
        models = cell_models(masters_in(sources), folder)
        binary = folder / "xsim.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "eor_top_xsim_tb", str(BENCH)]
        command += [str(path) for path in sources + models + FAKERAM_MODELS]
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        (folder / "compile.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()]
            raise ChainError(f"iverilog failed ({(errors or ['no message'])[0]}), see {folder / 'compile.log'}")
        try:
            run = subprocess.run(["vvp", "-n", str(binary), f"+run_cycles={RUN_CYCLES}"], capture_output=True, text=True,
                                 timeout=args.timeout, cwd=folder)
        except subprocess.TimeoutExpired:
            raise ChainError(f"simulation did not finish in {args.timeout} s")
        log = run.stdout + run.stderr
        (folder / "simulate.log").write_text(log)
        for line in log.splitlines():
            if line.startswith("XSIM UNKNOWN"):
                print(f"INFO  {line}")
        result = re.search(r"^XSIM RESULT core_samples=(\d+) apb_samples=(\d+) unknowns=(\d+)$", log, re.M)
        if run.returncode != 0 or not result:
            raise ChainError(f"the bench printed no result, see {folder / 'simulate.log'}")
        core_samples, apb_samples, unknowns = (int(value) for value in result.groups())
        enough = core_samples >= RUN_CYCLES and apb_samples >= LEAST_APB_SAMPLES
        if not enough:
            print(f"FAIL  xsim/samples: {core_samples} core and {apb_samples} APB samples, "
                  f"expected at least {RUN_CYCLES} and {LEAST_APB_SAMPLES}")
            failures += 1
        print(f"{'PASS' if unknowns == 0 else 'FAIL'}  xsim/control_outputs: {unknowns} unknown values in "
              f"{core_samples} core and {apb_samples} APB cycles after reset acted")
        failures += unknowns != 0
    except (ChainError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  xsim/run: {error}")
        failures += 1

    print(f"{'RESET X FAIL' if failures else 'RESET X PASS'}: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
