#!/usr/bin/env python3
"""Partition run against the top's stream"""

import argparse
import datetime
import hashlib
import json
import os
import re
import sys
import time
import tomllib

RTL_FOLDERS = ("rtl/", "designs/")
CONSTRAINT_FOLDERS = ("flow/sdc/",)
SHOWN_DIFFERENCES = 5


class Checker:
    def __init__(self):
        self.failed = []

    def judge(self, item, ok, text):
        print(f"levels-check: {item:<13} {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failed.append(item)

    def run(self, item, check, *arguments):
        """Run one item, where any exception fails it"""
        try:
            ok, text = check(*arguments)
        except Exception as error:
            ok, text = False, f"{type(error).__name__}: {error}"
        self.judge(item, ok, text)


def stamp(path):
    return datetime.datetime.fromtimestamp(os.stat(path).st_mtime).strftime("%Y-%m-%d %H:%M:%S")


def resolve(text, variables):
    """Expand $name from the configuration's [vars] until none is left"""
    for _ in range(10):
        expanded = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)
        if expanded == text:
            break
        text = expanded
    if "$" in text:
        raise ValueError(f"unknown variable in {text}")
    return text


def read_report(path):
    with open(path) as stream:
        return json.load(stream)


def check_report(report, path, block):
    problems = []
    if report["name"] != block or report["top"] != block:
        problems.append(f"names {report['name']} with top {report['top']}")
    if report["verdict"] != "PASS":
        problems.append(f"verdict {report['verdict']}")
    if not isinstance(report["release"], bool):
        problems.append(f"release is {report['release']!r}")
    if report["not_run"] != []:
        problems.append(f"not run: {report['not_run']}")
    summary = f"{block}, verdict {report['verdict']}, release {str(report['release']).lower()}, " \
              f"{len(report['not_run'])} checks not run, {path}"
    if problems:
        return False, "; ".join(problems) + f" ({path})"
    return True, summary


def check_configuration(config, build, block, report, gds):
    """The top's configuration must name this report and stream for the block"""
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    variables = {name: str(value) for name, value in settings.get("vars", {}).items()}
    variables["build"] = build
    macros = [macro for macro in settings["macro"] if macro.get("name") == block]
    if len(macros) != 1:
        return False, f"{config} has {len(macros)} [[macro]] tables for {block}"
    problems = []
    for key, given in (("report", report), ("gds", gds)):
        named = resolve(macros[0][key], variables)
        if os.path.realpath(named) != os.path.realpath(given):
            problems.append(f"[[macro]] {key} is {named}, not {given}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{config} [[macro]] {block} names this report and stream"


def check_age(report, gds, definition):
    report_time = os.stat(report).st_mtime
    older = [path for path in (gds, definition) if os.stat(path).st_mtime >= report_time]
    text = f"report {stamp(report)}, stream {stamp(gds)}, DEF {stamp(definition)}"
    if older:
        return False, f"{' and '.join(older)} written after the report ({text})"
    return True, text


def check_sources(report, port_config):
    inputs = report["inputs"]
    if not isinstance(inputs, dict) or not inputs:
        return False, f"the report's inputs are {inputs!r}"

    # Sort the report's inputs
    rtl = sorted(path for path in inputs if path.startswith(RTL_FOLDERS))
    constraints = sorted(path for path in inputs if path.startswith(CONSTRAINT_FOLDERS))
    others = sorted(set(inputs) - set(rtl) - set(constraints))
    problems = []
    if not rtl or not constraints:
        problems.append(f"the report hashes {len(rtl)} RTL and {len(constraints)} constraint files")

    # Files that the partition's configuration names must have been judged
    with open(port_config, "rb") as stream:
        settings = tomllib.load(stream)
    named = [settings["design"]] + [sdc for mode in settings["mode"] for sdc in mode["sdc"]]
    unjudged = [path for path in named if path not in inputs]
    if unjudged:
        problems.append(f"not in the report: {' '.join(unjudged)}")

    # Compare each with the working tree
    changed = []
    for path in rtl + constraints:
        try:
            with open(path, "rb") as stream:
                digest = hashlib.sha256(stream.read()).hexdigest()
        except OSError:
            digest = "missing"
        if digest != inputs[path]:
            changed.append(path if digest != "missing" else f"{path} (missing)")
    if changed:
        problems.append(f"changed since the run: {' '.join(changed)}")

    folders = sorted({path.split("/")[0] + "/" for path in others})
    ignored = f", {len(others)} other files not compared ({' '.join(folders)})" if others else ""
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(rtl)} RTL and {len(constraints)} constraint files as the run hashed them{ignored}"


def read_stream(db, path):
    started = time.time()
    print(f"levels-check: reading {path}")
    layout = db.Layout()
    layout.read(path)
    print(f"levels-check: read in {time.time() - started:.1f} s")
    return layout


def drop_unused_layers(layout, cell):
    """Delete the layers that hold nothing in the cell's tree"""
    tree = [cell.cell_index()] + list(cell.called_cells())
    for layer in list(layout.layer_indexes()):
        if all(layout.cell(index).shapes(layer).is_empty() for index in tree):
            layout.delete_layer(layer)


