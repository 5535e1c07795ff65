#!/usr/bin/env python3
import argparse
import collections
import sys

LATENCY = 9
READ_TO_WRITE_BOUND = 9
MAX_MESSAGES = 6

# The separation schedule as pass_sequencer issues it. For each B, one line
# for each cycle of a pair (pair p takes cycles period * p to period * p +
# period - 1 of the pass): the words of the pair read in that cycle, and after
# the colon the results formed in it. Result r = 2 y + h is X (y = 0, written
# to z1) or Y (y = 1, written to z2) of bin k (h = 0, the low half) or 512 - k
# (h = 1, the high half). A result takes the latest read of each word at or
# before its cycle, and is written LATENCY cycles after its cycle; results of
# one word written in one cycle make one write, a lone result a half-word
# write. --separation FILE takes another schedule in this form.
SEPARATION_SCHEDULE = """
4 0 z1 z2 : 0 1
4 1 z1 z2 : 2 3
2 0 z1 z2 : 0
2 1 z1 z2 : 1
2 2 z1 z2 : 2
2 3 z1 z2 : 3
"""


class ScheduleError(Exception):
    pass


def parse_schedule(text, where):
    slots = collections.defaultdict(dict)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if ":" not in line:
            raise ScheduleError(f"{where}:{number}: no ':' between the reads and the results")
        left, right = line.split(":", 1)
        fields = left.split()
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScheduleError(f"{where}:{number}: expected 'B cycle reads : results'")
        butterflies, cycle = int(fields[0]), int(fields[1])
        reads = fields[2:]
        if any(word not in ("z1", "z2") for word in reads) or len(set(reads)) != len(reads):
            raise ScheduleError(f"{where}:{number}: reads must be z1 and or z2, each once")
        try:
            results = [int(field) for field in right.split()]
        except ValueError:
            raise ScheduleError(f"{where}:{number}: results must be numbers 0 to 3") from None
        if cycle in slots[butterflies]:
            raise ScheduleError(f"{where}:{number}: B={butterflies} cycle {cycle} given twice")
        slots[butterflies][cycle] = ([0 if word == "z1" else 1 for word in reads], results)
    schedule = {}
    for butterflies, by_cycle in slots.items():
        if sorted(by_cycle) != list(range(len(by_cycle))):
            raise ScheduleError(f"{where}: B={butterflies} cycles are not 0 to {len(by_cycle) - 1}")
        ordered = [by_cycle[cycle] for cycle in range(len(by_cycle))]
        formed = sorted(result for _, results in ordered for result in results)
        if formed != [0, 1, 2, 3]:
            raise ScheduleError(f"{where}: B={butterflies} forms results {formed}, not 0 to 3 once each")
        read = set()
        for cycle, (reads, results) in enumerate(ordered):
            read.update(reads)
            if results and read != {0, 1}:
                raise ScheduleError(f"{where}: B={butterflies} cycle {cycle} forms results before both words are read")
        schedule[butterflies] = ordered
    return schedule


def read_schedule(path):
    with open(path) as handle:
        return parse_schedule(handle.read(), path)


def parity(value):
    return bin(value).count("1") & 1


def specified_mapping(q, location):
    return ((parity(location >> 1) ^ q) << 1) | (location & 1), location >> 1


def low_bits_mapping(q, location):
    return location & 3, (q << 6) | (location >> 2)


def file_mapping(path):
    table = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if line:
                table.append((int(line[0]), int(line[1])))
    if len(table) != 512:
        raise ValueError(f"{path}: {len(table)} entries, expected 512 (q * 256 + location)")
    return lambda q, location: table[q * 256 + location]


# word layout

PM_CACHE = {2: [0]}


