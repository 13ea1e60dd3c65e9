#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
TIMED = {"slow": "SS", "typical": "TT", "fast": "FF"}
PARTITIONS = ("atcam_bank", "atcam_rstore")
LIMIT_PS = 1.0

# Paths of this machine, which no view may name.
MACHINE = re.compile(rb"(?<![\w.])/(?:opt|var|work|tmp|root|home)/")
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|clock_tree_built", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def view_files(views):
    files = ["atcam.v", "atcam.spef", "atcam.lef", "atcam.gds"]
    for mode in MODES:
        for corner in CORNERS:
            files.append(f"atcam_{mode}_{corner}.sdc")
            files.append(f"atcam_{corner}.lib" if mode == "func" else f"atcam_{mode}_{corner}.lib")
    for partition in PARTITIONS:
        files += [f"{partition}.lef", f"{partition}.v", f"{partition}.spef"]
        files += [f"{partition}_{corner}.lib" for corner in CORNERS]
    return [os.path.join(views, name) for name in files]


def machine_paths(path):
    """Offsets and text of the first machine paths in a file."""
    found = []
    tail = b""
    offset = 0
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            text = tail + block
            for match in MACHINE.finditer(text):
                start = offset - len(tail) + match.start()
                found.append((start, text[match.start():match.start() + 40].split(b"\n")[0].decode(errors="replace")))
                if len(found) >= 3:
                    return found
            tail = text[-16:]
            offset += len(block)
    return found


def signoff_ends(path):
    """{(side, endpoint): (slack ps, startpoint)} from sign-off's endpoint table."""
    ends = {}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                complete = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unparsed slack line")
            ends[(fields[1], fields[5])] = (float(fields[4]) * 1000.0, fields[6])
    if not complete:
        raise ValueError(f"{path}: the table does not end, so sign-off's session stopped early")
    if not ends:
        raise ValueError(f"{path}: no slack lines")
    return ends


def handoff_ends(path):
    ends = {}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
                continue
            if len(fields) != 5 or fields[0] != "slack" or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unparsed line")
            ends[(fields[1], fields[3])] = (float(fields[2]), fields[4])
    if not complete:
        raise ValueError(f"{path}: the table does not end, so the session stopped early")
    return ends


def port_slacks(ends):
    """{(side, port): worst slack} over the endpoints whose worst path ends or starts at the port.

    Sign-off's table holds one path an endpoint, so an input port is judged by
    the endpoints whose worst path it starts, on both sides alike. Top-level
    names carry no hierarchy divider.
    """
    ports = {}
    for (side, endpoint), (slack, startpoint) in ends.items():
        for name in {endpoint, startpoint}:
            if "/" in name:
                continue
            key = (side, name)
            ports[key] = min(ports.get(key, slack), slack)
    return ports


