#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
WORST = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)$")
TOTAL = re.compile(r"^tns (max|min) (-?\d+(?:\.\d+)?)$")
UNANNOTATED = re.compile(r"^unannotated (\S+) (\d+)$")


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            keys.append(key)
    return keys


def is_pending(key, pending):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)


def read_sections(path):
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("### SECTION "):
            name = line[len("### SECTION "):]
            sections[name] = []
        elif line.startswith("### END "):
            if name != line[len("### END "):]:
                raise ValueError(f"{path}: section {name} ends as {line}")
            name = None
        elif name is not None:
            sections[name].append(line)
    if name is not None:
        raise ValueError(f"{path}: section {name} has no end")
    return sections


def worst_path_slack(lines):
    slacks = [float(match.group(1)) for match in map(SLACK.match, lines) if match]
    return min(slacks) if slacks else None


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
    rows = []

    for mode in args.modes:
        for corner in args.corners:
            report = Path(args.dir) / f"timing_{mode}_{corner}.rpt"
            if not report.is_file():
                faults.append(f"{report}: missing")
                continue
            try:
                sections = read_sections(report)
            except ValueError as error:
                faults.append(str(error))
                continue

            # ANNOTATION
            counts = {}
            for line in sections.get("parasitics", []):
                match = UNANNOTATED.match(line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
            for level in args.levels:
                if level not in counts:
                    faults.append(f"{report}: no annotation count for {level}")
                elif counts[level]:
                    faults.append(f"{report}: {counts[level]} nets of {level} have no parasitics")

            # WHOLE DESIGN
            for check, side in (("setup", "max"), ("hold", "min")):
                lines = sections.get(check)
                if lines is None:
                    faults.append(f"{report}: no {check} section")
                    continue
                worst = [float(m.group(2)) for m in map(WORST.match, lines) if m and m.group(1) == side]
                total = [float(m.group(2)) for m in map(TOTAL.match, lines) if m and m.group(1) == side]
                if len(worst) != 1 or len(total) != 1:
                    faults.append(f"{report}: {check} has no worst or total slack")
                    continue
                rows.append((mode, corner, check, "design", worst[0], total[0]))
                key = f"flat_timing/{check}/{mode}/{corner}"
                if worst[0] < 0 and not is_pending(key, pending):
                    faults.append(f"{key}: worst slack {worst[0]:.1f} ps is not in signoff/pending")

            # EDGES AND LEVELS
            # Every partition has paths on both sides in both modes, so an
            # empty section means that the report went wrong.
            scopes = [f"{part} {direction}" for part in partitions for direction in ("input", "output")]
            scopes += [f"{level} within" for level in args.levels]
            for scope in scopes:
                for check in ("setup", "hold"):
                    lines = sections.get(f"{check} {scope}")
                    if lines is None:
                        faults.append(f"{report}: no section {check} {scope}")
                        continue
                    worst = worst_path_slack(lines)
                    if worst is None:
                        faults.append(f"{report}: no path in {check} {scope}")
                        continue
                    rows.append((mode, corner, check, scope, worst, None))

    print(f"{'mode':6} {'corner':6} {'check':6} {'scope':18} {'worst':>9} {'total':>11}")
    for mode, corner, check, scope, worst, total in rows:
        total_text = f"{total:11.1f}" if total is not None else ""
        print(f"{mode:6} {corner:6} {check:6} {scope:18} {worst:9.1f} {total_text}")
    if args.top_estimate:
        print(f"note: the parasitics of {top} are global-route estimates, not an extraction")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FLAT TIMING " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
