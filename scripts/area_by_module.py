#!/usr/bin/env python3
import argparse
import re
import sys

STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)_")
MODULE_NAME = re.compile(r"^(\w+)\$cdeq_engine\.(\S+)$")


def parse(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (\S+) ===$", line.strip())
            if header:
                name = header.group(1)
                current = None if name == "design" else modules.setdefault(
                    name, {"area": 0.0, "sequential": 0.0, "cells": 0, "flops": 0, "children": []})
                continue
            if line.strip().startswith("=== design hierarchy"):
                current = None
                continue
            if current is None:
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                continue
            count, area, kind = int(fields[0]), fields[1], fields[2]
            cell = STD_CELL.match(kind)
            if cell:
                current["cells"] += count
                current["area"] += float(area)
                if FLOP.match(kind):
                    current["flops"] += count
                    current["sequential"] += float(area)
            elif MODULE_NAME.match(kind) or kind in modules:
                current["children"].extend([kind] * count)
            elif area != "-" and not MACRO.match(kind) and kind != "cells":
                sys.exit(f"area_by_module: unknown cell {kind} in {path}")
    if "cdeq_engine" not in modules:
        sys.exit(f"area_by_module: no cdeq_engine module in {path}")
    return modules


def total(modules, name):
    module = modules.get(name)
    if module is None:
        sys.exit(f"area_by_module: submodule {name} has no report")
    sums = {key: module[key] for key in ("area", "sequential", "cells", "flops")}
    for child in module["children"]:
        child_sums = total(modules, child)
        for key in sums:
            sums[key] += child_sums[key]
    return sums


def units(modules):
    rows = {}
    top = modules["cdeq_engine"]
    own = {key: top[key] for key in ("area", "sequential", "cells", "flops")}
    rows["cdeq_engine (own logic)"] = dict(own, count=1)
    for child in top["children"]:
        unit = MODULE_NAME.match(child).group(1)
        sums = total(modules, child)
        row = rows.setdefault(unit, {"area": 0.0, "sequential": 0.0, "cells": 0, "flops": 0, "count": 0})
        for key in sums:
            row[key] += sums[key]
        row["count"] += 1
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--label", action="append", required=True)
    arguments = parser.parse_args()
    if len(arguments.label) != len(arguments.reports):
        sys.exit("area_by_module: one label for each report")

    tables = [units(parse(path)) for path in arguments.reports]
    names = sorted({name for table in tables for name in table},
                   key=lambda name: -max(table.get(name, {"area": 0})["area"] for table in tables))

    header = ["unit"]
    for label in arguments.label:
        header += [f"{label} um2", f"{label} flops"]
    lines = [header]
    for name in names:
        count = next(table[name]["count"] for table in tables if name in table)
        line = [name if count == 1 else f"{name} x {count}"]
        for table in tables:
            row = table.get(name)
            if row is None:
                line += ["", ""]
                continue
            label = f"{row['area']:.1f}"
            line += [label, str(row["flops"])]
        lines.append(line)
    summary = ["total"]
    for table in tables:
        summary += [f"{sum(row['area'] for row in table.values()):.1f}",
                    str(sum(row["flops"] for row in table.values()))]
    lines.append(summary)

    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)))
    print(rule)
    for line in lines[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)))
    print(rule)


if __name__ == "__main__":
    main()
