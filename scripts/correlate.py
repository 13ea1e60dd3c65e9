#!/usr/bin/env python3
"""Router against sign-off: setup slack at sign-off's worst endpoints.

endpoints: writes the N worst setup endpoints of a sign-off run's slow
           functional timing (timing/func/SS/sta.tsv), one pin a line.
compare:   reads the router's slack at those endpoints in ps (flow/grades/
           correlate.tcl, in the constraints' unit) and prints both with their difference, as a table
           for the run records. It fails when an endpoint is missing or
           unconstrained on either side, when a line cannot be read, or when
           a difference exceeds the limit.
"""
import argparse
import sys
from pathlib import Path


def signoff_slacks(run):
    path = Path(run) / "timing" / "func" / "SS" / "sta.tsv"
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 6:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        endpoint = fields[5]
        slack = float(fields[4])
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise ValueError(f"{path}: no setup slack")
    return slacks


def endpoints(args):
    slacks = signoff_slacks(args.run)
    worst = sorted(slacks, key=slacks.get)[:args.count]
    Path(args.out).write_text("\n".join(worst) + "\n")
    print(f"{len(worst)} worst setup endpoints of {args.run} in {args.out}")
    return 0


def compare(args):
    slacks = signoff_slacks(args.run)
    rows = []
    failed = 0
    for number, line in enumerate(Path(args.router).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{args.router}:{number}: cannot read '{line}'")
        endpoint, value = fields
        if endpoint not in slacks:
            print(f"FAIL {endpoint}: not timed by sign-off")
            failed += 1
            continue
        try:
            router = float(value)
        except ValueError:
            print(f"FAIL {endpoint}: {value} in the router's timing")
            failed += 1
            continue
        rows.append((endpoint, slacks[endpoint] * 1000, router))
    if not rows:
        raise ValueError(f"{args.router}: no endpoint")
    width = max(len(r[0]) for r in rows)
    print(f"{'endpoint':<{width}}  sign-off (ps)  router (ps)  router - sign-off (ps)")
    worst = 0.0
    for endpoint, signoff, router in rows:
        difference = router - signoff
        worst = max(worst, abs(difference))
        mark = "" if abs(difference) <= args.limit else "  FAIL"
        failed += bool(mark)
        print(f"{endpoint:<{width}}  {signoff:13.1f}  {router:11.1f}  {difference:+22.1f}{mark}")
    print(f"{len(rows)} endpoints, largest difference {worst:.1f} ps against {args.limit:.1f} ps")
    if failed:
        print(f"FAIL {failed} endpoints outside the limit or not timed")
        return 1
    print("the router's timing agrees with sign-off's")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    ends = sub.add_parser("endpoints")
    ends.add_argument("--run", required=True, help="a sign-off run folder")
    ends.add_argument("--count", type=int, default=20)
    ends.add_argument("--out", required=True)
    comp = sub.add_parser("compare")
    comp.add_argument("--run", required=True, help="the same sign-off run folder")
    comp.add_argument("--router", required=True, help="the router's slacks")
    comp.add_argument("--limit", type=float, default=2.0, help="ps")
    args = parser.parse_args()
    try:
        return endpoints(args) if args.command == "endpoints" else compare(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
