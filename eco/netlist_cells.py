#!/usr/bin/env python3

import argparse
import re
import sys

IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(text, module):
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"module {module} not found")
    body = re.sub(r"\(\*.*?\*\)", "", match.group(2), flags=re.S)

    widths = {}
    ports = []
    for direction, high, low, name in re.findall(
            rf"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?{IDENTIFIER}\s*;", body, re.M):
        width = (int(high), int(low)) if high else None
        widths[clean(name)] = width
        if direction != "wire":
            ports.append((direction, clean(name), width))

    def net_bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(net_bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = bin(int(digits, 16))[2:] if base == "h" else digits
            value = value.zfill(size)[-size:]
            return [f"CONSTANT{bit}" for bit in value]
        selected = re.fullmatch(rf"{IDENTIFIER}\s*\[(\d+)\]", expression)
        if selected:
            return [f"{clean(selected.group(1))}[{selected.group(2)}]"]
        ranged = re.fullmatch(rf"{IDENTIFIER}\s*\[(\d+):(\d+)\]", expression)
        if ranged:
            return bits(clean(ranged.group(1)), (int(ranged.group(2)), int(ranged.group(3))))
        name = clean(expression)
        if name not in widths:
            sys.exit(f"unknown net {expression!r}")
        return bits(name, widths[name])

    cells = []
    for master, instance, connections in re.findall(
            rf"^\s*(sg13g2_\w+)\s+{IDENTIFIER}\s*\((.*?)\);", body, re.S | re.M):
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            connected = net_bits(expression) if expression.strip() else []
            if len(connected) > 1:
                sys.exit(f"cell {instance} pin {pin} takes {len(connected)} bits")
            if connected:
                pins.append((pin, connected[0]))
        cells.append((clean(instance), master, pins))

    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        left_bits, right_bits = net_bits(left), net_bits(right)
        if len(left_bits) != len(right_bits):
            sys.exit(f"assign {left} = {right} has unequal widths")
        assigns.extend(zip(left_bits, right_bits))

    other = re.findall(r"^\s*(\w+)\s+" + IDENTIFIER + r"\s*\(", body, re.M)
    unknown = [kind for kind, _ in other if not kind.startswith("sg13g2_")]
    if unknown:
        sys.exit(f"statements of kinds {sorted(set(unknown))} are not cells of the kit")
    return ports, cells, assigns


def split_concatenation(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        ports, cells, assigns = parse(handle.read(), arguments.module)

    lines = [f"# Written by eco/netlist_cells.py from {arguments.netlist}, module {arguments.module}"]
    lines.append("set patch_ports {")
    for direction, name, width in ports:
        for bit in bits(name, width):
            lines.append(f"    {direction} {tcl_word(bit)}")
    lines.append("}")
    lines.append("set patch_cells {")
    for instance, master, pins in cells:
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
        lines.append(f"    {tcl_word(instance)} {master} {{{connections}}}")
    lines.append("}")
    lines.append("set patch_assigns {")
    for left, right in assigns:
        lines.append(f"    {tcl_word(left)} {tcl_word(right)}")
    lines.append("}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.module}: {len(ports)} ports, {len(cells)} cells, {len(assigns)} assigned bits")


if __name__ == "__main__":
    main()
