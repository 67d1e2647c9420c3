#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOFS = ROOT / "proofs"
BUILD = ROOT / "build" / "proofs"
GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
MACRO_MODELS = [name + ".v" for name in MACROS] + ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

MAX_DEPTH = 8
SEARCH_DEPTH = 48
SAT_TIMEOUT = 1200
RUN_TIMEOUT = 3600

RELEASE_RTL = ROOT / "rtl"
ECO_RTL = ROOT / "build" / "eco" / "src" / "rtl"
ECO_FILES = ["lenoir_pkg.sv", "sync_2ff.sv", "reset_sync.sv", "clock_gate.sv", "sram_256x48.sv", "sram_256x32.sv",
             "edge_lane.sv", "group_center.sv", "profile_out.sv", "profile_banks.sv", "neck_tracker.sv",
             "drop_labeler.sv", "record_queue.sv", "kalman_update.sv", "reg_port.sv", "reg_file.sv",
             "memory_test.sv", "lenoir_boa.sv"]

# The register port, register file and memory test, with their synchronizers and clock gates.
REGISTER_FILES = ["lenoir_pkg.sv", "sync_2ff.sv", "reset_sync.sv", "clock_gate.sv", "reg_port.sv", "reg_file.sv",
                  "memory_test.sv"]

# Outputs of the parts of the block that the memory test's miter leaves out. Each becomes a free input.
LANE_OUTPUTS = ["busy", "frame_discarded", "s9_row_end", "s9_row_valid", "s9_row", "s9_pair", "s9_midpoint",
                "s9_frame_first", "s9_frame_last", "s9_start_center", "row_word", "s10_valid", "s10_word"]
ECO_CUTS = ([f"dut.g_lane[{lane}].u_lane.{port}" for lane in (1, 2, 3) for port in LANE_OUTPUTS]
            + [f"dut.u_center.{port}" for port in ("center", "center_is_start")]
            + [f"dut.u_reg_port.{port}" for port in ("core_req", "hold_we", "hold_addr", "hold_wdata")])

MITERS = {
    "tracking": {
        "top": "tracking_miter",
        "rtl": RELEASE_RTL,
        "files": ["lenoir_pkg.sv", "neck_tracker.sv", "drop_labeler.sv"],
        "mutated": ["neck_tracker"],
        "clock": "clk",
        "cuts": [],
    },
    "banks": {
        "top": "banks_miter",
        "rtl": RELEASE_RTL,
        "files": ["lenoir_pkg.sv", "clock_gate.sv", "sram_256x48.sv", "edge_lane.sv", "profile_out.sv",
                  "profile_banks.sv"],
        "mutated": ["profile_banks"],
        "clock": "clk",
        "cuts": [],
    },
    "eco_banks": {
        "top": "eco_banks_miter",
        "rtl": ECO_RTL,
        "files": ["lenoir_pkg.sv", "clock_gate.sv", "sram_256x48.sv", "edge_lane.sv", "profile_out.sv",
                  "profile_banks.sv"],
        "mutated": ["profile_banks"],
        "clock": "clk",
        "cuts": [],
    },
    "memory_test": {
        "top": "memory_test_miter",
        "rtl": ECO_RTL,
        "files": ECO_FILES,
        "mutated": ["memory_test"],
        "clock": "clk_core",
        "cuts": ECO_CUTS,
    },
    "registers": {
        "top": "registers_miter",
        "rtl": ECO_RTL,
        "files": REGISTER_FILES,
        "mutated": ["reg_file", "memory_test"],
        "clock": "clk",
        "cuts": [],
    },
}

