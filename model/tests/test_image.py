import subprocess
import sys
import unittest

from mrs import Basis, build_image, decode_image, tile_configs
from mrs.arith import barrett_mu, next_prime
from mrs.image import Control, Slot, format_image, load_chain, parse_image

from .support import MODEL_DIR, scratch_dir

TYPICAL = (2147352577, 2146959361, 2146041857, 2144468993, 2142502913,
           1073479681, 1071513601, 1070727169, 1068236801, 1065484289, 1064697857)
WIDE = (2147483647, 3, 65537, 251, 536870909, 67108859, 17, 524309, 2039, 4194319, 16381)


class SlotRecordTest(unittest.TestCase):
    def test_field_positions(self):
        self.assertEqual(Slot(m=1, mu=0, b=0, c=0).pack(), 1)
        self.assertEqual(Slot(m=0, mu=1, b=0, c=0).pack(), 1 << 31)
        self.assertEqual(Slot(m=0, mu=1 << 33, b=0, c=0).pack(), 1 << 64)
        self.assertEqual(Slot(m=0, mu=0, b=1, c=0).pack(), 1 << 65)
        self.assertEqual(Slot(m=0, mu=0, b=0, c=1).pack(), 1 << 96)
        full = Slot(m=(1 << 31) - 1, mu=(1 << 34) - 1, b=(1 << 31) - 1, c=(1 << 31) - 1)
        self.assertEqual(full.pack(), (1 << 127) - 1)
        self.assertEqual(full.words(), [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x7FFFFFFF])

    def test_words_round_trip(self):
        slot = Slot(m=536870909, mu=barrett_mu(536870909), b=12345, c=536870908)
        self.assertEqual(Slot.from_words(slot.words()), slot)

    def test_bit_127_rejected(self):
        with self.assertRaisesRegex(ValueError, "bit 127"):
            Slot.unpack(1 << 127)


class ControlWordTest(unittest.TestCase):
    def test_roles(self):
        words = [config.control.encode() for config in tile_configs(TYPICAL, 65537)]
        self.assertEqual(words[0], 0x000007FF)
        self.assertEqual(words[1], 0x001007FE)
        self.assertEqual(words[10], 0x00104C00)
        self.assertEqual(words[11], 0x002CD01F)
        self.assertEqual(words[12], 0x0024001F)
        self.assertEqual(words[15], 0x0062801F)
        for d in range(10):
            control = Control.decode(words[1 + d])
            self.assertEqual(control.written, 0x7FF & ~((2 << d) - 1))
            self.assertEqual(control.idx_x, d)
            self.assertTrue(control.s_from_x)
            self.assertFalse(control.a_from_x or control.c_from_y or control.ret)
        for s in range(5):
            control = Control.decode(words[11 + s])
            self.assertEqual(control.idx_y, 9 - s)
            self.assertEqual(control.a_from_x, s == 0)
            self.assertEqual(control.ret, s == 4)

    def test_high_bits_rejected(self):
        with self.assertRaisesRegex(ValueError, "bits 31:23"):
            Control.decode(1 << 23)
        with self.assertRaisesRegex(ValueError, "digit index"):
            Control.decode(11 << 11)


