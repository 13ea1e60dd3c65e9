#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)')
AREA = re.compile(r"\barea\s*:\s*([\d.eE+-]+)")
SEQUENTIAL = re.compile(r'\b(ff|latch|ff_bank|latch_bank)\s*\(')
INSTANCE = re.compile(r'^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.S)
NOT_CELLS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(CELL_HEADER.finditer(text))
        if not headers:
            sys.exit(f"cell_diff: no cell in {path}")
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            area = AREA.search(body)
            if area is None:
                sys.exit(f"cell_diff: cell {header.group(1)} in {path} has no area")
            cells.setdefault(header.group(1), (float(area.group(1)), bool(SEQUENTIAL.search(body))))
    return cells


def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\b", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"cell_diff: {path} holds {len(modules)} modules, expected one flat module")
    usage = Counter()
    registers = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in NOT_CELLS or first.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            sys.exit(f"cell_diff: unparsed statement in {path}: {statement[:80]}")
        cell, name = match.groups()
        if cell not in cells:
            sys.exit(f"cell_diff: {path} uses {cell}, which no library holds")
        usage[cell] += 1
        if cells[cell][1]:
            registers.add(name.lstrip("\\"))
    if not usage:
        sys.exit(f"cell_diff: no cell instance in {path}")
    return usage, registers


def totals(usage, cells):
    count = sum(usage.values())
    area = sum(cells[cell][0] * number for cell, number in usage.items())
    return count, area


def main():
    parser = argparse.ArgumentParser(description="Cell count and area of two netlists of one design.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    base_usage, base_registers = read_netlist(args.base, cells)
    changed_usage, changed_registers = read_netlist(args.changed, cells)
    base_count, base_area = totals(base_usage, cells)
    changed_count, changed_area = totals(changed_usage, cells)

    print(f"{'':12} {'base':>12} {'changed':>12} {'difference':>12}")
    print(f"{'cells':12} {base_count:12d} {changed_count:12d} {changed_count - base_count:+12d}")
    print(f"{'registers':12} {len(base_registers):12d} {len(changed_registers):12d} "
          f"{len(changed_registers) - len(base_registers):+12d}")
    print(f"{'area um2':12} {base_area:12.3f} {changed_area:12.3f} {changed_area - base_area:+12.3f}")

    print()
    print("cells whose count changed")
    changed_cells = sorted(set(base_usage) | set(changed_usage))
    moved = [cell for cell in changed_cells if base_usage[cell] != changed_usage[cell]]
    for cell in moved:
        print(f"  {cell:28} {base_usage[cell]:8d} {changed_usage[cell]:8d} {changed_usage[cell] - base_usage[cell]:+8d}")
    if not moved:
        print("  none")

    print()
    print("registers added")
    for name in sorted(changed_registers - base_registers):
        print(f"  {name}")
    print("registers removed")
    for name in sorted(base_registers - changed_registers):
        print(f"  {name}")


if __name__ == "__main__":
    main()
