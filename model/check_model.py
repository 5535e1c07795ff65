#!/usr/bin/env python3
import argparse
import math
import os
import random
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdeq_model as model
import make_cases as cases

HALF_LSB = math.sqrt(2) / 2
ALL_FORWARD_SHIFTS = 0x0001_5555


def twiddle_accuracy():
    largest = 0.0
    worst = 0.0
    for exponent in range(256):
        c, s = model.twiddle(exponent)
        quantized = complex(c, -s) / 16384
        exact = np.exp(-2j * np.pi * exponent / 512)
        largest = max(largest, abs(quantized))
        worst = max(worst, abs(quantized - exact))
    return largest, worst


TWIDDLE_GAIN, TWIDDLE_ERROR = twiddle_accuracy()


def largest_sample(memory):
    return max(abs(complex(*sample)) for sequence in memory for word in sequence for sample in word)


def time_sequences(memory):
    return [np.array([complex(*memory[q][n & 255][n >> 8]) for n in range(512)]) for q in range(2)]


def spectra(memory):
    result = []
    for q in range(2):
        bins = np.zeros(512, dtype=complex)
        for location in range(256):
            k = model.pm(512, location)
            bins[k] = complex(*memory[q][location][0])
            bins[256 if location == 0 else 512 - k] = complex(*memory[q][location][1])
        result.append(bins)
    return result


def copy_memory(memory):
    return [[list(word) for word in sequence] for sequence in memory]


def rounding(shift):
    return HALF_LSB if shift else 0.0


# worst-case error magnitude, stage by stage
def forward_bound(memory, trace, schedule_forward):
    bound = 0.0
    inputs = [memory] + [snapshot for name, _, snapshot in trace if name == "forward"]
    for stage in range(1, 10):
        shift = model.stage_shift(schedule_forward, stage)
        reach = largest_sample(inputs[stage - 1]) + bound
        bound = (bound * (1 + TWIDDLE_GAIN) + reach * TWIDDLE_ERROR + HALF_LSB) / 2 ** shift + rounding(shift)
    return bound


def separation_bound(bound, largest_factor, shift):
    product = 2 * bound * largest_factor / 16384 + HALF_LSB
    return 2 * product / 2 ** shift + rounding(shift)


def inverse_bound(bound, trace, schedule_inverse):
    snapshots = {stage: snapshot for name, stage, snapshot in trace if name == "inverse"}
    before = [snapshot for name, _, snapshot in trace if name == "separation"][0]
    for stage in range(9, 0, -1):
        shift = model.stage_shift(schedule_inverse, stage)
        reach = 2 * (largest_sample(before) + bound)
        sum_bound = 2 * bound / 2 ** shift + rounding(shift)
        product_bound = (2 * bound * TWIDDLE_GAIN + reach * TWIDDLE_ERROR) / 2 ** shift + HALF_LSB
        bound = max(sum_bound, product_bound)
        before = snapshots[stage]
    return bound


def rms_sample(memory):
    total = sum(abs(complex(*sample)) ** 2 for sequence in memory for word in sequence for sample in word)
    return math.sqrt(total / 1024)


# rms error of the output parts before their rounding. Each stage maps the error vector through an
# operator of norm sqrt(2) times the twiddle gain, then adds its own roundings and the twiddle error on
# the signal, so the bound holds by the triangle inequality whatever the correlation of the errors.
def rms_bound(start, trace, control, schedule_forward, schedule_inverse, largest_factor):
    gain = max(1.0, TWIDDLE_GAIN)
    snapshots = [start] + [snapshot for _, _, snapshot in trace]
    bound = 0.0
    for index, (name, stage, _) in enumerate(trace):
        signal = rms_sample(snapshots[index])
        if name == "forward":
            shift = model.stage_shift(schedule_forward, stage)
            bound = math.sqrt(2) * (gain * bound + TWIDDLE_ERROR * signal + HALF_LSB / math.sqrt(2)) / 2 ** shift
            bound += rounding(shift)
        elif name == "separation":
            shift = model.separation_shift(schedule_forward)
            factor = 1.0 if control & 1 else largest_factor / 8192
            bound = (math.sqrt(2) * factor * bound + math.sqrt(2)) / 2 ** shift + rounding(shift)
        else:
            shift = model.stage_shift(schedule_inverse, stage)
            bound = math.sqrt(2) * (gain * bound + TWIDDLE_ERROR * signal) / 2 ** shift + HALF_LSB
    return bound / 64 / math.sqrt(2) * math.sqrt(512 / 384)


