import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nrutx_model as model

SHIFTS = {2048: [2, 2, 2, 2, 1, 1], 1024: [2, 2, 2, 1, 1]}
RADICES = {2048: [4, 4, 4, 4, 4, 2], 1024: [4, 4, 4, 4, 4]}


# IFFT ERROR BOUND

def twiddle_error(table):
    """Largest |w_table - exp(j 2 pi u / 2048)| over every u, with w_table = (c + j s) / 32768."""
    worst = 0.0
    for u in range(model.TABLE_SIZE):
        c, s = model.twiddle(u, table)
        exact = complex(math.cos(2 * math.pi * u / model.TABLE_SIZE), math.sin(2 * math.pi * u / model.TABLE_SIZE))
        worst = max(worst, abs(complex(c, s) / 32768 - exact))
    return worst


def ifft_bound(size, shifts, peak, delta):
    """Worst-case |X_model - X_exact| for inputs of magnitude at most peak, if nothing saturates.

    With e the error and m the exact magnitude bound at a pass input, a
    radix-R pass with shift s gives
      e' = (R e (1 + delta) + R m delta) / 2^s + sqrt(2) / 2
      m' = R m / 2^s
    The sum of R inputs carries R e, the product with the stored twiddle adds
    |y| delta with |y| <= R m, and rounding each component to the nearest
    integer adds at most half a unit in I and in Q.
    """
    error = 0.0
    magnitude = peak
    for radix, shift in zip(RADICES[size], shifts):
        error = (radix * error * (1 + delta) + radix * magnitude * delta) / 2 ** shift + math.sqrt(2) / 2
        magnitude = radix * magnitude / 2 ** shift
    return error


def ifft_error(bins, size, shifts, table):
    """Largest |X_model - X_exact| of one transform, and the model's saturation count."""
    data = np.array(bins, dtype=np.float64)
    exact = np.fft.ifft(data[:, 0] + 1j * data[:, 1]) * size / 2 ** sum(shifts)
    result = np.array(model.ifft(bins, size, shifts, table), dtype=np.float64)
    error = np.max(np.abs(result[:, 0] + 1j * result[:, 1] - exact))
    return error, model.ifft_saturations(bins, size, shifts, table)


def ifft_inputs(size, rng):
    """Random full-band, random interlaced and constant inputs, each within the no-saturation range."""
    limit = 16000 if size == 2048 else 8000   # total gain 2 or 4 in magnitude
    component = int(limit / math.sqrt(2))
    cases = []
    for _ in range(3):
        cases.append([tuple(v) for v in rng.integers(-component, component + 1, (size, 2)).tolist()])
    sparse = [(0, 0)] * size
    for k, _ in model.granted_subcarriers(size, 0b10110):
        sparse[model.subcarrier_bin(size, k)] = tuple(rng.integers(-component, component + 1, 2).tolist())
    cases.append(sparse)
    cases.append([(component, -component)] * size)
    return cases, limit


def gold_reference(init, count):
    """Bit-serial Gold sequence written straight from the recurrences."""
    total = model.GOLD_NC + count + 31
    x1 = [1] + [0] * 30
    x2 = [init >> i & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + model.GOLD_NC] + x2[n + model.GOLD_NC]) % 2 for n in range(count)]


def ifft_check(size, table, seed):
    """(passed, worst error, bound) for the model with `table` against numpy, bound from the intended table."""
    rng = np.random.default_rng(seed)
    delta = twiddle_error(model.twiddle_table())
    cases, limit = ifft_inputs(size, rng)
    bound = ifft_bound(size, SHIFTS[size], limit, delta)
    worst = 0.0
    passed = True
    for bins in cases:
        error, saturations = ifft_error(bins, size, SHIFTS[size], table)
        worst = max(worst, error)
        # the bound holds only without saturation
        passed = passed and saturations == 0 and error <= bound
    return passed, worst, bound


class IfftTest(unittest.TestCase):

    def test_against_numpy(self):
        for size in (2048, 1024):
            passed, worst, bound = ifft_check(size, model.twiddle_table(), 20)
            print("ifft %d: worst error %.2f, bound %.2f" % (size, worst, bound))
            self.assertTrue(passed)

    def test_wrong_twiddle_sign_is_caught(self):
        table = [(c, -s) for c, s in model.twiddle_table()]
        for size in (2048, 1024):
            passed, worst, bound = ifft_check(size, table, 21)
            self.assertFalse(passed)
            self.assertGreater(worst, bound)

    def test_digit_reversal_is_a_permutation(self):
        for size in (2048, 1024):
            self.assertEqual(sorted(model.digit_reversed_positions(size)), list(range(size)))

    def test_table_ends(self):
        table = model.twiddle_table()
        self.assertEqual(len(table), 256)
        self.assertEqual(table[0], (32767, 101))
        self.assertEqual(table[255], (23170, 23170))
        self.assertEqual(model.twiddle(512, table), (0, 32768))
        self.assertEqual(model.twiddle(300, table), (table[211][1], table[211][0]))

    def test_unload_rounding(self):
        samples = [(5, -5), (6, -6), (32767, -32768), (-1, 1)]
        self.assertEqual(model.unload(samples, 0), samples)
        self.assertEqual(model.unload(samples, 1), [(3, -2), (3, -3), (16384, -16384), (0, 1)])
        self.assertEqual(model.unload(samples, 2), [(1, -1), (2, -1), (8192, -8192), (0, 0)])


