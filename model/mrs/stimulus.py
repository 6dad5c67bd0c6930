from math import gcd

from .basis import WORDS, product

MAX_WORD = (1 << 32) - 1


def largest_word(residue, prime):
    return residue + (MAX_WORD - residue) // prime * prime


def reduced_words(basis, x):
    return basis.residues(x)


def unreduced_words(basis, x):
    return [largest_word(residue, prime) for residue, prime in zip(basis.residues(x), basis.primes)]


def random_words(basis, x, rng):
    words = []
    for residue, prime in zip(basis.residues(x), basis.primes):
        words.append(residue + rng.randrange((MAX_WORD - residue) // prime + 1) * prime)
    return words


def x_with_residues(basis, fixed, rng):
    primes = [basis.primes[j] for j in fixed]
    step = product(primes)
    start = 0
    for j, prime in zip(fixed, primes):
        cofactor = step // prime
        start += fixed[j] % prime * cofactor * pow(cofactor, -1, prime)
    start %= step
    if start > basis.x_max:
        return None
    return start + rng.randrange((basis.x_max - start) // step + 1) * step


def x_for_digits(basis, digits, adjust, high):
    # digit `adjust` is replaced by the value nearest 0 (or m-1 when high) that makes y - floor(Q/2) a multiple of t
    t = basis.t
    prime = basis.primes[adjust]
    weight = basis.radix_weights[adjust]
    if prime < t or gcd(weight, t) != 1:
        return None
    others = sum(digit * w for k, (digit, w) in enumerate(zip(digits, basis.radix_weights)) if k != adjust)
    digit = (basis.half - others) * pow(weight, -1, t) % t
    if high:
        digit += (prime - 1 - digit) // t * t
    y = others + digit * weight
    if y < basis.half:
        return None
    x = (y - basis.half) // t
    if basis.scaled(x) != y or x > basis.x_max:
        raise AssertionError("digit pattern construction is wrong")
    return x


def extreme_xs(basis, rng, patterns=8):
    lows = [0] * WORDS
    highs = [prime - 1 for prime in basis.primes]
    candidates = [0, 1, 2, basis.x_max, basis.x_max - 1, basis.x_max - 2]

    # every digit at m-1, and every digit at 0, each pattern with its own adjusted digit
    for adjust in range(WORDS):
        candidates.append(x_for_digits(basis, highs, adjust, high=True))
        candidates.append(x_for_digits(basis, lows, adjust, high=True))
        candidates.append(x_for_digits(basis, lows, adjust, high=False))

    # alternating digits
    for phase in range(2):
        pattern = [highs[k] if (k + phase) % 2 else 0 for k in range(WORDS)]
        for adjust in range(WORDS):
            candidates.append(x_for_digits(basis, pattern, adjust, high=bool((adjust + phase) % 2)))

    # carry boundaries, y just below and at m0*...*m(k-1)
    for k in range(1, WORDS):
        below = highs[:k] + lows[k:]
        at = lows[:k] + [1] + lows[k + 1:]
        candidates.append(x_for_digits(basis, below, 0, high=True))
        candidates.append(x_for_digits(basis, at, 0, high=False))

    # residues at 0 and m-1
    for j, prime in enumerate(basis.primes):
        candidates.append(x_with_residues(basis, {j: 0}, rng))
        candidates.append(x_with_residues(basis, {j: prime - 1}, rng))

    # random mixes of extreme digits
    for _ in range(patterns):
        pattern = [rng.choice((0, high)) for high in highs]
        adjust = rng.randrange(WORDS)
        candidates.append(x_for_digits(basis, pattern, adjust, high=bool(rng.getrandbits(1))))

    result = []
    for x in candidates:
        if x is not None and 0 <= x <= basis.x_max and x not in result:
            result.append(x)
    return result


def random_xs(basis, rng, count):
    return [rng.randrange(basis.x_max + 1) for _ in range(count)]
