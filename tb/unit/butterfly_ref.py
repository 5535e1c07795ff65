#!/usr/bin/env python3
"""Golden reference and stimulus for the butterfly testbench."""

import argparse
import os
import random

FORWARD = 0
INVERSE = 1
SEPARATION_FIRST = 2
SEPARATION_SECOND = 3
LATENCY = 5

PART_CORNERS = [0, 1, -1, 2, -2, 32767, -32768, 32766, -32767, 16384, -16384, 8192, -8192]
FACTOR_CORNERS = [16384, -16384, 0, 32767, -32768, 1, -1, 8192, -8192, 11585, -11585]


def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width=16):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def split(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def join(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def forward(a, b, factor, h):
    e_re, e_im = split(a)
    o_re, o_im = split(b)
    c, minus_s = split(factor)
    s = -minus_s
    p_re = o_re * c + o_im * s
    p_im = o_im * c - o_re * s
    u_re = rnd(p_re, 14)
    u_im = rnd(p_im, 14)
    y0 = join(sat(rnd(e_re + u_re, h)), sat(rnd(e_im + u_im, h)))
    y1 = join(sat(rnd(e_re - u_re, h)), sat(rnd(e_im - u_im, h)))
    return y0, y1


def inverse(a, b, factor, h):
    a_re, a_im = split(a)
    b_re, b_im = split(b)
    c, s = split(factor)
    d0_re = a_re + b_re
    d0_im = a_im + b_im
    d1_re = a_re - b_re
    d1_im = a_im - b_im
    v_re = d1_re * c - d1_im * s
    v_im = d1_im * c + d1_re * s
    y0 = join(sat(rnd(d0_re, h)), sat(rnd(d0_im, h)))
    y1 = join(sat(rnd(v_re, 14 + h)), sat(rnd(v_im, 14 + h)))
    return y0, y1


def separation_product(a, b, factor, ypol):
    a_re, a_im = split(a)
    b_re, b_im = split(b)
    h_re, h_im = split(factor)
    if ypol == 0:
        p_re = a_re + b_re
        p_im = a_im - b_im
    else:
        # -j (a - conj(b))
        q_re = a_re - b_re
        q_im = a_im + b_im
        p_re = q_im
        p_im = -q_re
    return rnd(p_re * h_re - p_im * h_im, 14), rnd(p_re * h_im + p_im * h_re, 14)


def separation(first, second, h):
    p1_re, p1_im = first
    p2_re, p2_im = second
    r_re = p1_re - p2_im
    r_im = p1_im + p2_re
    return join(sat(rnd(r_re, h)), sat(rnd(r_im, h))), 0


def random_part(rng, corner_rate):
    if rng.random() < corner_rate:
        return rng.choice(PART_CORNERS)
    return rng.randint(-32768, 32767)


def random_factor_part(rng, corner_rate):
    if rng.random() < corner_rate:
        return rng.choice(FACTOR_CORNERS)
    return rng.randint(-32768, 32767)


def random_word(rng, corner_rate):
    return join(random_part(rng, corner_rate), random_part(rng, corner_rate))


def random_factor(rng, corner_rate):
    return join(random_factor_part(rng, corner_rate), random_factor_part(rng, corner_rate))


def build(rng, operations):
    cycles = []
    idle = dict(reset=0, valid=0, mode=rng.randint(0, 3), ypol=0, shift=0, a=0, b=0, factor=0)

    for _ in range(4):
        cycles.append(dict(idle, reset=1))

    reset_at = operations // 2
    for index in range(operations):
        if index == reset_at:
            for _ in range(6):
                cycles.append(dict(idle, reset=1, valid=rng.randint(0, 1)))
            cycles[-1]["valid"] = 0
        while rng.random() < 0.15:
            cycles.append(dict(idle, a=rng.getrandbits(32), b=rng.getrandbits(32), factor=rng.getrandbits(32)))
        corner_rate = 0.6 if index < operations // 3 else 0.05
        kind = rng.choice([FORWARD, INVERSE, SEPARATION_FIRST])
        shift = rng.randint(0, 3)
        if kind == SEPARATION_FIRST:
            for mode in (SEPARATION_FIRST, SEPARATION_SECOND):
                cycles.append(dict(reset=0, valid=1, mode=mode, ypol=rng.randint(0, 1), shift=shift,
                                   a=random_word(rng, corner_rate), b=random_word(rng, corner_rate),
                                   factor=random_factor(rng, corner_rate)))
        else:
            cycles.append(dict(reset=0, valid=1, mode=kind, ypol=rng.randint(0, 1), shift=shift,
                               a=random_word(rng, corner_rate), b=random_word(rng, corner_rate),
                               factor=random_factor(rng, corner_rate)))

    for _ in range(LATENCY + 2):
        cycles.append(dict(idle))
    return cycles


def expect(cycles):
    expected = []
    held = None
    for index, cycle in enumerate(cycles):
        window = cycles[index:index + LATENCY]
        alive = cycle["valid"] and not any(c["reset"] for c in window)
        y0 = y1 = 0
        shown = 0
        if alive:
            mode = cycle["mode"]
            if mode == FORWARD:
                y0, y1 = forward(cycle["a"], cycle["b"], cycle["factor"], cycle["shift"])
                shown = 1
            elif mode == INVERSE:
                y0, y1 = inverse(cycle["a"], cycle["b"], cycle["factor"], cycle["shift"])
                shown = 1
            else:
                product = separation_product(cycle["a"], cycle["b"], cycle["factor"], cycle["ypol"])
                if mode == SEPARATION_FIRST:
                    held = product
                else:
                    y0, y1 = separation(held, product, cycle["shift"])
                    shown = 1
        expected.append((shown, y0, y1))
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--operations", type=int, default=40000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = build(rng, args.operations)
    expected = expect(cycles)

    os.makedirs(args.directory, exist_ok=True)
    with open(os.path.join(args.directory, "butterfly_stimulus.txt"), "w") as stimulus:
        for c in cycles:
            stimulus.write(f"{c['reset']:x} {c['valid']:x} {c['mode']:x} {c['ypol']:x} {c['shift']:x} "
                           f"{c['a']:08x} {c['b']:08x} {c['factor']:08x}\n")
    with open(os.path.join(args.directory, "butterfly_expected.txt"), "w") as result:
        for shown, y0, y1 in expected:
            result.write(f"{shown:x} {y0:08x} {y1:08x}\n")
    print(f"{len(cycles)} cycles, {sum(e[0] for e in expected)} checked results")


if __name__ == "__main__":
    main()