class GoldTest(unittest.TestCase):

    def test_against_bit_serial(self):
        inits = [0, 1, 0x7FFFFFFF, 0x12345678 & 0x7FFFFFFF, model.c_init(19, 13, 1007, 1), model.c_init(0, 0, 0, 0)]
        for init in inits:
            for count in (1, 31, 100, 2 * 1272):
                self.assertEqual(model.gold_bits(init, count), gold_reference(init, count))

    def test_mismatch_is_caught(self):
        self.assertNotEqual(model.gold_bits(5, 200), gold_reference(4, 200))

    def test_c_init(self):
        self.assertEqual(model.c_init(0, 0, 0, 0), 2 ** 17)
        self.assertEqual(model.c_init(1, 2, 3, 1), (2 ** 17 * 17 * 7 + 7) % 2 ** 31)
        self.assertLess(model.c_init(19, 13, 65535, 1), 2 ** 31)


class MapperTest(unittest.TestCase):

    def test_data_symbol(self):
        rng = np.random.default_rng(30)
        for size, full_count in ((2048, 1224), (1024, 612)):
            self.assertEqual(model.res_per_symbol(size, 0b11111), full_count)
            res = [tuple(v) for v in rng.integers(-30000, 30000, (full_count, 2)).tolist()]
            bins, consumed = model.map_symbol(size, 3, 0, 0b01, False, 0b00001, 0, 0, 0, res)
            self.assertEqual(consumed, model.res_per_symbol(size, 0b00001))
            used = [n for n, value in enumerate(bins) if value != (0, 0)]
            self.assertEqual(len(used), 11 * 12)
            first_bin = model.subcarrier_bin(size, 0)
            self.assertEqual(bins[first_bin], res[0])

    def test_blocked_subband_is_discarded(self):
        res = [(n + 1, -n - 1) for n in range(1224)]
        bins, consumed = model.map_symbol(2048, 1, 0, 0b01, False, 0b11111, 0, 0, 0, res)
        self.assertEqual(consumed, 1224)
        for k in range(55 * 12, 106 * 12):
            self.assertEqual(bins[model.subcarrier_bin(2048, k)], (0, 0))
        self.assertEqual(sum(1 for value in bins if value != (0, 0)), 612)

    def test_dmrs_symbol(self):
        bins, consumed = model.map_symbol(2048, 2, 7, 0b11, True, 0b00010, 11, 1, 1000, [])
        self.assertEqual(consumed, 0)
        bits = model.gold_bits(model.c_init(7, 2, 11, 1), 2 * 1272)
        k = 12 * 1 + 4
        self.assertEqual(bins[model.subcarrier_bin(2048, k)], (1000 * (1 - 2 * bits[2 * k]), 1000 * (1 - 2 * bits[2 * k + 1])))
        self.assertEqual(sum(1 for value in bins if value != (0, 0)), 20 * 12)

    def test_beat_layout(self):
        beat = model.res_to_beats([(1, -2), (-3, 4)])[0]
        self.assertEqual(beat, 0x0004FFFD_FFFE0001)
        self.assertEqual(model.beat_res(beat), [(1, -2), (-3, 4)])


