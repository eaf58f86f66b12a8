import random
import unittest
from fractions import Fraction

import mdr_model as model


def reference_round(value):
    return round(Fraction(value))


def rounding_mismatches(table):
    return [(value, shift, expected) for value, shift, expected in table
            if model.rne_shift(value, shift) != expected]


def output_mismatches(expected, actual):
    return [(a.index, a.tdata, b.tdata) for a, b in zip(expected, actual) if a != b]


def small_stream(seed, lines, width=32):
    generator = random.Random(seed)
    events = [model.Event(0, model.FLAG_RESET, 4),
              model.Event(0, model.FLAG_TUSER | model.FLAG_TLAST,
                          model.pack_register_write(model.ADDRESS_WIDTH, width))]
    for _ in range(lines):
        for beat in range(width // 2):
            samples = [[generator.randint(1990, 2010) for _ in range(4)] for _ in range(2)]
            flags = model.FLAG_TLAST if beat == width // 2 - 1 else 0
            events.append(model.Event(0, flags, model.pack_pixels(samples)))
    events.append(model.Event(0, model.FLAG_END, 0))
    return events


class RoundingTest(unittest.TestCase):
    def test_rne_shift_matches_rational_rounding(self):
        table = []
        for value in range(-300, 300):
            for shift in range(0, 6):
                table.append((value, shift, reference_round(Fraction(value, 1 << shift))))
        self.assertEqual(rounding_mismatches(table), [])

    def test_checker_rejects_corrupted_result(self):
        table = [(value, 3, reference_round(Fraction(value, 8))) for value in range(-40, 40)]
        corrupted = list(table)
        corrupted[20] = (table[20][0], 3, table[20][2] + 1)
        self.assertEqual(rounding_mismatches(table), [])
        self.assertEqual(rounding_mismatches(corrupted), [corrupted[20]])

    def test_recip16_every_operand(self):
        for n16 in range(1 << 15, 1 << 16):
            self.assertEqual(model.recip16(n16), reference_round(Fraction(1 << 26, n16)))

    def test_recip19_every_operand(self):
        numerator = Fraction(1 << 38)
        for n19 in range(1 << 18, 1 << 19):
            q = numerator / n19
            self.assertEqual(model.recip19(n19), round(q))


class EstimatorTest(unittest.TestCase):
    def test_column_update_against_rationals(self):
        generator = random.Random(7)
        for _ in range(20000):
            k = generator.randint(1, 5)
            x = generator.randint(0, 4095)
            m = generator.randint(0, 4095 << 5)
            v = generator.randint(0, (1 << 23) - 1)
            g = generator.randint(0, 8190 << 3)
            grad = generator.randint(0, 8190)
            alpha = Fraction(1, 1 << k)
            dx = Fraction(x) - Fraction(m, 32)
            m_exact = Fraction(m, 32) + dx * alpha
            v_exact = (Fraction(v, 16) + dx * dx * alpha) * (1 - alpha)
            g_exact = Fraction(g, 8) + (grad - Fraction(g, 8)) * alpha
            expected = (round(m_exact * 32), round(v_exact * 16), round(g_exact * 8))
            self.assertEqual(model.column_update(x, m, v, g, grad, k, False), expected)

    def test_column_state_stays_in_range(self):
        for k in range(1, 6):
            state = model.column_update(0, 0, 0, 0, 0, k, True)
            for line in range(200):
                x = 4095 * ((line // (1 + line % 3)) % 2)
                state = model.column_update(x, *state, 8190, k, False)
                m, v, g = state
                self.assertLessEqual(m, 4095 << 5)
                self.assertLess(v, 1 << (23 + 4))
                self.assertLessEqual(g, 8190 << 3)
                self.assertEqual(model.unpack_column_word(model.pack_column_word(m, v, g)), state)
                self.assertLess(model.pack_column_word(m, v, g), 1 << 60)

    def test_column_update_restart(self):
        self.assertEqual(model.column_update(100, 5, 6, 7, 9, 3, True), (3200, 0, 72))

    def test_gradient_edges(self):
        self.assertEqual(model.gradient(10, 0, 4, True, False), 6)
        self.assertEqual(model.gradient(10, 3, 4, False, True), 7)
        self.assertEqual(model.gradient(4095, 0, 0, False, False), 8190)

    def test_weight_is_reciprocal_of_noise(self):
        generator = random.Random(3)
        values = [25, 26, 1 << 15, (1 << 16) - 1, (1 << 33) - 1, (1 << 31) + 12345]
        values += [generator.randint(25, 1 << 33) for _ in range(20000)]
        for n25 in values:
            s, e = model.weight(n25)
            self.assertTrue(1 << 10 <= s < 1 << 11)
            self.assertLessEqual(e, 40)
            error = abs(Fraction(s, 1 << e) * Fraction(n25, 16) - 1)
            self.assertLess(error, Fraction(1, 1 << 10))

    def test_weight_at_significand_overflow(self):
        self.assertEqual(model.weight((1 << 17) - 1), (1 << 10, 6 + 17))


class CombinerTest(unittest.TestCase):
    def test_lane_result_against_float(self):
        generator = random.Random(11)
        saturated = 0
        for trial in range(20000):
            s = [generator.randint(1 << 10, (1 << 11) - 1) for _ in range(4)]
            spread = generator.choice([0, 1, 3, 8, 20])
            e = [generator.randint(20, 20 + spread) for _ in range(4)]
            if trial % 2:
                centre = generator.randint(0, 4095)
                x = [min(max(centre + generator.randint(-30, 30), 0), 4095) for _ in range(4)]
            else:
                x = [generator.randint(0, 4095) for _ in range(4)]
            mean, variance = model.lane_result(s, e, x)

            weights = [si * 2.0 ** -ei for si, ei in zip(s, e)]
            total = sum(weights)
            mean_float = sum(w * xi for w, xi in zip(weights, x)) / total
            variance_float = sum(w * (xi - mean_float) ** 2 for w, xi in zip(weights, x)) / total
            largest = max((xi - mean_float) ** 2 for xi in x)

            self.assertLessEqual(abs(mean / 16 - mean_float), 2.5 / 16)
            if variance == model.VARIANCE_MAX:
                saturated += 1
                self.assertGreater(variance_float * 16, model.VARIANCE_MAX - 4096)
            else:
                bound = 0.1 + 2.0 ** -15 * largest
                self.assertLessEqual(abs(variance / 16 - variance_float), bound)
        self.assertGreater(saturated, 0)

    def test_equal_dies(self):
        self.assertEqual(model.lane_result([1300] * 4, [25] * 4, [1234] * 4), (1234 * 16, 0))


class StreamTest(unittest.TestCase):
    def test_one_output_per_beat(self):
        events = small_stream(1, 3)
        outputs = model.run_stream(events)
        beats = [o for o in outputs if not o.flags & (model.FLAG_END | model.FLAG_SEGMENT_BREAK)]
        self.assertEqual(len(beats), 3 * 16)
        self.assertEqual(sum(o.flags & model.FLAG_TLAST for o in beats), 3)
        for mean, variance in model.unpack_results(beats[-1].tdata):
            self.assertLess(abs(mean - 2000 * 16), 16 * 10)
            self.assertLess(variance, 16 * 200)

    def test_corrupted_output_is_caught(self):
        events = small_stream(2, 2)
        expected = model.run_stream(events)
        corrupted = list(expected)
        corrupted[5] = corrupted[5]._replace(tdata=corrupted[5].tdata ^ 1)
        self.assertEqual(output_mismatches(expected, model.run_stream(events)), [])
        self.assertEqual(len(output_mismatches(expected, corrupted)), 1)

    def test_missing_tlast_discards_up_to_next_tlast(self):
        events = small_stream(3, 3)
        events[2 + 15] = events[2 + 15]._replace(flags=0)
        events[2 + 16 + 3] = events[2 + 16 + 3]._replace(flags=model.FLAG_TLAST)

        # the realigned line ends at event 37, where the input has no tlast, so it resyncs again
        beats = [o for o in model.run_stream(events) if o.index not in (0, len(events) - 1)]
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[16].index, 2 + 16 + 4)
        self.assertEqual(beats[31].index, 2 + 16 + 4 + 15)
        self.assertEqual(beats[31].flags, model.FLAG_TLAST)

    def test_packet_inside_line_applies_to_next_line(self):
        events = small_stream(4, 3)
        packet = model.Event(0, model.FLAG_TUSER | model.FLAG_TLAST,
                             model.pack_register_write(model.ADDRESS_GAIN, 200))
        late = events[:3] + [packet] + events[3:]
        early = events[:2 + 16] + [packet] + events[2 + 16:]
        first_line = lambda outputs: [o.tdata for o in outputs[1:17]]
        second_line = lambda outputs: [o.tdata for o in outputs[17:33]]
        reference = model.run_stream(events)
        self.assertEqual(first_line(model.run_stream(late)), first_line(reference))
        self.assertEqual(second_line(model.run_stream(late)), second_line(model.run_stream(early)))
        self.assertNotEqual(second_line(model.run_stream(early)), second_line(reference))

    def test_rejected_write_keeps_earlier_write(self):
        writes = [(model.ADDRESS_LEAK, 2), (model.ADDRESS_LEAK, 6), (model.ADDRESS_FLOOR, 0),
                  (model.ADDRESS_WIDTH, 0x0840)]
        stream = model.StreamModel()
        for position, (address, value) in enumerate(writes):
            flags = model.FLAG_TUSER | (model.FLAG_TLAST if position == len(writes) - 1 else 0)
            stream.feed(position, model.Event(0, flags, model.pack_register_write(address, value)))
        self.assertEqual(stream.shadow, {"width": 64, "leak": 2, "gain": 16, "floor": 1})

    def test_case_file_round_trip(self):
        import os
        import tempfile
        events = small_stream(5, 1)
        outputs = model.run_stream(events)
        with tempfile.TemporaryDirectory() as folder:
            model.write_case(os.path.join(folder, "a.in.hex"), events, "comment")
            model.write_case(os.path.join(folder, "a.out.hex"), outputs)
            self.assertEqual(model.read_case(os.path.join(folder, "a.in.hex")), events)
            self.assertEqual(model.read_case(os.path.join(folder, "a.out.hex")), outputs)


if __name__ == "__main__":
    unittest.main()
