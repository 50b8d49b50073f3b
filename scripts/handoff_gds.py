#!/usr/bin/env python3
"""Top stream with the partition merged in"""

import argparse
import shutil
import sys

import klayout.db as db


def fail(message):
    print("gds: FAIL " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--block-gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read the partition's own stream for reference
block_layout = db.Layout()
block_layout.read(options.block_gds)
block = block_layout.cell(options.block)
if block is None or block.is_empty():
    fail(f"{options.block_gds} has no layout for {options.block}")
print(f"gds: {options.block} in its own stream: box {block.dbbox()}")

# Check that the top's stream holds the partition with its geometry
layout = db.Layout()
layout.read(options.top_gds)
top = layout.cell(options.top)
if top is None:
    fail(f"no cell {options.top} in {options.top_gds}")
copy = layout.cell(options.block)
if copy is None:
    fail(f"no cell {options.block} in {options.top_gds}")
instances = sum(1 for instance in top.each_inst() if instance.cell_index == copy.cell_index())
print(f"gds: {instances} instances of {options.block} in {options.top}")
if instances == 0:
    fail(f"{options.top} places no {options.block}")

# Merge the partition's stream where the top holds only its outline
if copy.is_empty() or copy.child_instances() == 0:
    print(f"gds: {options.block} has no geometry in {options.top_gds}, merging {options.block_gds}")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(options.block_gds, merge)
    copy = layout.cell(options.block)
    merged = True
else:
    merged = False

# Compare the copy with the partition's own stream
if copy.dbbox() != block.dbbox():
    fail(f"{options.block} in the top has box {copy.dbbox()}, its own stream {block.dbbox()}")
if copy.child_instances() != block.child_instances():
    fail(f"{options.block} in the top has {copy.child_instances()} instances, its own stream {block.child_instances()}")
for index in block_layout.layer_indexes():
    info = block_layout.get_info(index)
    other = layout.find_layer(info.layer, info.datatype)
    count = block.shapes(index).size()
    if count and (other is None or copy.shapes(other).size() != count):
        fail(f"{options.block} in the top differs from its own stream on layer {info}")
print(f"gds: {options.block} in the top matches its own stream: {copy.child_instances()} instances, box {copy.dbbox()}")

if merged:
    layout.write(options.out)
else:
    shutil.copyfile(options.top_gds, options.out)
print(f"gds: wrote {options.out}")
