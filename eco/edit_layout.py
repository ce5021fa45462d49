#!/usr/bin/env python3
# ============================================================================
# edit_layout.py
# Copy of a GDS with one instance moved or one shape added
# ============================================================================

# $PYTHON_EXE eco/edit_layout.py INPUT.gds OUTPUT.gds EDIT
#   --move NAME DX DY            instance named NAME by its GDS property 1, in um
#   --add-box LAYER/DATATYPE X1 Y1 X2 Y2   box in the top cell, in um
#   --add-text LAYER/DATATYPE STRING X Y  text in the top cell, in um
#   --top NAME                   top cell, default clew_dms

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy of a GDS with one edit")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="clew_dms")
edit = parser.add_mutually_exclusive_group(required=True)
edit.add_argument("--move", nargs=3, metavar=("NAME", "DX", "DY"))
edit.add_argument("--add-box", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"))
edit.add_argument("--add-text", nargs=4, metavar=("LAYER", "STRING", "X", "Y"))
options = parser.parse_args()


def fail(message):
    print(f"edit_layout: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(options.input)
if not layout.has_cell(options.top):
    fail(f"{options.input} has no cell {options.top}")
top = layout.cell(options.top)

# Instance move
if options.move:
    name, dx, dy = options.move[0], float(options.move[1]), float(options.move[2])
    found = [instance for instance in top.each_inst()
             if instance.prop_id and instance.property(1) == name]
    if len(found) != 1:
        fail(f"{len(found)} instances named {name} in {options.top}")
    instance = found[0]
    before = instance.dcplx_trans
    instance.transform(db.DTrans(db.DVector(dx, dy)))
    print(f"edit_layout: {name} ({instance.cell.name}) moved from {before} to {instance.dcplx_trans}")


def shapes(name):
    layer, datatype = (int(number) for number in name.split("/"))
    return top.shapes(layout.layer(layer, datatype))


# Box or text
if options.add_box:
    box = db.DBox(*(float(value) for value in options.add_box[1:]))
    shapes(options.add_box[0]).insert(box)
    print(f"edit_layout: box {box} added on {options.add_box[0]} in {options.top}")
if options.add_text:
    text = db.DText(options.add_text[1], float(options.add_text[2]), float(options.add_text[3]))
    shapes(options.add_text[0]).insert(text)
    print(f"edit_layout: text {text} added on {options.add_text[0]} in {options.top}")

layout.write(options.output)
print(f"edit_layout: {options.output} written")
