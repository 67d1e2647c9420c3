#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = [f"s{stage}" for stage in range(1, 11)]
STROBES = ["s1_pixel_valid", "s1_row_last", "s1_frame_first", "s1_frame_last", "s1_abort"]

# CORNER AND CONSTRAINTS
PERIOD_NS = 7.30
SETUP_UNCERTAINTY_NS = 0.219
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
DRIVING_CELL = "sg13g2_buf_4"
OUTPUT_LOAD_PF = 0.020

# The Kogge-Stone carry map is the one the block's own synthesis uses. The
# cell library is read first so that rename can name the mapped registers
# after their RTL variables.
SYNTHESIS_SCRIPT = """\
read_liberty -lib {liberty}
read_slang {rtl}/lenoir_pkg.sv {rtl}/edge_lane.sv --top edge_lane
synth -top edge_lane -flatten -extra-map +/choices/kogge-stone.v
dfflibmap -liberty {liberty}
rename -wire -suffix _reg t:sg13g2_df*
abc -D {period_ps} -liberty {liberty}
opt_clean -purge
tee -q -o {build}/kept.txt select -list t:sg13g2_df* a:keep %i
tee -q -o {build}/stat.json stat -json -liberty {liberty}
write_verilog -noattr {build}/edge_lane.v
"""

# A register's stage group is the prefix of its RTL name.
TIMING_SCRIPT = """\
read_lef {cells}/lef/sg13g2_tech.lef
read_lef {cells}/lef/sg13g2_stdcell.lef
read_liberty {liberty}
read_verilog {build}/edge_lane.v
link_design edge_lane

create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup {uncertainty} [get_clocks clk]
set_timing_derate -late {late}
set_timing_derate -early {early}
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell {driver} $inputs
set_load {load} [all_outputs]

set endpoints {{}}
foreach pin [all_registers -data_pins] {{
  set name [get_full_name $pin]
  if {{![string match */D $name]}} {{
    continue
  }}
  if {{![regexp {{^(s[0-9]+)_}} $name -> group]}} {{
    set group "none:$name"
  }}
  lappend endpoints [list $group $pin]
}}

proc report_groups {{column}} {{
  puts "SECTION $column"
  foreach endpoint $::endpoints {{
    lassign $endpoint group pin
    puts [format "SLACK %s %.3f" $group [get_property $pin slack_max]]
  }}
  puts "END $column"
}}

report_groups synthesized

# Fanout and slew repair as the floorplan stage does it, still without wires
repair_design
report_groups repaired

report_checks -path_delay max -group_path_count 3 -fields {{fanout slew}} -digits 3
"""


def fail(message):
    print(f"lane_timing: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log_path}")


def parse_slacks(report_text, column):
    section = re.search(rf"^SECTION {column}\n(.*?)^END {column}$", report_text, re.S | re.M)
    if section is None:
        fail(f"the {column} slack section is missing")

    worst = {}
    pattern = re.compile(r"^SLACK (\S+) (-?\d+\.\d+)$")
    for line in section.group(1).splitlines():
        match = pattern.match(line)
        if not match:
            fail(f"unparsed line in the {column} section: {line}")
        group, slack = match.group(1), float(match.group(2))
        if group.startswith("none:"):
            fail(f"register outside the stage groups: {group[5:]}")
        if group not in worst or slack < worst[group]:
            worst[group] = slack
    return worst


def main():
    parser = argparse.ArgumentParser(description="Synthesize edge_lane alone and report the worst setup slack per stage.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "lane_timing")
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cells = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    liberty = cells / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not liberty.is_file():
        fail(f"missing {liberty}")
    for tool in ("yosys", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # SYNTHESIS
    synthesis_script = build / "synth.ys"
    synthesis_script.write_text(SYNTHESIS_SCRIPT.format(
        rtl=ROOT / "rtl", liberty=liberty, build=build, period_ps=round(PERIOD_NS * 1000)))
    run(["yosys", "-q", "-l", str(build / "synth.log"), "-s", str(synthesis_script)], build / "yosys.out")

    kept = [line.strip() for line in (build / "kept.txt").read_text().splitlines() if line.strip()]
    for strobe in STROBES:
        if not any(re.search(rf"/{strobe}_reg$", line) for line in kept):
            fail(f"{strobe} lost its keep attribute in synthesis")

    statistics = json.loads((build / "stat.json").read_text())
    module = statistics["modules"].get("\\edge_lane") or statistics["modules"].get("edge_lane")
    if module is None:
        fail("synthesis statistics have no edge_lane module")
    cell_count = int(module["num_cells"])
    area = float(module["area"])

    # STATIC TIMING
    timing_script = build / "timing.tcl"
    timing_script.write_text(TIMING_SCRIPT.format(
        cells=cells, liberty=liberty, build=build, period=f"{PERIOD_NS:.2f}",
        uncertainty=SETUP_UNCERTAINTY_NS, late=LATE_DERATE, early=EARLY_DERATE,
        driver=DRIVING_CELL, load=OUTPUT_LOAD_PF))
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(timing_script)], build / "timing.log")
    report_text = (build / "timing.log").read_text()
    worst = {column: parse_slacks(report_text, column) for column in ("synthesized", "repaired")}

    # STAGE TABLE
    # The raw netlist has unbuffered nets with fanouts of fifty and more, so
    # the verdict is taken after the fanout repair.
    print("worst setup slack (ns) per register group")
    print(f"{'group':<6} {'synthesized':>12} {'repaired':>10}")
    missing = []
    negative = []
    for group in GROUPS:
        synthesized = worst["synthesized"].get(group)
        repaired = worst["repaired"].get(group)
        if synthesized is None or repaired is None:
            missing.append(group)
            print(f"{group + '_':<6} {'none':>12} {'none':>10}")
            continue
        if repaired < 0:
            negative.append(group)
        print(f"{group + '_':<6} {synthesized:>12.3f} {repaired:>10.3f}")
    print(f"cells {cell_count}, area {area:.0f} um2, kept registers {len(kept)}")

    if missing:
        fail(f"no slack for {', '.join(missing)}")
    if negative:
        fail(f"negative slack in {', '.join(negative)}")


if __name__ == "__main__":
    main()
