#!/usr/bin/env python3
import argparse
import re
import sys


def component(text, name):
    match = re.search(rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)", text, re.M)
    if not match:
        raise ValueError(f"no placed component {name}")
    return match


def move(text, name, dx=0, dy=0, x=None, y=None, orient=None):
    match = component(text, name)
    new_x = int(match.group(2)) + dx if x is None else x
    new_y = int(match.group(3)) + dy if y is None else y
    line = f"{match.group(1)}{new_x} {new_y}{match.group(4)}{orient or match.group(5)}"
    return text[:match.start()] + line + text[match.end():]


def pin(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;", text, re.M | re.S)
    if not match:
        raise ValueError(f"no pin {name}")
    return match


def move_pin(text, name, x=None, y=None):
    match = pin(text, name)
    block = match.group(0)
    placed = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block)
    new_x = placed.group(1) if x is None else x
    new_y = placed.group(2) if y is None else y
    block = block[:placed.start()] + f"PLACED ( {new_x} {new_y} )" + block[placed.end():]
    return text[:match.start()] + block + text[match.end():]


def die_area(text, width=None, height=None):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = match.groups()
    x1 = str(int(x0) + width) if width else x1
    y1 = str(int(y0) + height) if height else y1
    return text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} )" + text[match.end():]


def first_macro(text, master):
    return re.search(rf"^\s*- (\S+) {master} ", text, re.M).group(1)


def first_cell(text):
    return re.search(r"^\s*- (\S+) (?!TAPCELL)\w+_ASAP7_75t_\w+ \+ PLACED", text, re.M).group(1)


def drop_member(text, pin_name):
    """Take one instance's pin off its net, the middle one of that kind in the NETS section."""
    nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    members = list(re.finditer(rf"\( (\S+) {pin_name} \) ", nets.group(0)))
    if not members:
        raise ValueError(f"no {pin_name} pin on any net")
    chosen = members[len(members) // 2]
    start = nets.start() + chosen.start()
    return text[:start] + text[start + len(chosen.group(0)):]


# MUTATIONS
# Each one breaks one floorplan or scan target of a placed partition (bank) or top.
MUTATIONS = {
    "die-height": lambda t: die_area(t, height=150000),
    "macro-outside": lambda t: move(t, first_macro(t, "ram_1r1w_128x64"), x=-5000),
    "macro-flip": lambda t: move(t, "u_ram1.u_macro", orient="FN"),
    "macro-off-track": lambda t: move(t, "u_ram16.u_macro", dy=10),
    "cell-in-halo": lambda t: move(t, first_cell(t), x=int(component(t, "u_ram16.u_macro").group(2)) - 1000,
                                   y=int(component(t, "u_ram16.u_macro").group(3)) + 270),
    "key-pin-south": lambda t: move_pin(t, "key_data[0]", y=42),
    "pin-above-layer": lambda t: t.replace(pin(t, "key_valid").group(0),
                                           re.sub(r"LAYER M\d", "LAYER M7", pin(t, "key_valid").group(0))),
    "plain-flop": lambda t: re.sub(r" SDFHx1_ASAP7_75t_(\w+) ", r" DFFHQNx1_ASAP7_75t_\1 ", t, count=1),
    "chain-cut": lambda t: drop_member(t, "SI"),
    "scan-enable-cut": lambda t: drop_member(t, "SE"),
    "no-cells": lambda t: re.sub(r"^\s*- \S+ (?!TAPCELL)\w+_ASAP7_75t_\w+ .*?;\n", "", t, flags=re.M),
    "top-too-long": lambda t: die_area(t, width=1300000),
    "top-wide-channel": lambda t: move(t, "u_rstore", dx=5000),
    "top-clk-east": lambda t: move_pin(t, "clk", x=800004),
    "top-clk-past-edge": lambda t: move_pin(t, "clk", y=166000),
    "top-result-east": lambda t: move_pin(t, "res_valid", x=900036),
    "top-ring-north": lambda t: move_pin(t, "ring_in_valid", x=5004, y=165958),
    "top-scan-gate-off": lambda t: t.replace(" ( gate13 B )", "").replace(
        "END NETS", "    - rst_n ( PIN rst_n ) ( gate13 B ) + USE SIGNAL ;\nEND NETS"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    mutated = MUTATIONS[args.mutation](text)
    if mutated == text:
        print(f"{args.mutation}: nothing changed in {args.source}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