def check_layout(port_gds, top_gds, block, top_name, placements):
    import klayout.db as db

    started = time.time()
    port_layout = read_stream(db, port_gds)
    top_layout = read_stream(db, top_gds)

    # Find the block in both streams
    own = port_layout.cell(block)
    if own is None or own.is_empty():
        return False, f"{port_gds} holds no layout of {block}"
    top = top_layout.cell(top_name)
    if top is None:
        return False, f"{top_gds} has no cell {top_name}"
    merged = top_layout.cell(block)
    if merged is None:
        return False, f"{top_gds} has no cell {block}"
    count = sum(1 for instance in top.each_inst() if instance.cell_index == merged.cell_index())
    if count != placements:
        return False, f"{top_name} places {block} {count} times, not {placements}"

    # Compare the two trees, layer by layer and instance by instance
    # LayoutDiff fails on a layer that only one side has, even where the block's
    # tree has no shape on it, so such empty layers are deleted from both first.
    # A callback that raises only gives a warning, so a difference without a named
    # shape still fails.
    drop_unused_layers(port_layout, own)
    drop_unused_layers(top_layout, merged)
    differences = []
    where = {"cell": block, "layer": ""}
    diff = db.LayoutDiff()

    def note(text):
        differences.append(f"{where['cell']} {where['layer']} {text}".replace("  ", " "))

    def on_begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name if cell_a else cell_b.name
        where["layer"] = ""

    def on_begin_layer(info, index_a, index_b):
        where["layer"] = info.to_s()

    def only(side, kind):
        return lambda shape, property_id: note(f"{kind} {microns(shape)} only in {side}")

    def microns(shape):
        return shape.to_dtype(port_layout.dbu) if hasattr(shape, "to_dtype") else shape

    diff.on_begin_cell = on_begin_cell
    diff.on_begin_layer = on_begin_layer
    diff.on_dbu_differs = lambda a, b: note(f"database unit {a} against {b}")
    diff.on_bbox_differs = lambda a, b: note(f"box {microns(a)} against {microns(b)}")
    diff.on_per_layer_bbox_differs = lambda a, b: note(f"box on the layer {microns(a)} against {microns(b)}")
    diff.on_cell_in_a_only = lambda cell: note(f"cell {cell.name} only in the partition's stream")
    diff.on_cell_in_b_only = lambda cell: note(f"cell {cell.name} only in the top's stream")
    diff.on_layer_in_a_only = lambda info: note(f"layer {info} only in the partition's stream")
    diff.on_layer_in_b_only = lambda info: note(f"layer {info} only in the top's stream")
    for kind in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        setattr(diff, f"on_{kind}_in_a_only", only("the partition's stream", kind))
        setattr(diff, f"on_{kind}_in_b_only", only("the top's stream", kind))
    diff.on_instance_in_a_only = lambda instance, property_id: note(
        f"instance of {port_layout.cell(instance.cell_index).name} at {instance.trans} only in the partition's stream")
    diff.on_instance_in_b_only = lambda instance, property_id: note(
        f"instance of {top_layout.cell(instance.cell_index).name} at {instance.trans} only in the top's stream")
    same = diff.compare(own, merged, db.LayoutDiff.Verbose, 0)

    shapes = sum(own.shapes(layer).size() for layer in port_layout.layer_indexes())
    summary = f"{own.child_instances()} instances, {shapes} shapes of its own, {len(list(own.called_cells()))} cells, " \
              f"box {own.dbbox()}, placed {count} times, {time.time() - started:.0f} s"
    if same and not differences:
        return True, f"{block} in {top_name}'s stream equals its own: {summary}"
    if not differences:
        differences.append("the trees differ, and the comparison named no shape")
    shown = "; ".join(differences[:SHOWN_DIFFERENCES])
    more = f" and {len(differences) - SHOWN_DIFFERENCES} more" if len(differences) > SHOWN_DIFFERENCES else ""
    return False, f"{len(differences)} difference{'s' if len(differences) > 1 else ''}: {shown}{more}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--port-gds", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--block", default="csa_port")
    parser.add_argument("--top", default="csa_top")
    parser.add_argument("--placements", type=int, default=8)
    parser.add_argument("--config", default="signoff/csa_top.toml")
    parser.add_argument("--port-config", default="signoff/csa_port.toml")
    options = parser.parse_args()

    checker = Checker()
    try:
        report = read_report(options.report)
    except (OSError, ValueError) as error:
        report = None
        checker.judge("report", False, f"{type(error).__name__}: {error}")
    if report is not None:
        checker.run("report", check_report, report, options.report, options.block)
    checker.run("configuration", check_configuration, options.config, options.build, options.block,
                options.report, options.port_gds)
    checker.run("age", check_age, options.report, options.port_gds, options.port_def)
    checker.run("sources", check_sources, report, options.port_config)
    checker.run("layout", check_layout, options.port_gds, options.top_gds, options.block,
                options.top, options.placements)

    if checker.failed:
        print(f"levels-check: FAIL ({', '.join(checker.failed)})")
        sys.exit(1)
    print("levels-check: PASS")


if __name__ == "__main__":
    main()
