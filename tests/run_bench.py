#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = [ROOT / "tb" / "lenoir_boa_tb.sv"]
GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
THREADS = min(4, os.cpu_count() or 1)
RUN_TIMEOUT = 300


def design():
    return json.loads((ROOT / "design.json").read_text())


class BuildError(Exception):
    pass


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise BuildError("PDK_ROOT is not set, so the SRAM models cannot be found")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [folder / name for name in SRAM_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        raise BuildError("missing SRAM models: " + ", ".join(missing))
    return models


def rtl_files(rtl_folder=None):
    files = [ROOT / name for name in design()["files"]]
    if rtl_folder is not None:
        files = [Path(rtl_folder) / file.name if file.parent == ROOT / "rtl" else file for file in files]
    return files


def build_bench(build_folder, rtl_folder=None):
    build_folder = Path(build_folder)
    build_folder.mkdir(parents=True, exist_ok=True)
    log = build_folder / "build.log"
    timescale = design()["bench"].get("timescale", "1ns/1ps")
    command = [
        "verilator", "--binary", "--timing", "--timescale", timescale,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", "lenoir_boa_tb", "--Mdir", str(build_folder / "obj"), "-o", "bench",
        "-j", str(THREADS),
        *map(str, rtl_files(rtl_folder)), str(GATE_MODEL), *map(str, kit_models()), *map(str, BENCH_FILES),
    ]
    started = time.monotonic()
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        first = errors[0] if errors else f"verilator exited with {done.returncode}"
        raise BuildError(f"bench build failed: {first} (see {log})")
    print(f"bench built in {time.monotonic() - started:.0f} s ({log})")
    return build_folder / "obj" / "bench"


def verdict(output, code):
    if "BENCH FAIL" in output:
        return False, re.search(r"BENCH FAIL.*", output)[0]
    trouble = re.search(r"%(?:Error|Fatal).*|%Warning.*\$readmem file not found.*", output)
    if trouble:
        return False, trouble[0]
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line.strip())]
    last = lines[-1] if lines else "no output"
    if code != 0:
        return False, f"exit code {code}, last line: {last}"
    return last == "BENCH PASS", last


def run_one(program, name, plusargs, log_folder):
    started = time.monotonic()
    try:
        done = subprocess.run([str(program), *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nno verdict after {RUN_TIMEOUT} s\n"
        code = -1
    seconds = time.monotonic() - started
    (Path(log_folder) / f"run.{name}.log").write_text(output)
    passed, line = verdict(output, code)
    return name, passed, line, seconds, output


def bench_runs():
    runs = {}
    for entry in design()["bench"]["plusargs"]:
        arguments = entry.split()
        name = next((argument.split("=", 1)[1] for argument in arguments if argument.startswith("+test=")), entry)
        runs[name] = arguments
    return runs


def main():
    parser = argparse.ArgumentParser(description="Build the testbench once and run its runs.")
    parser.add_argument("runs", nargs="*", help="run names (the test= values); all runs by default")
    parser.add_argument("--build", default=str(ROOT / "build" / "bench"), help="build folder")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--cases", help="folder that replaces tests/cases")
    parser.add_argument("--jobs", type=int, default=THREADS, help="runs side by side")
    arguments = parser.parse_args()

    runs = bench_runs()
    chosen = arguments.runs or list(runs)
    unknown = [name for name in chosen if name not in runs]
    if unknown or not chosen:
        sys.exit("unknown runs: " + ", ".join(unknown) if unknown else "the design names no bench runs")

    try:
        program = build_bench(arguments.build, arguments.rtl)
    except BuildError as error:
        print(error)
        return 1
    period = design()["clocks"][0]["period_ns"]
    extra = [f"+cases={arguments.cases}"] if arguments.cases else []

    started = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_one, program, name, [*runs[name], *extra, f"+period_ns={period}"], arguments.build)
                   for name in chosen]
        for future in futures:
            name, passed, line, seconds, _ = future.result()
            results.append((name, passed, seconds))
            print(f"{name:14s} {seconds:6.2f} s  {line}")

    failed = [name for name, passed, _ in results if not passed]
    total = sum(seconds for _, _, seconds in results)
    print(f"run time {total:.1f} s in all, {time.monotonic() - started:.1f} s elapsed")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
