#!/usr/bin/env python3
import argparse
import re
import sys

MAX_REPORTED = 20
PUNCTUATION = set("(){}:;,")
TOKEN = re.compile(r'"(?:[^"\\\n]|\\.|\\\n)*"|[(){}:;,]|(?:\[\d+:\d+\]|[^\s(){}:;,"\\])+')


class LibertyError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")
        self.line = line


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.lines = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# TOKENS

def tokenize(text):
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        character = text[at]
        if character == "\n":
            line += 1
            at += 1
        elif character in " \t\r\f":
            at += 1
        elif text.startswith("\\\n", at):
            line += 1
            at += 2
        elif text.startswith("/*", at):
            end = text.find("*/", at + 2)
            if end < 0:
                raise LibertyError(line, "comment is never closed")
            line += text.count("\n", at, end)
            at = end + 2
        else:
            match = TOKEN.match(text, at)
            if not match:
                raise LibertyError(line, f"unreadable text starting with {text[at:at + 20]!r}")
            word = match.group()
            if word.startswith("//"):
                raise LibertyError(line, "'//' comments are not Liberty syntax")
            tokens.append((word, line))
            line += word.count("\\\n")
            at = match.end()
    return tokens


# STATEMENTS

# Three statement forms exist: name : value ; and name ( arguments ) ; and name ( arguments ) { statements }.
# A simple attribute without its semicolon is reported and the statement taken as ended, so that one run lists
# every such line. Any other fault stops the parse.
def parse(tokens, errors):
    position = 0
    end_line = tokens[-1][1] if tokens else 1

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else (None, end_line)

    def is_name(word):
        return word is not None and word not in PUNCTUATION and not word.startswith('"')

    def statement(parent):
        nonlocal position
        name, line = peek()
        if not is_name(name):
            raise LibertyError(line, f"unknown statement form starting with {name!r}")
        following, _ = peek(1)
        if following == ":":
            value, value_line = peek(2)
            if value is None or not (is_name(value) or value.startswith('"')):
                raise LibertyError(line, f"simple attribute '{name}' has no value")
            closing, closing_line = peek(3)
            position += 3
            if closing == ";":
                position += 1
            elif closing_line != value_line or closing in (None, "}"):
                errors.append(LibertyError(value_line, f"simple attribute '{name}' has no closing semicolon"))
            else:
                raise LibertyError(closing_line, f"simple attribute '{name}' holds more than one value")
            if name in parent.simple:
                raise LibertyError(line, f"attribute '{name}' is set twice in {parent.kind} {parent.name()}")
            parent.simple[name] = value.strip('"')
            parent.lines[name] = line
            return
        if following != "(":
            raise LibertyError(line, f"unknown statement form: '{name}' followed by {following!r}")
        position += 2
        arguments = []
        while True:
            word, word_line = peek()
            if word is None:
                raise LibertyError(line, f"'(' after '{name}' is never closed")
            if word == ")":
                position += 1
                break
            if word in PUNCTUATION - {","}:
                raise LibertyError(word_line, f"unexpected {word!r} in the arguments of '{name}'")
            arguments.append(word)
            position += 1
            separator, separator_line = peek()
            if separator == ",":
                position += 1
            elif separator != ")":
                raise LibertyError(separator_line, f"arguments of '{name}' need commas")
        closing, closing_line = peek()
        if closing == ";":
            position += 1
            parent.complex.append((name, arguments, line))
        elif closing == "{":
            position += 1
            group = Group(name, arguments, line)
            body(group)
            parent.groups.append(group)
        else:
            raise LibertyError(closing_line, f"complex attribute '{name}' has no closing semicolon")

    def body(group):
        nonlocal position
        while True:
            word, line = peek()
            if word is None:
                raise LibertyError(group.line, f"group '{group.kind}' opened here is never closed (unbalanced braces)")
            if word == "}":
                position += 1
                if peek()[0] == ";":
                    position += 1
                return
            statement(group)

    top = Group("file", [], 1)
    while peek()[0] is not None:
        word, line = peek()
        if word == "}":
            raise LibertyError(line, "'}' closes no group (unbalanced braces)")
        statement(top)
    if len(top.groups) != 1 or top.groups[0].kind != "library" or top.simple or top.complex:
        raise LibertyError(1, "the file must hold exactly one library group and nothing else")
    return top.groups[0]


# CONTENT

def read_lef(path):
    footprint = None
    supplies = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if words[:1] == ["SIZE"] and len(words) == 5 and words[2] == "BY":
                footprint = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                supplies[pin] = "primary_power" if words[1] == "POWER" else "primary_ground"
    if footprint is None or not supplies:
        raise SystemExit(f"LIBERTY-STRICT-ERROR: {path} has no macro SIZE or no power and ground pins")
    return footprint, supplies


