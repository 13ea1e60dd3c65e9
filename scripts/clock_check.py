#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from flat_check import is_pending, read_pending, read_sections

STATISTICS = re.compile(
    r"count (\d+)(?: min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) spread ([\d.]+))?$")
UNANNOTATED = re.compile(r"^unannotated (\S+) (\d+)$")


def parse_statistics(text):
    match = STATISTICS.fullmatch(text)
    if not match:
        return None
    count = int(match.group(1))
    if count == 0:
        return {"count": 0}
    low, mean, high, spread = (float(match.group(index)) for index in range(2, 6))
    return {"count": count, "min": low, "mean": mean, "max": high, "spread": spread}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top-estimate", default="")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    top, partitions = args.levels[0], args.levels[1:]
    faults = []
    lines_out = []

    for mode in args.modes:
        for corner in args.corners:
            report = Path(args.dir) / f"clock_{mode}_{corner}.rpt"
            if not report.is_file():
                faults.append(f"{report}: missing")
                continue
            try:
                sections = read_sections(report)
            except ValueError as error:
                faults.append(str(error))
                continue
            missing = [name for name in ("parasitics", "insertion", "ports", "clock_slew") if name not in sections]
            if missing:
                faults.append(f"{report}: no section {', '.join(missing)}")
                continue

            # ANNOTATION
            counts = {}
            for line in sections["parasitics"]:
                match = UNANNOTATED.match(line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
            for level in args.levels:
                if level not in counts:
                    faults.append(f"{report}: no annotation count for {level}")
                elif counts[level]:
                    faults.append(f"{report}: {counts[level]} nets of {level} have no parasitics")

            # INSERTION DELAY
            registers = {}
            for line in sections["insertion"]:
                words = line.split(maxsplit=2)
                if len(words) == 3 and words[0] == "registers":
                    registers[words[1]] = parse_statistics(words[2])
            for level in args.levels + ["all"]:
                figures = registers.get(level)
                if not figures or not figures["count"]:
                    faults.append(f"{report}: no register latency for {level}")
                    continue
                lines_out.append(
                    f"{mode:6} {corner:6} insertion {level:9} {figures['count']:6d} "
                    f"{figures['min']:8.1f} {figures['mean']:8.1f} {figures['max']:8.1f} {figures['spread']:7.1f}")

            # PORT REGISTERS
            # A partition pin with no clk register on either side means that
            # the walk through the netlist went wrong.
            groups = {}
            level_figures = {}
            for line in sections["ports"]:
                words = line.split(maxsplit=4)
                if words[0] == "group" and len(words) == 5:
                    groups[(words[1], words[2], words[3])] = parse_statistics(words[4])
                elif words[0] == "level":
                    words = line.split(maxsplit=2)
                    level_figures[words[1]] = parse_statistics(words[2])
                else:
                    faults.append(f"{report}: line not understood: {line}")
            for level in args.levels:
                figures = level_figures.get(level)
                if not figures or not figures["count"]:
                    faults.append(f"{report}: no port registers for {level}")
                    continue
                lines_out.append(
                    f"{mode:6} {corner:6} ports     {level:9} {figures['count']:6d} "
                    f"{figures['min']:8.1f} {figures['mean']:8.1f} {figures['max']:8.1f} {figures['spread']:7.1f}")
            largest = None
            for part in partitions:
                names = sorted({group for (level, _side, group) in groups if level == part})
                if not names:
                    faults.append(f"{report}: no port groups for {part}")
                for name in names:
                    inside = groups.get((part, "inside", name))
                    outside = groups.get((part, "outside", name))
                    if not inside or not outside or not inside["count"] or not outside["count"]:
                        faults.append(f"{report}: no registers on one side of {part} {name}")
                        continue
                    offset = outside["mean"] - inside["mean"]
                    lines_out.append(
                        f"{mode:6} {corner:6} edge      {part:9} {name:6} top {outside['mean']:8.1f} "
                        f"partition {inside['mean']:8.1f} offset {offset:6.1f}")
                    if largest is None or abs(offset) > abs(largest[0]):
                        largest = (offset, part, name)
            if largest:
                lines_out.append(
                    f"{mode:6} {corner:6} largest edge offset {largest[0]:.1f} ps at {largest[1]} {largest[2]}")

            # CLOCK PIN SLEW
            slew = sections["clock_slew"]
            if "no_clock_path_limit" in slew:
                lines_out.append(f"{mode:6} {corner:6} clock slew not measured: no set_max_transition -clock_path "
                                 "in the constraints of any level")
                continue
            summary = [line for line in slew if line.startswith("pins ")]
            if len(summary) != 1:
                faults.append(f"{report}: clock slew has no pin count")
                continue
            words = summary[0].split()
            over = int(words[3])
            lines_out.append(f"{mode:6} {corner:6} clock slew: {summary[0]}")
            key = f"clock_report/slew/{mode}/{corner}"
            if over and not is_pending(key, pending):
                faults.append(f"{key}: {over} clock tree pins over the limit, not in signoff/pending")

    print(f"{'mode':6} {'corner':6} {'figure':9} {'level':9} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>7}")
    for line in lines_out:
        print(line)
    if args.top_estimate:
        print(f"note: the parasitics of {top} are global-route estimates, not an extraction")
    for fault in faults:
        print(f"FAIL {fault}")
    print("CLOCK REPORT " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
