#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# TopMetal2 is included although the LEF leaves it free, because the chip routes over the block there.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_PROPERTIES = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
MAX_REPORTED = 20
TILE_MICRONS = 200
BREAK_SHIFT_MICRONS = 5.0


class CheckError(Exception):
    pass


# KIT LAYERS

def kit_layers():
    if not LAYER_PROPERTIES.is_file():
        raise CheckError(f"cannot read the kit's layer properties {LAYER_PROPERTIES}")
    layers = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].strip().split("/")
            layers[name.strip()] = (int(layer), int(datatype))
    needed = ["prBoundary.boundary"] + [f"{metal}.{purpose}" for metal in METALS for purpose in ("drawing", "pin", "text")]
    missing = [name for name in needed if name not in layers]
    if missing:
        raise CheckError(f"the kit's layer properties lack {', '.join(missing)}")
    return layers


# LEF

# Only the statements of an abstract are read, one a line, and any other line stops the check.
def read_lef(path, dbu):
    def coordinates(words, count, number):
        if len(words) != count + 2 or words[-1] != ";":
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(words)}'")
        return [round(float(word) / dbu) for word in words[1:-1]]

    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    units_seen = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "DIRECTION", "SHAPE", "SYMMETRY") \
                    or keyword.startswith("ANTENNA") or words in (["UNITS"], ["END", "UNITS"], ["END", "LIBRARY"]):
                continue
            if keyword == "DATABASE":
                units_seen = True
                if abs(float(words[2]) * dbu - 1) > 1e-9:
                    raise CheckError(f"{path}:{number}: LEF units of {words[2]} per micron, the GDS has {1 / dbu:g}")
            elif keyword == "MACRO":
                if macro.get("name"):
                    raise CheckError(f"{path}:{number}: a second macro {words[1]}")
                macro["name"] = words[1]
            elif keyword == "ORIGIN":
                if any(coordinates(words, 2, number)):
                    raise CheckError(f"{path}:{number}: the check reads only a macro with its origin at 0 0")
            elif keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                macro["size"] = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif keyword == "USE" and pin:
                pin["use"] = words[1]
            elif keyword in ("PORT", "OBS"):
                section = keyword
                layer = None
            elif keyword == "LAYER" and section:
                layer = words[1]
            elif keyword == "RECT" and section and layer:
                x1, y1, x2, y2 = coordinates(words, 4, number)
                box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "PORT":
                    pin["rects"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif words == ["END"] and section:
                section = None
            elif keyword == "END" and pin and words[1:] == [pin["name"]]:
                pin = None
            elif keyword == "END" and words[1:] == [macro.get("name")]:
                section = None
            else:
                raise CheckError(f"{path}:{number}: statement the check does not read: '{line.strip()}'")
    if not units_seen or not macro.get("name") or not macro["size"] or not macro["pins"]:
        raise CheckError(f"{path} holds no macro with units, SIZE and pins")
    return macro


# DELIBERATE BREAKS

def break_copy(lef, kind, folder):
    lines = Path(lef).read_text().splitlines(keepends=True)
    if kind == "pin":
        start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["PIN"])
        index = next(index for index in range(start, len(lines)) if lines[index].split()[:1] == ["RECT"])
        x1, y1, x2, y2 = [float(word) for word in lines[index].split()[1:5]]
        shift_x, shift_y = (0.0, BREAK_SHIFT_MICRONS) if x1 == 0 else (BREAK_SHIFT_MICRONS, 0.0)
        lines[index] = f"        RECT  {x1 + shift_x:g} {y1 + shift_y:g} {x2 + shift_x:g} {y2 + shift_y:g} ;\n"
        note = f"pin {lines[start].split()[1]} moved by {BREAK_SHIFT_MICRONS:g} um along its edge"
    else:
        start = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
        end = start + 2
        while lines[end].split()[:1] == ["RECT"]:
            end += 1
        layer = lines[start + 1].split()[1]
        if kind == "obstruction":
            note = f"the {layer} obstruction removed"
            del lines[start + 1:end]
        else:
            east = max(float(lines[index].split()[3]) for index in range(start + 2, end))
            for index in range(start + 2, end):
                words = lines[index].split()
                if float(words[3]) == east:
                    words[3] = f"{east - BREAK_SHIFT_MICRONS:.10g}"
                    lines[index] = f"      {' '.join(words)}\n"
            note = f"the {layer} obstruction pulled back by {BREAK_SHIFT_MICRONS:g} um from x = {east:g} um"
    path = Path(folder) / f"lenoir_boa_break_{kind}.lef"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(lines))
    print(f"Broken copy: {path}, {note}")
    return path


