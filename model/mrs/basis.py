from functools import reduce
from operator import mul

from .arith import PRIME_LIMIT, WORD_BITS, is_prime

WORDS = 11
Q_WORDS = 5


def validate(primes, t):
    primes = tuple(primes)
    if len(primes) != WORDS:
        raise ValueError(f"expected {WORDS} primes (q0..q4, p0..p5), got {len(primes)}")
    for index, prime in enumerate(primes):
        name = prime_name(index)
        if not isinstance(prime, int) or isinstance(prime, bool):
            raise ValueError(f"{name} = {prime!r} is not an integer")
        if not 3 <= prime < PRIME_LIMIT:
            raise ValueError(f"{name} = {prime} is outside 3 to 2^31-1")
        if not is_prime(prime):
            raise ValueError(f"{name} = {prime} is not prime")
    for index, prime in enumerate(primes):
        if primes.index(prime) != index:
            raise ValueError(f"{prime_name(index)} = {prime} repeats {prime_name(primes.index(prime))}")
    if not isinstance(t, int) or isinstance(t, bool) or t < 1:
        raise ValueError(f"t = {t!r} must be an integer of at least 1")
    return primes, t


def prime_name(index):
    return f"q{index}" if index < Q_WORDS else f"p{index - Q_WORDS}"


def product(values):
    return reduce(mul, values, 1)


class Basis:
    def __init__(self, primes, t):
        self.primes, self.t = validate(primes, t)
        self.q_primes = self.primes[:Q_WORDS]
        self.p_primes = self.primes[Q_WORDS:]
        self.q_product = product(self.q_primes)
        self.modulus = product(self.primes)
        self.half = self.q_product // 2

        # t*x + floor(Q/2) < M for every x up to x_max
        self.x_max = (self.modulus - 1 - self.half) // self.t

        self._crt_weights = []
        for prime in self.primes:
            cofactor = self.modulus // prime
            self._crt_weights.append(cofactor * pow(cofactor, -1, prime))

        self.radix_weights = []
        weight = 1
        for prime in self.primes:
            self.radix_weights.append(weight)
            weight *= prime

    def residues(self, value):
        return [value % prime for prime in self.primes]

    def reconstruct(self, words):
        if len(words) != WORDS:
            raise ValueError(f"expected {WORDS} words, got {len(words)}")
        for word in words:
            if not 0 <= word < 1 << WORD_BITS:
                raise ValueError(f"input word {word} is not a 32-bit value")
        total = sum(word % prime * weight for word, prime, weight in zip(words, self.primes, self._crt_weights))
        return total % self.modulus

    def digits(self, value):
        if not 0 <= value < self.modulus:
            raise ValueError("value outside 0 to M-1")
        digits = []
        for prime in self.primes:
            value, digit = divmod(value, prime)
            digits.append(digit)
        return digits

    def from_digits(self, digits):
        for digit, prime in zip(digits, self.primes):
            if not 0 <= digit < prime:
                raise ValueError(f"digit {digit} outside 0 to {prime - 1}")
        return sum(digit * weight for digit, weight in zip(digits, self.radix_weights))

    def scaled(self, x):
        return self.t * x + self.half

    def scale_and_round(self, words):
        x = self.reconstruct(words)
        if x > self.x_max:
            raise ValueError(f"x = {x} breaks t*x + floor(Q/2) < M (largest x is {self.x_max})")
        rounded = self.scaled(x) // self.q_product
        return [rounded % prime for prime in self.q_primes]


def scale_and_round(primes, t, words):
    return Basis(primes, t).scale_and_round(words)