# The survivors must be proven. Each killed mutant must give a counterexample, so that every miter is seen to
# fail on a bad input.
CASES = {
    "filling_rows": ("banks", "filling_rows_no_reset", True,
                     "release 1.0 survivor 0: u_banks.filling_rows is never reset (profile_banks.sv:51)"),
    "width": ("tracking", "width_every_cycle", True,
              "release 1.0 survivor 91: row_valid stuck at 1 in the logic of u_tracker.width (neck_tracker.sv:64)"),
    "width_row": ("tracking", "width_row_every_cycle", True,
                  "release 1.0 survivor 107: row_valid stuck at 1 in the logic of u_tracker.width_row "
                  "(neck_tracker.sv:64)"),
    "active_hold": ("memory_test", "active_hold_zero", True,
                    "release 1.2 survivor 107: test_active stuck at 0 in active_next (memory_test.sv:139)"),
    "eco_filling_rows": ("eco_banks", "eco_filling_rows_no_reset", True,
                         "release 1.2 survivor 0: the ECO's u_banks.filling_rows is never reset (profile_banks.sv:66)"),
    "entry_merge": ("registers", "entry_merge_zero", True,
                    "release 1.4 survivor 99: merge stuck at 0 in the enable of u_memtest.u_entry_gate "
                    "(memory_test.sv:67)"),
    "next_row_inverted": ("tracking", "next_row_inverted", False,
                          "release 1.0 mutant 105, killed by test=backpressure: row_valid inverted as the condition "
                          "of the next_row count (neck_tracker.sv:56)"),
    "swap_inverted": ("banks", "swap_inverted", False,
                      "release 1.0 mutant 104, killed by test=backpressure: frame_done inverted in swap "
                      "(profile_banks.sv:49)"),
    "eco_swap_inverted": ("eco_banks", "eco_swap_inverted", False,
                          "release 1.2 mutant 104, killed by test=backpressure: frame_done inverted in the ECO's swap "
                          "(profile_banks.sv:64)"),
    "select_bit0_zero": ("memory_test", "select_bit0_zero", False,
                         "release 1.2 mutant 4, killed by test=memtest_modes: select[0] stuck at 0 in "
                         "'select == 2'(macro)' (memory_test.sv:170)"),
    "target_row_always": ("registers", "target_row_always", False,
                          "release 1.4 mutant 98, killed by test=registers: the case match of ADDR_TARGET_ROW stuck "
                          "at 1 in the settings write (reg_file.sv:174)"),
}