# GDS

def flat_count(layout, cell_index, layer_index, counts):
    if cell_index not in counts:
        cell = layout.cell(cell_index)
        shapes = cell.shapes(layer_index)
        total = shapes.size() - sum(1 for _ in shapes.each(db.Shapes.STexts))
        for instance in cell.each_inst():
            total += instance.size() * flat_count(layout, instance.cell_index, layer_index, counts)
        counts[cell_index] = total
    return counts[cell_index]


def uncovered(layout, top, layer_indexes, cover, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE_MICRONS, TILE_MICRONS)
    names = []
    for index, layer_index in enumerate(layer_indexes):
        names.append(f"shapes{index}")
        processor.input(names[-1], layout, top.cell_index(), layer_index)
    processor.input("cover", cover)
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, (({' + '.join(names)}) - cover) & _tile, false)")
    processor.execute("LEF against GDS")
    return result


def boxes(items):
    region = db.Region()
    for box in items:
        region.insert(box)
    region.merge()
    return region


def microns(box, dbu):
    return f"({box.left * dbu:g}, {box.bottom * dbu:g}; {box.right * dbu:g}, {box.top * dbu:g})"


def main():
    parser = argparse.ArgumentParser(description="Compares a LEF abstract with the GDS of the same block.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--break", dest="break_kind", choices=["pin", "obstruction", "cover"],
                        help="check a copy of the LEF with one pin moved, one obstruction removed or one obstruction "
                             "pulled back from its east end, which must fail")
    parser.add_argument("--work-dir", default="build/lef_check")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layers = kit_layers()
    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{arguments.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    lef_path = break_copy(arguments.lef, arguments.break_kind, arguments.work_dir) if arguments.break_kind else arguments.lef
    macro = read_lef(lef_path, dbu)
    print(f"LEF {lef_path}, GDS {arguments.gds} (layers from {LAYER_PROPERTIES.name})")
    problems = []

    # OUTLINE
    boundary_index = layout.find_layer(*layers["prBoundary.boundary"])
    boundaries = [] if boundary_index is None else [shape.bbox() for shape in top.shapes(boundary_index).each()]
    die = db.Box(0, 0, *macro["size"])
    if macro["name"] != top.name:
        problems.append(f"outline: the LEF macro is {macro['name']}, the GDS top cell {top.name}")
    if len(boundaries) != 1:
        problems.append(f"outline: the GDS top cell has {len(boundaries)} shapes on prBoundary.boundary, not one")
    elif boundaries[0] != die:
        problems.append(f"outline: LEF SIZE gives {microns(die, dbu)}, the GDS die is {microns(boundaries[0], dbu)}")
    if not top.bbox().inside(die):
        problems.append(f"outline: the GDS extends to {microns(top.bbox(), dbu)}, beyond the LEF outline")
    print(f"Outline: LEF SIZE {microns(die, dbu)}, GDS prBoundary {', '.join(microns(box, dbu) for box in boundaries)}")

    # PINS
    pin_rects = {}
    for pin in macro["pins"].values():
        if not pin["rects"]:
            problems.append(f"pin {pin['name']}: no port shape in the LEF")
        for layer, box in pin["rects"]:
            if layer not in METALS:
                problems.append(f"pin {pin['name']}: LEF port on {layer}, which is no metal layer of the kit")
            else:
                pin_rects.setdefault(layer, []).append((pin["name"], box))

    pin_shapes, labels = {}, {}
    for metal in METALS:
        index = layout.find_layer(*layers[f"{metal}.pin"])
        pin_shapes[metal] = db.Region(top.shapes(index)) if index is not None else db.Region()
        pin_shapes[metal].merge()
        labels[metal] = {}
        index = layout.find_layer(*layers[f"{metal}.text"])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels[metal].setdefault(shape.text_string, []).append(db.Point(shape.text_pos.x, shape.text_pos.y))

    for metal, rects in pin_rects.items():
        for name, box in rects:
            if not (db.Region(box) - pin_shapes[metal]).is_empty():
                problems.append(f"pin {name}: LEF rect {microns(box, dbu)} on {metal} is not covered by GDS pin shapes")
        for name in sorted({name for name, _ in rects}):
            own = [box for pin_name, box in rects if pin_name == name]
            positions = labels[metal].get(name, [])
            if not positions:
                problems.append(f"pin {name}: no GDS label on {metal}.text")
            for position in positions:
                if not any(box.contains(position) for box in own):
                    problems.append(f"pin {name}: GDS label at ({position.x * dbu:g}, {position.y * dbu:g}) on {metal} "
                                    "lies outside its LEF rects")
    for metal in METALS:
        names = {name for name, _ in pin_rects.get(metal, [])}
        for name in sorted(set(labels[metal]) - names):
            problems.append(f"label {name}: in the GDS on {metal}.text, but the LEF has no such pin on {metal}")
        stray = pin_shapes[metal] - boxes([box for _, box in pin_rects.get(metal, [])])
        if not stray.is_empty():
            first = min(stray.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
            problems.append(f"{metal}: {stray.count()} pieces of GDS pin shapes lie under no LEF pin, the first at "
                            f"{microns(first.bbox(), dbu)}")

    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in macro["pins"].values())
    print(f"Pins: {len(macro['pins'])} in the LEF ({len(macro['pins']) - supplies} signal, {supplies} supply), "
          f"port rects {', '.join(f'{metal} {len(rects)}' for metal, rects in pin_rects.items())}; GDS top cell "
          f"pin shapes {', '.join(f'{metal} {pin_shapes[metal].count()}' for metal in METALS if pin_shapes[metal].count())}, "
          f"labels {', '.join(f'{metal} {sum(map(len, labels[metal].values()))}' for metal in METALS if labels[metal])}")

    # SHAPES UNDER OBSTRUCTIONS
    used = set()
    for layer in macro["obstructions"]:
        if layer not in METALS:
            problems.append(f"obstruction on {layer}, which is no metal layer of the kit")
    for metal in METALS:
        number = layers[f"{metal}.drawing"][0]
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
        shapes = sum(flat_count(layout, top.cell_index(), index, {}) for index in indexes)
        if shapes:
            used.add(metal)
        cover = boxes(macro["obstructions"].get(metal, []) + [box for _, box in pin_rects.get(metal, [])])
        outside = uncovered(layout, top, indexes, cover, arguments.threads) if shapes else db.Region()
        sources = ", ".join(str(layout.get_info(index)) for index in indexes) or f"{number}/*"
        print(f"{metal}: {shapes} GDS shapes on {sources}, all cells flattened, against "
              f"{len(macro['obstructions'].get(metal, []))} obstruction and {len(pin_rects.get(metal, []))} pin rects of the LEF")
        if not outside.is_empty():
            outside.merge()
            first = min(outside.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
            problems.append(f"{metal}: {outside.count()} pieces of GDS shapes, {outside.area() * dbu * dbu:.3f} um2, lie under "
                            f"no obstruction or pin of the LEF, the first at {microns(first.bbox(), dbu)}, all within "
                            f"{microns(outside.bbox(), dbu)}")

    # DIE COVERAGE
    # The chip's router may use a layer of the block only to reach its pins, so every layer that the LEF or the
    # GDS uses must be closed over the whole die by obstructions and pins together.
    ports = {}
    for pin in macro["pins"].values():
        for layer, box in pin["rects"]:
            ports.setdefault(layer, []).append(box)
    rank = {metal: index for index, metal in enumerate(METALS)}
    for layer in sorted(set(macro["obstructions"]) | set(ports) | used, key=lambda name: (rank.get(name, 99), name)):
        obstructions = macro["obstructions"].get(layer, [])
        blocked = boxes(obstructions)
        gap = db.Region(die) - blocked - boxes(ports.get(layer, []))
        gap.merge()
        print(f"{layer} cover: {len(obstructions)} obstruction rects of {blocked.area() * dbu * dbu:.3f} um2 and "
              f"{len(ports.get(layer, []))} pin rects leave {gap.area() * dbu * dbu:.3f} um2 of the die open")
        if not gap.is_empty():
            largest = max(gap.each(), key=lambda polygon: polygon.area())
            problems.append(f"{layer}: {gap.area() * dbu * dbu:.3f} um2 of the die lie under no obstruction or pin "
                            f"of the LEF, {gap.count()} pieces within {microns(gap.bbox(), dbu)}, the largest at "
                            f"{microns(largest.bbox(), dbu)}")

    for problem in problems[:MAX_REPORTED]:
        print(f"LEF-GDS-ERROR: {problem}")
    if len(problems) > MAX_REPORTED:
        print(f"LEF-GDS-ERROR: {len(problems) - MAX_REPORTED} more")
    if problems:
        print(f"LEF check FAIL: {len(problems)} problems with {Path(lef_path).name} against {Path(arguments.gds).name}")
        return 1
    print(f"LEF check PASS: {Path(lef_path).name} matches {Path(arguments.gds).name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError, ValueError, StopIteration) as error:
        print(f"LEF-GDS-ERROR: {error}")
        print("LEF check FAIL: the check could not run")
        sys.exit(1)
