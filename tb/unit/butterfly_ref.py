#!/usr/bin/env python3
"""Reference and stimulus for the butterfly pair testbench."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import cdeq_model  # noqa: E402

FORWARD = 0
INVERSE = 1
SEPARATION_FIRST = 2
SEPARATION_SECOND = 3
LATENCY = 5
PRODUCT_LATENCY = 3

MODE_NAMES = {FORWARD: "forward", INVERSE: "inverse", SEPARATION_FIRST: "separation"}
FULL_SCALE = (32767, -32768)
PART_CORNERS = [0, 1, -1, 2, -2, 3, -3, 32767, -32768, 32766, -32767, 16384, -16384, 8192, -8192]
FACTOR_CORNERS = [16384, -16384, 0, 32767, -32768, 1, -1, 8192, -8192, 11585, -11585]
COEFFICIENT_CORNERS = [8192, -8192, 0, 32767, -32768, 1, -1, 4096, 16384, -16384]


# number formats

def rnd(value, bits, events, label):
    if bits == 0:
        return value
    if value & ((1 << bits) - 1) == 1 << (bits - 1):
        events.add(label)
    return (value + (1 << (bits - 1))) >> bits


def sat(value, events):
    if value > 32767:
        events.add("clamp high")
        return 32767
    if value < -32768:
        events.add("clamp low")
        return -32768
    return value


def split(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def join(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


# butterfly formulas

def forward(a, b, factor, h, events):
    e_re, e_im = split(a)
    o_re, o_im = split(b)
    c, minus_s = split(factor)
    s = -minus_s
    u_re = rnd(o_re * c + o_im * s, 14, events, "product tie")
    u_im = rnd(o_im * c - o_re * s, 14, events, "product tie")
    y0 = join(sat(rnd(e_re + u_re, h, events, "shift tie"), events), sat(rnd(e_im + u_im, h, events, "shift tie"), events))
    y1 = join(sat(rnd(e_re - u_re, h, events, "shift tie"), events), sat(rnd(e_im - u_im, h, events, "shift tie"), events))
    return y0, y1


def inverse(a, b, factor, h, events):
    a_re, a_im = split(a)
    b_re, b_im = split(b)
    c, s = split(factor)
    d1_re = a_re - b_re
    d1_im = a_im - b_im
    y0 = join(sat(rnd(a_re + b_re, h, events, "shift tie"), events), sat(rnd(a_im + b_im, h, events, "shift tie"), events))
    y1 = join(sat(rnd(d1_re * c - d1_im * s, 14 + h, events, "product tie"), events),
              sat(rnd(d1_im * c + d1_re * s, 14 + h, events, "product tie"), events))
    return y0, y1


def separation_product(a, b, factor, ypol, events):
    a_re, a_im = split(a)
    b_re, b_im = split(b)
    h_re, h_im = split(factor)
    if ypol == 0:
        p_re = a_re + b_re
        p_im = a_im - b_im
    else:
        # -j (a - conj(b))
        p_re = a_im + b_im
        p_im = b_re - a_re
    return (rnd(p_re * h_re - p_im * h_im, 14, events, "product tie"),
            rnd(p_re * h_im + p_im * h_re, 14, events, "product tie"))


def separation(first, second, h, events):
    r_re = first[0] - second[1]
    r_im = first[1] + second[0]
    return join(sat(rnd(r_re, h, events, "shift tie"), events), sat(rnd(r_im, h, events, "shift tie"), events)), 0


# the project's model must agree wherever it can be called
def check_against_model(cycle, even_y, odd_y):
    lanes = (cycle["even"], cycle["odd"])
    if lanes[0]["valid"] and lanes[0]["mode"] == SEPARATION_FIRST:
        products = [cdeq_model.separation_product(split(lane["a"]), split(lane["b"]), lane["ypol"], split(lane["factor"]))
                    for lane in lanes]
        combined = cdeq_model.separation_result(products[0], products[1], lanes[0]["shift"])
        if join(*combined) != even_y[0]:
            raise SystemExit(f"FAIL: reference and model disagree on separation {lanes}")
        return 1
    checked = 0
    for lane, y in zip(lanes, (even_y, odd_y)):
        if not lane["valid"] or "exponent" not in lane:
            continue
        butterfly = cdeq_model.forward_butterfly if lane["mode"] == FORWARD else cdeq_model.inverse_butterfly
        y0, y1 = butterfly(split(lane["a"]), split(lane["b"]), lane["exponent"], lane["shift"])
        if (join(*y0), join(*y1)) != y:
            raise SystemExit(f"FAIL: reference and model disagree on {MODE_NAMES[lane['mode']]} {lane}")
        checked += 1
    return checked


# operands

def random_part(rng, corner_rate, corners=PART_CORNERS):
    if rng.random() < corner_rate:
        return rng.choice(corners)
    return rng.randint(-32768, 32767)


def random_word(rng, corner_rate, corners=PART_CORNERS):
    return join(random_part(rng, corner_rate, corners), random_part(rng, corner_rate, corners))


def idle_lane(rng):
    return dict(valid=0, mode=rng.randint(0, 3), ypol=rng.randint(0, 1), shift=rng.randint(0, 3),
                a=rng.getrandbits(32), b=rng.getrandbits(32), factor=rng.getrandbits(32))


def butterfly_lane(rng, mode, shift, corner_rate, a=None, b=None, factor=None):
    lane = dict(valid=1, mode=mode, ypol=rng.randint(0, 1), shift=shift,
                a=random_word(rng, corner_rate) if a is None else a,
                b=random_word(rng, corner_rate) if b is None else b)
    if factor is not None:
        lane["factor"] = factor
    elif rng.random() < 0.4:
        # a factor from the twiddle table, as the engine gives it
        exponent = rng.randint(0, 255)
        c, s = cdeq_model.twiddle(exponent)
        lane["factor"] = join(c, -s) if mode == FORWARD else join(c, s)
        lane["exponent"] = exponent
    else:
        lane["factor"] = random_word(rng, corner_rate, FACTOR_CORNERS)
    return lane


def pair_lanes(rng, shift, ypol, corner_rate, operands=None):
    if operands is None:
        operands = []
        location_zero = rng.random() < 0.05
        for _ in range(2):
            a = random_word(rng, corner_rate)
            b = a if location_zero else random_word(rng, corner_rate)
            operands.append((a, b, random_word(rng, corner_rate, COEFFICIENT_CORNERS)))
    lanes = []
    for mode, (a, b, factor) in zip((SEPARATION_FIRST, SEPARATION_SECOND), operands):
        lanes.append(dict(valid=1, mode=mode, ypol=ypol, shift=shift, a=a, b=b, factor=factor))
    return lanes


def cycle_of(even, odd, reset=0):
    return dict(reset=reset, even=even, odd=odd)


# full-scale and saturation grid, every mode at every shift
def corner_operations(rng):
    words = [join(re, im) for re in FULL_SCALE for im in FULL_SCALE] + [0]
    twiddles = [join(16384, 0), join(0, -16384), join(0, 16384), join(-32768, -32768), join(32767, 32767),
                join(32767, -32768), join(-32768, 32767)]
    coefficients = [join(8192, 0), join(-32768, -32768), join(32767, 32767), join(32767, -32768), join(0, 0)]
    operations = []
    for shift in range(4):
        for a in words:
            for b in words:
                for factor in twiddles:
                    operations.append(cycle_of(butterfly_lane(rng, FORWARD, shift, 0, a, b, factor),
                                               butterfly_lane(rng, INVERSE, shift, 0, a, b, factor)))
                for factor in coefficients:
                    for ypol in range(2):
                        other = rng.choice(words)
                        operands = [(a, b, factor), (other, rng.choice((other, b)), rng.choice(coefficients))]
                        operations.append(cycle_of(*pair_lanes(rng, shift, ypol, 0, operands)))
    rng.shuffle(operations)
    return operations


def random_operation(rng, corner_rate):
    shift = rng.randint(0, 3)
    draw = rng.random()
    if draw < 0.45:
        return cycle_of(*pair_lanes(rng, shift, rng.randint(0, 1), corner_rate))
    even = butterfly_lane(rng, rng.choice((FORWARD, INVERSE)), shift, corner_rate)
    odd = butterfly_lane(rng, rng.choice((FORWARD, INVERSE)), shift, corner_rate)
    if draw < 0.5:
        even = idle_lane(rng)
    elif draw < 0.55:
        odd = idle_lane(rng)
    return cycle_of(even, odd)


def build(rng, operations):
    cycles = [cycle_of(idle_lane(rng), idle_lane(rng), reset=1) for _ in range(4)]
    stream = corner_operations(rng)
    random_count = max(operations - len(stream), 0)
    for index in range(random_count):
        corner_rate = 0.5 if index < random_count // 4 else 0.05
        stream.append(random_operation(rng, corner_rate))

    for operation in stream:
        # resets of one to eight cycles, some with operations offered during them
        if rng.random() < 0.006:
            for _ in range(rng.randint(1, 8)):
                offered = random_operation(rng, 0.05) if rng.random() < 0.5 else cycle_of(idle_lane(rng), idle_lane(rng))
                offered["reset"] = 1
                cycles.append(offered)
        while rng.random() < 0.1:
            cycles.append(cycle_of(idle_lane(rng), idle_lane(rng)))
        cycles.append(operation)

    for _ in range(LATENCY + 2):
        cycles.append(cycle_of(idle_lane(rng), idle_lane(rng)))
    return cycles


def killed_at(cycles, index, depth):
    for offset, cycle in enumerate(cycles[index:index + depth]):
        if cycle["reset"]:
            return offset + 1
    return 0


def full_scale(lane):
    operands = split(lane["a"]) + split(lane["b"])
    factor = split(lane["factor"])
    return any(part in FULL_SCALE for part in operands), any(part in FULL_SCALE for part in factor)


def expect(cycles, coverage):
    expected = []
    for index, cycle in enumerate(cycles):
        even, odd = cycle["even"], cycle["odd"]
        pair = even["valid"] and even["mode"] == SEPARATION_FIRST
        if pair and not (odd["valid"] and odd["mode"] == SEPARATION_SECOND and odd["shift"] == even["shift"]):
            raise SystemExit(f"FAIL: line {index + 1}: first separation operation without its second")
        killed = killed_at(cycles, index, LATENCY)
        product_killed = killed_at(cycles, index, PRODUCT_LATENCY)
        if killed and (even["valid"] or odd["valid"]):
            coverage[f"{'pair' if pair else 'butterfly'} dropped by reset at edge {killed}"] += 1
        line = []
        results = []
        for lane in (even, odd):
            shown = y0 = y1 = product = 0
            events = set()
            if lane["valid"] and lane["mode"] == SEPARATION_SECOND and not product_killed:
                product = 1
            if lane["valid"] and not killed and lane["mode"] != SEPARATION_SECOND:
                shown = 1
                if lane["mode"] == FORWARD:
                    y0, y1 = forward(lane["a"], lane["b"], lane["factor"], lane["shift"], events)
                elif lane["mode"] == INVERSE:
                    y0, y1 = inverse(lane["a"], lane["b"], lane["factor"], lane["shift"], events)
                else:
                    first = separation_product(even["a"], even["b"], even["factor"], even["ypol"], events)
                    second = separation_product(odd["a"], odd["b"], odd["factor"], odd["ypol"], events)
                    y0, y1 = separation(first, second, even["shift"], events)
                name = MODE_NAMES[lane["mode"]]
                coverage[f"{name} shift {lane['shift']}"] += 1
                for event in events:
                    coverage[f"{name} {event}"] += 1
                flags = [full_scale(item) for item in ((even, odd) if pair else (lane,))]
                coverage[f"{name} full-scale operand"] += any(operand for operand, _ in flags)
                coverage[f"{name} full-scale factor"] += any(factor for _, factor in flags)
                if pair:
                    coverage[f"separation ypol {even['ypol']}"] += 1
                    coverage[f"separation location 0 ypol {even['ypol']}"] += even["a"] == even["b"] and odd["a"] == odd["b"]
                elif "exponent" in lane:
                    coverage[f"{name} twiddle table"] += 1
            line += [shown, y0, y1, product]
            results.append((y0, y1))
        if not killed:
            coverage["agreement with the model"] += check_against_model(cycle, *results)
        if index and not killed and not cycles[index - 1]["reset"] and pair:
            previous = cycles[index - 1]["even"]
            if previous["valid"] and previous["mode"] == SEPARATION_FIRST:
                coverage["separation right after separation"] += 1
        if index and not killed and even["valid"] and even["mode"] in (FORWARD, INVERSE):
            previous = cycles[index - 1]["even"]
            if previous["valid"] and previous["mode"] == SEPARATION_FIRST and not cycles[index - 1]["reset"]:
                coverage["butterfly right after separation"] += 1
        expected.append(line)
    return expected


def required_bins():
    bins = []
    for name in MODE_NAMES.values():
        bins += [f"{name} shift {shift}" for shift in range(4)]
        bins += [f"{name} {event}" for event in ("clamp high", "clamp low", "product tie", "shift tie",
                                                 "full-scale operand", "full-scale factor")]
    bins += [f"{name} twiddle table" for name in ("forward", "inverse")]
    bins += [f"separation ypol {ypol}" for ypol in range(2)]
    bins += [f"separation location 0 ypol {ypol}" for ypol in range(2)]
    bins += ["separation right after separation", "butterfly right after separation", "agreement with the model"]
    bins += [f"{kind} dropped by reset at edge {edge}" for kind in ("pair", "butterfly") for edge in range(1, LATENCY + 1)]
    return bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--operations", type=int, default=40000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = build(rng, args.operations)
    coverage = collections.Counter()
    expected = expect(cycles, coverage)

    os.makedirs(args.directory, exist_ok=True)
    with open(os.path.join(args.directory, "butterfly_stimulus.txt"), "w") as stimulus:
        for c in cycles:
            fields = [c["reset"]]
            for lane in (c["even"], c["odd"]):
                fields += [lane[key] for key in ("valid", "mode", "ypol", "shift")]
                fields += [f"{lane[key]:08x}" for key in ("a", "b", "factor")]
            stimulus.write(" ".join(f"{field:x}" if isinstance(field, int) else field for field in fields) + "\n")
    with open(os.path.join(args.directory, "butterfly_expected.txt"), "w") as result:
        for even_shown, even_y0, even_y1, even_product, odd_shown, odd_y0, odd_y1, odd_product in expected:
            result.write(f"{even_shown:x} {even_y0:08x} {even_y1:08x} {even_product:x} "
                         f"{odd_shown:x} {odd_y0:08x} {odd_y1:08x} {odd_product:x}\n")
    with open(os.path.join(args.directory, "butterfly_coverage.txt"), "w") as report:
        for name in sorted(coverage):
            report.write(f"{coverage[name]:8d}  {name}\n")

    empty = [name for name in required_bins() if not coverage[name]]
    if empty:
        print("FAIL: vectors miss " + ", ".join(empty))
        sys.exit(1)
    results = sum(line[0] + line[4] for line in expected)
    pairs = sum(coverage[f"separation shift {shift}"] for shift in range(4))
    products = sum(line[3] + line[7] for line in expected)
    print(f"{len(cycles)} cycles, {results} results of which {pairs} separation pairs, {products} products, "
          f"{len(required_bins())} coverage bins filled")


if __name__ == "__main__":
    main()
