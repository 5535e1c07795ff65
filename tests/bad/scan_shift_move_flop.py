#!/usr/bin/env python3
import argparse
import re
import sys

from scan_shift_break import scan_input, statement


def read_listing(path):
    clocks = {}
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "chain":
            clocks[int(fields[1])] = fields[2]
            chains[int(fields[1])] = []
        elif len(fields) == 5 and fields[0] == "flop":
            chains[int(fields[1])].append(fields[3])
    return clocks, chains


def scan_output(text, name):
    start, end = statement(text, name)
    match = re.search(r"\.QN\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"instance {name} has no QN connection")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="move the middle flip-flop of one scan chain into another")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("output_chains")
    parser.add_argument("--source", type=int, required=True)
    parser.add_argument("--target", type=int, required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    clocks, chains = read_listing(arguments.chains)
    source, target = chains[arguments.source], chains[arguments.target]
    if len(source) < 3 or len(target) < 2:
        sys.exit(f"chains {arguments.source} and {arguments.target} are too short")
    position = len(source) // 2
    moved, after = source[position], source[position + 1]
    place = len(target) // 2
    before = target[place]

    # the successor takes the moved flop's SI, the moved flop takes the SI of
    # its new successor, which takes the moved flop's QN
    spans = [scan_input(text, after), scan_input(text, moved), scan_input(text, before)]
    nets = [text[begin:end] for begin, end in spans[1:]] + [scan_output(text, moved)]
    for (begin, end), net in sorted(zip(spans, nets), reverse=True):
        text = text[:begin] + net + text[end:]
    with open(arguments.output, "w") as output:
        output.write(text)

    del source[position]
    target.insert(place, moved)
    with open(arguments.output_chains, "w") as output:
        for index in sorted(chains):
            output.write(f"chain {index} {clocks[index]} {len(chains[index])}\n")
        for index in sorted(chains):
            for step, name in enumerate(chains[index]):
                output.write(f"flop {index} {step} {name} {step % 2}\n")
    print(f"move: {moved}, position {position} of chain {arguments.source} ({clocks[arguments.source]}), "
          f"to position {place} of chain {arguments.target} ({clocks[arguments.target]})")


if __name__ == "__main__":
    main()
