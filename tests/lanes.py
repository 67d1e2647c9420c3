#!/usr/bin/env python3
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_bench  # noqa: E402

ROOT = run_bench.ROOT
LANE_COUNTS = (3, 6)
RUNS = ("workload", "short")
FRAME_ROWS = 256
ROW_WIDTH = 256
LANE_DEPTH = 10
LATENCY_LIMIT = 15

outcomes = []


def check(lanes, label, passed, detail):
    outcomes.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  LANES={lanes}  {label}: {detail}", flush=True)
    return passed


def copy_rtl(lanes, folder):
    rtl = folder / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    package = rtl / "lenoir_pkg.sv"
    text, count = re.subn(r"(localparam\s+int\s+LANES\s*=\s*)\d+", rf"\g<1>{lanes}", package.read_text())
    package.write_text(text)
    return rtl if check(lanes, "package copy", count == 1, f"LANES set in {package.relative_to(ROOT)}") else None


def generate_cases(lanes, folder):
    cases = folder / "cases"
    shutil.rmtree(cases, ignore_errors=True)
    command = [sys.executable, "model/cases.py", "--lanes", str(lanes), "--out", str(cases), "--runs", *RUNS]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    found = all((cases / run / "stim.hex").is_file() for run in RUNS)
    detail = f"cases of {', '.join(RUNS)} written" if done.returncode == 0 and found else \
        f"model/cases.py exited with {done.returncode}: {(done.stderr or done.stdout).strip()[-300:]}"
    return cases if check(lanes, "case generation", done.returncode == 0 and found, detail) else None


def check_workload(lanes, output):
    groups = math.ceil(FRAME_ROWS / lanes)
    last_words = FRAME_ROWS - (groups - 1) * lanes
    full_groups = groups if last_words == lanes else groups - 1
    frames = [tuple(map(int, fields)) for fields in
              re.findall(r"^FRAME (\d+) words (\d+) rows (\d+) groups (\d+) full (\d+) last (\d+)$", output, re.M)]
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M)}

    check(lanes, "frames counted", len(frames) >= 2, f"{len(frames)} whole frames of profile words")
    rows = [(words, distinct) for _, words, distinct, _, _, _ in frames]
    check(lanes, "each row once per frame", bool(frames) and all(pair == (FRAME_ROWS, FRAME_ROWS) for pair in rows),
          f"words and distinct rows per frame {rows}, expected {FRAME_ROWS} each")
    writes = [(counted, full, last) for _, _, _, counted, full, last in frames]
    check(lanes, "bank writes per group", bool(frames) and all(entry == (groups, full_groups, last_words) for entry in writes),
          f"(groups, groups of {lanes} words, words in the last group) per frame {writes}, "
          f"expected ({groups}, {full_groups}, {last_words})")

    latency = figures.get("profile_latency")
    expected_latency = LANE_DEPTH + lanes - 1
    check(lanes, "profile latency", latency == expected_latency and latency <= LATENCY_LIMIT,
          f"{latency} cycles, expected {expected_latency} and at most {LATENCY_LIMIT}")
    frame_cycles = figures.get("frame_cycles")
    check(lanes, "frame cycles", frame_cycles == ROW_WIDTH * groups,
          f"{frame_cycles} cycles, expected {ROW_WIDTH} x {groups} = {ROW_WIDTH * groups}")


def main():
    period = run_bench.design()["clocks"][0]["period_ns"]
    for lanes in LANE_COUNTS:
        folder = ROOT / "build" / "lanes" / str(lanes)
        folder.mkdir(parents=True, exist_ok=True)
        rtl = copy_rtl(lanes, folder)
        cases = generate_cases(lanes, folder) if rtl else None
        if not cases:
            continue
        try:
            program = run_bench.build_bench(folder / "bench", rtl)
        except run_bench.BuildError as error:
            check(lanes, "bench build", False, str(error))
            continue
        for run in RUNS:
            _, passed, line, seconds, output = run_bench.run_one(
                program, run, [f"+test={run}", f"+cases={cases}", f"+period_ns={period}"], folder)
            check(lanes, f"{run} run", passed, f"{line} in {seconds:.1f} s")
            if run == "workload":
                check_workload(lanes, output)

    failed = outcomes.count(False)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed or not outcomes else 0


if __name__ == "__main__":
    sys.exit(main())
