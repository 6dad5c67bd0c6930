from dataclasses import dataclass

WORD_BITS = 32
PRIME_LIMIT = 1 << 31
MU_BITS = 34
REMAINDER_BITS = 33
MAX_CORRECTIONS = 2

_WITNESSES = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37)


class ModelError(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


def is_prime(value):
    if not isinstance(value, int) or value < 2:
        return False
    for small in _WITNESSES:
        if value % small == 0:
            return value == small
    odd = value - 1
    shift = 0
    while odd % 2 == 0:
        odd //= 2
        shift += 1

    # deterministic for every value below 3.3e24
    for base in _WITNESSES:
        power = pow(base, odd, value)
        if power in (1, value - 1):
            continue
        for _ in range(shift - 1):
            power = power * power % value
            if power == value - 1:
                break
        else:
            return False
    return True


def next_prime(value):
    candidate = max(value, 2)
    while not is_prime(candidate):
        candidate += 1
    return candidate


def previous_prime(value):
    candidate = value
    while candidate >= 2 and not is_prime(candidate):
        candidate -= 1
    if candidate < 2:
        raise ValueError(f"no prime at or below {value}")
    return candidate


def barrett_mu(modulus):
    return (1 << (modulus.bit_length() + 33)) // modulus


@dataclass(frozen=True)
class Reduction:
    d: int
    z: int
    z_high: int
    q: int
    remainder: int
    corrections: int
    result: int


def reduction_steps(a, s, b, c, modulus, mu):
    require(3 <= modulus < PRIME_LIMIT, f"modulus {modulus} outside 3 to 2^31-1")
    require(0 <= a < 1 << WORD_BITS, f"A = {a} is not a 32-bit word")
    require(0 <= s < 1 << 31, f"S = {s} is not below 2^31")
    require(0 <= b < modulus, f"B = {b} is not below m = {modulus}")
    require(0 <= c < 1 << WORD_BITS, f"C = {c} is not a 32-bit word")
    require(0 <= mu < 1 << MU_BITS, f"mu = {mu} needs more than {MU_BITS} bits")

    n = modulus.bit_length()
    f = modulus << (WORD_BITS - n)
    d = a + f - s
    require(0 < d < 1 << 33, f"D = {d} outside 1 to 2^33-1")

    z = d * b + c
    require(z < 1 << (n + 33), f"z = {z} needs more than {n + 33} bits")

    z_high = z >> (n - 1)
    require(z_high < 1 << MU_BITS, f"z >> (n-1) = {z_high} needs more than {MU_BITS} bits")
    q = (z_high * mu) >> MU_BITS
    require(q < 1 << MU_BITS, f"q = {q} needs more than {MU_BITS} bits")

    # the unit keeps only 33 bits of z - q*m, which is exact while 0 <= z - q*m < 2^33
    mask = (1 << REMAINDER_BITS) - 1
    remainder = ((z & mask) - ((q * modulus) & mask)) & mask
    require(remainder == z - q * modulus, f"z - q*m = {z - q * modulus} does not fit {REMAINDER_BITS} bits")
    require(remainder < 3 * modulus, f"remainder {remainder} is not below 3m = {3 * modulus}")

    result = remainder
    corrections = 0
    for _ in range(MAX_CORRECTIONS):
        if result >= modulus:
            result -= modulus
            corrections += 1
    require(result < modulus, f"result {result} is not below m = {modulus} after {MAX_CORRECTIONS} corrections")
    return Reduction(d, z, z_high, q, remainder, corrections, result)


def multiply_add(a, s, b, c, modulus, mu):
    return reduction_steps(a, s, b, c, modulus, mu).result
