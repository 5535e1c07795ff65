#!/usr/bin/env python3
import argparse
import re
import sys


def chain_flops(path, index):
    flops = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "flop" and fields[1] == str(index):
            flops.append(fields[3])
    return flops


def statement(text, name):
    # escaped or plain name
    for key in (f"\\{name} ", f" {name} "):
        start = text.find(key)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit(f"no instance {name} in the netlist")


def scan_input(text, name):
    start, end = statement(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"instance {name} has no SI connection")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description="break one scan chain of a netlist")
    parser.add_argument("mode", choices=["cut", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--span", type=int, default=10, help="positions between the swapped flip-flops")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = chain_flops(arguments.chains, arguments.chain)
    if len(flops) < arguments.span + 2:
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops, too few")

    if arguments.mode == "cut":
        position = len(flops) // 2
        begin, end = scan_input(text, flops[position])
        print(f"cut: SI of {flops[position]}, position {position} of chain {arguments.chain}, left open")
        text = text[:begin] + text[end:]
    else:
        first = len(flops) // 4
        second = first + arguments.span
        spans = sorted([scan_input(text, flops[first]), scan_input(text, flops[second])])
        nets = [text[begin:end] for begin, end in spans]
        print(f"swap: SI of positions {first} and {second} of chain {arguments.chain}, "
              f"which leaves {len(flops) - arguments.span} flops between scan_in and scan_out")
        (begin_one, end_one), (begin_two, end_two) = spans
        text = text[:begin_one] + nets[1] + text[end_one:begin_two] + nets[0] + text[end_two:]

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
