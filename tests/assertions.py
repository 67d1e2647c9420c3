#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_bench  # noqa: E402

ROOT = run_bench.ROOT
ECO_DESIGN = json.loads((ROOT / "eco" / "design.json").read_text())
PATCHES = [ROOT / "eco" / "rtl.patch", ROOT / "eco" / "tb.patch"]
RUN = "memtest_modes"
SHIFT_CYCLES = 64
ERROR_LIMIT = 50
SHOWN = 4
FIRED = {name: re.compile(rf".*Assertion failed in \S+\.{name}\b.*")
         for name in ("change_over", "read_word_held", "branch_clock")}
HELD = re.compile(r"read data hold: held through (\d+) acknowledges")
BRANCH = re.compile(r"branch clock: still in (\d+) cycles, running in (\d+) cycles of the test and (\d+) of shift")

# The bench's read data hold and branch clock checks, which sign-off's own bench runs may not bind into the design
CHECKERS = ("read_hold_check", "branch_clock_check")
BIND = """
bind reg_port read_hold_check u_read_hold_check (
  .rst_n      (rst_n),
  .ack_seen   (ack_seen),
  .core_rdata (core_rdata)
);

bind memory_test branch_clock_check u_branch_clock_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .enable     (enable),
  .test_clock (test_clock)
);
"""

# Each copy breaks the rule of one assertion, which must then fire: ACTIVE may rise in the cycle after ENABLE is
# set, while a pass reads the banks or a record is fetched; the selects change every cycle in the mode, so the
# selected word changes in the cycle before it joins the register file; or the branch clock runs while the test
# is idle.
SCENARIOS = [
    ("change_over", "drain wait zero, pass_busy and queue_idle dropped from the rise of ACTIVE", [
        (r"(localparam\s+logic\s*\[4:0\]\s*DRAIN_CYCLES\s*=\s*)5'd\d+", r"\g<1>5'd0"),
        (r"drain\s*==\s*DRAIN_CYCLES\s*&&\s*!pass_busy\s*&&\s*queue_idle", "drain == DRAIN_CYCLES"),
    ]),
    ("read_word_held", "the read selects toggle in every cycle of the mode", [
        (r"(read_select\[macro\]\s*<=\s*active_next\s*&&\s*select_next\s*==\s*2'\(macro\));",
         r"\g<1> && !read_select[macro];"),
    ]),
    ("branch_clock", "the branch gate's enable tied high", [
        (r"(clock_gate\s+u_branch_gate\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*)\(enable\)", r"\g<1>(1'b1)"),
    ]),
]

outcomes = []


def check(name, passed, text):
    outcomes.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    return passed


def patched_copy(folder, patches):
    folder.mkdir(parents=True)
    for part in ("rtl", "tb"):
        shutil.copytree(ROOT / part, folder / part)
    for patch in patches:
        with open(patch) as diff:
            done = subprocess.run(["patch", "-p0", "--no-backup-if-mismatch", "-d", str(folder)], stdin=diff,
                                  capture_output=True, text=True)
        if done.returncode != 0:
            return check("sources", False, f"{patch.name} does not apply: {(done.stdout + done.stderr).strip()}")
    bench = folder / "tb" / "lenoir_boa_tb.sv"
    missing = [name for name in CHECKERS if f"module {name}" not in bench.read_text()]
    if missing:
        return check("sources", False, f"the patched bench has no {' or '.join(missing)} module to bind")
    with open(bench, "a") as text:
        text.write(BIND)
    return check("sources", True, f"{', '.join(patch.name for patch in patches)} applied in {os.path.relpath(folder, ROOT)}")


def edit_copy(folder, name, description, edits):
    source = folder / "rtl" / "memory_test.sv"
    text = source.read_text()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            return check(f"{name} copy", False, f"/{pattern}/ found {count} times in {source.name}, expected once")
    source.write_text(text)
    return check(f"{name} copy", True, description)