def pm(size, index):
    if size not in PM_CACHE:
        half = size // 2
        pm(half, 0)
        table = []
        for low in PM_CACHE[half]:
            table.append(low)
            table.append(half - low if low else half // 2)
        PM_CACHE[size] = table
    return PM_CACHE[size][index]


def quads(stage):
    size = 1 << (stage - 1)
    distance = 1 << (9 - stage)
    result = []
    for even in range(256):
        if not even & distance:
            k = pm(size, even >> (10 - stage))
            result.append((even, even + distance, k, k * 256 // size, (size - k) * 256 // size if k else 128))
    return result


# tokens at every location while the sub-transforms have this size
def layout(kind, block, q, size):
    count = 512 // size
    words = {}
    for location in range(256):
        r = location % count
        if size == 1:
            words[location] = [(kind, block, q, 1, location, 0), (kind, block, q, 1, location + 256, 0)]
            continue
        i = location // count
        low = pm(size, i)
        high = size - low if low else size // 2
        words[location] = [(kind, block, q, size, r, low), (kind, block, q, size, r, high)]
    return words


class DataError(Exception):
    pass


# a token (kind, block, q, size, r, bin) is that bin of the size-point transform of samples
# r + (512 / size) n of sequence q, kind F in the forward pass and I in the inverse pass

def forward_butterfly(e, o, exponent):
    kind, block, q, size, r, bin_index = e
    count = 512 // size
    if e[0] != "F" or o != ("F", block, q, size, r + count // 2, bin_index) or r >= count // 2:
        raise DataError(f"forward inputs {e} and {o} are no E and O pair")
    if exponent != bin_index * 256 // size:
        raise DataError(f"forward twiddle {exponent} for bin {bin_index} of size {size}")
    return ("F", block, q, 2 * size, r, bin_index), ("F", block, q, 2 * size, r, bin_index + size)


def inverse_butterfly(a, b, exponent):
    kind, block, q, size, r, bin_index = a
    half = size // 2
    if a[0] != "I" or b != ("I", block, q, size, r, bin_index + half) or bin_index >= half:
        raise DataError(f"inverse inputs {a} and {b} are no (k, k + M) pair")
    if exponent != bin_index * 256 // half:
        raise DataError(f"inverse twiddle {exponent} for bin {bin_index} of size {half}")
    count = 512 // half
    return ("I", block, q, half, r, bin_index), ("I", block, q, half, r + count // 2, bin_index)


def separation_result(first, second, y_polarization, coefficient_bin):
    outputs = []
    for q, (a, b) in enumerate((first, second)):
        if a[:5] != ("F", a[1], q, 512, 0) or b[:5] != ("F", a[1], q, 512, 0):
            raise DataError(f"separation operation {q} reads {a}, {b}")
        if b[5] != (512 - a[5]) % 512:
            raise DataError(f"separation pairs bin {a[5]} with bin {b[5]}")
        outputs.append(a[5])
    if outputs[0] != outputs[1] or coefficient_bin != outputs[0]:
        raise DataError(f"separation bins {outputs} with coefficient bin {coefficient_bin}")
    return ("I", first[0][1], y_polarization, 512, 0, outputs[0])


# cycle simulation of one half

# an operation is written LATENCY cycles after its issue cycle, by default its last read
Operation = collections.namedtuple("Operation", "reads compute run issue", defaults=(None,))


class Half:
    latency = LATENCY

    def __init__(self, mapping, tally):
        self.mapping = mapping
        self.tally = tally
        self.words = {}
        self.writes = collections.defaultdict(list)
        self.pending = {}
        self.distance = 0

    def run(self, operations):
        by_cycle = collections.defaultdict(list)
        finishing = collections.defaultdict(list)
        for operation in operations:
            for cycle, q, location in operation.reads:
                by_cycle[cycle].append((q, location, operation))
            issue = operation.issue if operation.issue is not None else max(cycle for cycle, _, _ in operation.reads)
            finishing[issue].append(operation)
        first_read = {id(op): min(cycle for cycle, _, _ in op.reads) for op in operations}
        fetched = collections.defaultdict(dict)
        last = 0
        cycle = min(by_cycle)
        end = max(by_cycle) + self.latency + 1
        while cycle <= end:
            read_banks = {}
            for q, location, operation in by_cycle.get(cycle, []):
                self.tally.count("reads")
                bank, row = self.mapping(q, location)
                if bank in read_banks and read_banks[bank] != (q, location):
                    self.tally.fail("bank", f"cycle {cycle}: reads of {read_banks[bank]} and {(q, location)} both in bank {bank}")
                read_banks[bank] = (q, location)
                waiting = self.pending.get((q, location))
                if waiting and waiting[0] >= cycle and waiting[1] != operation.run:
                    self.tally.fail("hazard", f"cycle {cycle}: read of {(q, location)} before its write at cycle {waiting[0]} from {waiting[1]}")
                fetched[id(operation)][(q, location)] = list(self.words[(q, location)])
            for operation in finishing.get(cycle, []):
                try:
                    results = operation.compute(fetched[id(operation)])
                except DataError as error:
                    self.tally.fail("data", f"cycle {cycle}, {operation.run}: {error}")
                    results = []
                landing = cycle + self.latency
                self.distance = max(self.distance, landing - first_read[id(operation)])
                for q, location, halves in results:
                    self.writes[landing].append((q, location, halves))
                    self.pending[(q, location)] = (landing, operation.run)
            write_banks = {}
            for q, location, halves in self.writes.pop(cycle, []):
                self.tally.count("writes")
                if sum(token is not None for token in halves) == 1:
                    self.tally.count("half-word writes")
                bank, row = self.mapping(q, location)
                if bank in write_banks:
                    self.tally.fail("bank", f"cycle {cycle}: writes of {write_banks[bank]} and {(q, location)} both in bank {bank}")
                write_banks[bank] = (q, location)
                if bank in read_banks and self.mapping(*read_banks[bank])[1] == row:
                    self.tally.fail("hazard", f"cycle {cycle}: read and write of bank {bank} row {row}")
                word = self.words.setdefault((q, location), [None, None])
                for index, token in enumerate(halves):
                    if token is not None:
                        word[index] = token
                last = cycle
            cycle += 1
        return last


class Tally:
    def __init__(self):
        self.counts = collections.Counter()
        self.messages = []

    def count(self, name):
        self.counts[name] += 1

    def fail(self, name, message):
        self.counts["fail " + name] += 1
        if len(self.messages) < MAX_MESSAGES:
            self.messages.append(message)

    def failures(self):
        return sum(value for key, value in self.counts.items() if key.startswith("fail "))


# passes

def stage_operations(start, butterflies, stage, q, direction, block):
    run = f"{direction} stage {stage} q{q}"
    operations = []
    if stage == 1:
        for location in range(256):
            cycle = start + location // butterflies

            def compute(words, location=location):
                low, high = words[(q, location)]
                if direction == "forward":
                    return [(q, location, list(forward_butterfly(low, high, 0)))]
                return [(q, location, list(inverse_butterfly(low, high, 0)))]
            operations.append(Operation([(cycle, q, location)], compute, run))
        return operations, start + 256 // butterflies
    per_cycle = butterflies // 2
    for rank, (even, odd, k, exponent_a, exponent_b) in enumerate(quads(stage)):
        cycle = start + rank // per_cycle

        def compute(words, even=even, odd=odd, k=k, exponent_a=exponent_a, exponent_b=exponent_b):
            e_word = words[(q, even)]
            o_word = words[(q, odd)]
            if direction == "forward":
                size = 1 << (stage - 1)
                expected = layout("F", block, q, size)
                if e_word != expected[even] or o_word != expected[odd] or expected[even][0][5] != k:
                    raise DataError(f"quad {even},{odd} holds {e_word}, {o_word}")
                a = forward_butterfly(e_word[0], o_word[0], exponent_a)
                b = forward_butterfly(e_word[1], o_word[1], exponent_b)
                if k:
                    return [(q, even, [a[0], b[1]]), (q, odd, [b[0], a[1]])]
                return [(q, even, [a[0], a[1]]), (q, odd, [b[0], b[1]])]
            expected = layout("I", block, q, 1 << stage)
            if e_word != expected[even] or o_word != expected[odd]:
                raise DataError(f"quad {even},{odd} holds {e_word}, {o_word}")
            if k:
                a = inverse_butterfly(e_word[0], o_word[1], exponent_a)
                b = inverse_butterfly(o_word[0], e_word[1], exponent_b)
            else:
                a = inverse_butterfly(e_word[0], e_word[1], exponent_a)
                b = inverse_butterfly(o_word[0], o_word[1], exponent_b)
            return [(q, even, [a[0], b[0]]), (q, odd, [a[1], b[1]])]
        operations.append(Operation([(cycle, q, even), (cycle, q, odd)], compute, run))
    return operations, start + 128 // per_cycle


def separation_operations(start, butterflies, block, schedule):
    operations = []
    run = "separation"
    slots = schedule[butterflies]
    period = len(slots)
    for location in range(256):
        k = pm(512, location)
        coefficient_bins = (k, 256 + (256 - k) % 256)

        def result(words, index, location=location, coefficient_bins=coefficient_bins):
            y_polarization, high = index >> 1, index & 1
            inputs = []
            for q in range(2):
                word = words[(q, location)]
                a = word[high]
                b = a if location == 0 else word[1 - high]
                inputs.append((a, b))
            return separation_result(inputs[0], inputs[1], y_polarization, coefficient_bins[high])

        latest = {}
        taken = set()
        pair_reads = []
        for offset, (reads, results) in enumerate(slots):
            cycle = start + period * location + offset
            for q in reads:
                latest[q] = cycle
                pair_reads.append((cycle, q, location))
            if not results:
                continue

            def compute(words, results=tuple(results), result=result, location=location):
                written = {}
                for index in results:
                    halves = written.setdefault(index >> 1, [None, None])
                    halves[index & 1] = result(words, index)
                return [(q, location, halves) for q, halves in sorted(written.items())]
            reads_used = [(latest[q], q, location) for q in (0, 1)]
            taken.update(reads_used)
            operations.append(Operation(reads_used, compute, run, cycle))
        # a read that no result takes still occupies its bank
        for read in pair_reads:
            if read not in taken:
                operations.append(Operation([read], lambda words: [], run, read[0]))
    return operations, start + 256 * period


def check_layout(half, expected_by_q, where, tally):
    for q, expected in enumerate(expected_by_q):
        for location, tokens in expected.items():
            if half.words.get((q, location)) != tokens:
                tally.fail("data", f"after {where}: q{q} location {location} holds {half.words.get((q, location))}, expected {tokens}")
                return


# each pass starts once the previous one has drained
def compute_passes(mapping, butterflies, summaries, schedule, bound):
    block = 0
    start = 0
    total_failures = 0
    half_words = {(q, location): tokens for q in range(2) for location, tokens in layout("F", block, q, 1).items()}
    cycles_used = 0
    half_word_writes = 0
    for pass_name in ("forward", "separation", "inverse"):
        tally = Tally()
        half = Half(mapping, tally)
        half.words = {key: list(value) for key, value in half_words.items()}
        operations = []
        cycle = start
        if pass_name == "forward":
            for stage in range(1, 10):
                for q in range(2):
                    stage_ops, cycle = stage_operations(cycle, butterflies, stage, q, "forward", block)
                    operations += stage_ops
            expected = [layout("F", block, q, 512) for q in range(2)]
        elif pass_name == "separation":
            operations, cycle = separation_operations(cycle, butterflies, block, schedule)
            expected = [layout("I", block, q, 512) for q in range(2)]
        else:
            for stage in range(9, 0, -1):
                for q in range(2):
                    stage_ops, cycle = stage_operations(cycle, butterflies, stage, q, "inverse", block)
                    operations += stage_ops
            expected = [layout("I", block, q, 1) for q in range(2)]
        last_write = half.run(operations)
        check_layout(half, expected, pass_name, tally)
        half_words = half.words
        issue_cycles = cycle - start
        start = last_write + 1
        cycles_used = start
        if half.distance > bound:
            tally.fail("bound", f"{pass_name}: a word is written {half.distance} cycles after a read that it depends on, over {bound}")
        failures = tally.failures()
        total_failures += failures
        half_word_writes += tally.counts["half-word writes"]
        summaries.append(
            f"B={butterflies} {pass_name:<10} {'ok  ' if not failures else 'FAIL'} {issue_cycles} issue cycles, "
            f"{tally.counts['reads']} reads, {tally.counts['writes']} writes, "
            f"{tally.counts['half-word writes']} half-word writes, "
            f"bank conflicts {tally.counts['fail bank']}, data errors {tally.counts['fail data']}, "
            f"hazards {tally.counts['fail hazard']}, longest read-to-write {half.distance}"
            + (f" over the bound of {bound}" if half.distance > bound else ""))
        summaries += ["    " + message for message in tally.messages]
    limit = 11264 // butterflies + 256
    within = cycles_used <= limit
    total_failures += 0 if within else 1
    summaries.append(f"B={butterflies} block      {'ok  ' if within else 'FAIL'} {cycles_used} cycles from first read to last write, limit {limit}, "
                     f"{half_word_writes} half-word writes")
    return total_failures


def load_and_drain(mapping, butterflies, summaries, loader_guard):
    tally = Tally()
    half = Half(mapping, tally)
    half.words = {(q, location): list(tokens) for q in range(2) for location, tokens in layout("I", 0, q, 1).items()}

    def drain_reads(beat):
        n = 128 + 2 * beat
        return [(q, sample & 255, sample) for q in range(2) for sample in (n, n + 1)]

    def load_writes(beat):
        n = 2 * beat
        return [(q, sample & 255, sample) for q in range(2) for sample in (n, n + 1)]

    # lockstep, one beat of each per cycle
    for beat in range(256):
        banks = [mapping(q, location)[0] for q, location, _ in load_writes(beat)]
        if len(set(banks)) != len(banks):
            tally.fail("bank", f"load beat {beat}: writes share a bank {banks}")
        if beat < 192:
            banks = [mapping(q, location)[0] for q, location, _ in drain_reads(beat)]
            if len(set(banks)) != len(banks):
                tally.fail("bank", f"drain beat {beat}: reads share a bank {banks}")
    simulate_load(half, tally, drain_reads, load_writes)
    check_layout(half, [layout("F", 2, q, 1) for q in range(2)], "load", tally)
    lockstep_failures = tally.failures()
    summaries.append(
        f"B={butterflies} load/drain {'ok  ' if not lockstep_failures else 'FAIL'} lockstep: 192 drain beats, 256 load beats, "
        f"bank conflicts {tally.counts['fail bank']}, data errors {tally.counts['fail data']}, hazards {tally.counts['fail hazard']}")
    summaries += ["    " + message for message in tally.messages]

    # every relative timing the load rule allows
    collisions = []
    for load_beat in range(256):
        for drain_beat in range(192):
            if not load_allowed(load_beat, drain_beat, drain_reads, load_writes, loader_guard):
                continue
            read_rows = {mapping(q, location) for q, location, _ in drain_reads(drain_beat)}
            for q, location, _ in load_writes(load_beat):
                if mapping(q, location) in read_rows:
                    collisions.append((load_beat, drain_beat, q, location))
    if collisions:
        load_beat, drain_beat, q, location = collisions[0]
        bank, row = mapping(q, location)
        summaries.append(
            f"B={butterflies} load/drain FAIL any timing: {len(collisions)} (load beat, drain beat) pairs allowed by the load rule "
            f"read and write one bank row in a cycle, e.g. load beat {load_beat} with drain beat {drain_beat}, "
            f"q{q} location {location} (bank {bank} row {row})")
    else:
        summaries.append(f"B={butterflies} load/drain ok   any timing: no allowed (load beat, drain beat) pair shares a bank row"
                         + (" (with the row interlock)" if loader_guard else ""))
    return lockstep_failures + (1 if collisions else 0)


# a loaded sample must have been drained in an earlier cycle
def load_allowed(load_beat, drain_beat, drain_reads, load_writes, loader_guard):
    for _, _, sample in load_writes(load_beat):
        if sample >= 128 and (sample - 128) // 2 >= drain_beat:
            return False
    if loader_guard:
        read_locations = {(q, location) for q, location, _ in drain_reads(drain_beat)}
        if any((q, location) in read_locations for q, location, _ in load_writes(load_beat)):
            return False
    return True


def simulate_load(half, tally, drain_reads, load_writes):
    for cycle in range(256):
        read_rows = {}
        if cycle < 192:
            for q, location, sample in drain_reads(cycle):
                bank, row = half.mapping(q, location)
                read_rows[bank] = row
                got = half.words[(q, location)][sample >> 8]
                tally.count("reads")
                if got != ("I", 0, q, 1, sample, 0):
                    tally.fail("data", f"drain beat {cycle} reads {got} for sample {sample} of q{q}")
        for q, location, sample in load_writes(cycle):
            bank, row = half.mapping(q, location)
            tally.count("writes")
            if read_rows.get(bank) == row:
                tally.fail("hazard", f"cycle {cycle}: drain read and load write of bank {bank} row {row}")
            if sample >= 128 and (sample - 128) // 2 >= cycle:
                tally.fail("hazard", f"cycle {cycle}: sample {sample} loaded before it is drained")
            half.words[(q, location)][sample >> 8] = ("F", 2, q, 1, sample, 0)


def check_mapping(mapping, summaries):
    places = collections.Counter(mapping(q, location) for q in range(2) for location in range(256))
    bad = [place for place, count in places.items() if count > 1 or not (0 <= place[0] < 4 and 0 <= place[1] < 128)]
    if bad:
        summaries.append(f"mapping    FAIL {len(bad)} bank rows hold more than one word or lie outside 4 x 128, e.g. {bad[0]}")
        return 1
    summaries.append("mapping    ok   512 words on 512 distinct bank rows")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", default="spec",
                        help="spec (bank {parity(l[7:1]) xor q, l[0]}, row l[7:1]), bad (bank l[1:0]) or a file of 512 'bank row' lines")
    parser.add_argument("--butterflies", type=int, nargs="*", default=[2, 4])
    parser.add_argument("--latency", type=int, default=LATENCY, help="cycles from an operation's issue (its last read) to its write")
    parser.add_argument("--bound", type=int, default=READ_TO_WRITE_BOUND,
                        help="most cycles allowed from a bank read to the write of a word that depends on it")
    parser.add_argument("--separation", metavar="FILE",
                        help="separation schedule in the form of SEPARATION_SCHEDULE, instead of the one the RTL issues")
    parser.add_argument("--no-loader-guard", dest="loader_guard", action="store_false",
                        help="drop the rule that keeps a load write and a drain read off one bank row in one cycle")
    args = parser.parse_args(argv)
    Half.latency = args.latency
    if args.mapping == "spec":
        mapping = specified_mapping
    elif args.mapping == "bad":
        mapping = low_bits_mapping
    else:
        mapping = file_mapping(args.mapping)
    try:
        if args.separation:
            schedule = read_schedule(args.separation)
        else:
            schedule = parse_schedule(SEPARATION_SCHEDULE, "SEPARATION_SCHEDULE")
    except (OSError, ScheduleError) as error:
        print(f"FAIL: separation schedule: {error}")
        return 1
    summaries = []
    failures = check_mapping(mapping, summaries)
    for butterflies in args.butterflies:
        if butterflies not in (2, 4):
            parser.error("B must be 2 or 4")
        if butterflies not in schedule:
            print(f"FAIL: the separation schedule has no cycles for B={butterflies}")
            return 1
        failures += compute_passes(mapping, butterflies, summaries, schedule, args.bound)
        failures += load_and_drain(mapping, butterflies, summaries, args.loader_guard)
    print("\n".join(summaries))
    failed = sum(1 for line in summaries if " FAIL " in f" {line} ")
    print(f"{len([line for line in summaries if not line.startswith('    ')]) - failed} passed, {failed} failed")
    return 1 if failures or failed else 0


if __name__ == "__main__":
    sys.exit(main())
