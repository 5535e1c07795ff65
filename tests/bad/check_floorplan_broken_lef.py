#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def pin_span(text, name):
    found = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if found is None:
        sys.exit(f"check_floorplan_broken_lef: no pin {name}")
    return found.span()


def port_span(text, name):
    found = re.compile(r"\n    PORT\n.*?\n    END\n", re.S).search(text, *pin_span(text, name))
    if found is None:
        sys.exit(f"check_floorplan_broken_lef: pin {name} has no PORT")
    return found.span()


# the pin's shapes dropped to the south edge, same x and length
def off_edge(text, name):
    start, end = pin_span(text, name)

    def south(rect):
        length = float(rect.group(4)) - float(rect.group(2))
        return f"RECT  {rect.group(1)} 0 {rect.group(3)} {length:.3f} ;"

    pin, count = RECT.subn(south, text[start:end])
    if count == 0:
        sys.exit(f"check_floorplan_broken_lef: pin {name} has no RECT")
    return text[:start] + pin + text[end:]


# the two pins trade places, each keeping its name
def swap(text, first, second):
    spans = sorted([port_span(text, first), port_span(text, second)])
    (a_start, a_end), (b_start, b_end) = spans
    return text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--off-edge", metavar="PIN")
    change.add_argument("--swap", nargs=2, metavar="PIN")
    options = parser.parse_args()

    with open(options.lef) as view:
        text = view.read()
    text = off_edge(text, options.off_edge) if options.off_edge else swap(text, *options.swap)
    with open(options.out, "w") as broken:
        broken.write(text)


if __name__ == "__main__":
    main()
