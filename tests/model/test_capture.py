import random
import unittest

from model import channel
from model import detect
from model import toa_model


class CaptureTest(unittest.TestCase):
    def random_samples(self, seed):
        generator = random.Random(seed)
        return [[[(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(64)]
                 for _ in range(2)] for _ in range(4)]

    def test_round_trip(self):
        for seed in range(5):
            samples = self.random_samples(seed)
            words = toa_model.capture_words(channel.beats(samples))
            self.assertEqual(toa_model.samples(words), samples)

    def test_word_layout(self):
        samples = channel.constant_samples(0, 0)
        samples[2][1][7] = (-1, 5)
        words = toa_model.capture_words(channel.beats(samples))
        self.assertEqual(words[2][32 + 3], 0x005FFF << 24)
        self.assertTrue(all(word == 0 for chain in words for word in chain if word != 0x005FFF << 24))

    def test_beat_layout(self):
        samples = channel.constant_samples(0, 0)
        samples[3][0][0] = (0x123, -0x456)
        self.assertEqual(channel.beats(samples)[0], ((-0x456 & 0xFFF) << 84) | (0x123 << 72))

    def test_short_measurement_refused(self):
        with self.assertRaises(ValueError):
            toa_model.capture_words([0] * 127)

    def test_result_word_fields(self):
        word = detect.result_word(True, 0xA5, 0x2B, -7, 3, 0x15, 0xDEADBEEF)
        toa = ((16 * (0xA5 - 2) + 0x2B) * 64 - 7) % (1 << 18)
        expected = {"toa": toa, "coarse_bin": 0xA5, "fine_bin": 0x2B, "d": 3, "found": 1, "sequence": 0,
                    "shift": 0x15, "score_high": 0xDEADBEEF >> 14}
        self.assertEqual(toa_model.fields(word), expected)

    def test_result_word_not_found(self):
        word = detect.result_word(False, 0xA5, 0x2B, -7, 2, 0x15, 0xDEADBEEF)
        self.assertEqual(word, (2 << 32) | (0x15 << 40))


if __name__ == "__main__":
    unittest.main()