class StartTest(unittest.TestCase):

    def test_extension_arithmetic(self):
        ramp = [(n, -n) for n in range(2048)]
        for size in (2048, 1024):
            samples = ramp[:size]
            limit = size + model.CP_NORMAL[size]
            for l_c in range(14):
                boundary = model.symbol_boundary(size, l_c)
                cp = model.cp_len(size, l_c)
                for extension in (-1, 0, 1, 17, limit - 1, limit, limit + 1):
                    t = boundary - extension
                    got, first, eligible = model.candidate_start(size, l_c, t)
                    self.assertEqual(got, extension)
                    self.assertEqual(eligible, 0 <= extension <= limit)
                    self.assertEqual(first, (size - cp - extension) % size)
                    if not eligible:
                        continue
                    run = model.candidate_run(size, l_c, extension, samples)
                    self.assertEqual(len(run), extension + cp + size)
                    self.assertEqual(t + len(run), boundary + cp + size)
                    self.assertEqual(run[0], samples[first])
                    self.assertEqual(run[-size:], samples)
                    self.assertEqual(run[-size - cp:-size], samples[size - cp:])
                    for n, value in enumerate(run):
                        self.assertEqual(value, samples[(first + n) % size])

    def test_boundaries(self):
        self.assertEqual(model.symbol_boundary(2048, 1), 2224)
        self.assertEqual(model.symbol_boundary(1024, 1), 1112)
        self.assertEqual(model.symbol_boundary(2048, 13) + 144 + 2048, 30720)
        self.assertEqual(model.symbol_boundary(1024, 13) + 72 + 1024, 15360)

    def test_slot_of_fourteen_symbols(self):
        rng = np.random.default_rng(40)
        for size, expected in ((2048, 30720), (1024, 15360)):
            grant = model.Grant(size=size, interlaces=0b10101, symbols=14, slot=5, candidates=(0, 4, 7),
                                dmrs_symbols=1 << 2 | 1 << 11, n_id=300, amp=4000, pass_shift=SHIFTS[size])
            beats = [int(v) for v in rng.integers(0, 2 ** 64, 20000, dtype=np.uint64)]
            outcome, samples, used = model.transmission(grant, [model.Decision(0, 0b11, 0)], 0b11, beats)
            self.assertEqual(outcome, 0)
            self.assertEqual(len(samples), expected)
            firsts = [n for n, sample in enumerate(samples) if sample[2]]
            self.assertEqual(firsts, [model.symbol_boundary(size, l) for l in range(14)])
            self.assertEqual([samples[n][3] for n in firsts], list(range(14)))
            self.assertEqual([n for n, sample in enumerate(samples) if sample[4]], [expected - 1])
            data_symbols = 3 + 13 - 2
            self.assertEqual(used, data_symbols * model.res_per_symbol(size, 0b10101) // 2)

    def test_decision_rule(self):
        grant = model.Grant(candidates=(1, 4, 7))
        start = model.symbol_boundary(2048, 4)
        decide = model.decide
        self.assertEqual(decide(grant, [model.Decision(1, 0b11, start)], 0b11)[:2], (1, ["started"]))
        self.assertEqual(decide(grant, [model.Decision(0, 0b01, 0), model.Decision(2, 0b01, 0)], 0b11)[:2],
                         (3, ["ruled out", "returned"]))
        self.assertEqual(decide(grant, [model.Decision(1, 0b01, start)], 0b01)[0], 1)
        third = model.symbol_boundary(2048, 7) - 100
        self.assertEqual(decide(grant, [model.Decision(1, 0b11, start, early=True), model.Decision(1, 0b11, start),
                                        model.Decision(2, 0b11, third)], 0b11)[:2],
                         (2, ["ruled out", "ruled out", "started"]))
        late = model.Decision(1, 0b11, start + 1)
        full = model.Decision(2, 0b11, model.symbol_boundary(2048, 7) - 2048 - 144)
        beyond = model.Decision(2, 0b11, model.symbol_boundary(2048, 7) - 2048 - 145)
        self.assertEqual(decide(grant, [late, full], 0b11)[:2], (2, ["ruled out", "started"]))
        self.assertEqual(decide(grant, [late, full], 0b11)[2], 2192)
        self.assertEqual(decide(grant, [late, beyond], 0b11)[:2], (3, ["ruled out", "returned"]))
        self.assertEqual(decide(grant, [model.Decision(0, 0b11, 2224), model.Decision(2, 0b00, 0)], 0b11)[:2],
                         (0, ["started", "ignored"]))
        eco = model.Grant(size=1024, candidates=(1, 4, 7), pass_shift=SHIFTS[1024])
        self.assertEqual(decide(eco, [model.Decision(0, 0b01, model.symbol_boundary(1024, 1))], 0b11)[0], 0)
        with self.assertRaises(ValueError):
            decide(grant, [model.Decision(2, 0b00, 0), model.Decision(0, 0b11, 0)], 0b11)
        with self.assertRaises(ValueError):
            decide(grant, [model.Decision(0, 0b00, 0)], 0b11)


class PushTest(unittest.TestCase):

    def test_reserved_fields(self):
        self.assertEqual(model.Grant(symbols=0).reserved, ["SYMBOLS"])
        self.assertEqual(model.Grant(symbols=15).reserved, ["SYMBOLS"])
        self.assertEqual(model.Grant(symbols=0, slot=25).reserved, ["SYMBOLS", "SLOT"])
        self.assertEqual(model.Grant(symbols=14, candidates=(0, 14, 7)).reserved, ["CAND_SYM"])
        for symbols in (1, 14):
            grant = model.Grant(symbols=symbols, slot=19, candidates=(13, 0, 6))
            self.assertEqual(grant.reserved, [])
            self.assertEqual(grant.length, symbols)

    def test_refusal_causes(self):
        legal = model.Grant(symbols=3)
        self.assertFalse(model.push_refused(legal))
        self.assertTrue(model.push_refused(legal, held=2))
        self.assertTrue(model.push_refused(legal, strobes_full=False))
        self.assertTrue(model.push_refused(model.Grant(symbols=15)))
        self.assertFalse(model.push_refused(model.Grant(symbols=14), held=1))

    def test_refused_setup_has_no_transmission(self):
        grant = model.Grant(symbols=0, pass_shift=SHIFTS[2048])
        with self.assertRaises(ValueError):
            model.transmission(grant, [model.Decision(0, 0b11, 0)], 0b11, [0] * 4000)


if __name__ == "__main__":
    unittest.main()
