#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PARTITIONS = ("atcam_bank", "atcam_rstore")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_INSTANCE = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$")
LAYOUT_STAGES = ("final", "route", "cts", "place")
MACRO_MODELS = {
    "ram_1r1w_128x64": os.path.join(ROOT, "views", "ram_1r1w_128x64.v"),
    "fakeram_256x128": os.path.join(ROOT, "views", "fakeram_256x128.v"),
}
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_OUTPUT = re.compile(r"\bbuf\s*\(\s*(QN|Q)\s*,\s*(\w+)\s*\);")

# Flop outputs get a delay because the simulation has no clock tree: the clock
# reaches flops behind a clock gate a few delta cycles after the others, so
# with zero-delay outputs a bit would pass two flops on one edge.
FLOP_DELAY_NS = 0.01
EXTRA_CYCLES = 256          # pattern bits checked on every chain
SHIFT_PERIOD_NS = 10


def lef_files(build):
    files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    files.append(os.path.join(ROOT, "views", "ram_1r1w_128x64.lef"))
    files.append(os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"))
    files += [f for f in (os.path.join(build, p, f"{p}.lef") for p in PARTITIONS) if os.path.exists(f)]
    return files


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} failed, see {log}:\n  " + "\n  ".join(tail))


# CHAINS FROM THE PLACED DESIGN

def chains_of(def_file, build, lef):
    """scan_in port -> (flops, inversions), following partitions' chains at the top."""
    design = defread.Def(def_file)
    connectivity = defread.Connectivity(design, lef)
    inner = {}
    chains = {}
    for port in sorted(p for p in design.pins if p.startswith("scan_in")):
        count, end, inversions, blocks, fault = connectivity.trace(port)
        if fault is None and end != port.replace("scan_in", "scan_out"):
            fault = f"ends at {end}"
        if fault:
            raise RuntimeError(f"{def_file}: {port} is not a chain: {fault}")
        for instance, pin in blocks:
            master = design.components[instance]["master"]
            if master not in inner:
                inner[master] = chains_of(latest_layout(build, master), build, lef)[0]
            count += inner[master][pin][0]
            inversions += inner[master][pin][1]
        chains[port] = (count, inversions)
    return chains, design, inner


# SIMULATION INPUTS

def latest_layout(build, level):
    for stage in LAYOUT_STAGES:
        path = os.path.join(build, level, f"{stage}.def")
        if os.path.exists(path):
            return path
    return os.path.join(build, level, "place.def")


def write_netlist(name, def_file, lef_list, work):
    netlist = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"write_{name}.tcl")
    with open(script, "w") as handle:
        for lef in lef_list:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {def_file}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", script], os.path.join(work, f"write_{name}.log"))

    # Fill, decap and tap instances have no pins, and a routed block holds
    # over a hundred thousand of them, so they are left out of the build.
    with open(netlist) as handle:
        lines = [line for line in handle if not PHYSICAL_INSTANCE.match(line)]
    with open(netlist, "w") as handle:
        handle.writelines(lines)
    return netlist


def partition_models(design, lef, inner, work):
    """Each partition at the top as a shift register per chain, of the length and polarity
    traced in its own placed design, whose own simulation covers its flops."""
    path = os.path.join(work, "partitions.v")
    lines = ["`timescale 1ns/1ps"]
    for master in sorted({c["master"] for c in design.components.values() if c["master"] in PARTITIONS}):
        buses = {}
        for name, pin in lef.macros[master]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
            if bit is not None:
                entry["bits"].append(bit)
        lines.append(f"module {master} ({', '.join(sorted(buses))});")
        for base, entry in sorted(buses.items()):
            vector = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
            lines.append(f"  {entry['direction'].lower()} {vector}{base};")
        for port, (length, inversions) in sorted(inner.get(master, {}).items()):
            out = port.replace("scan_in", "scan_out")
            register = "chain_" + re.sub(r"\W", "", port)
            lines.append(f"  reg [{length - 1}:0] {register};")
            lines.append(f"  always @(posedge clk) {register} <= {{{register}, {port}}};")
            lines.append(f"  assign #{FLOP_DELAY_NS} {out} = {register}[{length - 1}] ^ 1'b{inversions % 2};")
        for base, entry in sorted(buses.items()):
            if entry["direction"] == "OUTPUT" and base != "scan_out":
                lines.append(f"  assign {base} = '0;")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def cell_models(netlists, path):
    """Kit models of every master used; LVT and SLVT cells take their RVT twin's model."""
    masters = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = instance.match(line)
                if match and KIT_CELL.match(match.group(1)):
                    masters.add(match.group(1))
    modules = {}
    primitives = {}
    for model in sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*.v"))):
        with open(model) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives[match.group(1)] = match.group(0)
    lines = ["`timescale 1ns/1ps"] + list(primitives.values())
    missing = []
    for master in sorted(masters):
        base = KIT_CELL.match(master).group(1)
        if PHYSICAL.match(master):
            lines.append(f"module {master};\nendmodule")
        elif f"{base}_ASAP7_75t_R" in modules:
            text = modules[f"{base}_ASAP7_75t_R"].replace(f"{base}_ASAP7_75t_R", master, 1)
            if FLOP.match(master):
                text = FLOP_OUTPUT.sub(rf"assign #{FLOP_DELAY_NS} \1 = \2;", text)
            lines.append(text)
        else:
            missing.append(master)
    if missing:
        raise RuntimeError(f"no kit model for {', '.join(missing[:5])}")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    return path


def port_buses(design):
    buses = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return buses


