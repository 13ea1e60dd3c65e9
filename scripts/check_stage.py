#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUMMARY_KEYS = ("setup_wns", "setup_tns", "hold_wns", "slvt_share")


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in SUMMARY_KEYS:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    missing = [key for key in SUMMARY_KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def count_markers(path):
    # The router writes one 'violation type' line per marker and nothing
    # at all when the layout is clean.
    text = path.read_text()
    markers = len(re.findall(r"^\s*violation type", text, re.M))
    if text.strip() and markers == 0:
        raise ValueError(f"{path}: text but no marker read")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.build) / args.level / "reports"
    pending = pending_keys(Path(args.pending))
    failed = False

    def judge(item, value, good, text):
        nonlocal failed
        key = f"flow/{args.level}/{args.stage}/{item}"
        if good:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{verdict:5} {key:40} {text}")

    try:
        summary = read_summary(reports / f"{args.stage}_summary.rpt")
        markers = None
        if args.stage in ("route", "final"):
            markers = count_markers(reports / f"{args.stage}_drc.rpt")
    except (OSError, ValueError) as error:
        print(f"FAIL  flow/{args.level}/{args.stage}: {error}")
        return 1

    judge("setup", summary["setup_wns"], summary["setup_wns"] >= 0,
          f"worst setup slack {summary['setup_wns']:+.1f} ps, total {summary['setup_tns']:.1f} ps")
    judge("hold", summary["hold_wns"], summary["hold_wns"] >= 0,
          f"worst hold slack {summary['hold_wns']:+.1f} ps")
    judge("slvt", summary["slvt_share"], summary["slvt_share"] <= 0.28,
          f"SLVT share {100 * summary['slvt_share']:.1f}% (at most 28%)")
    if markers is not None:
        judge("drc", markers, markers == 0, f"{markers} router markers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
