#!/usr/bin/env python3
# Outline and pin tables from a top DEF

import argparse
import re
import sys
from collections import OrderedDict

# Rotate a point by a DEF orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Port names and the interface that each belongs to, in table order
INTERFACES = [
    (r"chi(\d+)_", lambda m: ("CHI port " + m.group(1), "chi" + m.group(1) + "_")),
    (r"scan_(?:in|out)\[(\d+)\]$", lambda m: ("scan chain " + m.group(1), "scan_in[{0}], scan_out[{0}]".format(m.group(1)))),
    (r"rpl_tx_", lambda m: ("replay link out", "rpl_tx_")),
    (r"rpl_rx_", lambda m: ("replay link in", "rpl_rx_")),
    (r"csr_", lambda m: ("register port", "csr_")),
    (r"reg_clk$", lambda m: ("register port clock", "reg_clk")),
    (r"eib_clk$", lambda m: ("clock to the EIB", "eib_clk")),
    (r"core_clk$", lambda m: ("core clock", "core_clk")),
    (r"scan_clk$", lambda m: ("scan clock", "scan_clk")),
    (r"(test_mode|scan_en)$", lambda m: ("test control", m.group(1))),
    (r"core_rst_n$", lambda m: ("reset", "core_rst_n")),
]


def log(message):
    print("integration_tables: " + message, file=sys.stderr, flush=True)


def fail(message):
    log("error: " + message)
    sys.exit(1)


def number(value):
    text = "{:.3f}".format(value).rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def area(value):
    return "{:,.0f}".format(value)


def read_def(path):
    units = None
    outline = None
    pins = []
    entry = None
    in_pins = False
    declared = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            # Read the header lines ahead of the pins
            if not in_pins:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    outline = list(zip(values[0::2], values[1::2]))
                elif words[0] == "PINS":
                    in_pins = True
                    declared = int(words[1])
                    log("reading {} pins".format(declared))
                continue

            # Collect each pin entry up to its semicolon
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            if words[0] == "-":
                if entry is not None:
                    fail("pin entry {} has no closing semicolon".format(entry[1]))
                entry = []
            if entry is None:
                fail("unexpected line in PINS: " + line.strip())
            entry.extend(words)
            if words[-1] == ";":
                pins.append(parse_pin(entry))
                entry = None
                if len(pins) % 2000 == 0:
                    log("{} pins read".format(len(pins)))

    if units is None or outline is None:
        fail("{} has no UNITS or DIEAREA line".format(path))
    if not in_pins:
        fail("{} has no PINS section".format(path))
    if len(pins) != declared:
        fail("the PINS section declares {} pins and holds {}".format(declared, len(pins)))
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in outline]
    for pin in pins:
        pin["shapes"] = [(layer, [value * scale for value in box]) for layer, box in pin["shapes"]]
    return outline, pins


def parse_pin(words):
    name = words[1]
    shapes = []
    layers = []
    index = 2
    while index < len(words):
        word = words[index]

        # Gather a port's shapes, then place them at its location
        if word == "LAYER":
            layer = words[index + 1]
            rest = words[index + 2:]
            numbers = []
            for token in rest:
                if token in ("+", ";"):
                    break
                if re.fullmatch(r"-?\d+", token):
                    numbers.append(int(token))
            if len(numbers) < 4:
                fail("pin {}: cannot read the shape on {}".format(name, layer))
            layers.append((layer, numbers[-4:]))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            if orient not in TURNS:
                fail("pin {}: unknown orientation {}".format(name, orient))
            for layer, (x0, y0, x1, y1) in layers:
                corners = [TURNS[orient](x0, y0), TURNS[orient](x1, y1)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                shapes.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
            layers = []
        index += 1

    if not shapes:
        fail("pin {} is not placed".format(name))
    return {"name": name, "shapes": shapes}


def inside(outline, x, y):
    result = False
    count = len(outline)
    for index in range(count):
        x1, y1 = outline[index]
        x2, y2 = outline[(index + 1) % count]
        if (y1 > y) != (y2 > y):
            crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < crossing:
                result = not result
    return result


def notches(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})

    # Mark the grid cells of the bounding box that lie outside the outline
    cut = {}
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            middle_x = (xs[i] + xs[i + 1]) / 2
            middle_y = (ys[j] + ys[j + 1]) / 2
            cut[(i, j)] = not inside(outline, middle_x, middle_y)

    # Merge the marked cells into rectangles, first along x, then along y
    rectangles = []
    taken = set()
    for j in range(len(ys) - 1):
        for i in range(len(xs) - 1):
            if not cut[(i, j)] or (i, j) in taken:
                continue
            last_i = i
            while last_i + 1 < len(xs) - 1 and cut[(last_i + 1, j)] and (last_i + 1, j) not in taken:
                last_i += 1
            last_j = j
            while last_j + 1 < len(ys) - 1 and all(cut[(k, last_j + 1)] and (k, last_j + 1) not in taken
                                                   for k in range(i, last_i + 1)):
                last_j += 1
            for k in range(i, last_i + 1):
                for m in range(j, last_j + 1):
                    taken.add((k, m))
            rectangles.append((xs[i], ys[j], xs[last_i + 1], ys[last_j + 1]))
    return rectangles