def write_bench(design, top, cycles, stimulus, response, path):
    buses = port_buses(design)
    width = max(buses["scan_in"]["bits"], default=0) + 1
    lines = ["`timescale 1ns/1ps", "module scan_bench;", ""]
    connections = []
    for base, entry in sorted(buses.items()):
        vector = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        kind = "wire" if entry["direction"] == "OUTPUT" else "logic"
        lines.append(f"  {kind} {vector}{base};")
        connections.append(f"    .{base}({base})")
    lines += ["", f"  logic [{width - 1}:0] stimulus [0:{cycles - 1}];", "  integer response;", ""]
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    clocks = [b for b in buses if b == "clk" or b.endswith("_clk")]
    resets = [b for b in buses if b.endswith("rst_n")]
    others = [b for b, e in buses.items() if e["direction"] != "OUTPUT" and b not in clocks + resets
              and b not in ("scan_en", "scan_in")]

    # every clock runs at the shift period, in phase
    lines += ["", "  initial begin", f"    {clocks[0]} = 1'b0;",
              f"    forever #{SHIFT_PERIOD_NS / 2:g} {clocks[0]} = ~{clocks[0]};", "  end"]
    lines += [f"  always @* {clock} = {clocks[0]};" for clock in clocks[1:]]

    # one pattern bit per chain and cycle, the outputs sampled before the next bit
    lines += ["", "  initial begin", f"    $readmemb(\"{stimulus}\", stimulus);",
              f"    response = $fopen(\"{response}\", \"w\");", "    scan_en = 1'b1;", "    scan_in = '0;"]
    lines += [f"    {r} = 1'b1;" for r in resets]
    lines += [f"    {o} = '0;" for o in others]
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(negedge {clocks[0]});",
              "      $fdisplay(response, \"%b\", scan_out);",
              "      scan_in = stimulus[cycle];",
              "    end",
              "    $fclose(response);",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMPARISON

def port_bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def compare(chains, stimulus, response):
    failed = False
    for port, (length, inversions) in sorted(chains.items(), key=lambda c: port_bit(c[0])):
        bit = port_bit(port)
        polarity = inversions % 2
        sent = [int(row[-1 - bit]) for row in stimulus]
        seen = [row[-1 - bit] if len(row) > bit else "x" for row in response]
        checked = range(len(sent) - length)
        wrong = [k for k in checked if seen[k + length] != str(sent[k] ^ polarity)]
        if not wrong and len(checked) >= EXTRA_CYCLES:
            print(f"PASS  {port}: {length} flops, the pattern returns after {length} cycles"
                  f"{', inverted' if polarity else ''} ({len(checked)} bits compared)")
            continue
        failed = True
        found = None
        for delay in range(1, len(sent) - 64):
            for flip in (0, 1):
                window = range(len(sent) - delay)
                if all(seen[k + delay] == str(sent[k] ^ flip) for k in window):
                    found = (delay, flip)
                    break
            if found:
                break
        where = (f"it returns after {found[0]} cycles{', inverted' if found[1] else ''}" if found
                 else "it never returns")
        print(f"FAIL  {port}: {length} flops, {len(wrong)} of {len(checked)} bits wrong "
              f"from cycle {wrong[0] + length if wrong else '-'}; {where}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="def_file", help="DEF with the chains (default: the latest of final, route, cts, place)")
    parser.add_argument("--netlist", help="netlist to simulate (default: written from the DEF)")
    parser.add_argument("--work", help="work folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    level = args.level
    def_file = args.def_file or latest_layout(args.build, level)
    work = os.path.abspath(args.work or os.path.join(args.build, "checks", f"scan_{level}"))
    os.makedirs(work, exist_ok=True)

    try:
        lef_list = lef_files(args.build)
        lef = defread.Lef(lef_list)
        chains, design, inner = chains_of(def_file, args.build, lef)
        if not chains:
            raise RuntimeError(f"{def_file} has no scan_in port")
        netlists = [os.path.abspath(args.netlist) if args.netlist else write_netlist(level, def_file, lef_list, work)]
        if inner:
            netlists.append(partition_models(design, lef, inner, work))
        models = cell_models(netlists, os.path.join(work, "cells.v"))
        macros = sorted({MACRO_MODELS[c["master"]] for c in design.components.values()
                         if c["master"] in MACRO_MODELS})

        # stimulus: random bits on every scan input
        cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES + 1
        width = max(port_buses(design)["scan_in"]["bits"], default=0) + 1
        generator = random.Random(args.seed)
        stimulus = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
        stimulus_file = os.path.join(work, "stimulus.mem")
        response_file = os.path.join(work, "response.txt")
        with open(stimulus_file, "w") as handle:
            handle.write("\n".join(stimulus) + "\n")
        bench = os.path.join(work, "scan_bench.sv")
        write_bench(design, design.design, cycles, stimulus_file, response_file, bench)

        # build and run
        objects = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique",
             "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", objects, "-o", "scan_bench", bench, models] + macros + netlists,
            os.path.join(work, "verilator.log"))
        if os.path.exists(response_file):
            os.remove(response_file)
        run([os.path.join(objects, "scan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            os.path.join(work, "run.log"))
        with open(response_file) as handle:
            response = [line.strip() for line in handle if line.strip()]
        if len(response) != cycles:
            raise RuntimeError(f"{len(response)} response lines for {cycles} cycles")
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"FAIL  {level} scan shift: {error}")
        return 1

    print(f"{level}: {len(chains)} chains from {def_file}, {cycles} shift cycles, netlist {', '.join(netlists)}")
    return 1 if compare(chains, stimulus, response) else 0


if __name__ == "__main__":
    sys.exit(main())