class SlotConstantTest(unittest.TestCase):
    def test_constants(self):
        for primes, t in ((TYPICAL, 65537), (WIDE, 257)):
            basis = Basis(primes, t)
            configs = tile_configs(primes, t)
            for config in configs:
                for j, slot in enumerate(config.slots):
                    self.assertEqual(slot.m, primes[j])
                    self.assertEqual(slot.mu, (1 << (primes[j].bit_length() + 33)) // primes[j])
                    if not config.control.writes(j):
                        self.assertEqual((slot.b, slot.c), (1, 0))
            for j, slot in enumerate(configs[0].slots):
                self.assertEqual(slot.b, t % primes[j])
                self.assertEqual(slot.c, basis.half % primes[j])
            for d in range(10):
                for j in range(d + 1, 11):
                    slot = configs[1 + d].slots[j]
                    self.assertEqual(slot.b * primes[d] % primes[j], 1)
                    self.assertEqual(slot.c, 0)
            for s in range(5):
                for j in range(5):
                    self.assertEqual(configs[11 + s].slots[j].b, primes[9 - s] % primes[j])


class ImageTest(unittest.TestCase):
    def test_push_order(self):
        configs = tile_configs(TYPICAL, 65537)
        image = build_image(TYPICAL, 65537)
        self.assertEqual(len(image), 720)
        self.assertEqual(image[0], configs[15].slots[10].words()[3])
        self.assertEqual(image[1], configs[15].slots[10].words()[2])
        self.assertEqual(image[44], configs[15].control.encode())
        self.assertEqual(image[45], configs[14].slots[10].words()[3])
        self.assertEqual(image[719], configs[0].control.encode())
        self.assertEqual(image[718], configs[0].slots[0].words()[0])

    def test_chain_shift_round_trip(self):
        for primes, t in ((TYPICAL, 65537), (WIDE, 257)):
            self.assertEqual(decode_image(build_image(primes, t)), tile_configs(primes, t))

    def test_missing_push_shifts_every_word(self):
        image = build_image(TYPICAL, 65537)
        loaded = sum(load_chain(image), [])
        shifted = sum(load_chain([0] + image[:-1]), [])
        self.assertEqual(shifted[:-1], loaded[1:])
        with self.assertRaisesRegex(ValueError, "720"):
            load_chain(image[:-1])

    def test_text_format(self):
        image = build_image(WIDE, 257)
        text = format_image(image)
        self.assertEqual(text.count("\n"), 720)
        self.assertTrue(all(len(line) == 8 for line in text.splitlines()))
        self.assertEqual(parse_image(text), image)
        with self.assertRaisesRegex(ValueError, "line 2"):
            parse_image("00000000\n0x000001\n")


class ValidationTest(unittest.TestCase):
    def assert_rejected(self, primes, t, pattern):
        with self.assertRaisesRegex(ValueError, pattern):
            build_image(primes, t)

    def test_bad_bases(self):
        base = list(TYPICAL)
        self.assert_rejected(base[:4] + [536870911] + base[5:], 65537, "q4 = 536870911 is not prime")
        self.assert_rejected(base[:10] + [2147483649], 65537, "p5 = 2147483649 is outside")
        self.assert_rejected(base[:10] + [next_prime(1 << 31)], 65537, "outside 3 to 2\\^31-1")
        self.assert_rejected(base[:6] + [base[0]] + base[7:], 65537, "p1 = 2147352577 repeats q0")
        self.assert_rejected(base[:10] + [2], 65537, "p5 = 2 is outside")
        self.assert_rejected(base[:10] + [561], 65537, "not prime")
        self.assert_rejected(base[:10], 65537, "expected 11 primes")
        self.assert_rejected(base, 0, "t = 0")
        self.assert_rejected(base, 2.0, "t = 2.0")
        self.assert_rejected(base[:10] + [True], 65537, "not an integer")

    def run_generator(self, *arguments):
        return subprocess.run([sys.executable, str(MODEL_DIR / "gen_config.py"), *arguments],
                              capture_output=True, text=True)

    def test_command_line(self):
        output = scratch_dir() / "typical_image.hex"
        primes = ",".join(str(prime) for prime in TYPICAL)
        result = self.run_generator("--primes", primes, "--t", "65537", "--output", str(output))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(parse_image(output.read_text()), build_image(TYPICAL, 65537))

        result = self.run_generator("--primes", *[str(prime) for prime in TYPICAL], "--t", "0x10001")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(parse_image(result.stdout), build_image(TYPICAL, 65537))

    def test_command_line_rejects(self):
        for primes in ("3,5,7,11,13,17,19,23,29,31,33", "3,5,7,11,13,17,19,23,29,31,2147483659",
                       "3,5,7,11,13,17,19,23,29,31,3"):
            result = self.run_generator("--primes", primes, "--t", "2")
            self.assertNotEqual(result.returncode, 0, primes)
            self.assertIn("error", result.stderr)
            self.assertEqual(result.stdout, "")


if __name__ == "__main__":
    unittest.main()
