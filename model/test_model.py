"""Unit tests of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import smp_model as m  # noqa: E402

PROFILE_RINGS = {0: 2, 1: 3, 2: 4, 3: 6, 4: 9, 5: 12}


def frame_bits(shell, uncoded=(0,) * 8, quadrants=(0,) * 4):
    bits = shell & m.MASK32
    for n, value in enumerate(uncoded):
        bits |= (value & 7) << (32 + 3 * n)
    for j, value in enumerate(quadrants):
        bits |= (value & 7) << (56 + 3 * j)
    return bits


class Counts(unittest.TestCase):
    def test_g8_sums(self):
        for M in range(2, 13):
            self.assertEqual(sum(m.g8_table(M)), M ** 8)
            self.assertEqual(sum(m.g4_table(M)), M ** 4)
            self.assertEqual(len(m.g8_table(M)), 8 * (M - 1) + 1)

    def test_hand_values(self):
        self.assertEqual([m.g2(p, 2) for p in range(-1, 4)], [0, 1, 2, 1, 0])
        self.assertEqual(m.g4_table(2), [1, 4, 6, 4, 1])
        self.assertEqual(m.g8_table(2), [1, 8, 28, 56, 70, 56, 28, 8, 1])
        self.assertEqual(max(m.g4_table(12)), 1156)
        self.assertEqual(sum(m.g8_table(12)), 429981696)

    def test_table_layout(self):
        table = m.build_table_space(PROFILE_RINGS)
        self.assertEqual(len(table), 2048)
        self.assertEqual(table[256 * 5 + 44], max(m.g8_table(12)))
        self.assertEqual(table[256 * 5 + 128 + 22], 1156)
        self.assertEqual(table[256 * 5 + 89], 0)
        self.assertEqual(table[1536], (64 << 16) | 64)
        self.assertEqual(table[1537], (64 << 16) | 192)

    def test_points(self):
        points = m.default_points()
        self.assertEqual(len(points), 512)
        energies = [i * i + q * q for i, q in points]
        self.assertEqual(energies, sorted(energies))
        self.assertEqual(points[1:3], [(64, 192), (192, 64)])
        self.assertTrue(all(i % 128 == 64 and q % 128 == 64 for i, q in points))
        self.assertLess(max(max(point) for point in points), 1 << 14)


class ShellMapping(unittest.TestCase):
    def setUp(self):
        self.table = m.build_table_space(PROFILE_RINGS)

    def test_bijection_small(self):
        for profile, M in ((0, 2), (1, 3)):
            seen = set()
            for R0 in range(M ** 8):
                rings, error = m.shell_map(R0, M, self.table, profile)
                self.assertFalse(error, R0)
                self.assertTrue(all(0 <= r < M for r in rings))
                seen.add(tuple(rings))
                A = m.shell_steps(R0, M, self.table, profile)["A"] - 1
                self.assertEqual(sum(rings), A, R0)
            self.assertEqual(len(seen), M ** 8)
            for R0 in (M ** 8, M ** 8 + 1, m.MASK32):
                self.assertEqual(m.shell_map(R0, M, self.table, profile), ([0] * 8, True))

    def test_random_large(self):
        generator = random.Random(7)
        for _ in range(300):
            R0 = generator.randrange(12 ** 8)
            rings, error = m.shell_map(R0, 12, self.table, 5)
            self.assertFalse(error)
            self.assertTrue(all(0 <= r < 12 for r in rings))
        self.assertTrue(m.shell_map(12 ** 8, 12, self.table, 5)[1])

    def test_hand_vector(self):
        # M = 2, R0 = 10: A = 2 with R1 = 1, B = 0, C = 2, R3 = 0, R4 = 1
        rings, error = m.shell_map(10, 2, self.table, 0)
        self.assertFalse(error)
        self.assertEqual(rings, [0, 0, 0, 0, 0, 1, 0, 1])
        steps = m.shell_steps(10, 2, self.table, 0)
        self.assertEqual((steps["A"], steps["B"], steps["C"], steps["D"]), (3, 1, 12, 11))

    def test_zeroed_tables(self):
        zero = [0] * 2048
        for M in (2, 7, 12):
            for R0 in (0, 1, 1000):
                self.assertEqual(m.shell_map(R0, M, zero, 0), ([0] * 8, True))
        table = list(self.table)
        for index in range(128, 128 + 5):
            table[index] = 0
        self.assertTrue(m.shell_map(10, 2, table, 0)[1])

    def test_bad_split_tables(self):
        # g4 doubled: phase B finds a split, phase D runs out on the large residue
        table = list(self.table)
        for index in range(5):
            table[128 + index] *= 2
        errors = sum(m.shell_map(R0, 2, table, 0)[1] for R0 in range(256))
        self.assertGreater(errors, 0)

    def test_division_overflow(self):
        # g8 puts every residue at A = 4 and g4 makes w = 8192 with d = 1, so
        # R2 = 4096 overflows the 12-bit quotient and stops in phase C
        table = [0] * 2048
        table[4] = 1 << 20
        table[128] = 1
        table[132] = 8192
        self.assertTrue(m.shell_map(4096, 2, table, 0)[1])
        self.assertEqual(m.shell_steps(4096, 2, table, 0)["D"], 0)
        self.assertTrue(m.shell_map(4095, 2, table, 0)[1])
        self.assertGreater(m.shell_steps(4095, 2, table, 0)["D"], 0)

    def test_worst_case_search(self):
        for profile, M in ((0, 2), (1, 3), (2, 4)):
            K = (M ** 8).bit_length() - 1
            brute = max(m.shell_steps(R0, M, self.table, profile)["steps"]
                        for R0 in range(1 << K))
            R0, steps = m.worst_case_shell(M, self.table, profile)
            self.assertLess(R0, 1 << K)
            self.assertEqual(steps, brute)
            self.assertEqual(m.shell_steps(R0, M, self.table, profile)["steps"], steps)

    def test_worst_case_bound(self):
        R0, steps = m.worst_case_shell(12, self.table, 5)
        self.assertLess(R0, 1 << 28)
        self.assertLessEqual(steps, 245)
        self.assertLessEqual(m.shell_steps(R0, 12, self.table, 5)["cycles"], 640)


class Pipeline(unittest.TestCase):
    def setUp(self):
        self.table = m.build_table_space(PROFILE_RINGS)
        self.descriptors = [m.descriptor(M, 0, 0, 4, 0) for M in PROFILE_RINGS.values()]

    def context(self, **fields):
        values = dict(valid=1, profile=0, c1=(0, 0), c2=(0, 0), c3=(0, 0),
                      state=0, z=0, x1=(0, 0), x2=(0, 0), x3=(0, 0))
        values.update(fields)
        return m.pack_context(**values)

    def test_context_round_trip(self):
        fields = dict(valid=1, profile=5, c1=(-8192, 8191), c2=(1, -1), c3=(4096, -4096),
                      state=0x2B, z=3, x1=(-32768, 32767), x2=(5, -6), x3=(0, -1))
        words = m.pack_context(**fields)
        self.assertTrue(all(0 <= word <= m.MASK32 for word in words))
        self.assertEqual(m.unpack_context(words), fields)
        self.assertEqual(words[1] & 0xF, 0xB)
        self.assertEqual((words[2] >> 2) & 3, 2)
        with self.assertRaises(ValueError):
            m.pack_context(**dict(fields, c1=(8192, 0)))

    def test_descriptor_fields(self):
        word = m.descriptor(12, 3, 2, 28, 200)
        self.assertEqual(word, 12 | 3 << 4 | 2 << 6 | 28 << 8 | 200 << 16)
        self.assertEqual(m.decode_descriptor(word),
                         {"M": 12, "q": 3, "code": 2, "K": 28, "gain": 200})

    def test_hand_frame(self):
        # rings 0,0,0,0,0,1,0,1 with q = 0 select points 0 and 1, no rotation,
        # zero coefficients and gain pass them through, labels are all 0
        symbols, words, error = m.process_frame(
            self.context(), frame_bits(10), self.descriptors, self.table)
        self.assertFalse(error)
        low, high = (64, 64), (64, 192)
        self.assertEqual(symbols, [low] * 5 + [high, low, high])
        result = m.unpack_context(words)
        self.assertEqual((result["x1"], result["x2"], result["x3"]), (high, low, high))
        self.assertEqual((result["state"], result["z"]), (0, 0))

    def test_hand_quadrant(self):
        # quadrant bits {I3, I2, I1} = 0b011 on 4D symbol 0: z = 3 at n = 0,
        # then z = 3 + 0 + Y0 = 3 at n = 1 with state 0
        symbols, words, _ = m.process_frame(
            self.context(), frame_bits(0, quadrants=(3, 0, 0, 0)), self.descriptors, self.table)
        self.assertEqual(symbols[0], (64, -64))
        self.assertEqual(symbols[1], (64, -64))
        self.assertEqual(m.unpack_context(words)["z"], 3)

    def test_hand_trellis_frame(self):
        # points 0 = (2, 0) and 1 = (0, 2), state 1, rings 0,0,0,0,0,1,0,1.
        # Y0 = 1 rotates every odd symbol, and the states run 1, 13, 5, 11, 2
        table = list(self.table)
        table[1536] = 2 << 16
        table[1537] = 2
        symbols, words, error = m.process_frame(
            self.context(state=1), frame_bits(10), self.descriptors, table)
        self.assertFalse(error)
        self.assertEqual(symbols, [(2, 0), (0, 2), (0, 2), (-2, 0),
                                   (-2, 0), (2, 0), (0, -2), (0, 2)])
        result = m.unpack_context(words)
        self.assertEqual((result["state"], result["z"]), (2, 0))
        self.assertEqual((result["x1"], result["x2"], result["x3"]), ((0, 2), (0, -2), (2, 0)))

    def test_hand_quadrant_bits(self):
        # I1 alone turns n = 0 by one quadrant, I2 by two, I3 turns n = 1 by two
        cases = [(1, (-64, 64), (-64, 64)), (2, (-64, -64), (-64, -64)),
                 (4, (64, 64), (-64, -64))]
        for bits, first, second in cases:
            symbols, _, _ = m.process_frame(
                self.context(), frame_bits(0, quadrants=(bits, 0, 0, 0)),
                self.descriptors, self.table)
            self.assertEqual(symbols[:2], [first, second], bits)

    def test_hand_uncoded_bits(self):
        # R0 = 0 gives ring 0 everywhere, so with q = 1 and u = 3 the index is 1
        descriptors = list(self.descriptors)
        descriptors[0] = m.descriptor(2, 1, 0, 4, 0)
        symbols, _, _ = m.process_frame(
            self.context(), frame_bits(0, uncoded=(3,) * 8), descriptors, self.table)
        self.assertEqual(symbols, [(64, 192)] * 8)

    def test_precoder_rounding(self):
        one = (4096, 0)
        self.assertEqual(m.precode((0, 0), [one, (0, 0), (0, 0)], [(3, -5), (0, 0), (0, 0)])[0],
                         (-4, 4))
        self.assertEqual(m.lattice_round(4096), 2)
        self.assertEqual(m.lattice_round(-4096), 0)
        self.assertEqual(m.lattice_round(4095), 0)
        self.assertEqual(m.lattice_round(-4097), -2)
        # c1 = j, x1 = (1, 0): P = (0, 4096), rounds to (0, 2)
        self.assertEqual(m.precode((100, 100), [(0, 4096), (0, 0), (0, 0)],
                                   [(1, 0), (0, 0), (0, 0)])[0], (100, 98))
        self.assertEqual(m.precode((-32768, 0), [(4096, 0)] * 3, [(32767, 0)] * 3)[0],
                         (-32768, 0))

    def test_warp_hand(self):
        # e = 10^6, t = 128 x 10^6 >> 16 = 1953, x t >> 16 = 29 or -30
        self.assertEqual(m.warp((1000, 0), 128), (1029, 0))
        self.assertEqual(m.warp((-1000, 0), 128), (-1030, 0))
        self.assertEqual(m.warp((1000, -1000), 0), (1000, -1000))
        self.assertEqual(m.warp((30000, 30000), 255), (32767, 32767))

    def test_trellis_hand(self):
        # 16 states: (5 >> 1) ^ (023 >> 1) ^ 04 = 2 ^ 9 ^ 4 = 15
        self.assertEqual(m.trellis_next(5, 0, 1, 1, 0), 15)
        self.assertEqual(m.trellis_next(0, 1, 0, 0, 1), 0o36)
        self.assertEqual(m.trellis_next(1, 2, 1, 0, 0), 0o103 >> 1)
        self.assertEqual(m.trellis_next(0x3F, 0, 0, 0, 0), 0xF)

    def test_unused_state_bits(self):
        descriptors = list(self.descriptors)
        descriptors[0] = m.descriptor(2, 0, 0, 4, 0)
        words = self.context(state=0x30)
        _, new_words, _ = m.process_frame(words, frame_bits(10), descriptors, self.table)
        self.assertEqual(m.unpack_context(new_words)["state"], 0)

    def test_invalid_frames(self):
        bad_descriptors = list(self.descriptors)
        bad_descriptors[1] = m.descriptor(13, 0, 0, 4, 0)
        bad_descriptors[2] = m.descriptor(1, 0, 0, 4, 0)
        bad_descriptors[3] = m.descriptor(6, 0, 3, 4, 0)
        cases = [
            (self.context(valid=0), self.descriptors),
            (self.context(profile=6), self.descriptors),
            (self.context(profile=7), self.descriptors),
            (self.context(profile=1), bad_descriptors),
            (self.context(profile=2), bad_descriptors),
            (self.context(profile=3), bad_descriptors),
        ]
        for words, descriptors in cases:
            symbols, new_words, error = m.process_frame(
                words, frame_bits(10), descriptors, self.table)
            self.assertTrue(error)
            self.assertEqual(symbols, [(0, 0)] * 8)
            self.assertEqual(new_words, words)

    def test_residue_error(self):
        descriptors = list(self.descriptors)
        descriptors[0] = m.descriptor(2, 0, 0, 9, 0)
        words = self.context(x1=(7, 7))
        symbols, new_words, error = m.process_frame(
            words, frame_bits(256), descriptors, self.table)
        self.assertTrue(error)
        self.assertEqual(new_words, words)


class Registers(unittest.TestCase):
    def test_map(self):
        bank = m.Bank(engines=3)
        self.assertEqual(bank.axi_read(0x0000), (0x534D0101, m.OKAY))
        self.assertEqual(bank.axi_read(0x0014), (3, m.OKAY))
        self.assertEqual(bank.axi_write(0x0004, 0xFFFFFFFF, 0x0), m.OKAY)
        self.assertEqual(bank.axi_read(0x0004), (1, m.OKAY))
        self.assertEqual(bank.axi_write(0x0034, 0x12345678), m.OKAY)
        self.assertEqual(bank.axi_read(0x0036), (0x12345678, m.OKAY))
        for addr in (0x0018, 0x0038, 0x0080, 0x1FFC, 0x401C, 0x4018, 0x8000, 0xFFFC):
            self.assertEqual(bank.axi_read(addr), (0, m.SLVERR), hex(addr))
            self.assertEqual(bank.axi_write(addr, 1), m.SLVERR, hex(addr))
        self.assertEqual(bank.axi_write(0x0040, 5), m.OKAY)
        self.assertEqual(bank.axi_read(0x007C), (0, m.OKAY))
        self.assertEqual(bank.axi_write(0x0000, 5), m.OKAY)
        self.assertEqual(bank.axi_read(0x0000), (0x534D0101, m.OKAY))

    def test_windows(self):
        bank = m.Bank()
        bank.axi_write(0x2000 + 4 * 2047, 0xAABBCCDD)
        bank.axi_write(0x2000 + 4 * 2047, 0x11223344, 0b0101)
        self.assertEqual(bank.table[2047], 0xAA22CC44)
        bank.axi_write(0x4000 + 32 * 511 + 20, 0xDEADBEEF)
        self.assertEqual(bank.contexts[511][5], 0xDEADBEEF)
        self.assertEqual(bank.axi_read(0x4000 + 32 * 511 + 20), (0xDEADBEEF, m.OKAY))

    def test_counters(self):
        bank = m.Bank()
        bank.table = m.build_table_space(PROFILE_RINGS)
        for address, value in enumerate([m.descriptor(M, 1, 0, 8, 64)
                                         for M in PROFILE_RINGS.values()]):
            bank.axi_write(0x0020 + 4 * address, value)
        bank.axi_write(0x0004, 1)
        for word, value in enumerate(m.pack_context(1, 0, (100, 0), (0, 0), (0, 0),
                                                    0, 0, (0, 0), (0, 0), (0, 0))):
            bank.axi_write(0x4000 + 32 * 3 + 4 * word, value)
        good = bank.frame(3, frame_bits(17))
        bad = bank.frame(4, frame_bits(17))
        self.assertEqual([symbol[0] for symbol in good + bad], [3] * 8 + [4] * 8)
        self.assertEqual(bad, [(4, 0, 0)] * 8)
        self.assertEqual(bank.axi_read(0x000C), (1, m.OKAY))
        self.assertEqual(bank.axi_read(0x0010), (2, m.OKAY))
        bank.errors = 0xFFFF
        bank.frame(4, 0)
        self.assertEqual(bank.errors, 0xFFFF)
        bank.axi_write(0x000C, 0, 0)
        self.assertEqual(bank.errors, 0)
        bank.frames = m.MASK32
        bank.frame(3, 0)
        self.assertEqual(bank.frames, 0)


class ErrorsLost(unittest.TestCase):
    def setUp(self):
        self.bank = m.Bank()
        self.bank.axi_write(0x0004, 1)
        self.bad = [0] * m.CONTEXT_WORDS
        self.bank.contexts[4] = list(self.bad)

    def read(self):
        errors, _ = self.bank.axi_read(0x000C)
        status, _ = self.bank.axi_read(0x0008)
        return errors, status >> 24

    def test_saturation(self):
        for _ in range(0xFFFE):
            self.bank.frame(4, 0)
        self.assertEqual(self.read(), (0xFFFE, 0))
        self.bank.frame(4, 0)
        self.assertEqual(self.read(), (0xFFFF, 0))
        self.assertEqual(self.bank.frame(4, 0), [(4, 0, 0)] * 8)
        self.assertEqual(self.read(), (0xFFFF, 1))
        self.assertEqual(self.bank.axi_read(0x0008), (1 << 24, m.OKAY))
        self.bank.frame(4, 0)
        self.assertEqual(self.read(), (0xFFFF, 1))
        self.assertEqual(self.bank.contexts[4], self.bad)

    def test_clears(self):
        self.bank.errors = 0xFFFF
        self.bank.frame(4, 0)
        self.bank.reset_axi()
        self.assertEqual(self.read(), (0xFFFF, 1))
        self.assertEqual(self.bank.axi_write(0x0008, 0), m.OKAY)
        self.assertEqual(self.read(), (0xFFFF, 1))
        self.assertEqual(self.bank.axi_write(0x000C, 0xFFFFFFFF, 0x0), m.OKAY)
        self.assertEqual(self.read(), (0, 0))
        self.bank.frame(4, 0)
        self.assertEqual(self.read(), (1, 0))
        self.bank.errors = 0xFFFF
        self.bank.frame(4, 0)
        self.bank.reset_core()
        self.assertEqual(self.read(), (0, 0))

    def test_write_at_write_edge(self):
        # saturated with and without the lost bit, and below saturation
        for errors, lost in ((0xFFFF, 1), (0xFFFF, 0), (5, 0)):
            self.bank.errors = errors
            self.bank.errors_lost = lost
            self.bank.frame(4, 0, errors_write=True)
            self.assertEqual(self.read(), (0, 0), (errors, lost))
            self.bank.frame(4, 0)
            self.assertEqual(self.read(), (1, 0))

    def test_good_frames_do_not_count(self):
        self.bank.errors = 0xFFFF
        self.bank.table = m.build_table_space(PROFILE_RINGS)
        for address, value in enumerate([m.descriptor(M, 1, 0, 8, 64)
                                         for M in PROFILE_RINGS.values()]):
            self.bank.axi_write(0x0020 + 4 * address, value)
        self.bank.contexts[3] = m.pack_context(1, 0, (100, 0), (0, 0), (0, 0),
                                               0, 0, (0, 0), (0, 0), (0, 0))
        self.bank.frame(3, frame_bits(17))
        self.assertEqual(self.read(), (0xFFFF, 0))
        self.bank.frame(3, frame_bits(17), errors_write=True)
        self.assertEqual(self.read(), (0, 0))


if __name__ == "__main__":
    unittest.main()