def check_content(library, footprint, supplies, errors):
    voltages = {arguments[0]: line for name, arguments, line in library.complex if name == "voltage_map" and arguments}
    cells = library.children("cell")
    if len(cells) != 1:
        errors.append(LibertyError(library.line, f"the library holds {len(cells)} cells, not one"))
        return {}
    cell = cells[0]
    area = cell.simple.get("area")
    try:
        if abs(float(area) - footprint) > 0.001:
            errors.append(LibertyError(cell.lines["area"], f"cell area {area} is not the LEF footprint {footprint:.3f} um2"))
    except (TypeError, ValueError):
        errors.append(LibertyError(cell.lines.get("area", cell.line), f"cell area {area!r} is no number" if area else "cell has no area"))

    pg_pins = {}
    for pg_pin in cell.children("pg_pin"):
        name = pg_pin.name()
        pg_pins[name] = pg_pin.simple.get("pg_type")
        if name not in supplies:
            errors.append(LibertyError(pg_pin.line, f"pg_pin {name} is no supply pin of the LEF"))
        elif pg_pins[name] != supplies[name]:
            errors.append(LibertyError(pg_pin.line, f"pg_pin {name} has pg_type {pg_pins[name]}, the LEF needs {supplies[name]}"))
        if pg_pin.simple.get("voltage_name") not in voltages:
            errors.append(LibertyError(pg_pin.line, f"pg_pin {name} names a voltage that no voltage_map declares"))

    signals = 0
    for pin, bus in [(pin, None) for pin in cell.children("pin")] + \
                    [(pin, bus) for bus in cell.children("bus") for pin in bus.children("pin")]:
        name = pin.name()
        if name in supplies:
            errors.append(LibertyError(pin.line, f"supply {name} is a plain pin (direction {pin.simple.get('direction')}), "
                                                 "not a pg_pin"))
            continue
        signals += 1
        if not pg_pins:
            continue
        for attribute, pg_type in (("related_power_pin", "primary_power"), ("related_ground_pin", "primary_ground")):
            related = pin.simple.get(attribute) or (bus.simple.get(attribute) if bus else None)
            if pg_pins.get(related) != pg_type:
                errors.append(LibertyError(pin.line, f"pin {name} has {attribute} {related!r}, which is no {pg_type} pg_pin"))
    return {"area": area, "pg_pins": pg_pins, "signals": signals}


def count(group):
    groups, simple, complex_ = 1, len(group.simple), len(group.complex)
    for child in group.groups:
        counts = count(child)
        groups, simple, complex_ = groups + counts[0], simple + counts[1], complex_ + counts[2]
    return groups, simple, complex_


def main():
    parser = argparse.ArgumentParser(description="Reads a Liberty model with the strict syntax and checks its area and supplies.")
    parser.add_argument("--lef", required=True, help="abstract whose SIZE and supply pins the model must match")
    parser.add_argument("model")
    arguments = parser.parse_args()

    footprint, supplies = read_lef(arguments.lef)
    with open(arguments.model) as model:
        text = model.read()
    errors = []
    facts = {}
    try:
        library = parse(tokenize(text), errors)
        groups, simple, complex_ = count(library)
        print(f"Liberty strict read: {arguments.model}: {groups} groups, {simple} simple and {complex_} complex attributes")
        facts = check_content(library, footprint, supplies, errors)
    except LibertyError as error:
        errors.append(error)
    if facts:
        supply_text = ", ".join(f"{name} {pg_type}" for name, pg_type in facts["pg_pins"].items()) or "none as pg_pin"
        print(f"Cell area {facts['area']} um2 against the LEF footprint {footprint:.3f} um2, {facts['signals']} signal pins, "
              f"supplies: {supply_text}")

    for error in sorted(errors, key=lambda error: error.line)[:MAX_REPORTED]:
        print(f"LIBERTY-STRICT-ERROR: {arguments.model}: {error}")
    if len(errors) > MAX_REPORTED:
        print(f"LIBERTY-STRICT-ERROR: {len(errors) - MAX_REPORTED} more")
    if errors:
        print(f"Liberty strict read FAIL: {len(errors)} problems in {arguments.model}")
        return 1
    print(f"Liberty strict read PASS: {arguments.model}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"LIBERTY-STRICT-ERROR: {error}")
        print("Liberty strict read FAIL: the check could not run")
        sys.exit(1)
