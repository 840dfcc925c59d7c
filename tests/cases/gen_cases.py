#!/usr/bin/env python3
"""Write the testbench's case images (tests/cases/*.hex) from the reference model.

Usage: python3 tests/cases/gen_cases.py
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import smp_model as model  # noqa: E402

COMMAND = "python3 tests/cases/gen_cases.py"
OUTPUT = ROOT / "tests" / "cases"

TAG = 0x534D5442

# step kinds, bits [3:0] of a step's flag field
FRAME = 0
WRITE = 1
RACE = 2
ALTERNATE = 3
CANCELLED = 4

# image layout, word offsets
HEADER_WORDS = 32
NO_PROFILE = 7

# release offsets of the collisions run's write-back sweep
WRITE_BACK_OFFSETS = 18

# frame offsets of the context_atomic run's load sweep, one call each
LOAD_OFFSETS = 88

# a race step's word field when the race is with a whole six-word load
WHOLE_LOAD = 7

# calls that the errors_lost run sends error frames on in turn, enough that
# each call is idle again before its next frame at the highest frame rate
LOST_CALLS = 64

# frame groups of each hand-off reset run: two timing passes and one group
# for each reset offset of the sweep, with a spare
HANDOFF_GROUPS = 16


def shell_bits(M):
    return (M ** 8).bit_length() - 1


def random_context(rng, profile, valid=1):
    coefficients = [(rng.randint(-1400, 1400), rng.randint(-1400, 1400)) for _ in range(3)]
    history = [(rng.randint(-7000, 7000), rng.randint(-7000, 7000)) for _ in range(3)]
    return model.pack_context(valid, profile, *coefficients,
                              rng.randrange(64), rng.randrange(4), *history)


def random_bits(rng, residue):
    upper = rng.getrandbits(80) & ~0xFFFFFFFF
    return upper | (residue & 0xFFFFFFFF)


def merge(old, data, strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask | data & mask) & 0xFFFFFFFF


class Image:
    """One run's case image: settings, tables, and a chain of steps per call."""

    def __init__(self, name, profiles, descriptors, table=None, scratch=NO_PROFILE,
                 store_after=True):
        self.name = name
        self.profiles = profiles
        self.descriptors = list(descriptors) + [0] * (6 - len(descriptors))
        self.table = table if table is not None else model.build_table_space(profiles)
        self.scratch = scratch
        self.store_after = store_after
        self.calls = []
        self.steps = []
        self.pool = []
        self.parameter = 0
        self.extra = []

    def add_pool(self, context):
        self.pool.append(list(context))
        return len(self.pool) - 1

    def chain(self, call, context=None, pool_index=None):
        if pool_index is None:
            pool_index = self.add_pool(context)
        chain = Chain(self, call, pool_index)
        self.calls.append(chain)
        return chain

    def process(self, context, bits):
        return model.process_frame(context, bits, self.descriptors, self.table)

    def table_ranges(self):
        ranges = []
        points = 0
        for profile, M in sorted(self.profiles.items()):
            base = 256 * profile
            ranges.append((base, self.table[base:base + 8 * (M - 1) + 1]))
            ranges.append((base + 128, self.table[base + 128:base + 128 + 4 * (M - 1) + 1]))
            setting = model.decode_descriptor(self.descriptors[profile])
            points = max(points, M << setting["q"])
        if points:
            base = model.POINT_BASE
            ranges.append((base, self.table[base:base + points]))
        return ranges

    def write(self):
        words = {}

        def put(address, values):
            for offset, value in enumerate(values):
                words[address + offset] = value & 0xFFFFFFFF

        call_base = HEADER_WORDS
        step_base = call_base + 2 * len(self.calls)
        symbol_base = step_base + 4 * len(self.steps)
        after_base = symbol_base + 8 * len(self.steps)
        pool_base = after_base + (6 * len(self.steps) if self.store_after else 0)
        table_base = pool_base + 6 * len(self.pool)

        header = [TAG, len(self.calls), len(self.steps), int(self.store_after),
                  call_base, step_base, symbol_base, after_base, pool_base, table_base,
                  *self.descriptors, self.scratch, self.parameter, *self.extra]
        put(0, header)

        for index, chain in enumerate(self.calls):
            put(call_base + 2 * index,
                [chain.call | chain.pool_index << 16, chain.first | chain.count << 16])
        for index, step in enumerate(self.steps):
            bits = step["bits"]
            flags = step["kind"] | step["error"] << 4 | step["word"] << 5 | step["strobe"] << 8
            put(step_base + 4 * index,
                [bits, bits >> 32, (bits >> 64 & 0xFFFF) | flags << 16, step["data"]])
            put(symbol_base + 8 * index,
                [(i & 0xFFFF) << 16 | (q & 0xFFFF) for i, q in step["symbols"]])
            if self.store_after:
                put(after_base + 6 * index, step["after"])
        for index, context in enumerate(self.pool):
            put(pool_base + 6 * index, context)

        address = table_base
        for start, values in self.table_ranges():
            put(address, [start << 16 | len(values), *values])
            address += 1 + len(values)
        put(address, [0xFFFFFFFF])

        lines = [f"// Generated by {COMMAND} from the reference model; do not edit.",
                 f"// case image {self.name}: {len(self.calls)} calls, {len(self.steps)} steps"]
        previous = None
        for address in sorted(words):
            if previous is None or address != previous + 1:
                lines.append(f"@{address:x}")
            lines.append(f"{words[address]:08x}")
            previous = address
        (OUTPUT / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


class Chain:
    """The ordered steps of one call, with the context after each."""

    def __init__(self, image, call, pool_index):
        self.image = image
        self.call = call
        self.pool_index = pool_index
        self.context = list(image.pool[pool_index])
        self.first = len(image.steps)
        self.count = 0

    def _step(self, kind, bits=0, error=False, word=0, strobe=0, data=0,
              symbols=None, after=None):
        if self.count and self.first + self.count != len(self.image.steps):
            raise RuntimeError("chains must be built one after the other")
        self.image.steps.append({
            "kind": kind, "bits": bits, "error": int(error), "word": word,
            "strobe": strobe, "data": data, "symbols": symbols or [(0, 0)] * 8,
            "after": list(after if after is not None else self.context)})
        self.count += 1

    def frame(self, bits):
        symbols, self.context, error = self.image.process(self.context, bits)
        self._step(FRAME, bits=bits, error=error, symbols=symbols)
        return error

    def write(self, word, data, strobe=0xF):
        self.context[word] = merge(self.context[word], data, strobe)
        self._step(WRITE, word=word, strobe=strobe, data=data)

    def cancelled(self, word, data, strobe=0xF):
        self._step(CANCELLED, word=word, strobe=strobe, data=data)

    def race(self, bits, word, data, strobe=0xF):
        """A frame and a context write offered together; either may land first."""
        written = list(self.context)
        written[word] = merge(written[word], data, strobe)
        write_first, after_write_first, error_write_first = self.image.process(written, bits)
        frame_first, after_frame, error_frame_first = self.image.process(self.context, bits)
        if write_first[0] == frame_first[0]:
            return False
        after_frame_first = list(after_frame)
        after_frame_first[word] = merge(after_frame_first[word], data, strobe)
        self._step(RACE, bits=bits, error=error_write_first, word=word, strobe=strobe,
                   data=data, symbols=write_first, after=after_write_first)
        self._step(ALTERNATE, bits=bits, error=error_frame_first, word=word, strobe=strobe,
                   data=data, symbols=frame_first, after=after_frame_first)
        self.context = None
        return True

    def load_race(self, bits, words):
        """A frame offered while all six context words are loaded; it runs on
        the whole old context or the whole new one."""
        new_first, after_new, error_new = self.image.process(list(words), bits)
        old_first, _, error_old = self.image.process(self.context, bits)
        if error_new or error_old or new_first[0] == old_first[0]:
            return False
        index = self.image.add_pool(words)
        self._step(RACE, bits=bits, word=WHOLE_LOAD, data=index, symbols=new_first, after=after_new)
        self._step(ALTERNATE, bits=bits, word=WHOLE_LOAD, data=index, symbols=old_first, after=words)
        self.context = None
        return True


def spread_calls(rng, count, exclude=()):
    calls = [call for call in range(model.CALLS) if call not in exclude]
    return sorted(rng.sample(calls, count))


def mixed_profiles():
    profiles = {0: 12, 1: 6, 2: 3, 3: 9, 4: 2}
    descriptors = [
        model.descriptor(12, 2, 2, shell_bits(12), 2),
        model.descriptor(6, 1, 0, shell_bits(6), 7),
        model.descriptor(3, 3, 1, shell_bits(3), 0),
        model.descriptor(9, 0, 2, shell_bits(9), 12),
        model.descriptor(2, 2, 0, shell_bits(2), 255),
    ]
    return profiles, descriptors


def full_range_points(rng):
    """First-quadrant points whose coordinates use every bit from 0 to 14.

    Points 0 and 1 hold alternating bit patterns, so the points that every
    profile reads already set each bit at 1 and at 0. The others take a random
    top bit with random bits below it, so small and large points mix. The
    model's test table has only multiples of 64, which leave the low six bits
    at 0.
    """
    points = [(0x2AAA, 0x5555), (0x5555, 0x2AAA)]
    while len(points) < 512:
        top_i = rng.randrange(15)
        top_q = rng.randrange(15)
        points.append((1 << top_i | rng.getrandbits(top_i), 1 << top_q | rng.getrandbits(top_q)))
    return points


def check_point_bits(table, used):
    """Each bit of I and Q below the sign is 1 in some used point and 0 in another."""
    for shift in (16, 0):
        values = [table[model.POINT_BASE + index] >> shift & 0xFFFF for index in range(used)]
        if any(value == 0 or value > 0x7FFF for value in values):
            raise RuntimeError("point outside the first quadrant")
        for bit in range(15):
            if len({value >> bit & 1 for value in values}) != 2:
                raise RuntimeError(f"bit {bit} of the points is constant")


def random_frame(rng, image, context):
    profile = model.unpack_context(context)["profile"]
    K = model.decode_descriptor(image.descriptors[profile])["K"] if profile < 6 else 8
    return random_bits(rng, rng.randrange(1 << K) if K else 0)


def context_write(rng, image, chain):
    """A random window write that keeps the call on a profile in use."""
    word = rng.randrange(6)
    strobe = rng.choice([0xF, 0xF, 0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x6])
    data = rng.getrandbits(32)
    if word == 0 and strobe & 1:
        data = (data & ~0xF) | 1 | rng.choice(sorted(image.profiles)) << 1
    chain.write(word, data, strobe)


def weighted_profile(rng):
    return rng.choice([0, 1, 1, 2, 2, 2, 3, 4, 4, 4])


def traffic_image(name, seed, calls, steps, write_share, errors=2):
    rng = random.Random(seed)
    profiles, descriptors = mixed_profiles()
    table = model.build_table_space(profiles, full_range_points(rng))
    check_point_bits(table, 2)
    image = Image(name, profiles, descriptors, table=table, scratch=5)
    for index, call in enumerate(spread_calls(rng, calls)):
        valid = 0 if index < errors else 1
        chain = image.chain(call, random_context(rng, weighted_profile(rng), valid))
        for _ in range(steps):
            if rng.random() < write_share:
                context_write(rng, image, chain)
            else:
                chain.frame(random_frame(rng, image, chain.context))
    return image


def workload():
    rng = random.Random(1)
    M = 12
    profiles = {0: M}
    descriptors = [model.descriptor(M, 2, 2, shell_bits(M), 3)]
    image = Image("workload", profiles, descriptors, scratch=5, store_after=False)
    residue, _ = model.worst_case_shell(M, image.table, 0)
    image.parameter = residue
    pool = [image.add_pool(random_context(rng, 0)) for _ in range(64)]
    for call in range(model.CALLS):
        chain = image.chain(call, pool_index=pool[call % len(pool)])
        chain.frame(random_bits(rng, residue))
    return image


def core_reset():
    """Random traffic between core resets, then one call per write-back sweep offset."""
    rng = random.Random(3)
    profiles, descriptors = mixed_profiles()
    profiles = {1: 6, 2: 3, 4: 2}
    descriptors[0] = descriptors[3] = 0
    image = Image("core_reset", profiles, descriptors, scratch=5)
    traffic_calls = spread_calls(rng, 24)
    for call in traffic_calls:
        chain = image.chain(call, random_context(rng, rng.choice([1, 2, 4, 4])))
        for _ in range(8):
            chain.frame(random_frame(rng, image, chain.context))

    # write-back sweep: one fixed residue so every frame takes the same time
    residue = 200
    image.parameter = residue
    for call in spread_calls(rng, 24, exclude=traffic_calls):
        chain = image.chain(call, random_context(rng, 4))
        chain.frame(random_bits(rng, residue))
    return image


def axi_reset():
    rng = random.Random(4)
    profiles, descriptors = mixed_profiles()
    image = Image("axi_reset", profiles, descriptors, scratch=5)
    held_calls = spread_calls(rng, 4)
    for call in held_calls:
        chain = image.chain(call, random_context(rng, 0))
        chain.frame(random_bits(rng, model.worst_case_shell(12, image.table, 0)[0]))
        chain.cancelled(3, rng.getrandbits(32))
        chain.frame(random_frame(rng, image, chain.context))
    for call in spread_calls(rng, 28, exclude=held_calls):
        chain = image.chain(call, random_context(rng, rng.choice([1, 2, 4])))
        for _ in range(6):
            if rng.random() < 0.15:
                context_write(rng, image, chain)
            else:
                chain.frame(random_frame(rng, image, chain.context))
    return image


def reset_sweep():
    rng = random.Random(5)
    profiles, descriptors = mixed_profiles()
    profiles = {2: 3, 4: 2}
    descriptors = [0, 0, descriptors[2], 0, descriptors[4], 0]
    image = Image("reset_sweep", profiles, descriptors, scratch=5)
    for call in spread_calls(rng, 16):
        chain = image.chain(call, random_context(rng, rng.choice([2, 4])))
        for _ in range(6):
            chain.frame(random_frame(rng, image, chain.context))
    return image


def reset_random():
    """Traffic for resets from a random start, with error calls that the
    replay check counts on."""
    rng = random.Random(9)
    profiles, descriptors = mixed_profiles()
    image = Image("reset_random", profiles, descriptors, scratch=5)
    for index, call in enumerate(spread_calls(rng, 24)):
        valid = 0 if index < 4 else 1
        chain = image.chain(call, random_context(rng, weighted_profile(rng), valid))
        for _ in range(24 if index < 4 else 10):
            if valid and rng.random() < 0.1:
                context_write(rng, image, chain)
            else:
                chain.frame(random_frame(rng, image, chain.context))
    return image


def collisions():
    """Back-to-back frames, writes to busy and idle calls, frame/write races,
    and context reads across a write-back."""
    rng = random.Random(6)
    profiles, descriptors = mixed_profiles()
    profiles = {1: 6, 2: 3, 4: 2}
    descriptors[0] = descriptors[3] = 0
    image = Image("collisions", profiles, descriptors, scratch=5)
    calls = spread_calls(rng, 4 + 6 + 6 + 24)

    # same call back to back
    for call in calls[0:4]:
        chain = image.chain(call, random_context(rng, rng.choice([1, 2, 4])))
        for _ in range(4):
            chain.frame(random_frame(rng, image, chain.context))

    # frame, write while busy, frame while the write waits, then more of the same
    for call in calls[4:10]:
        chain = image.chain(call, random_context(rng, 1))
        for _ in range(2):
            chain.frame(random_frame(rng, image, chain.context))
            chain.write(rng.randrange(1, 6), rng.getrandbits(32), rng.choice([0xF, 0x5, 0x8]))
        chain.frame(random_frame(rng, image, chain.context))

    # write to an idle call, then its frame
    for call in calls[10:16]:
        chain = image.chain(call, random_context(rng, 4))
        for _ in range(2):
            chain.write(rng.randrange(0, 6), rng.getrandbits(32), 0xE)
            chain.frame(random_frame(rng, image, chain.context))

    # frame and write offered together, one call per offset of the sweep
    for call in calls[16:40]:
        chain = image.chain(call, random_context(rng, rng.choice([2, 4])))
        chain.frame(random_frame(rng, image, chain.context))
        while not chain.race(random_frame(rng, image, chain.context), 3, rng.getrandbits(32)):
            pass

    # AXI context reads swept across a write-back: two filler calls whose
    # symbols fill the output queue, then the target call, one frame per offset
    sweep_calls = spread_calls(rng, 3, exclude=calls)
    for call in sweep_calls[:2]:
        chain = image.chain(call, random_context(rng, 4))
        for _ in range(WRITE_BACK_OFFSETS):
            chain.frame(random_frame(rng, image, chain.context))
    # every target frame changes words 1 to 5, so a read tells old from new
    chain = image.chain(sweep_calls[2], random_context(rng, 2))
    for _ in range(WRITE_BACK_OFFSETS):
        before = list(chain.context)
        while True:
            bits = random_frame(rng, image, before)
            _, after, error = image.process(before, bits)
            if not error and all(after[word] != before[word] for word in range(1, 6)):
                break
        chain.frame(bits)
    return image


def handoff(name, seed):
    """Groups of four calls for resets across the back end's context read and
    write-back. The first call of a group is the target. Its first frame
    changes words 1 to 5, and its second frame, offered after the reset, is
    given twice: on the written-back context and on the one from before. The
    two give different symbols. One residue makes every frame take the same
    time."""
    rng = random.Random(seed)
    profiles, descriptors = mixed_profiles()
    profiles = {4: 2}
    descriptors = [0, 0, 0, 0, descriptors[4], 0]
    image = Image(name, profiles, descriptors, scratch=5)
    residue = 200
    image.parameter = residue
    for group in range(HANDOFF_GROUPS):
        calls = spread_calls(rng, 4, exclude=[chain.call for chain in image.calls])
        chain = image.chain(calls[0], random_context(rng, 4))
        before = list(chain.context)
        while True:
            first = random_bits(rng, residue)
            _, after, error = image.process(before, first)
            if not error and all(after[word] != before[word] for word in range(1, 6)):
                break
        while True:
            second = random_bits(rng, residue)
            written, _, _ = image.process(after, second)
            kept, _, _ = image.process(before, second)
            if written[0] != kept[0]:
                break
        chain.frame(first)
        chain.frame(second)
        chain.context = before
        chain.frame(second)
        for call in calls[1:]:
            chain = image.chain(call, random_context(rng, 4))
            chain.frame(random_bits(rng, residue))
    return image


def context_atomic():
    """Table words rewritten with their own values under traffic, then whole
    context loads, each racing one frame of its call at its own offset."""
    rng = random.Random(7)
    profiles = {0: 12, 1: 5}
    descriptors = [model.descriptor(12, 1, 1, shell_bits(12), 4),
                   model.descriptor(5, 3, 0, shell_bits(5), 9)]
    image = Image("context_atomic", profiles, descriptors, scratch=5)
    for call in spread_calls(rng, 12):
        chain = image.chain(call, random_context(rng, rng.choice([0, 1, 1])))
        for _ in range(4):
            chain.frame(random_frame(rng, image, chain.context))
    image.parameter = len(image.calls)

    rng = random.Random(10)
    used = [chain.call for chain in image.calls]
    for call in spread_calls(rng, LOAD_OFFSETS, exclude=used):
        chain = image.chain(call, random_context(rng, rng.choice([0, 1])))
        while not chain.load_race(random_frame(rng, image, chain.context),
                                  random_context(rng, rng.choice([0, 1]))):
            pass
    return image


def search_errors(image, profile, M, rng, count=200):
    """Residues of a corrupted profile that fail in phase C and in phase D."""
    table = image.table
    base = 256 * profile
    top4 = 4 * (M - 1)
    limit = 1 << shell_bits(M)
    overflow = []
    start_A = 0
    for A in range(8 * (M - 1) + 1):
        start_B = start_A
        for k in range(max(0, A - top4), min(A, top4) + 1):
            divisor = table[base + 128 + k]
            size = divisor * table[base + 128 + A - k]
            residue = start_B + 4096 * divisor
            if residue < min(limit, start_B + size, start_A + table[base + A]):
                overflow.append(residue)
            start_B += size
        start_A += table[base + A]
    split = []
    for _ in range(count):
        residue = rng.randrange(limit)
        _, error = model.shell_map(residue, M, table, profile)
        if error and model.shell_steps(residue, M, table, profile)["D"]:
            split.append(residue)
    for residue in overflow[:2]:
        _, error = model.shell_map(residue, M, table, profile)
        if not error or model.shell_steps(residue, M, table, profile)["D"]:
            raise RuntimeError("phase C overflow case does not fail in phase C")
    return overflow[:2] + split[:2]


def errors():
    """Error frames of every kind mixed with worst-case frames of other calls."""
    rng = random.Random(8)
    profiles = {0: 12, 1: 6, 2: 12, 3: 4, 5: 12}
    descriptors = [
        model.descriptor(12, 2, 2, shell_bits(12), 5),
        model.descriptor(6, 1, 0, shell_bits(6), 1),
        model.descriptor(12, 0, 1, shell_bits(12), 0),
        model.descriptor(4, 1, 0, 31, 6),
        model.descriptor(13, 0, 0, 20, 0),
        model.descriptor(12, 3, 0, shell_bits(12), 2),
    ]
    table = model.build_table_space(profiles)
    for index in range(4 * 5 + 1):
        scale = 40 if index > 4 else 0
        table[256 * 1 + 128 + index] = max(1, min(0xFFFF, table[256 * 1 + 128 + index] * scale))
    for index in range(8 * 11 + 1):
        table[256 * 2 + index] = 0
    for index in range(4 * 11 + 1):
        table[256 * 5 + 128 + index] = 0
    image = Image("errors", profiles, descriptors, table=table, scratch=NO_PROFILE)
    worst, _ = model.worst_case_shell(12, table, 0)
    total = 4 ** 8

    # invalid descriptors that the bench writes to profile 4, one per frame
    image.extra = [model.descriptor(1, 0, 0, 8, 0), model.descriptor(5, 0, 3, 8, 0),
                   model.descriptor(0, 0, 0, 8, 0), model.descriptor(15, 1, 1, 8, 0)]
    image.parameter = len(image.extra)

    calls = spread_calls(rng, 24)
    kinds = [
        (lambda: random_context(rng, 1, valid=0), [rng.randrange(1 << 12)]),
        (lambda: random_context(rng, 6), [5]),
        (lambda: random_context(rng, 7), [77]),
        (lambda: random_context(rng, 4), [9]),
        (lambda: random_context(rng, 2), [0, 1000]),
        (lambda: random_context(rng, 5), [worst]),
        (lambda: random_context(rng, 3), [total - 1, total, total + 1, 0x7FFFFFFF]),
        (lambda: random_context(rng, 1), search_errors(image, 1, 6, rng)),
    ]
    for (make, residues), call in zip(kinds, calls):
        chain = image.chain(call, make())
        for residue in residues:
            chain.frame(random_bits(rng, residue))
    for call in calls[len(kinds):len(kinds) + 12]:
        chain = image.chain(call, random_context(rng, 0))
        for _ in range(2):
            chain.frame(random_bits(rng, worst))

    # the bench writes the next descriptor of image.extra before each frame
    chain = image.chain(calls[len(kinds) + 12], random_context(rng, 4))
    for _ in image.extra:
        chain.frame(random_bits(rng, 3))
    return image


def errors_lost():
    """Calls with invalid contexts, one error frame each, which the bench
    repeats until ERRORS saturates."""
    rng = random.Random(14)
    image = Image("errors_lost", {}, [], scratch=NO_PROFILE)
    for call in spread_calls(rng, LOST_CALLS):
        chain = image.chain(call, random_context(rng, rng.randrange(6), valid=0))
        if not chain.frame(random_bits(rng, rng.getrandbits(32))):
            raise RuntimeError("a frame on an invalid context did not fail")
    return image


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for build in (workload, lambda: traffic_image("traffic", 2, 40, 6, 0.12),
                  core_reset, axi_reset, reset_sweep, reset_random, collisions, context_atomic, errors,
                  lambda: handoff("handoff_core", 11), lambda: handoff("handoff_axi", 12),
                  lambda: handoff("handoff_both", 13), errors_lost):
        build().write()


if __name__ == "__main__":
    main()
