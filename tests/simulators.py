#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import lenoir_model  # noqa: E402

BENCH = ROOT / "tests" / "simulators_tb.sv"
GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
THREADS = 2
RUN_TIMEOUT = 60

ROW_WIDTH = 32
ENTRY_ROW = 5
ENTRY_BITS = 48
CONDITIONS = {
    "reset from time zero": ["+reset_at_zero"],
    "reset after release": [],
}
RESULT = re.compile(r"^RESULT core_reset_falls=(\d+) start_center=(\S+) threshold=(\S+) entry=(\S+)$", re.M)


class RunError(Exception):
    pass


def sources(design, rtl_folder):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RunError("PDK_ROOT is not set, so the SRAM models cannot be found")
    rtl = [ROOT / name for name in json.loads((ROOT / design).read_text())["files"]]
    if rtl_folder:
        rtl = [Path(rtl_folder).resolve() / file.name for file in rtl]
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    files = [*rtl, GATE_MODEL, *[kit / name for name in SRAM_MODELS], BENCH]
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        raise RunError("missing sources: " + ", ".join(missing))
    return files


def run_logged(command, log, timeout=None):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise RunError(f"{command[0]} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise RunError(f"{Path(command[0]).name} gave no result within {timeout} s (see {log})")
    log.write_text(done.stdout + done.stderr)
    return done


def build_icarus(files, build):
    program = build / "icarus.vvp"
    log = build / "icarus_build.log"
    done = run_logged(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "simulators_tb", "-o", str(program),
                       *map(str, files)], log)
    if done.returncode != 0:
        raise RunError(f"iverilog exited with {done.returncode} (see {log})")
    return ["vvp", "-n", str(program)]


def build_verilator(files, build):
    log = build / "verilator_build.log"
    done = run_logged(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "-DFUNCTIONAL", "--top-module", "simulators_tb", "--Mdir",
                       str(build / "verilator"), "-o", "simulators", "-j", str(THREADS), *map(str, files)], log)
    if done.returncode != 0:
        raise RunError(f"verilator exited with {done.returncode} (see {log})")
    return [str(build / "verilator" / "simulators")]


def simulate(simulator, program, condition, plusargs, build):
    log = build / f"{simulator.lower()}_{condition.replace(' ', '_')}.log"
    done = run_logged([*program, *plusargs], log, RUN_TIMEOUT)
    found = RESULT.findall(done.stdout)
    if done.returncode != 0 or len(found) != 1:
        raise RunError(f"{simulator}, {condition}: exit code {done.returncode}, {len(found)} result lines (see {log})")
    falls, start_center, threshold, entry = found[0]
    return {"falls": int(falls), "start_center": start_center, "threshold": threshold, "entry": entry}


def model_result():
    registers = lenoir_model.reset_registers()
    threshold = registers[lenoir_model.THRESHOLD]
    start_center = registers[lenoir_model.START_CENTER]
    pixels = [3000 if column < 12 or column > 20 else 200 for column in range(ROW_WIDTH)]
    word = lenoir_model.profile_word(ENTRY_ROW, lenoir_model.row_lane(pixels, threshold, start_center), True)
    return {"falls": None, "start_center": f"{start_center:04x}", "threshold": f"{threshold:04x}",
            "entry": f"{word & (1 << ENTRY_BITS) - 1:012x}"}


def show(label, simulator, result):
    falls = "" if result["falls"] is None else str(result["falls"])
    print(f"{label:22s} {simulator:10s} {falls:>18s}  {result['start_center']:>12s}  {result['threshold']:>9s}"
          f"  {result['entry']:>14s}")


def main():
    parser = argparse.ArgumentParser(description="One frame in Icarus and in Verilator, with the core reset "
                                                 "asserted from time zero and after the synchronizers released.")
    parser.add_argument("--build", default="build/simulators", help="build folder")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--rtl", help="folder that holds every RTL file of the design file")
    arguments = parser.parse_args()

    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(build / "verilator", ignore_errors=True)
    started = time.monotonic()
    results = {}
    try:
        files = sources(arguments.design, arguments.rtl)
        programs = {"Icarus": build_icarus(files, build), "Verilator": build_verilator(files, build)}
        for condition, plusargs in CONDITIONS.items():
            for simulator, program in programs.items():
                results[condition, simulator] = simulate(simulator, program, condition, plusargs, build)
    except RunError as error:
        print(f"error: {error}")
        print("VERDICT: not decided, because the run could not build or simulate")
        return 1

    expected = model_result()
    print(f"bank A entry of row {ENTRY_ROW} after one frame of {ROW_WIDTH}-pixel rows")
    print(f"{'condition':22s} {'simulator':10s} {'core reset falls':>18s}  {'START_CENTER':>12s}  {'THRESHOLD':>9s}"
          f"  {'entry':>14s}")
    for (condition, simulator), result in results.items():
        show(condition, simulator, result)
    show("model", "", expected)
    print(f"run time {time.monotonic() - started:.1f} s (logs in {build})")

    with_condition = [results["reset from time zero", simulator]["entry"] for simulator in programs]
    without_condition = [results["reset after release", simulator]["entry"] for simulator in programs]
    if any(entry != expected["entry"] for entry in without_condition):
        print("VERDICT: in the design. With the reset asserted after the synchronizers released, "
              f"Icarus gives {without_condition[0]} and Verilator {without_condition[1]} against the model's "
              f"{expected['entry']}.")
        return 1
    if with_condition[0] == with_condition[1]:
        print("VERDICT: not decided. With the core reset low from time zero both simulators give "
              f"{with_condition[0]}, so the harness's condition no longer shows the difference.")
        return 1
    print("VERDICT: in the harness. With the core reset low from time zero, Verilator starts every variable at 0, "
          "the core reset never falls and the registers behind closed clock gates keep 0, so its entry differs. "
          "Asserted after the synchronizers released, the reset gives the model's entry in both simulators.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