def lanes_of_sequences(z1, z2):
    return [[int(v) for v in np.real(z1)], [int(v) for v in np.real(z2)],
            [int(v) for v in np.imag(z1)], [int(v) for v in np.imag(z2)]]


def single_bin(bin_index, amplitude):
    n = np.arange(512)
    value = amplitude * np.exp(2j * np.pi * bin_index * n / 512)
    return np.floor(value.real + 0.5) + 1j * np.floor(value.imag + 0.5)


def forward_inputs():
    rng = random.Random("cdeq-check-forward")
    inputs = []
    inputs.append(("random", [[rng.randint(-127, 127) for _ in range(512)] for _ in range(4)]))
    inputs.append(("dc", lanes_of_sequences(np.full(512, 100 + 60j), np.full(512, -90 + 0j))))
    inputs.append(("nyquist", lanes_of_sequences(single_bin(256, 100), single_bin(0, 80))))
    for first, second in ((1, 511), (128, 384), (64, 192), (255, 257), (3, 300), (170, 0)):
        inputs.append((f"bins {first},{second}", lanes_of_sequences(single_bin(first, 90), single_bin(second, 90))))
    return inputs


def check_forward(report):
    worst_ratio = 0.0
    for name, lanes in forward_inputs():
        memory = model.pack_block(cases.beats_from_lanes(lanes))
        reference = [np.fft.fft(z) / 2 ** 9 for z in time_sequences(memory)]
        start = copy_memory(memory)
        trace = []
        clamps = model.clamps.count
        model.forward_pass(memory, ALL_FORWARD_SHIFTS, trace)
        if model.clamps.count != clamps:
            report(False, f"forward {name}: input saturates, the check is not valid")
            return
        bound = forward_bound(start, trace, ALL_FORWARD_SHIFTS)
        error = max(np.max(np.abs(got - want)) for got, want in zip(spectra(memory), reference))
        if error > bound:
            report(False, f"forward {name}: error {error:.2f} above bound {bound:.2f}")
            return
        worst_ratio = max(worst_ratio, error / bound)
    report(True, f"forward: {len(forward_inputs())} inputs against numpy FFT, worst error {worst_ratio:.1%} of the rounding bound")


def textbook_separation(z1, z2, factors, shift):
    mirror = (-np.arange(512)) % 512
    xi = (z1 + np.conj(z1[mirror])) / 2
    yi = (z1 - np.conj(z1[mirror])) / 2j
    xq = (z2 + np.conj(z2[mirror])) / 2
    yq = (z2 - np.conj(z2[mirror])) / 2j
    x = factors[0] * xi + 1j * factors[1] * xq
    y = factors[2] * yi + 1j * factors[3] * yq
    return x / 2 ** shift, y / 2 ** shift


def lane_factors(coef_words, bypass):
    factors = np.zeros((4, 512), dtype=complex)
    for bin_index in range(512):
        for lane in range(4):
            c = model.int_to_sample(coef_words[4 * bin_index + lane])
            factors[lane, bin_index] = 1.0 if bypass else complex(*c) / 8192
    return factors


