#!/usr/bin/env python3
"""Bad copies of the hand-off views for the check's case"""

import argparse
import re
import sys


def fail(message):
    print("case: FAIL " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--edits", required=True)
parser.add_argument("--lib-in", required=True)
parser.add_argument("--lib-out", required=True)
parser.add_argument("--lef-in", required=True)
parser.add_argument("--lef-out", required=True)
options = parser.parse_args()

lib = open(options.lib_in).read()
lef = open(options.lef_in).read()
for line in open(options.edits):
    fields = line.split()
    if not fields:
        continue

    # Shift every value of one arc of a pin
    if fields[0] == "arc":
        name, kind, shift = fields[1], fields[2], float(fields[3])
        start = lib.find(f'pin("{name}")')
        group = lib.find(f"timing_type : {kind};", start)
        end = lib.find("\n      }\n", group)
        if start < 0 or group < 0 or lib.find("\n    pin(", start + 1) < group:
            fail(f"no {kind} arc on {name}")
        values = re.sub(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?',
                        lambda match: f"{float(match.group(0)) + shift:g}",
                        lib[group:end].split("values", 1)[1])
        lib = lib[:group] + lib[group:end].split("values", 1)[0] + "values" + values + lib[end:]
        print(f"case: {kind} of {name} shifted by {shift:g} ps")

    # Move a pin's shapes
    elif fields[0] == "pin":
        name, dx, dy = fields[1], float(fields[2]), float(fields[3])
        start = lef.find(f"  PIN {name}\n")
        end = lef.find(f"  END {name}\n", start)
        if start < 0 or end < 0:
            fail(f"no pin {name}")
        def move(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            return f"RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;"
        body = re.sub(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', move, lef[start:end])
        lef = lef[:start] + body + lef[end:]
        print(f"case: pin {name} moved by {dx:g} {dy:g} um")

    # Give one layer's obstruction the whole box again, hiding the notch
    elif fields[0] == "obstruction":
        layer = fields[1]
        size = re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', lef)
        obstruction = lef.rfind("\n  OBS\n")
        pattern = re.compile(r'(LAYER ' + re.escape(layer) + r' ;\n\s*)POLYGON[^;]*;')
        body, count = pattern.subn(lambda match: f"{match.group(1)}RECT  0 0 {size.group(1)} {size.group(2)} ;",
                                   lef[obstruction:])
        if count != 1:
            fail(f"no obstruction polygon on {layer}")
        lef = lef[:obstruction] + body
        print(f"case: obstruction on {layer} covers the notch")

    else:
        fail("edit not understood: " + line.strip())

open(options.lib_out, "w").write(lib)
open(options.lef_out, "w").write(lef)
