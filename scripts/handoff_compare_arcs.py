#!/usr/bin/env python3
"""Port arcs of a timing model against flat timing"""

import argparse
import re
import sys

# An arc passes within a fixed and a relative part of the flat value
ABSOLUTE_PS = 5.0
RELATIVE = 0.02


def fail(message):
    print("arcs: FAIL " + message)
    sys.exit(1)


def read_model(path):
    """Model arcs by (kind, port, check, edge, clock) at zero slew and no outside load."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Collect the templates, whose transition axes must start at zero
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        variables = re.findall(r'variable_\d+\s*:\s*(\w+)', body)
        indexes = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_\d+\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indexes))

    # A combinational arc from a clock pin is a forwarded clock's delay
    clocks = set(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true', text))

    arcs = {}
    pin = None
    group = None
    depth = 0
    group_depth = None
    lines = iter(text.splitlines())
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            group = {"tables": {}}
            group_depth = depth
        elif group is not None:
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            if match:
                group["clock"] = match.group(1)
            match = re.match(r'timing_type\s*:\s*(\w+)', stripped)
            if match:
                group["type"] = match.group(1)
            if stripped.startswith("sdf_cond"):
                group["early"] = True
            match = re.match(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)', stripped)
            if match:
                table, template = match.groups()
                for variable, index in templates.get(template, []):
                    if variable.endswith("transition") and index[0] != 0.0:
                        fail(f"{pin}: template {template} starts {variable} at {index[0]}, not at zero")
                values = stripped
                while "values" not in values or ")" not in values.split("values", 1)[1]:
                    values += next(lines).strip()
                first = re.search(r'values\(\s*"\s*([-0-9.eE+]+)', values)
                if not first:
                    fail(f"{pin}: table {table} not understood")
                group["tables"][table] = float(first.group(1))
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            store(arcs, pin, group, clocks)
            group = None
    return arcs


def store(arcs, pin, group, clocks):
    kind = group.get("type")
    clock = group.get("clock")
    if kind in ("setup_rising", "hold_rising"):
        check = kind.split("_")[0]
        for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
            if table in group["tables"]:
                key = ("input", pin, check, edge, clock)
                arcs[key] = max(arcs.get(key, -1e30), group["tables"][table])
    elif kind == "rising_edge" or (kind == "combinational" and clock in clocks):
        side = "early" if group.get("early") else "late"
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            if table in group["tables"]:
                key = ("output", pin, side, edge, clock)
                value = group["tables"][table]
                if side == "late":
                    arcs[key] = max(arcs.get(key, -1e30), value)
                else:
                    arcs[key] = min(arcs.get(key, 1e30), value)
    elif kind is not None and kind not in ("min_pulse_width", "minimum_period",
                                           "min_clock_tree_path", "max_clock_tree_path"):
        fail(f"{pin}: timing type {kind} is not compared")


def read_flat(path):
    arcs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("input", "output"):
            fail(f"{path}:{number}: line not understood: {line}")
        arcs[tuple(fields[:5])] = float(fields[5])
    if not arcs:
        fail(f"{path} holds no arc")
    return arcs


def read_derates(path):
    """The SDC's design-wide cell and net derates, which must agree per side."""
    derates = {}
    for line in open(path):
        match = re.match(r'\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$', line)
        if match:
            side, kind, value = match.groups()
            derates.setdefault(side, {})[kind] = float(value)
    for side in ("early", "late"):
        values = set(derates.get(side, {}).values())
        if len(derates.get(side, {})) != 2 or len(values) != 1:
            fail(f"{path}: no single {side} derate for cells and nets: {derates.get(side)}")
        derates[side] = values.pop()
    return derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    print(f"arcs: {options.label}: reading {options.model}")
    model = read_model(options.model)
    flat = read_flat(options.flat)
    derates = read_derates(options.sdc)
    print(f"arcs: {options.label}: {len(model)} model arcs, {len(flat)} flat arcs")

    # Scale the model's clock-to-output delays by the mode's OCV derate
    # The model keeps them underated, while its checks already hold the derate,
    # as they would once the integrator applies the same derate to the model.
    for key in model:
        if key[0] == "output":
            model[key] *= derates[key[2]]

    rows = []
    misses = []
    for key in sorted(set(model) | set(flat)):
        if key not in model:
            misses.append("missing in the model: " + " ".join(key))
            continue
        if key not in flat:
            misses.append("missing in flat timing: " + " ".join(key))
            continue
        difference = model[key] - flat[key]
        limit = ABSOLUTE_PS + RELATIVE * abs(flat[key])
        rows.append((abs(difference) - limit, difference, limit, key))

    failures = [row for row in rows if row[0] > 0]
    rows.sort(key=lambda row: abs(row[1]), reverse=True)
    lines = [f"Port arcs of the model against flat timing, {options.label}",
             f"tolerance {ABSOLUTE_PS:.0f} ps + {RELATIVE * 100:.0f}% of the flat value; "
             f"clock-to-output scaled by {derates['late']} late and {derates['early']} early",
             "",
             f"{'kind':6} {'port':28} {'check':6} {'edge':5} {'clock':9} {'model':>9} {'flat':>9} {'diff':>8} {'limit':>7}  result"]
    for group in ("input", "output"):
        for check in (("setup", "hold") if group == "input" else ("late", "early")):
            chosen = [row for row in rows if row[3][0] == group and row[3][2] == check]
            if not chosen:
                misses.append(f"no {group} {check} arc was compared")
                continue
            for slack, difference, limit, key in chosen[:3]:
                result = "FAIL" if slack > 0 else "pass"
                lines.append(f"{key[0]:6} {key[1]:28} {key[2]:6} {key[3]:5} {key[4]:9} {model[key]:9.1f} "
                             f"{flat[key]:9.1f} {difference:8.1f} {limit:7.1f}  {result}")
    lines.append("")
    for slack, difference, limit, key in sorted(failures, reverse=True)[:20]:
        lines.append(f"FAIL {' '.join(key)}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps, "
                     f"difference {difference:.1f} ps over {limit:.1f} ps")
    for miss in misses[:20]:
        lines.append("FAIL " + miss)
    worst = rows[0] if rows else None
    verdict = "PASS" if not failures and not misses else "FAIL"
    summary = (f"arcs: {options.label}: {verdict}, {len(rows)} arcs compared, {len(failures)} outside tolerance, "
               f"{len(misses)} missing")
    if worst:
        summary += f", worst difference {worst[1]:.1f} ps ({' '.join(worst[3])})"
    lines.append(summary)
    with open(options.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
