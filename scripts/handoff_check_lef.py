#!/usr/bin/env python3
"""Abstract of the top against its stream"""

import argparse
import re
import sys
import time

import klayout.db as db

# Shapes agree to one LEF database unit
TOLERANCE_UM = 0.001

failures = []


def fail(message):
    failures.append(message)
    print("lef: FAIL " + message)


def read_lef(path):
    """Size, obstruction polygons by layer and signal pin shapes by name."""
    size = None
    obstructions = {}
    pins = {}
    pin = None
    section = None
    layer = None
    use = {}
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif word == "PIN" and section is None:
            pin = fields[1]
            section = "pin"
            pins[pin] = []
        elif word == "END" and section == "pin" and len(fields) > 1 and fields[1] == pin:
            section = None
        elif word == "USE" and section == "pin":
            use[pin] = fields[1]
        elif word == "OBS":
            section = "obs"
        elif word == "END" and section == "obs" and len(fields) == 1:
            section = None
        elif word == "LAYER" and section in ("pin", "obs"):
            layer = fields[1]
        elif word in ("RECT", "POLYGON") and section in ("pin", "obs"):
            values = [float(value) for value in fields[1:]]
            points = list(zip(values[0::2], values[1::2]))
            if word == "RECT":
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            if section == "pin":
                pins[pin].append((layer, points))
            else:
                obstructions.setdefault(layer, []).append(points)
    signals = {name: shapes for name, shapes in pins.items() if use.get(name, "SIGNAL") == "SIGNAL"}
    return size, obstructions, signals


def region_of(polygons, dbu):
    region = db.Region()
    for points in polygons:
        region.insert(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
    return region.merged()


def layer_map(path):
    """GDS layers of each metal's pins and labels, from the technology file."""
    text = open(path).read()
    pins = dict(re.findall(r"'(\w+)\.PIN : (\d+/\d+)'", text))
    labels = dict(re.findall(r"'(\w+)\.LABEL : (\d+/\d+)'", text))
    outline = re.search(r"'DIEAREA : (\d+/\d+)'", text)
    if not pins or not labels or not outline:
        print("lef: FAIL no pin, label or die area layers in " + path)
        sys.exit(1)
    return pins, labels, outline.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()
    started = time.time()

    # Read both views
    pin_layers, label_layers, outline_layer = layer_map(options.tech)
    print(f"lef: reading {options.lef}")
    size, obstructions, lef_pins = read_lef(options.lef)
    print(f"lef: reading {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print(f"lef: FAIL no cell {options.top} in {options.gds}")
        sys.exit(1)
    dbu = layout.dbu
    tolerance = round(TOLERANCE_UM / dbu)

    def layer(spec):
        number, datatype = (int(value) for value in spec.split("/"))
        return layout.find_layer(number, datatype)

    # Compare the outline with every metal's obstruction
    index = layer(outline_layer)
    die = db.Region(top.shapes(index)).merged() if index is not None else db.Region()
    if die.is_empty():
        fail(f"no die outline on {outline_layer} in the stream")
    box = die.bbox()
    rows = [("outline", f"{len(list(die.each()))} polygon, {die.count()} shapes",
             f"{box.width() * dbu:g} x {box.height() * dbu:g} um, {sum(1 for polygon in die.each() for point in polygon.each_point_hull())} corners")]
    if size is None or abs(size[0] - box.width() * dbu) > TOLERANCE_UM or abs(size[1] - box.height() * dbu) > TOLERANCE_UM:
        fail(f"LEF SIZE {size} differs from the stream's box {box.width() * dbu:g} x {box.height() * dbu:g} um")
    metals = sorted(pin_layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for metal in metals:
        if metal not in obstructions:
            fail(f"no obstruction on {metal}")
            continue
        difference = region_of(obstructions[metal], dbu) ^ die
        difference = difference.sized(-tolerance)
        if not difference.is_empty():
            fail(f"obstruction on {metal} differs from the die outline by {difference.area() * dbu * dbu:.3f} um2 "
                 f"near {difference.bbox().center().to_dtype(dbu)}")
    rows.append(("obstructions", f"{len(metals)} metals", "each equal to the outline" if not failures else "differ"))

    # Collect the stream's pins: a label and the pin shape under it
    gds_pins = {}
    for metal in metals:
        label_index = layer(label_layers[metal])
        pin_index = layer(pin_layers[metal])
        if label_index is None or pin_index is None:
            continue
        shapes = db.Region(top.shapes(pin_index))
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            hits = shapes.interacting(db.Region(db.Box(point - db.Vector(1, 1), point + db.Vector(1, 1))))
            if hits.is_empty():
                fail(f"label {shape.text.string} on {metal} has no pin shape under it")
                continue
            gds_pins.setdefault(shape.text.string, []).append((metal, hits.bbox()))
    print(f"lef: {len(lef_pins)} signal pins in the abstract, {len(gds_pins)} in the stream")

    # Compare each pin's layer and position, and note its edge
    edges = {}
    moved = 0
    for name in sorted(set(lef_pins) | set(gds_pins)):
        if name not in gds_pins:
            fail(f"pin {name} is in the abstract only")
            continue
        if name not in lef_pins:
            fail(f"pin {name} is in the stream only")
            continue
        lef_shapes = sorted((metal, region_of([points], dbu).bbox()) for metal, points in lef_pins[name])
        gds_shapes = sorted(gds_pins[name])
        if len(lef_shapes) != len(gds_shapes):
            fail(f"pin {name} has {len(lef_shapes)} shapes in the abstract and {len(gds_shapes)} in the stream")
            continue
        for (lef_metal, lef_box), (gds_metal, gds_box) in zip(lef_shapes, gds_shapes):
            if lef_metal != gds_metal:
                fail(f"pin {name} is on {lef_metal} in the abstract and on {gds_metal} in the stream")
            elif max(abs(lef_box.left - gds_box.left), abs(lef_box.bottom - gds_box.bottom),
                     abs(lef_box.right - gds_box.right), abs(lef_box.top - gds_box.top)) > tolerance:
                moved += 1
                fail(f"pin {name} on {lef_metal} is at {lef_box.to_dtype(dbu)} in the abstract "
                     f"and at {gds_box.to_dtype(dbu)} in the stream")
            else:
                edge = "inside the outline"
                for line in die.edges().each():
                    if line.dy() == 0 and lef_box.bottom <= line.y1 <= lef_box.top \
                            and min(line.x1, line.x2) <= lef_box.center().x <= max(line.x1, line.x2):
                        edge = f"edge y={line.y1 * dbu:g}"
                    elif line.dx() == 0 and lef_box.left <= line.x1 <= lef_box.right \
                            and min(line.y1, line.y2) <= lef_box.center().y <= max(line.y1, line.y2):
                        edge = f"edge x={line.x1 * dbu:g}"
                edges[(lef_metal, edge)] = edges.get((lef_metal, edge), 0) + 1
    for (metal, edge), count in sorted(edges.items()):
        rows.append(("pins", f"{metal} {edge}", f"{count}"))
    rows.append(("pins compared", f"{len(set(lef_pins) & set(gds_pins))}", f"{moved} moved"))

    width = max(len(row[0]) for row in rows)
    middle = max(len(row[1]) for row in rows)
    lines = [f"Abstract {options.lef} against stream {options.gds}", ""]
    lines += [f"{row[0]:{width}}  {row[1]:{middle}}  {row[2]}" for row in rows]
    lines.append("")
    lines += ["FAIL " + message for message in failures[:30]]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"lef: {verdict}, {len(failures)} failed, {time.time() - started:.0f} s")
    with open(options.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
