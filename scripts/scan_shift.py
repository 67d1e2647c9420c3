#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
CHAINS = 9
PERIOD_NS = 40
EXTRA_BITS = 64
SEED = 2718
THREADS = min(4, os.cpu_count() or 1)
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")


class CheckError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        tail = log.read_text().strip().splitlines()[-3:]
        raise CheckError(f"{command[0]} exited with {done.returncode} (see {log}): " + " | ".join(tail))


# NETLIST AND CELL MODELS

def write_netlist(database, build):
    if not database.is_file():
        raise CheckError(f"no database at {database}")
    netlist = build / "lenoir_boa.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(script)], build / "openroad.log", build)
    return netlist


# Functions come from the kit's Liberty rather than its Verilog, because the kit's zero-delay UDP flops race
# behind a clock tree in Icarus. The clock gate has no function there, so its own model is added. The SRAMs are
# black boxes, since no chain passes through them.
def cell_models(build):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set, so the kit's Liberty cannot be found")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    macros = [kit / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
              for size in ("256x48", "256x32")]
    missing = [str(path) for path in [cells, *macros, GATE_MODEL] if not path.is_file()]
    if missing:
        raise CheckError("missing views: " + ", ".join(missing))
    commands = [
        f"read_liberty -ignore_miss_func {cells}",
        *[f"read_liberty -lib {macro}" for macro in macros],
        f"write_verilog -noattr {build / 'cells.v'}",
        f"write_verilog -noattr -blackboxes {build / 'macros.v'}",
    ]
    run(["yosys", "-q", "-p", "; ".join(commands)], build / "yosys.log", build)
    if re.search(r"^module sg13g2_slgcp_1\b", (build / "cells.v").read_text(), re.M):
        raise CheckError("the Liberty models already hold sg13g2_slgcp_1, so its own model would clash")
    return [build / "cells.v", build / "macros.v", GATE_MODEL]


# CHAIN TRACING

def read_netlist(netlist):
    text = netlist.read_text()
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+);", text, re.M)
    ports = {name: (direction, int(high) + 1 if high else 1) for direction, high, name in declarations}
    loads = {}
    cells = {}
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(pin_pattern.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    outputs = {net: port for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M)}
    return ports, cells, loads, outputs


def trace_chain(index, cells, loads, outputs):
    net = f"scan_in[{index}]"
    chain = []
    while True:
        if outputs.get(net) == f"scan_out[{index}]" or net == f"scan_out[{index}]":
            return chain
        waiting = [net]
        flops = []
        while waiting:
            current = waiting.pop()
            if current == f"scan_out[{index}]" or outputs.get(current) == f"scan_out[{index}]":
                return chain
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if pin == "SCD":
                    flops.append(name)
                elif pin == "A" and PASS_THROUGH.match(cell):
                    if outputs.get(pins["X"]) == f"scan_out[{index}]":
                        return chain
                    waiting.append(pins["X"])
        if len(flops) != 1:
            raise CheckError(f"net {net} after {len(chain)} flops reaches {len(flops)} scan inputs")
        if flops[0] in chain:
            raise CheckError(f"the trace loops back to {flops[0]}")
        chain.append(flops[0])
        net = cells[flops[0]][1]["Q"]


# TESTBENCH

def write_bench(build, ports, cycles, patterns):
    lines = ["".join(patterns[index][cycle] for index in reversed(range(CHAINS))) for cycle in range(cycles)]
    (build / "pattern.mem").write_text("\n".join(lines) + "\n")
    special = {"clk_core": "clock", "clk_reg": "clock", "rst_core_n": "reset_n", "rst_reg_n": "reset_n",
               "scan_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in special:
            connections.append(f"    .{name}({special[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
    port_list = ",\n".join(connections)
    half = PERIOD_NS // 2
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  reg clock = 1'b0;
  reg reset_n = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  always #{half} clock = ~clock;

  lenoir_boa u_dut (
{port_list}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("scan_out.txt", "w");
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $display("SHIFTED %0d cycles", {cycles});
    $finish;
  end

endmodule
"""
    bench_file = build / "scan_shift_tb.v"
    bench_file.write_text(bench)
    return bench_file


# SIMULATION AND COMPARISON

def simulate(build, sources):
    run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", *map(str, sources)],
        build / "iverilog.log", build)
    run(["vvp", "-n", "scan_shift.vvp"], build / "vvp.log", build)
    lines = (build / "scan_out.txt").read_text().split()
    return [line[::-1] for line in lines]


def measured_delay(seen, pattern):
    for delay in range(len(seen) - EXTRA_BITS):
        if all(seen[delay + bit] == pattern[bit] for bit in range(len(seen) - delay)):
            return f"the pattern comes back after {delay} cycles"
    return "the pattern never comes back"


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a layout's netlist.")
    parser.add_argument("--odb", default="build/flow/final.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--build", default="build/scan_shift", help="build folder")
    arguments = parser.parse_args()

    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    (build / "scan_out.txt").unlink(missing_ok=True)
    started = time.monotonic()
    try:
        netlist = Path(arguments.netlist).resolve() if arguments.netlist else write_netlist(ROOT / arguments.odb, build)
        print(f"netlist {netlist}")
        models = cell_models(build)
        ports, cells, loads, outputs = read_netlist(netlist)
        scan_flops = sum(1 for cell, pins in cells.values() if "SCD" in pins)

        chains = []
        broken = {}
        for index in range(CHAINS):
            try:
                chains.append(trace_chain(index, cells, loads, outputs))
            except CheckError as error:
                chains.append(None)
                broken[index] = str(error)
        traced = [len(chain) for chain in chains if chain is not None]
        cycles = max(traced, default=scan_flops) * 2 + EXTRA_BITS

        generator = random.Random(SEED)
        patterns = [[str(generator.getrandbits(1)) for _ in range(cycles)] for _ in range(CHAINS)]
        bench = write_bench(build, ports, cycles, patterns)
        seen = simulate(build, [bench, netlist, *models])
    except CheckError as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAILED: the check could not run")
        return 1

    # Bit k enters at the edge after line k and leaves a chain of L flops on line k + L.
    failed = 0
    for index, chain in enumerate(chains):
        column = [line[index] for line in seen]
        if chain is None:
            failed += 1
            print(f"chain {index}:     ? flops  FAIL  {broken[index]}, {measured_delay(column, patterns[index])}")
            continue
        length = len(chain)
        wrong = [cycle for cycle in range(length, cycles) if column[cycle] != patterns[index][cycle - length]]
        if wrong:
            failed += 1
            print(f"chain {index}: {length:5d} flops  FAIL  {len(wrong)} of {cycles - length} bits wrong "
                  f"from cycle {wrong[0]}, {measured_delay(column, patterns[index])}")
        else:
            print(f"chain {index}: {length:5d} flops  PASS  {cycles - length} bits returned")

    flops = sum(traced)
    print(f"{flops} flops on the chains, {scan_flops} scan flops in the netlist")
    print(f"run time {time.monotonic() - started:.1f} s")
    if failed or flops != scan_flops:
        print(f"SCAN SHIFT FAILED: {failed} of {CHAINS} chains wrong, {scan_flops - flops} scan flops off the chains")
        return 1
    print(f"SCAN SHIFT PASSED: {CHAINS} chains, {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
