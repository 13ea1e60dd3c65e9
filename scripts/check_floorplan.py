#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("atcam_bank", "atcam_rstore")
EPSILON = 1e-6


# INPUTS

def lef_files(build):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    files.append(os.path.join(ROOT, "views", "ram_1r1w_128x64.lef"))
    files.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    optional = [os.path.join(build, p, f"{p}.lef") for p in PARTITIONS]
    return files, [f for f in optional if os.path.exists(f)]


def flow_settings(path):
    """Plain 'set NAME VALUE' lines of a level's setup script, and its scan chain ports."""
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+([^\s{}\[\]]+)\s*(?:#.*)?$", text, re.M):
        settings[match.group(1)] = match.group(2)
    match = re.search(r"^\s*set\s+scan_chains\s+\{(.*?)^\}", text, re.M | re.S)
    if match:
        settings["scan_chains"] = re.findall(r"\{\s*(\S+)\s+(\S+)\s+(\S+)\s*\}", match.group(1))
    return settings


# REPORT

class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def add(self, name, ok, figure):
        verdict = {True: "PASS", False: "FAIL", None: "NOT CHECKED"}[ok]
        if ok is not True:
            self.failed = True
        self.lines.append(f"{verdict:<11}  {name:<26}  {figure}")
        print(self.lines[-1], flush=True)


# GEOMETRY

def box_of(component, master):
    width, height = defread.placed_size(component["orient"], master["width"], master["height"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, margin=0.0):
    return (a[0] < b[2] + margin - EPSILON and b[0] < a[2] + margin - EPSILON
            and a[1] < b[3] + margin - EPSILON and b[1] < a[3] + margin - EPSILON)


def inside(inner, outer):
    return (inner[0] >= outer[0] - EPSILON and inner[1] >= outer[1] - EPSILON
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


# DEF orientations as maps of a pin shape's corner about the pin's location.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_box(pin):
    x0, y0, x1, y1 = pin["rect"]
    turn = ORIENT[pin["orient"] or "N"]
    corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
    return (pin["x"] + min(c[0] for c in corners), pin["y"] + min(c[1] for c in corners),
            pin["x"] + max(c[0] for c in corners), pin["y"] + max(c[1] for c in corners))


def pin_edge_of_macro(component, master):
    """Edge of the placed macro that its signal pins lie on."""
    centers = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["rects"]:
            centers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not centers:
        return None
    x = sum(c[0] for c in centers) / len(centers)
    y = sum(c[1] for c in centers) / len(centers)
    px, py = defread.transform(component["orient"], master["width"], master["height"], x, y)
    width, height = defread.placed_size(component["orient"], master["width"], master["height"])
    distances = {"west": px, "east": width - px, "south": py, "north": height - py}
    return min(distances, key=distances.get)


def edge_of_port(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def off_track(component, master, tracks, directions):
    """Signal pin shapes of a placed macro whose centre line misses its layer's tracks."""
    missed = 0
    checked = 0
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["rects"]:
            direction = directions.get(layer)
            axis = "Y" if direction == "HORIZONTAL" else "X"
            if (layer, axis) not in tracks:
                continue
            px, py = defread.transform(component["orient"], master["width"], master["height"],
                                       (x0 + x1) / 2, (y0 + y1) / 2)
            coordinate = (component["y"] + py) if axis == "Y" else (component["x"] + px)
            start, step = tracks[(layer, axis)]
            remainder = (coordinate - start) / step
            checked += 1
            if abs(remainder - round(remainder)) > 1e-3:
                missed += 1
    return missed, checked


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--floorplan-def", help="floorplan DEF (default build/LEVEL/floorplan.def)")
    parser.add_argument("--setup", help="flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--targets", default=os.path.join(ROOT, "flow", "targets.toml"))
    parser.add_argument("--lef", action="append", default=[], help="more LEF views, such as partitions'")
    parser.add_argument("--before-scan", action="store_true",
                        help="pass when the chains are not stitched yet")
    parser.add_argument("--pins-inside-outline", action="store_true",
                        help="hold every level's pins inside its outline, whatever the targets say")
    args = parser.parse_args()

    level = args.level
    def_file = args.def_file or os.path.join(args.build, level, "place.def")
    floorplan_file = args.floorplan_def or os.path.join(args.build, level, "floorplan.def")
    setup_file = args.setup or os.path.join(ROOT, "flow", level, "setup.tcl")
    report = Report()

    # read everything first, so that a missing input fails before any figure
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)[level]
        if args.pins_inside_outline:
            targets["pins_inside_outline"] = True
        settings = flow_settings(setup_file)
        required, optional = lef_files(args.build)
        lef = defread.Lef(required + optional + args.lef)
        design = defread.Def(def_file)
        start = defread.Def(floorplan_file) if level in PARTITIONS else None
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report.add("inputs", False, f"cannot read: {error}")
        return 1
    unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in lef.macros})
    if unknown:
        report.add("inputs", False, f"no LEF for {', '.join(unknown[:5])}")
        return 1
    print(f"{level}: {def_file}, {len(design.components)} instances")

    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    margin_x = settings.get("core_margin_x", settings.get("core_margin"))
    margin_y = settings.get("core_margin_y", settings.get("core_margin"))
    if margin_x is not None and margin_y is not None:
        margin_x = float(margin_x)
        margin_y = float(margin_y)
        core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    else:
        core = (min(r["x"] for r in design.rows), min(r["y"] for r in design.rows),
                max(r["x"] + r["count"] * r["step"] for r in design.rows),
                max(r["y"] for r in design.rows) + 0.27)

    # OUTLINE
    target = targets["height_um"]
    tolerance = targets["height_tolerance_um"]
    report.add("outline height", abs(height - target) <= tolerance + EPSILON,
               f"{width:.2f} x {height:.2f} um (height {target} +/- {tolerance})")
    if "aspect_ratio" in targets:
        ratio = width / height
        target = targets["aspect_ratio"]
        tolerance = targets["aspect_tolerance"]
        report.add("outline aspect ratio", abs(ratio - target) <= tolerance + EPSILON,
                   f"{ratio:.2f} to 1 ({target} +/- {tolerance})")

    # UTILIZATION
    if "utilization" in targets:
        area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for component in start.components.values():
            master = lef.macros[component["master"]]
            kind = "macros" if master["class"].startswith("BLOCK") else \
                "taps" if "WELLTAP" in master["class"] else "cells"
            area[kind] += master["width"] * master["height"]
        rows_area = sum(r["count"] * r["step"] * 0.27 for r in start.rows)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        share = sum(area.values()) / core_area
        target = targets["utilization"]
        tolerance = targets["utilization_tolerance"]
        report.add("starting utilization", abs(share - target) <= tolerance + EPSILON,
                   f"{100 * share:.1f}% = (cells {area['cells']:.0f} + taps {area['taps']:.0f} + macros "
                   f"{area['macros']:.0f}) / core {core_area:.0f} um2 (rows {rows_area:.0f}); "
                   f"target {100 * target:.0f} +/- {100 * tolerance:.1f}%")

    # MACROS
    macros = {n: c for n, c in design.components.items()
              if lef.macros[c["master"]]["class"].startswith("BLOCK")}
    boxes = {}
    unplaced = []
    for name, component in macros.items():
        if component["x"] is None:
            unplaced.append(name)
        else:
            boxes[name] = box_of(component, lef.macros[component["master"]])
    outside = [n for n, b in boxes.items() if not inside(b, core)]
    report.add("macros inside core", not outside and not unplaced and bool(macros),
               f"{len(boxes) - len(outside)} of {len(macros)} inside "
               f"({core[0]:.2f}, {core[1]:.2f}) - ({core[2]:.2f}, {core[3]:.2f})"
               + (f"; outside: {', '.join(sorted(outside)[:4])}" if outside else "")
               + (f"; unplaced: {', '.join(sorted(unplaced)[:4])}" if unplaced else ""))

    names = sorted(boxes)

    missed = checked = 0
    for name in names:
        result = off_track(macros[name], lef.macros[macros[name]["master"]], design.tracks, lef.directions)
        missed += result[0]
        checked += result[1]
    report.add("macro pins on tracks", missed == 0 and (checked > 0 or not names),
               f"{checked - missed} of {checked} signal pin shapes on their layer's tracks")

    # Pairs: two macros in one row whose pin edges face each other across the channel.
    if "paired_macros" in targets:
        channel = targets.get("pair_channel_um")
        if channel is None:
            channel = float(settings.get("pin_channel", "nan"))
        edges = {n: pin_edge_of_macro(macros[n], lef.macros[macros[n]["master"]]) for n in names}
        paired = set()
        wrong_gap = []
        for west in names:
            if edges[west] != "east":
                continue
            for east in names:
                if edges[east] != "west" or abs(boxes[east][1] - boxes[west][1]) > EPSILON:
                    continue
                gap = boxes[east][0] - boxes[west][2]
                if 0 <= gap <= 2 * channel + EPSILON:
                    if abs(gap - channel) <= 0.01:
                        paired.update((west, east))
                    else:
                        wrong_gap.append(f"{west}/{east} {gap:.2f} um")
        target = targets["paired_macros"]
        single = sorted(set(names) - paired)
        report.add("macro orientation", len(paired) == target and not wrong_gap,
                   f"{len(paired)} macros in mirrored pairs facing a {channel:g} um channel (target {target})"
                   + (f"; single: {', '.join(f'{n} pins {edges[n]}' for n in single[:3])}" if single else "")
                   + (f"; wrong channel: {', '.join(wrong_gap[:3])}" if wrong_gap else ""))

    # KEEP-OUTS
    halo = float(settings["macro_halo"]) if "macro_halo" in settings else None
    halos = {n: macros[n]["halo"] for n in names if macros[n]["halo"]}
    if halo is None and not halos:
        report.add("macro keep-out", True, "the flow sets no halo")
    else:
        intruders = 0
        example = None
        for name, component in design.components.items():
            if name in macros or component["x"] is None:
                continue
            master = lef.macros[component["master"]]
            box = box_of(component, master)
            for macro in names:
                reach = max(halos.get(macro, (0, 0, 0, 0)) + (halo or 0.0,))
                if overlap(box, boxes[macro], reach):
                    intruders += 1
                    example = example or f"{name} at {macro}"
                    break
        report.add("macro keep-out", intruders == 0,
                   f"{intruders} cells within the {halo or 0:g} um halo" + (f" ({example})" if example else ""))

    # PINS
    for group in targets.get("pins", []):
        ports = [p for p in design.pins if any(fnmatch.fnmatchcase(p, pattern) for pattern in group["ports"])]
        ports = [p for p in ports if design.pins[p]["use"] not in ("POWER", "GROUND")]
        low, high = group.get("span", (0.0, 1.0))
        along = width if group["edge"] in ("north", "south") else height
        wrong = []
        unplaced = []
        for port in ports:
            pin = design.pins[port]
            if pin["x"] is None:
                unplaced.append(port)
                continue
            position = pin["x"] - die[0] if group["edge"] in ("north", "south") else pin["y"] - die[1]
            if edge_of_port(pin, die) != group["edge"] or not (
                    low * along - EPSILON <= position <= high * along + EPSILON):
                wrong.append(port)
        where = group["edge"] + (f" {low:.2f}-{high:.2f}" if "span" in group else "")
        report.add(f"pins {' '.join(group['ports'])}"[:26], bool(ports) and not wrong and not unplaced,
                   f"{len(ports) - len(wrong) - len(unplaced)} of {len(ports)} on {where}"
                   + (f"; elsewhere: {', '.join(wrong[:4])}" if wrong else "")
                   + (f"; unplaced: {', '.join(unplaced[:4])}" if unplaced else ""))

    # PIN SHAPES
    # A chip floorplan rejects a block whose pin reaches past its outline.
    if targets.get("pins_inside_outline"):
        outside = []
        for port, pin in sorted(design.pins.items()):
            if pin["x"] is not None and pin["rect"] is not None and not inside(pin_box(pin), die):
                outside.append(port)
        placed_pins = [p for p in design.pins.values() if p["x"] is not None and p["rect"] is not None]
        report.add("pins inside outline", bool(placed_pins) and not outside,
                   f"{len(placed_pins) - len(outside)} of {len(placed_pins)} inside"
                   + (f"; past the outline: {', '.join(outside[:4])}" if outside else ""))

    # CHANNELS
    if "max_channel_um" in targets:
        blocks = sorted((boxes[n], n) for n in names if macros[n]["master"] in PARTITIONS)
        gaps = []
        for (left, left_name), (right, right_name) in zip(blocks, blocks[1:]):
            if min(left[3], right[3]) > max(left[1], right[1]):
                gaps.append((right[0] - left[2], left_name, right_name))
        limit = targets["max_channel_um"]
        bad = [g for g in gaps if g[0] > limit + EPSILON or g[0] < -EPSILON]
        widest = max(gaps)[0] if gaps else float("nan")
        report.add("partition channels", bool(gaps) and not bad,
                   f"{len(gaps)} channels, widest {widest:.2f} um (at most {limit})"
                   + (f"; {bad[0][1]}/{bad[0][2]} {bad[0][0]:.2f} um" if bad else ""))

    # ROUTING LAYERS
    top_layer = targets["max_layer"]
    limit = lef.layer_index(top_layer)
    flow_layer = settings.get("max_layer")
    used = {p["layer"] for p in design.pins.values() if p["layer"]} | design.wire_layers()
    for name in names:
        for pin in lef.macros[macros[name]["master"]]["pins"].values():
            used.update(r[0] for r in pin["rects"])
    above = sorted(layer for layer in used if (lef.layer_index(layer) or 0) > limit)
    report.add("routing layers", flow_layer == top_layer and not above,
               f"flow max_layer {flow_layer}, highest pin or wire layer "
               f"{max(used, key=lambda l: lef.layer_index(l) or 0) if used else 'none'} (at most {top_layer})"
               + (f"; above: {', '.join(above)}" if above else ""))

    # SCAN
    netlist = defread.Connectivity(design, lef)
    flops = [n for n, c in design.components.items() if defread.FLOP.match(c["master"])]
    scan_flops = [n for n in flops if design.components[n]["master"].startswith("SDF")]
    plain = sorted(set(flops) - set(scan_flops))
    report.add("scan flops", not plain and bool(scan_flops),
               f"{len(scan_flops)} of {len(flops)} flops are scan flops"
               + (f"; plain: {', '.join(plain[:3])}" if plain else ""))

    memo = {}
    loose = [n for n in scan_flops
             if netlist.parity_from_port(netlist.pin_net.get((n, "SE")), "scan_en", memo) != 0]
    report.add("scan enable", not loose and bool(scan_flops),
               f"{len(scan_flops) - len(loose)} of {len(scan_flops)} SE pins follow scan_en"
               + (f"; not: {', '.join(loose[:3])}" if loose else ""))

    stitched = any((n, "SI") in netlist.pin_net for n in scan_flops)
    if not stitched:
        note = "chains not stitched yet, so chains were not checked"
        if args.before_scan:
            print(f"{'NOT CHECKED':<11}  {'scan chains':<26}  {note} (--before-scan)")
        else:
            report.add("scan chains", None, note)
    else:
        ports = sorted((p for p in design.pins if p.startswith("scan_in")),
                       key=lambda p: int(re.search(r"\d+", p).group()) if re.search(r"\d+", p) else 0)
        own = []
        through = []
        faults = []
        on_chain = 0
        for port in ports:
            count, end, inversions, blocks, fault = netlist.trace(port)
            expected_end = port.replace("scan_in", "scan_out")
            if fault is None and end != expected_end:
                fault = f"ends at {end}"
            if fault:
                faults.append(f"{port}: {fault}")
            elif blocks:
                through.append(port)
            elif count > 0:
                own.append(f"{port} {count}")
                on_chain += count
            else:
                faults.append(f"{port}: no flop")
        target = targets["scan_chains"]
        planned = len(settings.get("scan_chains", []))
        report.add("scan chains", len(own) == target and planned == target and not faults,
                   f"{len(own)} own chains, {planned} in the flow settings (target {target}): "
                   f"{', '.join(own) or 'none'}"
                   + (f"; {len(through)} through partitions" if through else "")
                   + (f"; broken: {'; '.join(faults[:3])}" if faults else ""))
        report.add("flops on chains", on_chain == len(scan_flops),
                   f"{on_chain} of {len(scan_flops)} scan flops")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
