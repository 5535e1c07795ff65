#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdeq_model as model

SCHEDULE_FORWARD_RESET = 0x0001_1111
SCHEDULE_INVERSE_RESET = 0x0001_5400
BETA = 1.2e-3
LANE_GAINS = (complex(0.985, 0.020), complex(1.010, -0.015), complex(0.995, 0.010), complex(1.020, 0.005))


def quantize(value, scale):
    return max(-32768, min(32767, math.floor(value * scale + 0.5)))


def dispersion_coefficients(beta=BETA, gains=LANE_GAINS):
    words = []
    for bin_index in range(512):
        frequency = bin_index if bin_index < 256 else bin_index - 512
        rotation = cmath.exp(1j * beta * frequency * frequency)
        for gain in gains:
            value = gain * rotation
            words.append((quantize(value.imag, 8192) & 0xffff) << 16 | (quantize(value.real, 8192) & 0xffff))
    return words


def beats_from_lanes(lanes):
    beats = []
    for beat_index in range(256):
        beat = 0
        for offset in range(2):
            n = 2 * beat_index + offset
            for lane in range(4):
                beat |= (lanes[lane][n] & 0xff) << (32 * offset + 8 * lane)
        beats.append(beat)
    return beats


def clip8(value):
    return max(-128, min(127, value))


def random_lanes(rng, amplitude):
    return [[rng.randint(-amplitude, amplitude) for _ in range(512)] for _ in range(4)]


# overlap-save blocks, 384 samples apart
def stream_blocks(rng, blocks):
    stream = [[rng.randint(-128, 127) for _ in range(384 * blocks + 128)] for _ in range(4)]
    return [[lane[384 * block:384 * block + 512] for lane in stream] for block in range(blocks)]


def tone(bin_index, amplitude, phase=0.0):
    return [clip8(math.floor(amplitude * math.cos(2 * math.pi * bin_index * n / 512 + phase) + 0.5)) for n in range(512)]


def constant(value):
    return [value] * 512


def silence():
    return [0] * 512


def case_tones():
    return [
        [constant(30), constant(-20), silence(), constant(25)],
        [tone(256, 30), silence(), tone(1, 50), tone(255, 40, 0.3)],
        [tone(128, 36, 0.7), tone(64, 36), tone(192, 30, 1.1), tone(3, 50, -0.4)],
        [tone(0, 20), tone(256, 28), tone(256, 30, math.pi), constant(-31)],
    ]


# Stage 5 pairs residues r and r + 16 of 32, and for odd r butterfly B is
# butterfly 3 at B = 4. With the tone on residues 17 to 31 alone and no
# shifts, it adds a zero E.high to an O.high clamped in the third quadrant at
# twiddle 240, a sum that carries from bit 18 through bit 19 of its imaginary
# y0 adder.
def residue_tone():
    phase = -2 * math.pi / 3
    real = tone(511, 127, phase)
    imaginary = tone(511, 127, phase - math.pi / 2)
    return [[value if n % 32 in range(17, 32, 2) else 0 for n, value in enumerate(lane)]
            for lane in (real, real, imaginary, imaginary)]


def case_saturation(rng):
    alternating = [127 if n % 2 else -128 for n in range(512)]
    return [
        [constant(127), constant(-128), constant(127), constant(-128)],
        [constant(127), alternating, [rng.choice((-128, 127)) for _ in range(512)], tone(1, 127)],
        [tone(5, 127), tone(5, 127, math.pi / 2), tone(200, 127), tone(256, 127)],
        [[rng.randint(-128, 127) for _ in range(512)] for _ in range(4)],
        residue_tone(),
    ]


CASES = {
    "smoke": "two random blocks, dispersion coefficients, reset schedules",
    "workload": "eight random blocks for the sustained run",
    "bypass": "two random blocks with CONTROL.BYPASS set",
    "tones": "DC, Nyquist and single bins on different lanes",
    "saturation": "full-scale blocks, zero shifts on some stages, a tone on odd residues",
    "schedule": "moderate blocks, a different schedule per block",
}


def build_case(name):
    rng = random.Random(f"cdeq-{name}")
    reset = (0, SCHEDULE_FORWARD_RESET, SCHEDULE_INVERSE_RESET)
    if name == "smoke":
        return stream_blocks(rng, 2), [reset] * 2, True
    if name == "workload":
        return stream_blocks(rng, 8), [reset] * 8, True
    if name == "bypass":
        return stream_blocks(rng, 2), [(1, SCHEDULE_FORWARD_RESET, SCHEDULE_INVERSE_RESET)] * 2, False
    if name == "tones":
        return case_tones(), [reset] * 4, True
    if name == "saturation":
        settings = [
            (0, 0x0000_0000, 0x0000_0000),
            (0, SCHEDULE_FORWARD_RESET, SCHEDULE_INVERSE_RESET),
            (1, 0x0000_0004, 0x0003_0000),
            (0, 0x0001_1115, 0x0000_0000),
            (0, 0x0000_0000, 0x0000_0000),
        ]
        return case_saturation(rng), settings, True
    if name == "schedule":
        settings = [
            (0, 0x0001_5555, 0x0000_0000),
            (0, 0x0004_5050, 0x0000_0f00),
            (0, 0x0000_00a8, 0x0002_4040),
            (1, 0x000a_0400, 0x0000_003c),
        ]
        return [random_lanes(rng, 12) for _ in range(4)], settings, True
    raise KeyError(name)


def write_case(root, name, coef_words):
    blocks, settings, coefficients = build_case(name)
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    in_beats = []
    out_beats = []
    for lanes, (control, schedule_forward, schedule_inverse) in zip(blocks, settings):
        beats = beats_from_lanes(lanes)
        in_beats += beats
        out_beats += model.process_block(beats, coef_words, control, schedule_forward, schedule_inverse)
    flat_settings = [value for row in settings for value in row]
    model.write_hex(os.path.join(directory, "meta.hex"), [len(blocks), int(coefficients), len(settings), 0], 8)
    model.write_hex(os.path.join(directory, "in.hex"), in_beats, 16)
    model.write_hex(os.path.join(directory, "out.hex"), out_beats, 20)
    model.write_hex(os.path.join(directory, "coef.hex"), coef_words, 8)
    model.write_hex(os.path.join(directory, "settings.hex"), flat_settings, 8)
    return len(blocks)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args(argv)
    coef_words = dispersion_coefficients()
    for name in args.cases:
        before = model.clamps.count
        blocks = write_case(args.out, name, coef_words)
        print(f"{name}: {blocks} blocks, {model.clamps.count - before} clamps ({CASES[name]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