def run_copy(folder, extra):
    run_bench.BENCH_FILES = [folder / "tb" / "lenoir_boa_tb.sv"]
    run_bench.rtl_files = lambda rtl: [Path(rtl) / Path(name).name for name in ECO_DESIGN["files"]]
    program = run_bench.build_bench(folder / "bench", folder / "rtl")
    period = ECO_DESIGN["clocks"][0]["period_ns"]
    command = [str(program), f"+test={RUN}", f"+period_ns={period}", *extra]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=run_bench.RUN_TIMEOUT)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = f"no verdict after {run_bench.RUN_TIMEOUT} s", None
    (folder / "bench" / f"run.{RUN}.log").write_text(output)
    return output, code


def crash(code):
    if code is None:
        return f"no verdict after {run_bench.RUN_TIMEOUT} s"
    return f"ended by signal {-code}" if code < 0 else None


def main():
    parser = argparse.ArgumentParser(description="Show the change_over, read_word_held and branch_clock assertions "
                                                 "fire on RTL copies that break their rules.")
    parser.add_argument("--build", default=str(ROOT / "build"), help="folder for the temporary copies")
    parser.add_argument("--patches", nargs="+", type=Path, default=PATCHES, help="patches applied to rtl/ and tb/")
    parser.add_argument("--keep", action="store_true", help="keep the copies when every check passes")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        check("simulator", False, "verilator is not on the PATH")
        return 1
    Path(arguments.build).mkdir(parents=True, exist_ok=True)
    work = Path(os.path.abspath(tempfile.mkdtemp(prefix="assertions_", dir=arguments.build)))
    released = work / "patched"

    try:
        if patched_copy(released, [patch.resolve() for patch in arguments.patches]):
            for name, description, edits in SCENARIOS:
                edited = work / name
                shutil.copytree(released, edited)
                if not edit_copy(edited, name, description, edits):
                    continue
                # The error limit lets every unit report before the run stops
                output, code = run_copy(edited, [f"+verilator+error+limit+{ERROR_LIMIT}"])
                fired = sorted({match.group(0).strip() for match in FIRED[name].finditer(output)})
                if crash(code):
                    check(f"{RUN} on the {name} copy", False, f"run crashed: {crash(code)}")
                elif not fired:
                    _, line = run_bench.verdict(output, code)
                    check(f"{RUN} on the {name} copy", False, f"no {name} assertion fired, last line: {line}")
                else:
                    for message in fired[:SHOWN]:
                        print(f"      {message}")
                    if len(fired) > SHOWN:
                        print(f"      and {len(fired) - SHOWN} more")
                    check(f"{RUN} on the {name} copy", True, f"{len(fired)} {name} assertions fired")

            # The shift at the end of the run lets the branch clock check see the gate open for scan_en
            output, code = run_copy(released, [f"+shift_cycles={SHIFT_CYCLES}"])
            passed, line = run_bench.verdict(output, code if code is not None else -1)
            fired = next((match for pattern in FIRED.values() if (match := pattern.search(output))), None)
            held = HELD.search(output)
            branch = BRANCH.search(output)
            if crash(code):
                check(f"{RUN} on the patched copy", False, f"run crashed: {crash(code)}")
            elif fired:
                check(f"{RUN} on the patched copy", False, fired.group(0).strip())
            elif passed and not held:
                check(f"{RUN} on the patched copy", False, "the read data hold check did not run")
            elif passed and not branch:
                check(f"{RUN} on the patched copy", False, "the branch clock check did not run")
            elif passed and min(int(count) for count in branch.groups()) == 0:
                check(f"{RUN} on the patched copy", False, f"the branch clock check saw no cycle of a kind: {branch.group(0)}")
            else:
                check(f"{RUN} on the patched copy", passed, line)
                for found in (held, branch):
                    if found:
                        print(f"      {found.group(0)}")
    except run_bench.BuildError as error:
        check("bench build", False, str(error))
    except OSError as error:
        check("tools", False, str(error))

    failed = outcomes.count(False)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    if failed or arguments.keep:
        print(f"copies kept in {os.path.relpath(work, ROOT)}")
    else:
        shutil.rmtree(work)
    return 1 if failed or not outcomes else 0


if __name__ == "__main__":
    sys.exit(main())
