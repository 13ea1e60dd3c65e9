#!/usr/bin/env python3
"""Check the top's hand-off timing models at the slow, typical and fast corners.

Each model must carry the clock tree delay on its clock pins, every clock
to output arc must include at least the earliest insertion delay of its
clock, and the slow, typical and fast figures must fall in that order.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        attributes = {}
        children = []
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                value = stream[position + 1].strip('"')
                position += 2
                if stream[position] == ";":
                    position += 1
                attributes[name] = value
            elif stream[position] == "(":
                args_inner = arguments()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    children.append(group(name, args_inner))
                    position += 1
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attributes.setdefault(name, args_inner)
            else:
                raise ValueError(f"unexpected token {stream[position]!r} after {name!r}")
        return (kind, args, attributes, children)

    if stream[0] != "library":
        raise ValueError("no library group")
    position = 1
    args = arguments()
    if stream[position] != "{":
        raise ValueError("library group has no body")
    position += 1
    return group("library", args)


def table(group):
    values = []
    for row in group[2].get("values", []):
        values.append([float(value) for value in row.split(",")])
    if not values:
        raise ValueError(f"{group[0]} has no values")
    return values


def first_and_least(groups):
    """The rising value at the first index, the largest value there, and the least value of the arc."""
    first = {}
    least = []
    for child in groups:
        if child[0] in ("cell_rise", "cell_fall"):
            values = table(child)
            first[child[0]] = values[0][0]
            least.append(min(min(row) for row in values))
    if "cell_rise" not in first:
        raise ValueError("arc without cell_rise")
    return first["cell_rise"], max(first.values()), min(least)


def read_model(path, design):
    with open(path) as handle:
        library = parse(handle.read())
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [design]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {design}")
    pins = {}
    for child in cells[0][3]:
        if child[0] == "pin":
            pins[child[1][0]] = child
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    attributes = {**child[2], **member[2]}
                    pins[member[1][0]] = (member[0], member[1], attributes, member[3])
    clocks = {name: pin for name, pin in pins.items() if pin[2].get("clock") == "true"}
    if not clocks:
        raise ValueError(f"{path}: no clock pin")
    model = {"tree": {}, "arcs": {}}
    for name, pin in clocks.items():
        for child in pin[3]:
            if child[0] == "timing" and child[2].get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
                model["tree"][(name, child[2]["timing_type"][:3])] = first_and_least(child[3])
    for name, pin in pins.items():
        if pin[2].get("direction") != "output":
            continue
        for child in pin[3]:
            if child[0] != "timing" or child[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            clock = child[2].get("related_pin")
            edge = "early" if "sdf_cond" in child[2] else "late"
            model["arcs"][(clock, name, edge)] = first_and_least(child[3])
    return model


CORNERS = ("slow", "typical", "fast")


def judge(models, show=print):
    """Failures of the three models, with a line per corner and clock through show."""
    failed = []
    show("Clock tree delays are those of a rising edge at the clock pin, and arcs are the largest of rise and fall,")
    show("both at the tables' first index (ps).")
    show(f"{'corner':8} {'clock':9} {'tree min':>9} {'tree max':>9} {'arcs':>5} {'least arc':>10} {'arc range':>17}")
    for corner in CORNERS:
        model = models[corner]
        clocks = sorted({clock for clock, _ in model["tree"]} | {arc[0] for arc in model["arcs"]})
        for clock in clocks:
            tree_min = model["tree"].get((clock, "min"))
            tree_max = model["tree"].get((clock, "max"))
            arcs = {key: value for key, value in model["arcs"].items() if key[0] == clock}
            if tree_min is None or tree_max is None:
                failed.append(f"{corner} {clock}: no clock tree delay in the model")
                continue
            if tree_min[2] <= 0:
                failed.append(f"{corner} {clock}: tree delay {tree_min[2]:.1f} ps")
            least = min((value[2] for value in arcs.values()), default=None)
            firsts = [value[1] for value in arcs.values()]
            span = f"{min(firsts):.1f} to {max(firsts):.1f}" if firsts else "none"
            show(f"{corner:8} {clock:9} {tree_min[0]:9.1f} {tree_max[0]:9.1f} {len(arcs):5d} "
                 f"{'none' if least is None else f'{least:.1f}':>10} {span:>17}")
            for (_, port, edge), value in sorted(arcs.items()):
                if value[2] < tree_min[2]:
                    failed.append(f"{corner} {clock} to {port} ({edge}): {value[2]:.1f} ps, "
                                  f"below the earliest insertion delay {tree_min[2]:.1f} ps")
        if not any(key[0] == "clk" for key in model["arcs"]):
            failed.append(f"{corner}: no clock to output arc from clk")

    # Corner order
    for later, earlier in (("slow", "typical"), ("typical", "fast")):
        for kind, index in (("tree", 0), ("arcs", 1)):
            for key, value in models[later][kind].items():
                other = models[earlier][kind].get(key)
                if other is None or not value[index] > other[index]:
                    failed.append(f"{' '.join(key)}: {later} {value[index]:.1f} ps is not above {earlier} "
                                  f"{'missing' if other is None else f'{other[index]:.1f} ps'}")
    return failed


def bad_cases(models):
    """Models that must fail: corners swapped, no clock tree delay, and arcs without the insertion delay."""
    swapped = {"slow": models["fast"], "typical": models["typical"], "fast": models["slow"]}
    no_tree = dict(models)
    no_tree["slow"] = {"tree": {}, "arcs": models["slow"]["arcs"]}
    ideal = dict(models)
    tree = models["slow"]["tree"][("clk", "min")]
    ideal["slow"] = {
        "tree": models["slow"]["tree"],
        "arcs": {key: tuple(value - tree[0] for value in arc) if key[0] == "clk" else arc
                 for key, arc in models["slow"]["arcs"].items()},
    }
    return {"corners swapped": swapped, "no clock tree delay": no_tree, "ideal clock arcs": ideal}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    parser.add_argument("--selftest", action="store_true", help="judge bad copies of the models, which must fail")
    args = parser.parse_args()

    models = {}
    unread = []
    for corner in CORNERS:
        try:
            models[corner] = read_model(getattr(args, corner), args.design)
        except (OSError, ValueError, IndexError, KeyError) as error:
            unread.append(f"{corner}: {error}")
    if unread:
        for line in unread:
            print(f"FAIL  {line}")
        print("HAND-OFF CHECK FAIL")
        return 1

    if args.selftest:
        passed = [name for name, case in bad_cases(models).items() if not judge(case, show=lambda line: None)]
        for name in passed:
            print(f"FAIL  the hand-off check passed a bad case: {name}")
        print("HAND-OFF CHECK SELFTEST " + ("FAIL" if passed else "PASS"))
        return 1 if passed else 0

    failed = judge(models)
    for line in failed[:20]:
        print(f"FAIL  {line}")
    if len(failed) > 20:
        print(f"FAIL  and {len(failed) - 20} more")
    print("HAND-OFF CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
