#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PYTHON = sys.executable
FLOORPLAN = [PYTHON, os.path.join(ROOT, "scripts", "check_floorplan.py")]
VT = [PYTHON, os.path.join(ROOT, "scripts", "check_vt_share.py")]
SCAN = [PYTHON, os.path.join(ROOT, "scripts", "scan_shift.py")]
MUTATE = [PYTHON, os.path.join(HERE, "mutate_def.py")]
TOP_SNIPPET = ["--def", os.path.join(HERE, "top.def"), "--setup", os.path.join(HERE, "top_setup.tcl"),
               "--lef", os.path.join(HERE, "partitions.lef")]

# CASES
# name, mutation, which DEF it mutates, the target that must fail
BANK_CASES = [
    ("outline", "die-height", "place", "outline height"),
    ("macro outside the core", "macro-outside", "place", "macros inside core"),
    ("macro facing away", "macro-flip", "place", "macro orientation"),
    ("macro off the tracks", "macro-off-track", "place", "macro pins on tracks"),
    ("cell in a halo", "cell-in-halo", "place", "macro keep-out"),
    ("key pin on the south edge", "key-pin-south", "place", "pins key_*"),
    ("pin above the top layer", "pin-above-layer", "place", "routing layers"),
    ("plain flop", "plain-flop", "place", "scan flops"),
    ("chain cut", "chain-cut", "place", "scan chains"),
    ("scan enable cut", "scan-enable-cut", "place", "scan enable"),
    ("utilization", "no-cells", "floorplan", "starting utilization"),
]
TOP_CASES = [
    ("strip too long", "top-too-long", "outline aspect ratio"),
    ("wide channel", "top-wide-channel", "partition channels"),
    ("clock pin off mid-strip", "top-clk-east", "pins clk"),
    ("clock pin past the outline", "top-clk-past-edge", "pins inside outline"),
    ("result pin in the east", "top-result-east", "pins res_*"),
    ("ring pin on the north edge", "top-ring-north", "pins ring_* scan_* rst_n r"),
    ("scan output gate off scan_en", "top-scan-gate-off", "scan chains"),
]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def lines_by_target(output):
    lines = {}
    for line in output.splitlines():
        if line[:11].strip() in ("PASS", "FAIL", "NOT CHECKED"):
            lines[line[13:39].strip()] = line
    return lines


class Tally:
    def __init__(self):
        self.missed = 0

    def expect_failure(self, name, code, line, before=None):
        caught = code != 0 and line is not None and not line.startswith("PASS") and line != before
        if not caught:
            self.missed += 1
        print(f"{'caught' if caught else 'MISSED'}  {name}: exit {code}; {(line or 'no line').strip()}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--level", default="atcam_bank")
    parser.add_argument("--scan", action="store_true", help="also cut a chain in the simulated netlist")
    parser.add_argument("--scan-level", default="atcam_rstore")
    args = parser.parse_args()
    work = os.path.join(args.build, "checks", "selftest")
    os.makedirs(work, exist_ok=True)
    tally = Tally()
    level = args.level
    placed = os.path.join(args.build, level, "place.def")
    start = os.path.join(args.build, level, "floorplan.def")

    # a check that cannot read its input fails
    code, output = run(FLOORPLAN + [level, "--build", args.build, "--def", os.path.join(work, "absent.def")])
    tally.expect_failure("missing DEF", code, lines_by_target(output).get("inputs"))
    code, output = run(VT + [level, os.path.join(work, "absent.v")])
    tally.expect_failure("missing netlist", code, output.strip())

    # PARTITION
    code, output = run(FLOORPLAN + [level, "--build", args.build])
    baseline = lines_by_target(output)
    if not baseline:
        print(f"MISSED  {level}: no baseline report from {placed}\n{output}")
        return 1
    for name, mutation, stage, target in BANK_CASES:
        source = placed if stage == "place" else start
        mutated = os.path.join(work, f"{mutation}.def")
        code, output = run(MUTATE + [mutation, source, mutated])
        if code != 0:
            tally.expect_failure(name, 0, f"mutation failed: {output.strip()}")
            continue
        option = "--def" if stage == "place" else "--floorplan-def"
        code, output = run(FLOORPLAN + [level, "--build", args.build, option, mutated])
        tally.expect_failure(name, code, lines_by_target(output).get(target), baseline.get(target))
        os.remove(mutated)

    # A floorplan before scan stitching must not pass unless asked to.
    code, output = run(FLOORPLAN + [level, "--build", args.build, "--def", start])
    tally.expect_failure("chains not stitched", code, lines_by_target(output).get("scan chains"),
                         baseline.get("scan chains"))

    # TOP
    code, output = run(FLOORPLAN + ["atcam"] + TOP_SNIPPET)
    if code != 0:
        print(f"MISSED  top snippet does not pass as written:\n{output}")
        tally.missed += 1
    baseline = lines_by_target(output)
    for name, mutation, target in TOP_CASES:
        mutated = os.path.join(work, f"{mutation}.def")
        run(MUTATE + [mutation, os.path.join(HERE, "top.def"), mutated])
        code, output = run(FLOORPLAN + ["atcam"] + TOP_SNIPPET + ["--def", mutated])
        tally.expect_failure(name, code, lines_by_target(output).get(target), baseline.get(target))

    # SLVT SHARE
    netlist = os.path.join(args.build, level, "synth.v")
    mutated = os.path.join(work, "all_slvt.v")
    try:
        with open(netlist) as source, open(mutated, "w") as target:
            target.write(source.read().replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ").replace("_ASAP7_75t_L ", "_ASAP7_75t_SL "))
        code, output = run(VT + [level, mutated])
    except OSError as error:
        code, output = 0, f"cannot mutate {netlist}: {error}"
    tally.expect_failure("every cell SLVT", code, output.strip())

    # SCAN SHIFT
    # The chains must first pass on the netlist as written, so that the cut is what fails.
    if args.scan:
        scan_level = args.scan_level
        scan_work = os.path.join(work, f"scan_{scan_level}")
        code, output = run(SCAN + [scan_level, "--build", args.build, "--work", scan_work])
        print(output.rstrip())
        if code != 0:
            tally.expect_failure("scan chains pass before the cut", 0, "the uncut netlist fails")
        else:
            reference = os.path.join(scan_work, f"{scan_level}.v")
            cut = os.path.join(work, f"{scan_level}_cut.v")
            code, output = run([PYTHON, os.path.join(HERE, "cut_scan_chain.py"), reference, cut])
            print(output.rstrip())
            code, output = run(SCAN + [scan_level, "--build", args.build, "--netlist", cut,
                                       "--work", os.path.join(work, f"scan_{scan_level}_cut")])
            print(output.rstrip())
            failed = [line for line in output.splitlines() if line.startswith("FAIL  scan_in")]
            tally.expect_failure("scan chain cut in the netlist", code, failed[0] if failed else None)

    print(f"{tally.missed} cases missed" if tally.missed else "every bad input was caught")
    return 1 if tally.missed else 0


if __name__ == "__main__":
    sys.exit(main())
