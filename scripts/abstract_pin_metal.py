#!/usr/bin/env python3
"""Move a partition abstract's obstruction shapes that belong to a pin into that pin.

The abstract writes the metal that runs on from each pin into the block as
an obstruction without a net, so the end-of-line keep-out of every wire
that reaches the pin from outside meets it. A shape on a signal pin's layer
that overlaps or abuts that pin alone carries the pin's net and is written
as part of the pin instead.
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def touches(a, b):
    x_overlap = min(a[2], b[2]) - max(a[0], b[0])
    y_overlap = min(a[3], b[3]) - max(a[1], b[1])
    return x_overlap >= 0 and y_overlap >= 0 and (x_overlap > 0 or y_overlap > 0)


def parse(lines):
    """Signal pin rectangles by pin and the obstruction's rectangles, with line numbers."""
    pins = {}
    supplies = set()
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif RECT.match(line):
            box = tuple(float(value) for value in RECT.match(line).groups()[1:])
            if in_obs:
                obstructions.append((number, layer, box))
            elif pin is not None:
                pins.setdefault(pin, []).append((layer, box))
        elif words[0] == "POLYGON":
            raise ValueError(f"line {number + 1}: polygons are not read")
    for supply in supplies:
        pins.pop(supply, None)
    return pins, obstructions


def assign(pins, obstructions):
    """Obstruction line numbers by the one signal pin that each touches on its layer."""
    owner = {}
    for number, layer, box in obstructions:
        touched = [pin for pin, shapes in pins.items()
                   if any(layer == pin_layer and touches(box, pin_box) for pin_layer, pin_box in shapes)]
        if len(touched) == 1:
            owner[number] = touched[0]
    return owner


def rewrite(lines, obstructions, owner):
    moved = {}
    by_number = {number: (layer, box) for number, layer, box in obstructions}
    for number, pin in owner.items():
        moved.setdefault(pin, []).append(by_number[number])
    out = []
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if number in owner:
            continue
        if words and words[0] == "PIN":
            pin = words[1]
        out.append(line)
        if words and words[0] == "PORT" and pin in moved:
            for layer, box in moved.pop(pin):
                out.append(f"      LAYER {layer} ;\n")
                out.append("        RECT  %g %g %g %g ;\n" % box)
    if moved:
        raise ValueError(f"pins without a PORT: {', '.join(sorted(moved))}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        lines = handle.readlines()
    pins, obstructions = parse(lines)
    if not pins or not obstructions:
        sys.exit(f"{args.source}: no pins or no obstruction found")
    owner = assign(pins, obstructions)
    out = rewrite(lines, obstructions, owner)
    with open(args.target, "w") as handle:
        handle.writelines(out)
    print(f"{args.target}: {len(owner)} obstruction shapes moved into {len(set(owner.values()))} pins")


if __name__ == "__main__":
    main()