def edges(outline, cuts):
    low_x = min(x for x, _ in outline)
    high_x = max(x for x, _ in outline)
    low_y = min(y for _, y in outline)
    high_y = max(y for _, y in outline)
    found = []
    count = len(outline)
    for index in range(count):
        x1, y1 = outline[index]
        x2, y2 = outline[(index + 1) % count]
        horizontal = y1 == y2
        if not horizontal and x1 != x2:
            fail("the outline has a slanted edge from ({}, {})".format(number(x1), number(y1)))

        # Name an edge by the side of the box it lies on, or by the side of its notch
        name = None
        if horizontal and y1 == low_y:
            name = "bottom"
        elif horizontal and y1 == high_y:
            name = "top"
        elif not horizontal and x1 == low_x:
            name = "left"
        elif not horizontal and x1 == high_x:
            name = "right"
        else:
            for notch_index, (nx0, ny0, nx1, ny1) in enumerate(cuts):
                label = "notch" if len(cuts) == 1 else "notch {}".format(notch_index + 1)
                if horizontal and nx0 <= min(x1, x2) and max(x1, x2) <= nx1:
                    if y1 == ny0:
                        name = label + " bottom"
                    elif y1 == ny1:
                        name = label + " top"
                elif not horizontal and ny0 <= min(y1, y2) and max(y1, y2) <= ny1:
                    if x1 == nx0:
                        name = label + " left"
                    elif x1 == nx1:
                        name = label + " right"
                if name:
                    break
        if name is None:
            fail("cannot name the edge from ({}, {})".format(number(x1), number(y1)))
        found.append({"name": name, "horizontal": horizontal,
                      "at": y1 if horizontal else x1,
                      "low": min(x1, x2) if horizontal else min(y1, y2),
                      "high": max(x1, x2) if horizontal else max(y1, y2)})
    return found


def distance(edge, box):
    x0, y0, x1, y1 = box
    if edge["horizontal"]:
        across = max(y0 - edge["at"], edge["at"] - y1, 0.0)
        along = max(x0 - edge["high"], edge["low"] - x1, 0.0)
    else:
        across = max(x0 - edge["at"], edge["at"] - x1, 0.0)
        along = max(y0 - edge["high"], edge["low"] - y1, 0.0)
    return (across ** 2 + along ** 2) ** 0.5


def interface(name):
    for pattern, label in INTERFACES:
        match = re.match(pattern, name)
        if match:
            return label(match)
    return ("other", name)


def group_pins(outline_edges, pins, tolerance):
    groups = OrderedDict()
    for pin in pins:
        box = [min(shape[1][0] for shape in pin["shapes"]), min(shape[1][1] for shape in pin["shapes"]),
               max(shape[1][2] for shape in pin["shapes"]), max(shape[1][3] for shape in pin["shapes"])]
        gaps = [distance(edge, box) for edge in outline_edges]
        nearest = min(range(len(gaps)), key=lambda index: gaps[index])
        if gaps[nearest] > tolerance:
            fail("pin {} lies {} um from the nearest edge ({})".format(
                pin["name"], number(gaps[nearest]), outline_edges[nearest]["name"]))
        edge = outline_edges[nearest]
        position = (box[0] + box[2]) / 2 if edge["horizontal"] else (box[1] + box[3]) / 2
        label, prefix = interface(pin["name"])
        key = (label, prefix, nearest)
        group = groups.setdefault(key, {"label": label, "prefix": prefix, "edge": edge,
                                        "layers": set(), "positions": []})
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["positions"].append(position)
    return groups


def list_table(header, rows, indent=""):
    lines = [indent + ".. list-table::", indent + "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(indent + ("   * - " if column == 0 else "     - ") + cell)
    return lines


def outline_table(outline, cuts, outline_edges, groups):
    low_x = min(x for x, _ in outline)
    high_x = max(x for x, _ in outline)
    low_y = min(y for _, y in outline)
    high_y = max(y for _, y in outline)
    box_area = (high_x - low_x) * (high_y - low_y)
    cut_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in cuts)

    # Figures of the outline
    rows = [["bounding box", "{} x {} um ({} um²)".format(number(high_x - low_x), number(high_y - low_y), area(box_area))],
            ["outline, in the DEF's order", ", ".join("({}, {})".format(number(x), number(y)) for x, y in outline)]]
    for index, (x0, y0, x1, y1) in enumerate(cuts):
        label = "notch" if len(cuts) == 1 else "notch {}".format(index + 1)
        rows.append([label, "x {} to {}, y {} to {} ({} x {} um, {} um²)".format(
            number(x0), number(x1), number(y0), number(y1), number(x1 - x0), number(y1 - y0), area((x1 - x0) * (y1 - y0)))])
        corners = [(x, y) for x in (x0, x1) for y in (y0, y1)
                   if low_x < x < high_x and low_y < y < high_y]
        for x, y in corners:
            rows.append([label + " corner", "({}, {})".format(number(x), number(y))])
    rows.append(["die area", "{} um²".format(area(box_area - cut_area))])
    lines = list_table(["Figure", "Value"], rows)

    # Edges and their pin counts
    counts = [0] * len(outline_edges)
    for (_, _, edge_index), group in groups.items():
        counts[edge_index] += len(group["positions"])
    rows = []
    for index in sorted(range(len(outline_edges)), key=lambda index: edge_order(outline_edges[index])):
        edge = outline_edges[index]
        count = counts[index]
        axis, along = ("y", "x") if edge["horizontal"] else ("x", "y")
        rows.append([edge["name"], "{} = {}".format(axis, number(edge["at"])),
                     "{} {} to {}".format(along, number(edge["low"]), number(edge["high"])), str(count)])
    return lines + [""] + list_table(["Edge", "Line", "Extent", "Pins"], rows)


