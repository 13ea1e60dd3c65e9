#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^FILLER")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)


class ReportError(Exception):
    pass


def components(path):
    """Instance -> (master, x, y, orientation), fill left out."""
    placed = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", line)
            if match is None:
                continue
            name, master, rest = match.groups()
            if FILL.match(master):
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place is None:
                raise ReportError(f"{path}: no place for {name}")
            placed[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if not placed:
        raise ReportError(f"{path}: no component read")
    return placed


def loop_slacks(path):
    """Slack to the grant register (the first path) and the worst of all."""
    slacks = [float(value) for value, _ in SLACK.findall(Path(path).read_text())]
    if not slacks:
        raise ReportError(f"{path}: no slack read")
    return slacks[0], min(slacks)


def summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    for key in ("setup_wns", "hold_wns"):
        if key not in figures:
            raise ReportError(f"{path}: no {key}")
    return figures


def markers(path):
    text = Path(path).read_text()
    count = len(re.findall(r"^\s*violation type", text, re.M))
    if text.strip() and count == 0:
        raise ReportError(f"{path}: text but no marker read")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="build folder of the base bank")
    parser.add_argument("--eco", required=True, help="build folder of the ECO bank")
    parser.add_argument("--max-cells", type=int, required=True, help="cells added or resized")
    parser.add_argument("--max-moved-pct", type=float, required=True, help="share of base instances moved")
    args = parser.parse_args()
    base = Path(args.base)
    eco = Path(args.eco)

    try:
        before = components(base / "final.def")
        after = components(eco / "final.def")
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        kept = sorted(set(before) & set(after))
        resized = [n for n in kept if before[n][0] != after[n][0]]
        moved = [n for n in kept if before[n][1:] != after[n][1:]]
        base_loop = loop_slacks(base / "reports" / "loop_final.rpt")
        eco_loop = loop_slacks(eco / "reports" / "loop_final.rpt")
        base_timing = summary(base / "reports" / "final_summary.rpt")
        eco_timing = summary(eco / "reports" / "final_summary.rpt")
        eco_markers = markers(eco / "reports" / "final_drc.rpt")
    except (OSError, ReportError) as error:
        print(f"FAIL  ECO report: {error}")
        return 1

    moved_limit = int(len(before) * args.max_moved_pct / 100)
    changed = len(added) + len(resized)
    rows = [
        ("base instances, fill aside", f"{len(before)}", ""),
        ("cells added", f"{len(added)}", ""),
        ("cells resized", f"{len(resized)}", ""),
        ("added and resized", f"{changed}", f"at most {args.max_cells}"),
        ("cells removed", f"{len(removed)}", ""),
        ("cells moved", f"{len(moved)}", f"at most {moved_limit} ({args.max_moved_pct:g}%)"),
        ("insert loop slack, to the grant register (ps)", f"{base_loop[0]:+.1f} -> {eco_loop[0]:+.1f}", ""),
        ("insert loop slack, worst path (ps)", f"{base_loop[1]:+.1f} -> {eco_loop[1]:+.1f}", "at least 0"),
        ("worst setup slack (ps)", f"{base_timing['setup_wns']:+.1f} -> {eco_timing['setup_wns']:+.1f}", "at least 0"),
        ("worst hold slack (ps)", f"{base_timing['hold_wns']:+.1f} -> {eco_timing['hold_wns']:+.1f}", "at least 0"),
        ("router markers", f"{eco_markers}", "none"),
    ]
    for figure, value, limit in rows:
        print(f"{figure:48} {value:>20}  {limit}")
    for title, names in (("added", added), ("resized", resized), ("removed", removed), ("moved", moved)):
        print(f"\ncells {title}")
        for name in names:
            old = before.get(name, ("-",))[0]
            new = after.get(name, ("-",))[0]
            print(f"  {name:60} {old} -> {new}")

    failures = []
    if changed > args.max_cells:
        failures.append(f"{changed} cells added or resized")
    if len(moved) > moved_limit:
        failures.append(f"{len(moved)} cells moved")
    if eco_loop[1] < 0 or eco_timing["setup_wns"] < 0 or eco_timing["hold_wns"] < 0:
        failures.append("negative slack")
    if eco_markers:
        failures.append(f"{eco_markers} router markers")
    print()
    if failures:
        print(f"FAIL  ECO bank: {', '.join(failures)}")
        return 1
    print("PASS  ECO bank within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
