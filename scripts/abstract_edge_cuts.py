#!/usr/bin/env python3
"""Add a partition's own via cuts near its outline to its abstract as obstructions.

The abstract writes metal within a band of the outline but no cut shapes,
so the top's router can drop a via next to one of the partition's own vias
on a pin and break the cut spacing rules. Every cut of the routed DEF that
lies within the band is written into the abstract's OBS on its cut layer.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
DIEAREA = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def read_outline(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            if UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            match = DIEAREA.match(line)
            if match:
                if units is None:
                    raise ValueError("DIEAREA comes before UNITS")
                return units, tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_file}: no rectangular DIEAREA")


def edge_cuts(def_file, platform, band_um):
    """Cut rectangles by layer, in microns, within band_um of the outline."""
    units, die = read_outline(def_file)

    # Only via definitions matter here, so the cells stay dummy macros.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{def_file}: {len(top)} top cells")
    top = top[0]

    scale = layout.dbu * units
    if abs(scale - 1.0) > 1e-9:
        raise ValueError(f"layout unit {layout.dbu} um does not match the DEF's {units} per um")
    outline = db.Region(db.Box(*die))
    inner = outline.sized(-int(round(band_um * units)))
    cuts = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name not in CUT_LAYERS:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        near = shapes - shapes.inside(inner)
        outside = near - near.inside(outline)
        if not outside.is_empty():
            raise ValueError(f"{name}: {outside.count()} cuts cross the outline")
        boxes = []
        for polygon in near.each():
            box = polygon.bbox()
            if polygon.num_points() != 4 or db.Polygon(box) != polygon:
                raise ValueError(f"{name}: cut at {box} is not a rectangle")
            boxes.append(tuple(value / units for value in (box.left, box.bottom, box.right, box.top)))
        cuts[name] = sorted(boxes)
    return cuts


def strip_cuts(lines):
    """The LEF's lines without cut layers in its OBS section, from an earlier pass."""
    kept = []
    in_obs = False
    in_cut = False
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            in_cut = False
        elif in_obs and words[:1] == ["LAYER"]:
            in_cut = words[1] in CUT_LAYERS
            if in_cut:
                continue
        elif in_cut:
            continue
        kept.append(line)
    return kept


def insert_obstructions(lines, cuts):
    """The LEF's lines with the cut rectangles added at the end of its OBS section."""
    lines = strip_cuts(lines)
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            indent = line[: len(line) - len(line.lstrip())]
            added = []
            for layer in CUT_LAYERS:
                if not cuts.get(layer):
                    continue
                added.append(f"{indent}  LAYER {layer} ;\n")
                for box in cuts[layer]:
                    added.append(f"{indent}   RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
            return lines[:number] + added + lines[number:]
    raise ValueError("the abstract has no OBS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF to read")
    parser.add_argument("def_file", metavar="def", help="the partition's routed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--band", type=float, default=1.0, help="band inside the outline, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.readlines()
    try:
        cuts = edge_cuts(args.def_file, args.platform, args.band)
        lines = insert_obstructions(lines, cuts)
    except ValueError as error:
        print(f"error: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    counts = ", ".join(f"{layer} {len(cuts.get(layer, []))}" for layer in CUT_LAYERS)
    print(f"{args.out}: cuts within {args.band} um of the outline: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
