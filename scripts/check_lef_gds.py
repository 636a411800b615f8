#!/usr/bin/env python3
"""Compare a block's LEF abstract with its GDS: outline, and every pin shape with its name."""

import argparse
import re
import sys

import klayout.db as kdb

# ASAP7 stream layers: metal N is N*10, pin shapes on datatype 251 and their labels on
# datatype 2, the die area on 235/0. A pin shape's property names its net, which a
# port buffer renames, so the label inside the shape gives the pin's name.
# A level whose supplies are not ports (the cluster) draws its straps with the
# net's name but no pin shapes, so its supply pins are held to the drawn metal
# of their net instead, on every layer where the level draws that net.
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DRAWN_DATATYPE = 0
DIE_AREA = (235, 0)


def read_lef(path, macro):
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL: no MACRO {macro} in {path}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL: MACRO {macro} has no SIZE")
    width, height = float(size[1]), float(size[2])
    x0, y0 = (-float(origin[1]), -float(origin[2])) if origin else (0.0, 0.0)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.add((layer, *(round(float(value) * 1000) for value in words[1:5])))
        pins[name] = shapes
    return (x0, y0, x0 + width, y0 + height), pins


def read_gds(path, macro, supplies):
    layers = [DIE_AREA] + [(metal * 10, datatype) for metal in range(1, 10)
                           for datatype in (PIN_DATATYPE, LABEL_DATATYPE, DRAWN_DATATYPE)]
    layer_map = kdb.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(kdb.LayerInfo(layer, datatype), index)
    options = kdb.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(path, options)
    cell = layout.cell(macro)
    if cell is None:
        sys.exit(f"FAIL: no cell {macro} in {path}")
    die = None
    pins = {}
    drawn = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(info.layer, []).append((shape.dtext.x, shape.dtext.y, shape.text_string))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each():
            box = shape.dbox if shape.is_box() else shape.dpolygon.bbox()
            corners = tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))
            if (info.layer, info.datatype) == DIE_AREA:
                die = corners if die is None else (min(die[0], corners[0]), min(die[1], corners[1]),
                                                   max(die[2], corners[2]), max(die[3], corners[3]))
                continue
            if info.datatype == DRAWN_DATATYPE:
                if shape.property(1) in supplies:
                    drawn.setdefault(shape.property(1), set()).add((f"M{info.layer // 10}", *corners))
                continue
            inside = {text for x, y, text in labels.get(info.layer, [])
                      if box.left <= x <= box.right and box.bottom <= y <= box.top}
            name = inside.pop() if len(inside) == 1 else shape.property(1)
            pins.setdefault(name, set()).add((f"M{info.layer // 10}", *corners))
    return die, pins, drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    lef_outline, lef_pins = read_lef(args.lef, args.macro)
    gds_die, gds_pins, gds_drawn = read_gds(args.gds, args.macro, {"VDD", "VSS"})
    faults = []

    # OUTLINE
    lef_box = tuple(round(value * 1000) for value in lef_outline)
    if gds_die is None:
        faults.append("the GDS has no die area shape")
    elif gds_die != lef_box:
        faults.append(f"outline: LEF {lef_box} nm, GDS {gds_die} nm")

    # PINS
    for name in sorted(set(lef_pins) | set(gds_pins), key=str):
        lef_shapes = lef_pins.get(name, set())
        gds_shapes = gds_pins.get(name, set())
        if not gds_shapes and name in gds_drawn:
            layers = {shape[0] for shape in gds_drawn[name]}
            lef_shapes = {shape for shape in lef_shapes if shape[0] in layers}
            gds_shapes = gds_drawn[name]
            print(f"pin {name}: no pin shapes in the GDS, held to its drawn {' '.join(sorted(layers))}")
        if not lef_shapes:
            faults.append(f"pin {name}: {len(gds_shapes)} shapes in the GDS, none in the LEF")
        elif not gds_shapes:
            faults.append(f"pin {name}: {len(lef_shapes)} shapes in the LEF, none in the GDS")
        elif lef_shapes != gds_shapes:
            only_lef = sorted(lef_shapes - gds_shapes)[:2]
            only_gds = sorted(gds_shapes - lef_shapes)[:2]
            faults.append(f"pin {name}: LEF only {only_lef}, GDS only {only_gds}")

    for fault in faults[:20]:
        print(fault)
    shapes = sum(len(shapes) for shapes in lef_pins.values())
    summary = (f"{args.macro}: outline {lef_outline[2] - lef_outline[0]:.3f} x {lef_outline[3] - lef_outline[1]:.3f} um, "
               f"{len(lef_pins)} pins with {shapes} shapes against the GDS: {len(faults)} faults")
    print(summary)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
