#!/usr/bin/env python3
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lanes  # noqa: E402
import run_bench  # noqa: E402

ROOT = run_bench.ROOT
LANES = 6
RUNS = ("memtest_modes", "short_swap")
ECO_DESIGN = json.loads((ROOT / "eco" / "design.json").read_text())
ECO_RTL = ROOT / "build" / "eco" / "src" / "rtl"

# The bench build of run_bench reads the release file list and bench, so the ECO's take their place here
run_bench.BENCH_FILES = [ROOT / name for name in ECO_DESIGN["bench"]["files"]]
run_bench.rtl_files = lambda folder: [Path(folder) / Path(name).name for name in ECO_DESIGN["files"]]
lanes.RUNS = RUNS


def copy_eco_rtl(folder):
    if not (ECO_RTL / "memory_test.sv").is_file():
        lanes.check(LANES, "ECO sources", False, f"{ECO_RTL.relative_to(ROOT)} holds no patched RTL (make eco-sources)")
        return None
    rtl = folder / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ECO_RTL, rtl)
    package = rtl / "lenoir_pkg.sv"
    text, count = re.subn(r"(localparam\s+int\s+LANES\s*=\s*)\d+", rf"\g<1>{LANES}", package.read_text())
    package.write_text(text)
    return rtl if lanes.check(LANES, "package copy", count == 1, f"LANES set in a copy of {ECO_RTL.relative_to(ROOT)}") else None


def main():
    folder = ROOT / "build" / "eco" / "lanes" / str(LANES)
    folder.mkdir(parents=True, exist_ok=True)
    rtl = copy_eco_rtl(folder)
    cases = lanes.generate_cases(LANES, folder) if rtl else None
    if cases:
        try:
            program = run_bench.build_bench(folder / "bench", rtl)
            period = ECO_DESIGN["clocks"][0]["period_ns"]
            for run in RUNS:
                _, passed, line, seconds, _ = run_bench.run_one(
                    program, run, [f"+test={run}", f"+cases={cases}", f"+period_ns={period}"], folder)
                lanes.check(LANES, f"{run} run", passed, f"{line} in {seconds:.1f} s")
        except run_bench.BuildError as error:
            lanes.check(LANES, "bench build", False, str(error))

    failed = lanes.outcomes.count(False)
    print(f"{len(lanes.outcomes) - failed} passed, {failed} failed")
    return 1 if failed or not lanes.outcomes else 0


if __name__ == "__main__":
    sys.exit(main())
