#!/usr/bin/env python3
"""Clock network power by part and the tree's buffers by level, from the
instance tables of scripts/clock_power.tcl at TT and, optionally, SS."""
import argparse
import collections
import csv
import sys

PARTS = ["pad", "trunk", "branch", "leaf", "delay", "dummy", "clock_gate", "macro_branch", "macro_leaf", "input_lead"]


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock-power-table: no rows in {path}")
    return {row["instance"]: row for row in rows}


def size(master):
    return master.split("_ASAP7")[0]


def flavour(master):
    return master.rsplit("_", 1)[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("typical")
    parser.add_argument("--slow")
    args = parser.parse_args()
    typical = read(args.typical)
    slow = read(args.slow) if args.slow else {}

    # switching power of a driver, split over its net's pin and wire load
    parts = collections.defaultdict(lambda: collections.Counter())
    for row in typical.values():
        part = parts[row["part"]]
        switching = float(row["switching_w"])
        pin, wire = float(row["pin_ff"]), float(row["wire_ff"])
        load = pin + wire
        part["cells"] += 1
        part["internal"] += float(row["internal_w"])
        part["leakage"] += float(row["leakage_w"])
        part["pins"] += switching * pin / load if load else 0.0
        part["wire"] += switching * wire / load if load else 0.0
    unknown = set(parts) - set(PARTS)
    if unknown:
        sys.exit(f"clock-power-table: unknown parts {sorted(unknown)}")

    print("clock network power at TT by part (mW); switching is split over the driven pins and wire")
    print(f"{'part':14s} {'cells':>6s} {'internal':>9s} {'sw pins':>9s} {'sw wire':>9s} {'leakage':>9s} {'total':>9s}")
    total = collections.Counter()
    for name in PARTS:
        if name not in parts:
            continue
        part = parts[name]
        figures = [part[key] * 1e3 for key in ("internal", "pins", "wire", "leakage")]
        total.update({"cells": part["cells"], "internal": figures[0], "pins": figures[1], "wire": figures[2], "leakage": figures[3]})
        print(f"{name:14s} {part['cells']:6d} " + " ".join(f"{value:9.4f}" for value in figures) + f" {sum(figures):9.4f}")
    figures = [total[key] for key in ("internal", "pins", "wire", "leakage")]
    print(f"{'all':14s} {total['cells']:6d} " + " ".join(f"{value:9.4f}" for value in figures) + f" {sum(figures):9.4f}")

    # tree levels: part, depth from the clock port, with sizes, loads and slews
    print()
    print("clock tree buffers by part and depth: count, sizes, mean fanout, mean pin and wire load (fF), output slew mean/max (ps) at TT and SS, power (mW)")
    levels = collections.defaultdict(list)
    for row in typical.values():
        if row["part"] in ("dummy", "clock_gate"):
            continue
        levels[(PARTS.index(row["part"]), int(row["depth"]))].append(row)
    for (part, depth), rows in sorted(levels.items()):
        sizes = collections.Counter(f"{size(row['master'])}/{flavour(row['master'])}" for row in rows)
        count = len(rows)
        fanout = sum(int(row["fanout"]) for row in rows) / count
        pin = sum(float(row["pin_ff"]) for row in rows) / count
        wire = sum(float(row["wire_ff"]) for row in rows) / count
        slews = [float(row["slew_ps"]) for row in rows]
        line = f"{PARTS[part]:12s} d{depth:<2d} {count:4d} fo {fanout:5.1f} pin {pin:6.1f} wire {wire:6.1f} slew TT {sum(slews) / count:5.1f}/{max(slews):5.1f}"
        if slow:
            slow_slews = [float(slow[row["instance"]]["slew_ps"]) for row in rows if row["instance"] in slow]
            if len(slow_slews) != count:
                sys.exit(f"clock-power-table: the SS table lacks cells of {PARTS[part]} at depth {depth}")
            line += f" SS {sum(slow_slews) / count:5.1f}/{max(slow_slews):5.1f}"
        power = sum(float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"]) for row in rows) * 1e3
        line += f" {power:7.4f} mW  " + " ".join(f"{key} {value}" for key, value in sorted(sizes.items()))
        print(line)


if __name__ == "__main__":
    main()