class ProofError(Exception):
    pass


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ProofError("PDK_ROOT is not set, so the SRAM models cannot be found")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [folder / name for name in MACRO_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        raise ProofError("missing SRAM models: " + ", ".join(missing))
    return models


# MUTANT COPY

def mutant_copy(work, miter, patch):
    source = work / "src"
    shutil.rmtree(source, ignore_errors=True)
    (source / "rtl").mkdir(parents=True)
    for module in miter["mutated"]:
        original = miter["rtl"] / f"{module}.sv"
        if not original.is_file():
            raise ProofError(f"{original} is missing" + (" (make eco-sources)" if miter["rtl"] == ECO_RTL else ""))
        shutil.copy(original, source / "rtl")
    with open(PROOFS / f"{patch}.patch") as diff:
        try:
            applied = subprocess.run(["patch", "-p0", "--no-backup-if-mismatch", "-d", str(source)], stdin=diff,
                                     capture_output=True, text=True)
        except FileNotFoundError:
            raise ProofError("patch is not installed") from None
    if applied.returncode != 0:
        raise ProofError(f"{patch}.patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")

    # Each copy is renamed so that both versions of a module stand in one design.
    copies = []
    for module in miter["mutated"]:
        mutated = source / "rtl" / f"{module}.sv"
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", mutated.read_text(), flags=re.M)
        if count != 1:
            raise ProofError(f"module {module} not found in the copy")
        renamed = mutated.with_name(f"{module}_mutant.sv")
        renamed.write_text(text)
        mutated.unlink()
        copies.append(renamed)
    return copies


# YOSYS SCRIPT

def proof_script(miter, mutants, models, depth, lemmas=True, search=False):
    files = [str(miter["rtl"] / name) for name in miter["files"]]
    files += [str(mutant) for mutant in mutants] + [str(GATE_MODEL), str(PROOFS / f"{miter['top']}.sv")]
    libraries = " ".join(f"-v {model}" for model in models)
    boxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    cuts = " ".join(f"w:{name}" for name in miter["cuts"])
    lines = [
        f"read_slang --top {miter['top']} -j 1 --ignore-timing {libraries} {boxes} {' '.join(files)}",
        f"hierarchy -top {miter['top']}",
        "proc",
        "flatten",
        "memory",
        "cutpoint -blackbox -noscopeinfo",
    ]
    if cuts:
        lines.append(f"cutpoint -noscopeinfo {cuts}")
    lines += [
        # The design's own assertions are left to its benches; only the miter's are proven.
        "chformal -remove t:$check c:*.* %i",
    ]
    if not lemmas:
        lines.append("chformal -remove c:lemmas")
    lines += [
        "chformal -lower",
        # The ECO's capture gate is clocked by the memory test's branch gate, so a second pass is needed to bring
        # the capture registers from the branch clock to the core clock.
        "formalff -declockgate",
        "formalff -declockgate",
        "opt_expr -mux_undef",
        "async2sync",
        "opt_clean",
        "delete t:$scopeinfo",
        # Every gated register must now be an enabled register on the one clock, and no latch or reset be left.
        "select -assert-none t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$sr",
        "select -set flops t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce",
        f"select -assert-none @flops %ci1:+[CLK] @flops %d w:{miter['clock']} %d",
        "stat",
        f"sat {'-tempinduct-baseonly' if search else '-tempinduct'} -prove-asserts -set-assumes -set-init-zero "
        f"-maxsteps {depth} -timeout {SAT_TIMEOUT} -show outputs_equal,lemmas_hold -verify",
    ]
    return "\n".join(lines) + "\n"


# RESULT

def run_yosys(work, stage, script):
    (work / f"{stage}.ys").write_text(script)
    log = work / f"{stage}.log"
    start = time.monotonic()
    with open(work / f"{stage}.err", "w") as errors:
        try:
            returncode = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / f"{stage}.ys")], cwd=ROOT,
                                        stdout=subprocess.DEVNULL, stderr=errors, timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            returncode = None
        except FileNotFoundError:
            raise ProofError("yosys is not installed") from None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace") if log.is_file() else ""
    return text, returncode, seconds


def failure(text, returncode):
    if returncode is None:
        return "time-out", f"no verdict within {RUN_TIMEOUT} s"
    if "Interrupted SAT solver: TIMEOUT!" in text:
        return "time-out", f"a SAT instance ran past {SAT_TIMEOUT} s"
    errors = re.findall(r"^ERROR: (.*)$", text, flags=re.M)
    if errors and "proof did fail" not in errors[-1]:
        return "error", errors[-1]
    return None


def step_values(text):
    values = {}
    for step, name, value in re.findall(r"^\s+(\d+) \\(outputs_equal|lemmas_hold)\s+(\d+)", text, flags=re.M):
        values[(int(step), name)] = int(value)
    last = max((step for step, _ in values), default=0)
    return last, [name for name in ("outputs_equal", "lemmas_hold") if values.get((last, name)) == 0]


def induction_verdict(text, returncode):
    lengths = re.findall(r"Trying induction with length (\d+)", text)
    length = int(lengths[-1]) if lengths else 0
    stopped = failure(text, returncode)
    if stopped:
        return stopped[0], length, stopped[1]
    if "Induction step proven: SUCCESS!" in text and returncode == 0:
        return "proven", length, f"induction closed at length {length}"
    if "model found for base case: FAIL!" in text:
        step, failed = step_values(text)
        what = "the outputs differ" if "outputs_equal" in failed else "the register correspondence breaks"
        return "counterexample", length, f"from the zero start, {what} at step {step}"
    if "Reached maximum number of time steps -> proof failed." in text:
        return "undecided", length, f"induction still open at length {length}"
    return "error", length, f"no verdict in the log, yosys exited with {returncode}"


