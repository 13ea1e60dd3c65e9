#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decaps come in one flavour or carry no logic, and macros and
# partitions have no flavour, so none of them count either way.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_netlist(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with defread._open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("design", help="a structural Verilog netlist or a DEF")
    parser.add_argument("--targets", default=os.path.join(ROOT, "flow", "targets.toml"))
    args = parser.parse_args()

    try:
        with open(args.targets, "rb") as handle:
            limit = tomllib.load(handle)["vt"]["max_share"]
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = [c["master"] for c in defread.Def(args.design).components.values()]
        else:
            masters = masters_of_netlist(args.design)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {args.level} SLVT share: cannot read: {error}")
        return 1

    flavours = collections.Counter()
    physical = 0
    other = 0
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL  {args.level} SLVT share: no kit cells in {args.design}")
        return 1
    share = flavours["SL"] / cells
    ok = share <= limit
    print(f"{'PASS' if ok else 'FAIL'}  {args.level} SLVT share {100 * share:.1f}% (at most {100 * limit:.0f}%): "
          f"{flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT of {cells} logic cells; "
          f"not counted: {physical} tap, fill and decap cells, {other} macros and partitions ({args.design})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