def run_session(args, mode, corner, sdc, spef, tag):
    table = os.path.join(args.work, f"handoff_timing_{tag}.tsv")
    log = os.path.join(args.work, f"handoff_timing_{tag}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, HANDOFF_VIEWS=args.views, CORNER=corner, MODE=mode, PLATFORM_DIR=args.platform,
                       SIGNOFF_STA=os.path.join(args.signoff, "timing", mode, TIMED[corner], "sta.tcl"),
                       HANDOFF_SPEF=spef, HANDOFF_SDC=sdc, HANDOFF_SLACKS=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
    with open(log, "w") as output:
        status = subprocess.run([args.timer, "-no_splash", "-exit", "-threads", str(args.threads), script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    if status != 0 or errors:
        raise ValueError(f"{args.timer} failed on {os.path.basename(sdc)} (status {status}): "
                         f"{errors[0] if errors else 'see ' + log}")
    return handoff_ends(table)


def compare(mode, corner, reference, measured, show):
    """Failures of one mode and corner, with a line per port through show."""
    failed = []
    worst = 0.0
    for key in sorted(reference):
        side, port = key
        signoff = reference[key]
        if key not in measured:
            failed.append(f"{mode} {corner} {port} {side}: no figure in the hand-off session (sign-off {signoff:.2f} ps)")
            show(f"{mode:6} {corner:7} {side:4} {port:18} {signoff:10.2f} {'none':>10} {'':>7}")
            continue
        difference = measured[key] - signoff
        worst = max(worst, abs(difference))
        show(f"{mode:6} {corner:7} {side:4} {port:18} {signoff:10.2f} {measured[key]:10.2f} {difference:7.2f}")
        if abs(difference) > LIMIT_PS:
            failed.append(f"{mode} {corner} {port} {side}: hand-off {measured[key]:.2f} ps against sign-off "
                          f"{signoff:.2f} ps, {difference:+.2f} ps")
    return failed, worst


def judge(args, sessions, show=print, table=print, prefix=""):
    """Failures over the sessions {(mode, corner): (sdc, spef)}."""
    failed = []
    summary = []
    for (mode, corner), (sdc, spef) in sessions.items():
        try:
            for path in (sdc, spef):
                if not os.path.isfile(path):
                    raise ValueError(f"{path} is missing")
            reference = port_slacks(signoff_ends(os.path.join(args.signoff, "timing", mode, TIMED[corner], "sta.tsv")))
            measured = port_slacks(run_session(args, mode, corner, sdc, spef, f"{prefix}{mode}_{corner}"))
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            failed.append(f"{mode} {corner}: {error}")
            continue
        lines, worst = compare(mode, corner, reference, measured, table)
        failed += lines
        summary.append(f"{mode:6} {corner:7} {len(reference):5d} ports  max difference {worst:.2f} ps")
    for line in summary:
        show(line)
    return failed


def bad_copies(args):
    """Bad copies of the slow functional constraints, each with what it leaves out."""
    good = os.path.join(args.views, "atcam_func_slow.sdc")
    with open(good) as handle:
        text = handle.read()
    cases = {}
    port = re.search(r"^set_input_delay .*\[get_ports \{([^}]+)\}\]$", text, re.M).group(1)
    dropped = "".join(line for line in text.splitlines(True)
                      if not (line.startswith("set_input_delay") and line.rstrip().endswith(f"[get_ports {{{port}}}]")))
    cases[f"input delay of {port} dropped"] = dropped
    unreferenced = re.sub(r" -reference_pin \[get_pins \{[^}]+\}\]", "", text)
    cases["reference pin left out"] = unreferenced
    paths = {}
    for name, content in cases.items():
        if content == text:
            raise ValueError(f"the bad copy '{name}' equals the good constraints")
        path = os.path.join(args.work, "selftest_" + re.sub(r"\W+", "_", name) + ".sdc")
        with open(path, "w") as handle:
            handle.write(content)
        paths[name] = path
    paths["constraints missing"] = os.path.join(args.work, "selftest_missing.sdc")
    if os.path.exists(paths["constraints missing"]):
        os.remove(paths["constraints missing"])
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="the hand-off folder")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the top's run on the same layout")
    parser.add_argument("--layout", required=True, help="the routed top's DEF that the views come from")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", help="where to write the slack of every port")
    parser.add_argument("--selftest", action="store_true", help="time bad copies of the constraints, which must fail")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failed = []
    spef = os.path.join(args.views, "atcam.spef")
    if args.selftest:
        try:
            cases = bad_copies(args)
        except (OSError, ValueError, AttributeError) as error:
            print(f"FAIL  no bad copies: {error}")
            print("HAND-OFF TIMING SELFTEST FAIL")
            return 1
        passed = []
        for name, sdc in cases.items():
            tag = "selftest_" + re.sub(r"\W+", "_", name) + "_"
            found = judge(args, {("func", "slow"): (sdc, spef)}, show=lambda line: None, table=lambda line: None,
                          prefix=tag)
            print(f"bad case '{name}': {len(found)} failures, first: {found[0] if found else 'none'}")
            if not found:
                passed.append(name)
        for name in passed:
            print(f"FAIL  the hand-off timing check passed a bad case: {name}")
        print("HAND-OFF TIMING SELFTEST " + ("FAIL" if passed else "PASS"))
        return 1 if passed else 0

    # Files and the layout behind sign-off's run
    for path in view_files(args.views):
        if not os.path.isfile(path):
            failed.append(f"{path} is missing")
    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            inputs = json.load(handle)["inputs"]
        keys = [key for key in inputs if key.endswith("atcam/final.def")]
        if len(keys) != 1:
            raise ValueError(f"sign-off's report names {len(keys)} top DEF files")
        if inputs[keys[0]] != sha256(args.layout):
            failed.append(f"sign-off's run read another layout than {args.layout}: its reports are no reference")
    except (OSError, ValueError, KeyError) as error:
        failed.append(f"sign-off's report: {error}")

    # Paths of this machine and the helper
    for path in view_files(args.views):
        if not os.path.isfile(path):
            continue
        for offset, text in machine_paths(path):
            failed.append(f"{os.path.basename(path)} names a path of this machine at byte {offset}: {text}")
        if path.endswith(".sdc"):
            with open(path) as handle:
                for match in HELPER.finditer(handle.read()):
                    failed.append(f"{os.path.basename(path)} still calls on sign-off's helper: {match.group(0).strip()}")

    sessions = {(mode, corner): (os.path.join(args.views, f"atcam_{mode}_{corner}.sdc"), spef)
                for mode in MODES for corner in TIMED}
    rows = [f"{'mode':6} {'corner':7} {'side':4} {'port':18} {'sign-off':>10} {'hand-off':>10} {'diff':>7}"]
    print("Worst port slacks of the hand-off constraints on the hand-off views against sign-off's (ps),")
    print("max for setup and min for hold.")
    failed += judge(args, sessions, table=rows.append)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(rows) + "\n")
        print(f"every port: {args.table}")
    for line in failed[:30]:
        print(f"FAIL  {line}")
    if len(failed) > 30:
        print(f"FAIL  and {len(failed) - 30} more")
    print("HAND-OFF TIMING CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
