#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="scan flop whose SI is tied low (default: the middle one in the file)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # scan flops with their connection lists
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
    chained = [m for m in flops if re.search(r"\.SI\((?!1'b)[^)]+\)", m.group(2))]
    if not chained:
        print(f"{args.netlist}: no scan flop with a connected SI")
        return 1
    if args.instance:
        chosen = [m for m in chained if m.group(1).lstrip("\\") == args.instance]
        if not chosen:
            print(f"{args.netlist}: no scan flop {args.instance}")
            return 1
        flop = chosen[0]
    else:
        flop = chained[len(chained) // 2]

    cut = re.sub(r"\.SI\([^)]+\)", ".SI(1'b0)", flop.group(0))
    with open(args.output, "w") as handle:
        handle.write(text[:flop.start()] + cut + text[flop.end():])
    print(f"tied SI of {flop.group(1).lstrip(chr(92))} low in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
