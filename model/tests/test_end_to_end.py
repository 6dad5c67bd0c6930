import random
import unittest
from dataclasses import replace
from fractions import Fraction

import gen_cases
from mrs import Basis, ModelError, TileStack, build_image, scale_and_round, tile_configs
from mrs.image import image_from_configs
from mrs.stimulus import (MAX_WORD, extreme_xs, random_words, random_xs, reduced_words, unreduced_words,
                          x_with_residues)

from .support import random_basis


def bases():
    rng = random.Random(201)
    result = [(case.primes, case.t) for case in gen_cases.CASES if case.name != "unreduced"]
    result.append((random_basis(rng), 1))
    result.append((random_basis(rng, 25, 31), rng.randrange(2, 1 << 20)))
    result.append((random_basis(rng, 2, 12), rng.randrange(2, 1 << 40)))
    result.append((random_basis(rng, 28, 31), (1 << 31) - 1))
    return result


def plus_one_prime(basis, x):
    words = []
    for residue, prime in zip(basis.residues(x), basis.primes):
        words.append(residue + prime if residue + prime <= MAX_WORD else residue)
    return words


class EndToEndTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(202)

    def compare(self, basis, stack, words):
        expected = basis.scale_and_round(words)
        self.assertEqual(stack.run(words), expected, (basis.primes, basis.t, words))

    def test_models_agree(self):
        for primes, t in bases():
            basis = Basis(primes, t)
            stack = TileStack(build_image(primes, t))
            xs = extreme_xs(basis, self.rng) + random_xs(basis, self.rng, 40)
            for x in xs:
                self.compare(basis, stack, reduced_words(basis, x))
                self.compare(basis, stack, unreduced_words(basis, x))
                self.compare(basis, stack, random_words(basis, x, self.rng))
                self.compare(basis, stack, plus_one_prime(basis, x))

    def test_all_ones_words(self):
        for primes, t in bases():
            basis = Basis(primes, t)
            stack = TileStack(build_image(primes, t))
            ones = [MAX_WORD % prime for prime in basis.primes]
            x = x_with_residues(basis, dict(enumerate(ones)), self.rng)
            if x is not None:
                self.assertEqual(unreduced_words(basis, x), [MAX_WORD] * 11)
                self.compare(basis, stack, [MAX_WORD] * 11)

    def test_extremes_reach_digit_limits(self):
        for primes, t in bases()[:4]:
            basis = Basis(primes, t)
            ys = [basis.scaled(x) for x in extreme_xs(basis, self.rng)]
            digits = [basis.digits(y) for y in ys]
            for k, prime in enumerate(basis.primes):
                self.assertIn(0, [row[k] for row in digits], (primes, k))
                self.assertIn(prime - 1, [row[k] for row in digits], (primes, k))
            self.assertIn(basis.half, ys)
            self.assertLess(basis.modulus - 1 - max(ys), basis.t)

    def test_intermediate_frames(self):
        primes, t = gen_cases.EXTREME, 786433
        basis = Basis(primes, t)
        stack = TileStack(build_image(primes, t))
        for x in extreme_xs(basis, self.rng)[:20]:
            y = basis.scaled(x)
            frames = stack.frames(unreduced_words(basis, x))
            self.assertEqual(frames[0], basis.residues(y))
            self.assertEqual(frames[10], basis.digits(y))
            self.assertEqual(frames[15][5:], basis.digits(y)[5:])

    def test_rounding(self):
        primes, t = gen_cases.WIDE, 257
        basis = Basis(primes, t)
        for x in extreme_xs(basis, self.rng) + random_xs(basis, self.rng, 200):
            exact = Fraction(t * x, basis.q_product)
            nearest = int(exact + Fraction(1, 2))
            self.assertLess(abs(exact - nearest), Fraction(1, 2))
            expected = [nearest % prime for prime in basis.q_primes]
            self.assertEqual(scale_and_round(primes, t, reduced_words(basis, x)), expected)

    def test_bound_is_enforced(self):
        primes, t = gen_cases.TYPICAL, 65537
        basis = Basis(primes, t)
        stack = TileStack(build_image(primes, t))
        words = reduced_words(basis, basis.x_max + 1)
        with self.assertRaisesRegex(ValueError, "breaks t\\*x"):
            basis.scale_and_round(words)
        wrapped = (basis.scaled(basis.x_max + 1) - basis.modulus) // basis.q_product
        self.assertEqual(stack.run(words), [wrapped % prime for prime in basis.q_primes])

    def test_bad_image_is_caught(self):
        primes, t = gen_cases.TYPICAL, 65537
        basis = Basis(primes, t)
        configs = tile_configs(primes, t)
        words = reduced_words(basis, basis.x_max)

        def corrupt(tile, slot=None, **fields):
            changed = list(configs)
            config = changed[tile - 1]
            if slot is None:
                config = replace(config, control=replace(config.control, **fields))
            else:
                slots = list(config.slots)
                slots[slot] = replace(slots[slot], **fields)
                config = replace(config, slots=tuple(slots))
            changed[tile - 1] = config
            return TileStack(image_from_configs(changed))

        # multiplier of tile 5 slot 7 off by one
        slot = configs[4].slots[7]
        stack = corrupt(5, 7, b=slot.b + 1 if slot.b + 1 < slot.m else slot.b - 1)
        self.assertNotEqual(stack.run(words), basis.scale_and_round(words))

        # mu of tile 2 slot 1 too small
        stack = corrupt(2, 1, mu=configs[1].slots[1].mu - 64)
        with self.assertRaisesRegex(ModelError, "not below 3m|does not fit 33 bits"):
            for x in extreme_xs(basis, self.rng):
                stack.run(reduced_words(basis, x))

        # digit index of tile 12 pointing at a9
        stack = corrupt(12, idx_x=9)
        self.assertNotEqual(stack.run(words), basis.scale_and_round(words))

        # return flag on tile 15 as well as tile 16
        with self.assertRaisesRegex(ModelError, "return flag"):
            corrupt(15, ret=True)

if __name__ == "__main__":
    unittest.main()