def check_separation(report):
    coef_words = cases.dispersion_coefficients()
    macros = model.coef_macros(coef_words)
    count = 0
    worst = 0.0
    for name, lanes in forward_inputs():
        memory = model.pack_block(cases.beats_from_lanes(lanes))
        model.forward_pass(memory, ALL_FORWARD_SHIFTS)
        z1, z2 = spectra(memory)
        for bypass in (0, 1):
            for shift in (0, 1, 3):
                separated = copy_memory(memory)
                clamps = model.clamps.count
                model.separation_pass(separated, macros, bypass, shift)
                if model.clamps.count != clamps:
                    report(False, f"separation {name}: saturates, the check is not valid")
                    return
                x, y = textbook_separation(z1, z2, lane_factors(coef_words, bypass), shift)
                got_x, got_y = spectra(separated)
                bound = 1 / 2 ** shift + (0.5 if shift else 0)
                error = max(np.max(np.abs(got_x.real - x.real)), np.max(np.abs(got_x.imag - x.imag)),
                            np.max(np.abs(got_y.real - y.real)), np.max(np.abs(got_y.imag - y.imag)))
                if error > bound:
                    report(False, f"separation {name}, bypass {bypass}, shift {shift}: error {error:.3f} above {bound:.3f}")
                    return
                worst = max(worst, error / bound)
                count += 1
    report(True, f"separation: {count} runs against the textbook lane split, worst error {worst:.1%} of the rounding bound (attained)")


def overlap_save_reference(stream, factors, blocks, gain):
    spectra_in = [np.fft.fft(np.array(lane[384 * block:384 * block + 512], dtype=float))
                  for block in range(blocks) for lane in stream]
    outputs = []
    for block in range(blocks):
        xi, xq, yi, yq = spectra_in[4 * block:4 * block + 4]
        x = np.fft.ifft(factors[0] * xi + 1j * factors[1] * xq)[128:]
        y = np.fft.ifft(factors[2] * yi + 1j * factors[3] * yq)[128:]
        outputs.append(np.stack([x.real, x.imag, y.real, y.imag]) * gain)
    return np.concatenate(outputs, axis=1)


def block_outputs(beats):
    parts = np.zeros((4, 384))
    for beat_index, beat in enumerate(beats):
        for offset in range(2):
            for lane in range(4):
                parts[lane, 2 * beat_index + offset] = model.signed(beat >> (40 * offset + 10 * lane), 10)
    return parts


def block_streams():
    rng = random.Random("cdeq-check-block")
    blocks = 3
    length = 384 * blocks + 128
    n = np.arange(length)
    streams = []
    streams.append(("random", [[rng.randint(-127, 127) for _ in range(length)] for _ in range(4)]))
    streams.append(("dc", [[30] * length, [-25] * length, [0] * length, [31] * length]))
    tone = [[int(math.floor(a * math.cos(2 * math.pi * k * i / 512 + p) + 0.5)) for i in n]
            for a, k, p in ((40, 1, 0.0), (16, 256, 0.0), (24, 128, 0.4), (40, 37, -1.0))]
    streams.append(("tones", tone))
    return blocks, streams


