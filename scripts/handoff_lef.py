#!/usr/bin/env python3
"""Notched outline in the top's abstract"""

import argparse
import re
import sys


def fail(message):
    print("lef: FAIL " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def-file", required=True)
parser.add_argument("--lef-in", required=True)
parser.add_argument("--lef-out", required=True)
options = parser.parse_args()

# Read the die outline from the routed DEF
units = None
outline = None
with open(options.def_file) as stream:
    for line in stream:
        match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = int(match.group(1))
        if line.startswith("DIEAREA"):
            points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            outline = [(int(x), int(y)) for x, y in points]
            break
if not units or not outline:
    fail(f"no units or die area in {options.def_file}")
if len(outline) == 2:
    fail("the die area is a rectangle, so there is no notch to state")
xs = [x for x, y in outline]
ys = [y for x, y in outline]
width = (max(xs) - min(xs)) / units
height = (max(ys) - min(ys)) / units
polygon = " ".join(f"{x / units:g} {y / units:g}" for x, y in outline)
print(f"lef: die outline has {len(outline)} corners in a {width:g} x {height:g} um box")

# Replace each obstruction that covers the whole box by the outline itself
# LEF gives a macro only a rectangular SIZE, and the kit has no OVERLAP layer,
# so the notch is stated by the obstructions' polygons alone. The notch stays
# free for the block that sits in it.
text = open(options.lef_in).read()
size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', text, re.M)
if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    fail(f"the abstract's SIZE does not match the {width:g} x {height:g} um die")
obstruction = text.rfind("\n  OBS\n")
end = text.find("\n  END\n", obstruction)
if obstruction < 0 or end < 0:
    fail("no obstructions in the abstract")
whole = re.compile(r'^(\s*)RECT\s+0\s+0\s+' + re.escape(size.group(1)) + r'\s+' + re.escape(size.group(2)) + r'\s*;$', re.M)
body, count = whole.subn(lambda match: f"{match.group(1)}POLYGON {polygon} ;", text[obstruction:end])
if count == 0:
    fail("no obstruction covers the whole box, so the notch was not stated")
with open(options.lef_out, "w") as stream:
    stream.write(text[:obstruction] + body + text[end:])
print(f"lef: {count} obstruction layers follow the notched outline, written to {options.lef_out}")
