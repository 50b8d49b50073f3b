#!/usr/bin/env python3
"""Floorplan figures that sign-off does not measure"""

import argparse
import os
import re
import sys

UTILIZATION_TARGET = {"csa_port": 58.0, "csa_top": 52.0}
PENDING_KEY = "top_utilization"
UTILIZATION_TOLERANCE = 0.5
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 32.0
SRAM_COUNT = 18
PARTITION_COUNT = 8
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GRID = 1e-3


class Report:
    def __init__(self):
        self.rows = []
        self.failures = 0
        self.pending = set()

    def add(self, figure, level, measured, limit, ok):
        self.rows.append((figure, level, measured, limit, "-" if ok is None else "pass" if ok else "FAIL"))
        if ok is False:
            self.failures += 1

    def add_pending(self, figure, level, measured, limit, key):
        self.rows.append((figure, level, measured, limit, f"missed, pending {key}"))

    def fail(self, text):
        print(f"measure: FAIL {text}")
        self.failures += 1

    def print(self):
        header = ("figure", "level", "measured", "target", "result")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(5)]
        for row in [header] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def read_lef(paths):
    """Size and class of every macro, and the height of each site"""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for site in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            sites[site.group(1)] = float(size.group(2))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return macros, sites


def read_def(path):
    """Outline, rows and components of a DEF, which is read up to its components"""
    design = {"path": path, "name": "", "units": 1000.0, "die": [], "rows": [], "components": []}
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    break
                entry += line
                if ";" in line:
                    head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                    if head:
                        x, y, orient = (place.groups() if place else (None, None, None))
                        design["components"].append((head.group(1), head.group(2), x, y, orient))
                    entry = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                design["die"] = points
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
    if section != "components":
        raise ValueError(f"{path} has no COMPONENTS section")
    scale = design["units"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    design["rows"] = [(site, x / scale, y / scale, count * step / scale) for site, x, y, count, step in design["rows"]]
    design["components"] = [(name.replace("\\", ""), master,
                             None if x is None else float(x) / scale, None if y is None else float(y) / scale, orient)
                            for name, master, x, y, orient in design["components"]]
    return design


def polygon_area_perimeter(points):
    area = 0.0
    perimeter = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
        perimeter += abs(x1 - x0) + abs(y1 - y0)
    return abs(area) / 2, perimeter


def core_area(design, sites, report):
    """Area of the die less the core margin, which the rows show"""
    if not design["rows"] or len(design["die"]) < 4:
        report.fail(f"{design['path']}: no rows or no outline")
        return None
    margin_x = min(x for _, x, _, _ in design["rows"])
    margin_y = min(y for _, _, y, _ in design["rows"])
    die_xs = [x for x, _ in design["die"]]
    die_ys = [y for _, y in design["die"]]
    margin_x -= min(die_xs)
    margin_y -= min(die_ys)
    top = max(y + sites.get(site, 0.0) for site, _, y, _ in design["rows"])
    right = max(x + length for _, x, _, length in design["rows"])
    margins = [margin_x, margin_y, max(die_xs) - right, max(die_ys) - top]
    if max(margins) - min(margins) > GRID:
        report.fail(f"{design['path']}: the rows leave unequal margins ({', '.join(f'{value:.3f}' for value in margins)} um)")
        return None
    # Taking the margin off every edge of a rectilinear outline removes the
    # perimeter times the margin and adds back four corner squares.
    area, perimeter = polygon_area_perimeter(design["die"])
    margin = margins[0]
    return area - margin * perimeter + 4 * margin * margin, margin


def classify(design, macros, partition, report):
    """Cell, SRAM and partition areas, and the cells by threshold voltage"""
    figures = {"cells": 0.0, "srams": 0, "sram_area": 0.0, "partitions": [], "vt": {"RVT": 0, "LVT": 0, "SLVT": 0}}
    unknown = set()
    for name, master, x, y, orient in design["components"]:
        if master == partition:
            figures["partitions"].append((name, x, y, orient))
            continue
        if master not in macros:
            unknown.add(master)
            continue
        width, height, kind = macros[master]
        if kind == "BLOCK":
            figures["srams"] += 1
            figures["sram_area"] += width * height
            continue
        if FILL.match(master):
            continue
        figures["cells"] += width * height
        if PHYSICAL_ONLY.match(master):
            continue
        suffix = VT_SUFFIX.search(master)
        if not suffix:
            unknown.add(master)
            continue
        figures["vt"][VT_NAMES[suffix.group(1)]] += 1
    if unknown:
        report.fail(f"{design['path']}: no LEF view or threshold voltage for {', '.join(sorted(unknown)[:5])}")
    return figures


def measure_vt(report, level, figures):
    total = sum(figures["vt"].values())
    if total == 0:
        report.fail(f"{level}: no logic cells")
        return
    share = 100 * figures["vt"]["SLVT"] / total
    print(f"measure: {level} cells by threshold voltage: " +
          ", ".join(f"{vt} {count}" for vt, count in figures["vt"].items()))
    report.add("SLVT share of cells", level, f"{share:.1f}% of {total}", f"at most {SLVT_LIMIT:.0f}%", share <= SLVT_LIMIT)


# Judge only the starting figure, which the floorplan sets, at both levels against
# the same tolerance. A miss at the top counts only while the pending list names it.
def measure_utilization(report, level, stage, path, utilization):
    target = UTILIZATION_TARGET[level]
    measured = f"{utilization:.1f}%"
    limit = f"{target:.0f}% +-{UTILIZATION_TOLERANCE}"
    if stage != "start":
        report.add(f"utilization in {os.path.basename(path)}", level, measured, "", None)
    elif abs(utilization - target) <= UTILIZATION_TOLERANCE:
        report.add("starting utilization", level, measured, limit, True)
    elif level == "csa_top" and PENDING_KEY in report.pending:
        report.add_pending("starting utilization", level, measured, limit, PENDING_KEY)
    else:
        report.add("starting utilization", level, measured, limit, False)


def measure_port(report, path, stage, macros, sites):
    design = read_def(path)
    print(f"measure: csa_port {stage} from {path}")
    core = core_area(design, sites, report)
    figures = classify(design, macros, None, report)
    if core is None:
        return design, figures
    area, margin = core
    utilization = 100 * figures["cells"] / area
    print(f"measure: csa_port core {area:.1f} um2 inside a {margin:.3f} um margin, cells {figures['cells']:.1f} um2")
    measure_utilization(report, "csa_port", stage, path, utilization)
    return design, figures


def measure_top(report, path, stage, macros, sites, partition, footprint):
    design = read_def(path)
    print(f"measure: csa_top {stage} from {path}")
    core = core_area(design, sites, report)
    figures = classify(design, macros, partition, report)
    count = len(figures["partitions"])
    if count != PARTITION_COUNT or figures["srams"] != SRAM_COUNT:
        report.fail(f"{path}: {count} partitions and {figures['srams']} SRAMs, "
                    f"{PARTITION_COUNT} and {SRAM_COUNT} wanted")
        return design, figures
    if core is None:
        return design, figures
    area, margin = core
    width, height = footprint
    free = area - count * width * height
    utilization = 100 * (figures["cells"] + figures["sram_area"]) / free
    print(f"measure: csa_top core {area:.1f} um2 inside a {margin:.3f} um margin, {free:.1f} um2 outside the "
          f"partitions, cells {figures['cells']:.1f} um2, SRAMs {figures['sram_area']:.1f} um2")
    measure_utilization(report, "csa_top", stage, path, utilization)
    return design, figures


def measure_channels(report, figures, footprint):
    """Gaps between neighbouring partitions of each row"""
    width, height = footprint
    rows = {}
    for name, x, y, orient in figures["partitions"]:
        if x is None:
            report.fail(f"partition {name} is not placed")
            return
        if orient in ("E", "W", "FE", "FW"):
            report.fail(f"partition {name} is turned ({orient})")
            return
        rows.setdefault(round(y, 3), []).append((x, name))
    for y, members in sorted(rows.items()):
        members.sort()
        for (left_x, left), (right_x, right) in zip(members, members[1:]):
            gap = right_x - left_x - width
            report.add(f"channel {left} to {right}", "csa_top", f"{gap:.3f} um", f"at most {CHANNEL_LIMIT:.0f} um",
                       -GRID < gap <= CHANNEL_LIMIT + GRID)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM views")
    parser.add_argument("--port-start", required=True, help="the partition's DEF when placement starts")
    parser.add_argument("--port", required=True, help="the partition's latest DEF")
    parser.add_argument("--top-start", help="the top's DEF when placement starts")
    parser.add_argument("--top", help="the top's latest DEF")
    parser.add_argument("--port-lef", help="the partition's abstract that the top was placed with")
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items, a key first on each line")
    options = parser.parse_args()

    report = Report()
    if not os.path.exists(options.pending):
        print(f"measure: FAIL no file {options.pending}")
        return 1
    with open(options.pending) as stream:
        report.pending = {line.split()[0] for line in stream if line.strip()}
    for path in options.lef + [options.port_start, options.port] + \
            [path for path in (options.top_start, options.top, options.port_lef) if path]:
        if not os.path.exists(path):
            print(f"measure: FAIL no file {path}")
            return 1
    macros, sites = read_lef(options.lef)

    # Partition
    measure_port(report, options.port_start, "start", macros, sites)
    port, port_figures = measure_port(report, options.port, "latest", macros, sites)
    measure_vt(report, "csa_port", port_figures)
    xs = [x for x, _ in port["die"]]
    ys = [y for _, y in port["die"]]
    footprint = (max(xs) - min(xs), max(ys) - min(ys))
    size = f"{footprint[0]:.3f} x {footprint[1]:.3f} um"
    if options.port_lef:
        views, _ = read_lef([options.port_lef])
        view = views.get(port["name"])
        same = view is not None and abs(view[0] - footprint[0]) < GRID and abs(view[1] - footprint[1]) < GRID
        seen = f"{view[0]:.3f} x {view[1]:.3f} um" if view else "none"
        report.add("partition size", "csa_port", size, f"abstract {seen}", same)
        if view:
            footprint = view[:2]
    else:
        report.add("partition size", "csa_port", size, "", None)

    # Top
    if options.top:
        if not options.top_start:
            report.fail("--top needs --top-start")
        else:
            measure_top(report, options.top_start, "start", macros, sites, port["name"], footprint)
            _, top_figures = measure_top(report, options.top, "latest", macros, sites, port["name"], footprint)
            if top_figures["partitions"]:
                measure_channels(report, top_figures, footprint)
            measure_vt(report, "csa_top", top_figures)
            chip = {vt: top_figures["vt"][vt] + len(top_figures["partitions"]) * port_figures["vt"][vt]
                    for vt in top_figures["vt"]}
            total = sum(chip.values())
            if total:
                print(f"measure: whole adapter {100 * chip['SLVT'] / total:.1f}% SLVT of {total} cells")

    report.print()
    print(f"measure: {'FAIL' if report.failures else 'PASS'} ({report.failures} missed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
