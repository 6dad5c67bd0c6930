from pathlib import Path

from mrs.arith import next_prime

MODEL_DIR = Path(__file__).resolve().parent.parent
ROOT = MODEL_DIR.parent
BUILD_DIR = ROOT / "build" / "model"


def random_prime(rng, bits):
    if bits == 2:
        return 3
    while True:
        candidate = next_prime(rng.randrange(1 << (bits - 1), 1 << bits))
        if candidate < 1 << bits:
            return candidate


def random_basis(rng, low_bits=2, high_bits=31):
    primes = []
    while len(primes) < 11:
        prime = random_prime(rng, rng.randint(low_bits, high_bits))
        if prime not in primes:
            primes.append(prime)
    return primes


def scratch_dir():
    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    path = BUILD_DIR / "scratch"
    path.mkdir(exist_ok=True)
    return path