def edge_order(edge):
    sides = {"bottom": 0, "top": 1, "left": 2, "right": 3}
    return (sides.get(edge["name"], 4), edge["name"], edge["low"])


def pin_table(outline_edges, groups):
    keys = sorted(groups, key=lambda key: (edge_order(groups[key]["edge"]), min(groups[key]["positions"])))
    rows = []
    for key in keys:
        group = groups[key]
        edge = group["edge"]
        axis = "x" if edge["horizontal"] else "y"
        low = min(group["positions"])
        high = max(group["positions"])
        if len(group["positions"]) == 1:
            span = "{} = {}".format(axis, number(low))
        else:
            span = "{} {} to {}".format(axis, number(low), number(high))
        edge_text = "{} ({} = {})".format(edge["name"], "y" if edge["horizontal"] else "x", number(edge["at"]))
        rows.append([group["label"], "``{}``".format(group["prefix"]), edge_text,
                     ", ".join(sorted(group["layers"])), str(len(group["positions"])), span])
    return list_table(["Interface", "Ports", "Edge", "Layers", "Pins", "Pin centres (um)"], rows)


def marker(table, run, path):
    source = "/".join(path.split("/")[-3:])
    begin = ".. Generated by scripts/integration_tables.py ({}) from the DEF of run {} ({}). Do not edit by hand.".format(
        table, run, source)
    end = ".. End of the table generated by scripts/integration_tables.py ({}).".format(table)
    return begin, end


def replace_block(text, table, lines, begin, end):
    pattern = re.compile(r"^\.\. Generated by scripts/integration_tables\.py \({}\).*?^\.\. End of the table generated "
                         r"by scripts/integration_tables\.py \({}\)\.$".format(table, table), re.M | re.S)
    if len(pattern.findall(text)) != 1:
        fail("the document needs exactly one block for the {} table".format(table))
    block = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda _: block, text)


def main():
    parser = argparse.ArgumentParser(description="Print the outline and pin tables of a top DEF as reStructuredText.")
    parser.add_argument("def_file", help="the routed top's DEF, for example build/csa_top/layout/final.def")
    parser.add_argument("--run", required=True, help="the run that made the DEF, as the runs document names it")
    parser.add_argument("--table", choices=["outline", "pins", "all"], default="all")
    parser.add_argument("--into", help="replace the generated blocks in this document instead of printing")
    # The notch's pins stop 0.048 um short of its edge, so allow a little more than that
    parser.add_argument("--tolerance", type=float, default=0.2, help="largest distance from a pin to its edge, um")
    options = parser.parse_args()

    # Read the outline and the pins
    log("reading " + options.def_file)
    outline, pins = read_def(options.def_file)
    cuts = notches(outline)
    outline_edges = edges(outline, cuts)
    log("{} pins, {} edges, {} notch(es)".format(len(pins), len(outline_edges), len(cuts)))

    # Sort the pins onto edges and interfaces
    groups = group_pins(outline_edges, pins, options.tolerance)
    others = [group["prefix"] for group in groups.values() if group["label"] == "other"]
    if others:
        log("ports of no known interface: " + ", ".join(others))

    # Build the tables
    tables = OrderedDict()
    if options.table in ("outline", "all"):
        tables["outline"] = outline_table(outline, cuts, outline_edges, groups)
    if options.table in ("pins", "all"):
        tables["pins"] = pin_table(outline_edges, groups)

    # Print them, or write them into the document
    if options.into:
        with open(options.into) as stream:
            text = stream.read()
        for table, lines in tables.items():
            begin, end = marker(table, options.run, options.def_file)
            text = replace_block(text, table, lines, begin, end)
        with open(options.into, "w") as stream:
            stream.write(text)
        log("wrote {} table(s) into {}".format(len(tables), options.into))
    else:
        for table, lines in tables.items():
            begin, end = marker(table, options.run, options.def_file)
            print("\n".join([begin, ""] + lines + ["", end, ""]))
    log("done")


if __name__ == "__main__":
    main()
