"""Checks of the reference model against worked examples."""

import unittest

import rxdm_model as rx


def setup_one_map(model, last_pair, codes, mantissa, shift, length=0):
    model.write(rx.LAST_PAIR, last_pair)
    model.write(rx.SLOT_BASE, 1 << 31 | 2 << 16 | 0x5 << 12 | 0x0AB)
    model.write(rx.NOISE_BASE + 2, length << 16 | shift << 8 | mantissa)
    for w in range(rx.MAP_WORDS):
        word = 0
        for j in range(8):
            carrier = 8 * w + j
            word |= (codes[carrier] if carrier < len(codes) else 0) << (4 * j)
        model.write(rx.TONE_MAP_BASE + 2 * rx.MAP_WORDS + w, word)


class ScramblerTest(unittest.TestCase):
    def test_first_outputs(self):
        self.assertEqual(rx.scrambler(8), [0, 0, 0, 1, 1, 1, 0, 0])

    def test_first_references(self):
        self.assertEqual(rx.REFERENCE[:4], [(1, 1), (1, -1), (-1, -1), (1, 1)])


class EstimateTest(unittest.TestCase):
    def test_flat_channel_gain(self):
        amplitude = 100
        samples = [(amplitude * s_i, amplitude * s_q) for s_i, s_q in rx.REFERENCE[:6]]
        self.assertEqual(rx.estimate_symbol(samples), [(8 * amplitude, 0)] * 6)

    def test_edge_repeat(self):
        samples = [(r_i, r_q) for r_i, r_q in rx.REFERENCE[:2]]
        samples[1] = (3 * samples[1][0], 3 * samples[1][1])
        # r = (2, 0) and (6, 0), so h0 = 2 + 4 + 6 and h1 = 2 + 12 + 6
        self.assertEqual(rx.estimate_symbol(samples), [(12, 0), (20, 0)])

    def test_word_order_through_registers(self):
        model = rx.Rxdm()
        model.write(rx.LAST_PAIR, 0)
        samples = [(-50 * s_q, 50 * s_i) for s_i, s_q in rx.REFERENCE[:2]]
        model.fft(rx.PREAMBLE, 0, rx.join_pair(samples))
        self.assertEqual(model.read(rx.ESTIMATE_BASE), 400 << 16)
        self.assertEqual(model.read(rx.ESTIMATE_BASE + 1), 400 << 16)
        model.write(rx.ESTIMATE_BASE + 1, 0xFE70)
        self.assertEqual(model.estimates[1], (-400, 0))


class DemapTest(unittest.TestCase):
    def test_sixteen_qam_examples(self):
        metrics = [rx.axis_metrics(z, 2400, 2) for z in (1000, 300)]
        self.assertEqual([metrics[0][0], metrics[1][0], metrics[0][1], metrics[1][1]], [1000, 300, 200, 900])
        metrics = [rx.axis_metrics(z, 2400, 2) for z in (-10, 25)]
        self.assertEqual([metrics[0][0], metrics[1][0], metrics[0][1], metrics[1][1]], [-10, 25, 1190, 1175])

    def test_sixteen_qam_soft_bits(self):
        self.assertEqual(rx.demap(1000, 300, 2400, 3), [31, 31, 31, 31])
        self.assertEqual(rx.demap(-10, 25, 2400, 3), [-10, 25, 31, 31])

    def test_clamps(self):
        z_i, z_q, power = rx.equalize((2047, -2047), (20000, 20000), 255, 0)
        self.assertEqual((z_i, z_q, power), (0, -131071, 262143))
        self.assertEqual(rx.soft_bits((2047, -2047), (20000, 20000), 3, 255, 0), [0, -31, 31, 0])

    def test_bpsk_gives_in_phase_only(self):
        self.assertEqual(rx.soft_bits((5, 7), (64, 0), 1, 1, 6), [5])

    def test_floor_shift(self):
        self.assertEqual(rx.equalize((-3, 0), (1, 0), 1, 1)[0], -2)


class RobustTest(unittest.TestCase):
    def test_one_pair_two_copies(self):
        model = rx.Rxdm()
        setup_one_map(model, 0, [2, 2], 1, 6, length=2)
        model.write(rx.ESTIMATE_BASE, 64)
        model.write(rx.ESTIMATE_BASE + 1, 64)
        model.frame_control(0x0AB, 0x5, 1)
        model.fft(rx.LAST_PAYLOAD, 0, rx.join_pair([(10, -20), (15, 30)]))
        self.assertEqual(model.beats, [(1, 2, 25 | (10 & 0x3F) << 6)])

    def test_sum_saturates_after_adding(self):
        self.assertEqual(rx.combine([20, -20, 20, -20], 2, 2), [31, -31])
        self.assertEqual(rx.combine([31] * 5, 1, 5), [31])

    def test_padding_is_ignored(self):
        self.assertEqual(rx.combine([1, 2, 3, 4, 5], 2, 2), [4, 6])


class PackingTest(unittest.TestCase):
    def test_empty_frame_after_slot_miss(self):
        model = rx.Rxdm()
        setup_one_map(model, 0, [7, 7], 1, 6)
        model.write(rx.ESTIMATE_BASE, 64)
        model.write(rx.ESTIMATE_BASE + 1, 64)
        model.frame_control(0x0AC, 0x5, 0)
        model.fft(rx.LAST_PAYLOAD, 0, rx.join_pair([(1, 1), (1, 1)]))
        self.assertEqual(model.beats, [(1, 0, 0)])
        self.assertEqual(model.read(rx.STATUS), rx.ERR_MISS)

    def test_empty_frame_of_unused_map(self):
        model = rx.Rxdm()
        setup_one_map(model, 0, [0, 0], 1, 6)
        model.frame_control(0x0AB, 0x5, 0)
        model.fft(rx.LAST_PAYLOAD, 0, 0)
        self.assertEqual(model.beats, [(1, 0, 0)])

    def test_partial_last_beat(self):
        model = rx.Rxdm()
        setup_one_map(model, 6, [2] * 13, 1, 6)
        for carrier in range(14):
            model.write(rx.ESTIMATE_BASE + carrier, 64)
        model.frame_control(0x0AB, 0x5, 0)
        for pair in range(7):
            model.fft(rx.LAST_PAYLOAD, pair, rx.join_pair([(-1, 1), (-1, 1)]))
        value = (-1 & 0x3F) | 1 << 6
        full = sum(value << (12 * i) for i in range(12))
        self.assertEqual(model.beats, [(0, 24, full), (1, 2, value)])


if __name__ == "__main__":
    unittest.main()
