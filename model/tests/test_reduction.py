import random
import unittest

from mrs.arith import (ModelError, barrett_mu, is_prime, multiply_add, next_prime, previous_prime,
                       reduction_steps)

from .support import random_prime

R1_PRIME = 536870909


def test_primes():
    rng = random.Random(101)
    primes = {3, 5, 65537, 65539, 131071, (1 << 29) - 3, R1_PRIME, (1 << 31) - 1}
    for bits in range(2, 32):
        low = 1 << (bits - 1)
        high = (1 << bits) - 1
        primes.add(max(3, next_prime(low)))
        primes.add(previous_prime(high))
        primes.add(next_prime(3 << (bits - 2)) if bits > 2 else 3)
        primes.add(random_prime(rng, bits))
    return sorted(primes)


def fixed_shift_reduce(z, modulus):
    # reduction with shifts fixed for 31-bit primes and a 33-bit mu register
    mu = ((1 << 62) // modulus) & ((1 << 33) - 1)
    q = ((z >> 30) * mu) >> 32
    remainder = (z - q * modulus) & ((1 << 33) - 1)
    for _ in range(2):
        if remainder >= modulus:
            remainder -= modulus
    return remainder


class PrimeTest(unittest.TestCase):
    def test_against_sieve(self):
        limit = 1 << 16
        sieve = bytearray([1]) * limit
        sieve[0] = sieve[1] = 0
        for value in range(2, 256):
            if sieve[value]:
                sieve[value * value::value] = bytearray(len(sieve[value * value::value]))
        self.assertEqual([value for value in range(limit) if is_prime(value)],
                         [value for value in range(limit) if sieve[value]])

    def test_known_values(self):
        for prime in (2147483647, 536870909, 2147352577, 1073741827, 65537, 131071):
            self.assertTrue(is_prime(prime), prime)
        for composite in (536870911, 561, 41041, 2147483649, 3215031751, 65537 * 65539, 1 << 31):
            self.assertFalse(is_prime(composite), composite)


class ReductionTest(unittest.TestCase):
    def check(self, a, s, b, c, modulus):
        n = modulus.bit_length()
        mu = barrett_mu(modulus)
        steps = reduction_steps(a, s, b, c, modulus, mu)
        self.assertEqual(steps.result, ((a - s) * b + c) % modulus, (a, s, b, c, modulus))
        self.assertLess(steps.d, 1 << 33)
        self.assertGreater(steps.d, 0)
        self.assertLess(steps.z, 1 << (n + 33))
        self.assertLess(steps.z_high, 1 << 34)
        self.assertLess(mu, 1 << 34)
        self.assertLess(steps.q, 1 << 34)
        self.assertLess(steps.remainder, 3 * modulus)
        self.assertLessEqual(steps.corrections, 2)
        self.assertLess(steps.result, 1 << 31)
        return steps

    def test_prime_range_coverage(self):
        lengths = {prime.bit_length() for prime in test_primes()}
        self.assertEqual(lengths, set(range(2, 32)))

    def test_mu_width(self):
        for modulus in test_primes():
            mu = barrett_mu(modulus)
            self.assertGreaterEqual(mu, 1 << 33, modulus)
            self.assertLess(mu, 1 << 34, modulus)

    def test_extreme_operands(self):
        corrections = set()
        for modulus in test_primes():
            for a in (0, 1, modulus - 1, modulus, 1 << 31, (1 << 32) - 1):
                for s in (0, 1, modulus - 1, (1 << 31) - 1):
                    for b in (0, 1, modulus - 1):
                        for c in (0, modulus - 1, (1 << 32) - 1):
                            corrections.add(self.check(a, s, b, c, modulus).corrections)
        self.assertLessEqual(max(corrections), 2)

    def test_random_operands(self):
        rng = random.Random(102)
        corrections = set()
        for _ in range(400):
            modulus = random_prime(rng, rng.randint(2, 31))
            for _ in range(50):
                a = rng.getrandbits(32)
                s = rng.getrandbits(31)
                b = rng.randrange(modulus)
                c = rng.getrandbits(32)
                corrections.add(self.check(a, s, b, c, modulus).corrections)
        self.assertEqual(corrections, {0, 1, 2})

    def test_small_primes_exhaustive_digits(self):
        for modulus in (3, 5, 7, 11, 13):
            for a in list(range(3 * modulus)) + [(1 << 32) - k for k in range(1, 3 * modulus)]:
                for s in range(modulus):
                    for b in range(modulus):
                        self.check(a, s, b, (1 << 32) - 1 - a % 7, modulus)

    def test_r1_fixed_shift_case(self):
        # the fixed-shift design is right on 31-bit primes and wrong on q0 = 2^29-3
        rng = random.Random(103)
        for _ in range(2000):
            modulus = random_prime(rng, 31)
            a, b, c = (rng.randrange(modulus) for _ in range(3))
            self.assertEqual(fixed_shift_reduce(a * b + c, modulus), (a * b + c) % modulus)

        modulus = R1_PRIME
        self.assertGreaterEqual((1 << 62) // modulus, 1 << 33)
        a = b = modulus - 1
        wrong = fixed_shift_reduce(a * b, modulus)
        self.assertEqual(wrong, 2147483676)
        self.assertGreaterEqual(wrong, modulus)
        self.assertEqual(multiply_add(a, 0, b, 0, modulus, barrett_mu(modulus)), 1)

        # horner step of tile 12 with digits of a larger prime above q0
        p = (1 << 31) - 1
        for digit in (p - 1, p - 2, modulus, modulus + 1):
            self.check(digit, 0, p % modulus, digit, modulus)
            self.check(digit, 0, modulus - 1, p - 1, modulus)

    def test_bad_operands_are_caught(self):
        modulus = R1_PRIME
        mu = barrett_mu(modulus)
        largest = ((1 << 32) - 1, 0, modulus - 1, (1 << 32) - 1, modulus)
        with self.assertRaisesRegex(ModelError, "not below 3m"):
            reduction_steps(*largest, mu - 4)
        with self.assertRaisesRegex(ModelError, "does not fit 33 bits"):
            reduction_steps(*largest, mu >> 1)
        with self.assertRaisesRegex(ModelError, "B = "):
            reduction_steps(1, 0, modulus, 0, modulus, mu)
        with self.assertRaisesRegex(ModelError, "S = "):
            reduction_steps(1, 1 << 31, 1, 0, modulus, mu)
        with self.assertRaisesRegex(ModelError, "A = "):
            reduction_steps(1 << 32, 0, 1, 0, modulus, mu)
        with self.assertRaisesRegex(ModelError, "mu = "):
            reduction_steps(1, 0, 1, 0, modulus, 1 << 34)
        with self.assertRaisesRegex(ModelError, "modulus"):
            reduction_steps(1, 0, 1, 0, 1 << 31, mu)


if __name__ == "__main__":
    unittest.main()
