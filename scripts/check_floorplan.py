#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import glob
import os
import re
import sys

ASAP7 = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TARGETS = {
    "csa_port": {"utilization": 58.0, "max_layer": "M6", "max_supply_layer": "M6", "chains": 4, "pin_layers": {"M3", "M5"}},
    "csa_top": {"utilization": 52.0, "max_layer": "M7", "max_supply_layer": "M9", "chains": 8, "pin_layers": {"M3", "M5", "M7"}},
}
SYNC_FIRST_STAGE = re.compile(r"sync[^.]*\.meta")
LONG_ARM = ["u_port0", "u_port1", "u_port2", "u_port3", "u_port4"]
SHORT_ARM = ["u_port5", "u_port6", "u_port7"]
TOLERANCE = 0.01


class Checker:
    def __init__(self):
        self.failures = 0

    def judge(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def read_settings(level):
    """Collect 'set name value' lines of the level's setup and floorplan scripts"""
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl"):
        path = os.path.join("flow", level, name)
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+(\w+)\s+([^\s\[\]{}$]+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Size of each macro, and for blocks the x of their signal pins"""
    sizes = {}
    pin_x = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            xs = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)", pin.group(2)):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            pin_x[name] = xs
    return sizes, pin_x


def read_def(path):
    """The parts of a DEF that the checks need"""
    with open(path) as stream:
        text = stream.read()
    design = {"units": 1000.0, "die": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "wire_layers": set(), "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        name, master = head.groups()
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match:
            status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, float(x) / scale, float(y) / scale, orient)
        else:
            design["components"][name.replace("\\", "")] = (master, "UNPLACED", 0.0, 0.0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        if name and layer and place:
            design["pins"][name.group(1).replace("\\", "")] = (layer.group(1), float(place.group(1)) / scale,
                                                               float(place.group(2)) / scale)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", entry))
    return design


def polygon_area(points):
    area = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def layer_above(layer, limit):
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pins_face_right(master, orient, sizes, pin_x):
    """Whether a block's signal pins lie on its right edge as placed"""
    width = sizes[master][0]
    left = sum(1 for x in pin_x.get(master, []) if x < width / 2)
    on_left = left * 2 >= len(pin_x.get(master, [])) or not pin_x.get(master)
    return on_left == (orient in ("FN", "S"))


def check_utilization(checker, level, layout, sizes, settings, port_sizes):
    target = TARGETS[level]["utilization"]
    for stage in ("1_floorplan", "3_place"):
        design = read_def(os.path.join(layout, stage + ".def"))
        die_area = polygon_area(design["die"])
        margin = float(settings.get("margin", 0))
        cells = 0.0
        blocks = 0.0
        srams = 0.0
        for component in design["components"].values():
            master = component[0]
            if master not in sizes:
                checker.judge(False, f"{stage}: no LEF size for {master}")
                return
            area = sizes[master][0] * sizes[master][1]
            if master == "csa_port":
                blocks += area
            elif master.startswith("fakeram"):
                srams += area
            else:
                cells += area
        if level == "csa_port":
            core = (design["die"][2][0] - 2 * margin) * (design["die"][2][1] - 2 * margin)
            utilization = 100 * cells / core
        else:
            xs = [x for x, _ in design["die"]]
            ys = [y for _, y in design["die"]]
            notch = (max(xs) - sorted(set(xs))[1]) * (max(ys) - sorted(set(ys))[1])
            core = (max(xs) - 2 * margin) * (max(ys) - 2 * margin) - notch
            utilization = 100 * (cells + srams) / (core - blocks)
        print(f"      {stage}: core {core:.0f} um2, cells {cells:.0f} um2, SRAMs {srams:.0f} um2, "
              f"partitions {blocks:.0f} um2, utilization {utilization:.1f}%")
        if stage == "1_floorplan":
            checker.judge(utilization <= target + 0.5,
                          f"starting utilization {utilization:.1f}% within the {target:.0f}% target")


def check_pins(checker, level, design, sizes):
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    width, height = max(xs), max(ys)
    layers = TARGETS[level]["pin_layers"]
    faults = []
    for name, (layer, x, y) in sorted(design["pins"].items()):
        if layer not in layers:
            faults.append(f"{name} on {layer}")
        on_bottom = y < 0.5
        on_top = y > height - 0.5
        if x < 0.5 or x > width - 0.5:
            side = "left" if x < 0.5 else "right"
            faults.append(f"{name} on the {side} edge")
            continue
        if level == "csa_port":
            if name.startswith("chi_") and not on_bottom:
                faults.append(f"{name} off the outer (bottom) edge")
            if not name.startswith("chi_") and not on_top:
                faults.append(f"{name} off the inner (top) edge")
        else:
            match = re.match(r"chi(\d)_", name)
            if match:
                index = int(match.group(1))
                port = design["components"].get(f"u_port{index}")
                edge_ok = on_bottom if index < 5 else on_top
                span_ok = port is not None and port[2] <= x <= port[2] + sizes["csa_port"][0]
                if not (edge_ok and span_ok):
                    faults.append(f"{name} not on the outer edge beside u_port{index}")
            elif re.match(r"scan_(in|out)\[\d\]", name):
                index = int(re.search(r"\[(\d)\]", name).group(1))
                port = design["components"].get(f"u_port{index}")
                edge_ok = on_bottom if index < 5 else on_top
                gap_ok = port is not None and port[2] - 12.0 <= x <= port[2]
                if not (edge_ok and gap_ok):
                    faults.append(f"{name} not on the outer edge just left of u_port{index}")
            else:
                notch_x = sorted(set(xs))[1]
                notch_y = sorted(set(ys))[1]
                if not (abs(y - notch_y) < 0.5 and x >= notch_x):
                    faults.append(f"{name} off the notch's bottom edge")
    for fault in faults[:20]:
        print("      " + fault)
    checker.judge(not faults, f"pin sides and layers ({len(design['pins'])} pins, {len(faults)} faults)")
    if level == "csa_port":
        clocks = [design["pins"].get(name) for name in ("core_clk", "half_clk", "quarter_clk")]
        if None in clocks:
            checker.judge(False, "clock pins present")
        else:
            spread = max(x for _, x, _ in clocks) - min(x for _, x, _ in clocks)
            middle = all(abs(x - width / 2) < 0.1 * width for _, x, _ in clocks)
            checker.judge(spread < 3.0 and middle, f"clock pins together at the inner edge's middle (spread {spread:.2f} um)")
    else:
        if any(name not in design["components"] for name in LONG_ARM + SHORT_ARM):
            checker.judge(False, "CHI port buffers in the edge strips (a partition is missing)")
        else:
            check_port_strips(checker, design, sizes)
        notch_x = sorted(set(xs))[1]
        clock = design["pins"].get("core_clk")
        checker.judge(clock is not None and abs(clock[1] - notch_x) < 5.0, "core_clk at the notch corner")


def check_port_strips(checker, design, sizes):
    """CHI port buffers lie between the die edges and the partitions"""
    # Take the strips from the arms' outer edges, since the bottom one grows
    # with the floorplan's track phase
    strip_bottom = min(box_of(design["components"][name], sizes)[1] for name in LONG_ARM)
    strip_top = max(box_of(design["components"][name], sizes)[3] for name in SHORT_ARM)
    buffers = 0
    in_strip = 0
    for net, connections in design["nets"].items():
        if not any(inst == "PIN" and pin.startswith("chi") for inst, pin in connections):
            continue
        for inst, pin in connections:
            component = design["components"].get(inst)
            if component and inst.startswith(("input", "output")) and component[0].startswith("BUF"):
                buffers += 1
                cell_top = component[3] + sizes[component[0]][1]
                in_strip += cell_top <= strip_bottom or component[3] >= strip_top
    checker.judge(buffers > 0 and in_strip >= 0.95 * buffers,
                  f"CHI port buffers in the edge strips below {strip_bottom:.2f} um and above "
                  f"{strip_top:.2f} um ({in_strip} of {buffers})")


def check_macros(checker, design, settings, sizes, pin_x):
    halo_x = float(settings.get("halo_x", 0))
    halo_y = float(settings.get("halo_y", 0))
    components = design["components"]
    faults = []
    for name in LONG_ARM + SHORT_ARM:
        want = "N" if name in LONG_ARM else "FS"
        if name not in components or components[name][4] != want:
            faults.append(f"{name} not placed {want}")
    for index in range(8):
        pair = [f"u_pair{index}.u_sram0.u_macro", f"u_pair{index}.u_sram1.u_macro"]
        pairs = [pair]
        if index < 2:
            pairs.append(["u_hdrq0.u_sram.u_macro", "u_hdrq1.u_sram.u_macro"])
        for left, right in pairs:
            if left not in components or right not in components:
                faults.append(f"{left} or {right} missing")
                continue
            for name in (left, right):
                if components[name][4] not in ("N", "FN", "S", "FS"):
                    faults.append(f"{name} turned ({components[name][4]})")
            if components[left][2] > components[right][2]:
                left, right = right, left
            if not pins_face_right(components[left][0], components[left][4], sizes, pin_x):
                faults.append(f"{left} pins face away from its controller")
            if pins_face_right(components[right][0], components[right][4], sizes, pin_x):
                faults.append(f"{right} pins face away from its controller")
    for fault in sorted(set(faults)):
        print("      " + fault)
    checker.judge(not faults, "partition and SRAM orientation, pins facing the controllers")
    keepouts = []
    for name, component in components.items():
        master = component[0]
        if master == "csa_port" or master.startswith("fakeram"):
            x0, y0, x1, y1 = box_of(component, sizes)
            keepouts.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = []
    for name, component in components.items():
        master = component[0]
        if master == "csa_port" or master.startswith("fakeram") or master.startswith("TAPCELL"):
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for block, bx0, by0, bx1, by1 in keepouts:
            if x0 < bx1 - TOLERANCE and x1 > bx0 + TOLERANCE and y0 < by1 - TOLERANCE and y1 > by0 + TOLERANCE:
                intruders.append(f"{name} inside the keep-out of {block}")
                break
    for intruder in intruders[:10]:
        print("      " + intruder)
    checker.judge(not intruders, f"no cell inside a keep-out ({halo_x} um beside, {halo_y} um above and below)")
    channels = []
    for row in (LONG_ARM, SHORT_ARM):
        boxes = sorted(box_of(components[name], sizes) for name in row if name in components)
        channels += [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    checker.judge(bool(channels) and max(channels) <= 12.0 + TOLERANCE,
                  f"channels between partitions at most 12 um (widest {max(channels or [0]):.3f} um)")


def trace_driver(design, by_pin, pin):
    """Driver of the net on a pin, looking through buffers and inverters"""
    for _ in range(64):
        net = by_pin.get(pin)
        if net is None:
            return None
        driver = None
        for inst, name in design["nets"][net]:
            partition_output = design["components"].get(inst, ("",))[0] == "csa_port" and name.startswith("scan_out")
            if inst == "PIN" or name in ("QN", "Y") or partition_output:
                if (inst, name) != pin:
                    driver = (inst, name)
        if driver is None:
            return None
        inst, name = driver
        master = design["components"].get(inst, ("",))[0]
        if inst != "PIN" and master.startswith(("BUF", "HB", "INV")):
            pin = (inst, "A")
            continue
        return driver
    return None


def check_chains(checker, level, layout, design):
    path = os.path.join(layout, "scan_chains.txt")
    if not os.path.exists(path):
        checker.judge(False, f"scan chain order in {path}")
        return
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"name": fields[1], "in": fields[5], "out": fields[7] if len(fields) > 7 else "",
                               "tail": fields[-1], "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.split()[0].replace("\\", ""))
    checker.judge(len(chains) == TARGETS[level]["chains"], f"{len(chains)} chains, {TARGETS[level]['chains']} wanted")
    scan_flops = {name for name, component in design["components"].items() if component[0].startswith("SDFH")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    checker.judge(set(chained) == scan_flops and len(chained) == len(scan_flops),
                  f"every scan flop in exactly one chain ({len(chained)} chained, {len(scan_flops)} placed)")
    ends = [chain["flops"][-1] for chain in chains if chain["flops"]]
    checker.judge(not any(SYNC_FIRST_STAGE.search(name) for name in ends), "no chain ends on a synchronizer's first stage")
    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    broken = []
    for chain in chains:
        if level == "csa_port":
            source = ("PIN", chain["in"])
        else:
            # The top's part of chain k starts at the partition's last chain,
            # and the partition's first chain keeps the port as in the RTL
            port = f"u_port{chain['name']}"
            source = tuple(chain["in"].split("/", 1))
            if source != (port, "scan_out[3]"):
                broken.append(f"chain {chain['name']}: starts at {chain['in']}, not at {port}/scan_out[3]")
                continue
            if trace_driver(design, by_pin, (port, "scan_in[0]")) != ("PIN", f"scan_in[{chain['name']}]"):
                broken.append(f"chain {chain['name']}: {port} scan_in[0] not driven by PIN scan_in[{chain['name']}]")
        for flop in chain["flops"]:
            driver = trace_driver(design, by_pin, (flop, "SI"))
            if driver != source:
                broken.append(f"chain {chain['name']}: {flop} SI not driven by {source[0]} {source[1]}")
                break
            source = (flop, "QN")
        sink = ("PIN", chain["out"])
        sink_driver = trace_driver(design, by_pin, sink)
        if chain["flops"] and sink_driver != source:
            broken.append(f"chain {chain['name']}: {sink[0]} {sink[1]} not driven by the chain's last flop")
    for fault in broken[:10]:
        print("      " + fault)
    checker.judge(not broken, "chains wired in the recorded order")
    # Walk the scan_en tree through buffers and inverters
    largest = 0
    reached = 0
    pending = [by_pin.get(("PIN", "scan_en"))]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        enables = 0
        for inst, pin in design["nets"][net]:
            master = design["components"].get(inst, ("",))[0]
            if pin == "SE":
                enables += 1
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                pending.append(by_pin.get((inst, "Y")))
        largest = max(largest, enables)
        reached += enables
    checker.judge(reached == len(scan_flops) and largest <= 64,
                  f"scan_en reaches {reached} of {len(scan_flops)} scan flops through a buffer tree "
                  f"(at most {largest} on one net)")


def check_layers(checker, level, design, settings):
    limit = TARGETS[level]["max_layer"]
    checker.judge(settings.get("max_layer") == limit, f"routing layer setting {settings.get('max_layer')} is {limit}")
    high = sorted(layer for layer in design["wire_layers"] if layer_above(layer, limit))
    high += sorted({layer for layer, _, _ in design["pins"].values() if layer_above(layer, limit)})
    checker.judge(not high, f"no signal wire or pin above {limit} ({', '.join(high) if high else 'none'})")

    # Check the supply straps, which at the top go up to the bumps' layer
    supply_limit = TARGETS[level]["max_supply_layer"]
    high = sorted(layer for layer in design["special_layers"] if layer_above(layer, supply_limit))
    checker.judge(not high, f"no supply strap above {supply_limit} ({', '.join(high) if high else 'none'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--layout", required=True)
    parser.add_argument("--port-lef")
    parser.add_argument("--only", choices=["utilization", "pins", "macros", "chains", "layers"], action="append")
    options = parser.parse_args()

    groups = options.only or ["utilization", "pins", "macros", "chains", "layers"]
    if options.level == "csa_port":
        groups = [group for group in groups if group != "macros"]
    checker = Checker()
    lefs = glob.glob(os.path.join(ASAP7, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(ASAP7, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    if options.port_lef:
        lefs.append(options.port_lef)
    sizes, pin_x = read_lef_sizes(lefs)
    settings = read_settings(options.level)
    placed = os.path.join(options.layout, "3_place.def")
    print(f"check_floorplan: {options.level} from {placed}")
    design = read_def(placed)

    if "utilization" in groups:
        check_utilization(checker, options.level, options.layout, sizes, settings, None)
    if "pins" in groups:
        check_pins(checker, options.level, design, sizes)
    if "macros" in groups:
        check_macros(checker, design, settings, sizes, pin_x)
    if "chains" in groups:
        check_chains(checker, options.level, options.layout, design)
    if "layers" in groups:
        check_layers(checker, options.level, design, settings)

    print(f"check_floorplan: {options.level} {'FAIL' if checker.failures else 'PASS'} ({checker.failures} failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