def search_verdict(text, returncode, depth):
    stopped = failure(text, returncode)
    if stopped:
        return False, f"output search: {stopped[1]}"
    if "model found for base case: FAIL!" in text:
        step, _ = step_values(text)
        return True, f"the outputs alone first differ at step {step}"
    if "proved base case for" in text:
        return False, f"no output difference within {depth} steps"
    return False, f"output search: no verdict in the log, yosys exited with {returncode}"


def run_case(name, options, models):
    miter_name, patch, _, _ = CASES[name]
    miter = MITERS[miter_name]
    work = BUILD / ("outputs_only" if options.outputs_only else "") / name
    work.mkdir(parents=True, exist_ok=True)
    mutants = mutant_copy(work, miter, patch)

    script = proof_script(miter, mutants, models, options.depth, lemmas=not options.outputs_only)
    text, returncode, seconds = run_yosys(work, "induction", script)
    result, length, detail = induction_verdict(text, returncode)

    # A proof that does not close is followed by a search for a trace on which the outputs differ.
    differs = False
    if result != "proven" and not options.outputs_only:
        script = proof_script(miter, mutants, models, SEARCH_DEPTH, lemmas=False, search=True)
        text, returncode, search_seconds = run_yosys(work, "search", script)
        differs, found = search_verdict(text, returncode, SEARCH_DEPTH)
        detail += f"; {found}"
        seconds += search_seconds
    return {"name": name, "result": result, "length": length, "detail": detail, "differs": differs,
            "seconds": seconds}


def main():
    parser = argparse.ArgumentParser(description="Induction proofs of the surviving mutants against the RTL")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="run this case alone, whose proof must then close; may be repeated")
    parser.add_argument("--depth", type=int, default=MAX_DEPTH, help="longest induction tried")
    parser.add_argument("--outputs-only", action="store_true", help="drop the register correspondence")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    try:
        models = kit_models()
        version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
        names = options.case or list(CASES)
        BUILD.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            results = list(pool.map(lambda name: run_case(name, options, models), names))
    except FileNotFoundError:
        print("proofs: yosys is not installed")
        return 1
    except ProofError as error:
        print(f"proofs: {error}")
        return 1

    lemmas = "outputs alone" if options.outputs_only else "outputs and register correspondence"
    rows = [f"engine: {version}, sat -tempinduct up to length {options.depth}, {SAT_TIMEOUT} s a SAT instance",
            f"asserted: {lemmas}; start: every register 0 in both copies, reset free in every cycle unless the miter "
            "assumes a minimum low time",
            f"{'':6} {'case':18} {'miter':12} {'result':15} {'k':>2} {'time':>9}  detail"]
    failed = []
    for case in results:
        miter_name, _, survivor, mutant = CASES[case["name"]]
        if survivor or options.case:
            met = case["result"] == "proven"
        else:
            met = case["result"] in ("counterexample", "undecided") and case["differs"]
        if not met:
            failed.append(case["name"])
        outcome = "PASS" if met else "FAIL"
        rows.append(f"{outcome:6} {case['name']:18} {miter_name:12} {case['result']:15} {case['length']:>2} "
                    f"{case['seconds']:7.1f} s  {case['detail']}")
        rows.append(f"{'':6} {mutant}" + ("" if survivor else "; must not be proven"))
    summary = "\n".join(rows) + "\n"
    print(summary, end="")
    folder = BUILD / "outputs_only" if options.outputs_only else BUILD
    folder.mkdir(parents=True, exist_ok=True)
    (folder / ("summary_" + "_".join(options.case) + ".txt" if options.case else "summary.txt")).write_text(summary)
    if failed:
        print("proofs: not proven as required: " + " ".join(failed))
        return 1
    print("proofs: every survivor proven, every killed mutant shown to differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