def check_block(report):
    coef_words = cases.dispersion_coefficients()
    blocks, streams = block_streams()
    settings = [(0, cases.SCHEDULE_FORWARD_RESET, cases.SCHEDULE_INVERSE_RESET),
                (1, cases.SCHEDULE_FORWARD_RESET, cases.SCHEDULE_INVERSE_RESET),
                (0, 0x0001_5555, 0x0000_0000)]
    largest_factor = max(abs(complex(*model.int_to_sample(word))) for word in coef_words)
    worst = 0.0
    worst_rms = 0.0
    count = 0
    for name, stream in streams:
        for control, schedule_forward, schedule_inverse in settings:
            total_shift = sum(model.stage_shift(schedule_forward, s) + model.stage_shift(schedule_inverse, s)
                              for s in range(1, 10)) + model.separation_shift(schedule_forward)
            reference = overlap_save_reference(stream, lane_factors(coef_words, control & 1), blocks,
                                               2.0 ** (9 - total_shift))
            outputs = []
            bound = 0.0
            rms_limit = 0.0
            clamps = model.clamps.count
            for block in range(blocks):
                lanes = [lane[384 * block:384 * block + 512] for lane in stream]
                beats = cases.beats_from_lanes(lanes)
                trace = []
                outputs.append(block_outputs(model.process_block(beats, coef_words, control, schedule_forward,
                                                                 schedule_inverse, trace)))
                start = model.pack_block(beats)
                block_bound = forward_bound(start, trace, schedule_forward)
                factor = 8192 if control & 1 else largest_factor
                block_bound = separation_bound(block_bound, factor, model.separation_shift(schedule_forward))
                block_bound = inverse_bound(block_bound, trace, schedule_inverse)
                bound = max(bound, block_bound / 64 + 0.5)
                rms_limit = max(rms_limit, rms_bound(start, trace, control, schedule_forward, schedule_inverse,
                                                     largest_factor) + 0.5)
            if model.clamps.count != clamps:
                report(False, f"block {name}: saturates, the check is not valid")
                return
            difference = np.concatenate(outputs, axis=1) - reference
            error = np.max(np.abs(difference))
            rms = math.sqrt(np.mean(difference ** 2))
            where = f"block {name}, control {control}, schedules {schedule_forward:#x} {schedule_inverse:#x}"
            if error > bound or rms > rms_limit:
                report(False, f"{where}: error {error:.2f} (bound {bound:.2f}), rms {rms:.3f} (bound {rms_limit:.3f}) output LSB")
                return
            worst = max(worst, error)
            worst_rms = max(worst_rms, rms / rms_limit)
            count += 1
    report(True, f"block: {count} overlap-save runs of {blocks} blocks, worst error {worst:.2f} output LSB, "
                 f"worst rms {worst_rms:.0%} of its rounding bound")


def check_cases(report):
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    missing = [name for name in cases.CASES if not os.path.isfile(os.path.join(directory, name, "out.hex"))]
    if missing:
        report(False, f"cases: no vectors for {', '.join(missing)}")
        return
    differences = {name: model.run_case(os.path.join(directory, name)) for name in cases.CASES}
    stale = [f"{name} ({count} beats)" for name, count in differences.items() if count]
    if stale:
        report(False, f"cases: vectors differ from the model in {', '.join(stale)}")
        return
    report(True, f"cases: {len(differences)} vector sets recomputed, every output beat matches")


def check_twiddle(report):
    table_bound = math.sqrt(2) * 0.5 / 16384
    ok = TWIDDLE_ERROR <= table_bound
    report(ok, f"twiddle: 256 exponents, worst |W - exact| {TWIDDLE_ERROR * 16384:.3f} LSB, bound {table_bound * 16384:.3f}")


def break_degenerate_quads():
    model.forward_writeback = lambda k, a, b: ([a[0], b[1]], [b[0], a[1]])


def break_degenerate_pair():
    model.separation_inputs = lambda word, high_bin, location: (word[high_bin], word[1 - high_bin])


FAULTS = {
    "degenerate-quad": break_degenerate_quads,
    "degenerate-pair": break_degenerate_pair,
}


def run_checks(fault=None):
    failures = []
    passes = []

    def report(passed, text):
        print(("pass " if passed else "FAIL ") + text)
        (passes if passed else failures).append(text)

    if fault:
        FAULTS[fault]()
        print(f"model fault {fault} applied")
    check_twiddle(report)
    check_forward(report)
    check_separation(report)
    check_block(report)
    check_cases(report)
    print(f"{len(passes)} passed, {len(failures)} failed")
    return len(failures)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run the checks on a deliberately broken model")
    parser.add_argument("--faults", metavar="FILE", help="run each listed fault in a subprocess; every one must be caught")
    args = parser.parse_args(argv)
    if args.faults:
        with open(args.faults) as handle:
            names = [line.split("#")[0].strip() for line in handle]
        names = [name for name in names if name]
        missed = []
        for name in names:
            result = subprocess.run([sys.executable, os.path.abspath(__file__), "--fault", name],
                                    capture_output=True, text=True)
            caught = result.returncode == 1 and "FAIL " in result.stdout
            first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL ")), "no failure")
            print(f"{'caught' if caught else 'MISSED'} {name}: {first}")
            if not caught:
                missed.append(name)
        if not names:
            print("FAIL no faults listed")
            return 1
        return 1 if missed else 0
    failures = run_checks(args.fault)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
