#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xprop_tb.sv"
GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
RUN_TIMEOUT = 600


def sources(rtl_folder, design):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise FileNotFoundError("PDK_ROOT is not set, so the SRAM models cannot be found")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    rtl = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    if rtl_folder:
        rtl = [Path(rtl_folder).resolve() / file.name if file.parent == ROOT / "rtl" else file for file in rtl]
    files = [*rtl, GATE_MODEL, *[folder / name for name in SRAM_MODELS], BENCH]
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        raise FileNotFoundError("missing sources: " + ", ".join(missing))
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of the RTL that flags unknown outputs.")
    parser.add_argument("--build", default="build/xprop", help="build folder")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    arguments = parser.parse_args()

    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        files = sources(arguments.rtl, arguments.design)
    except FileNotFoundError as error:
        print(f"error: {error}")
        print("XPROP CHECK FAILED: the check could not run")
        return 1

    # Icarus starts every variable at X, which is the point of the run, so no other simulator stands in.
    program = build / "xprop.vvp"
    compile_log = build / "iverilog.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(program), *map(str, files)]
    with open(compile_log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower() and "warning:" not in line]
    if done.returncode != 0 or errors:
        print(f"iverilog exited with {done.returncode}: {errors[0] if errors else 'see ' + str(compile_log)}")
        print("XPROP CHECK FAILED: the testbench did not build")
        return 1

    run_log = build / "vvp.log"
    try:
        done = subprocess.run(["vvp", "-n", str(program)], cwd=build, capture_output=True, text=True,
                              timeout=RUN_TIMEOUT)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = f"no verdict after {RUN_TIMEOUT} s\n", -1
    run_log.write_text(output)

    lines = [line for line in output.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    print(f"run time {time.monotonic() - started:.1f} s ({run_log})")
    if code != 0 or not lines or lines[-1] != "XPROP PASS":
        last = lines[-1] if lines else output.strip().splitlines()[-1:]
        print(f"XPROP CHECK FAILED: exit code {code}, last line {last}")
        return 1
    print("XPROP CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
