import re
from collections import deque
from dataclasses import dataclass

from .arith import MU_BITS, barrett_mu
from .basis import Q_WORDS, WORDS, Basis

TILES = 16
SLOT_CFG_WORDS = 4
TILE_CFG_WORDS = 1 + WORDS * SLOT_CFG_WORDS
CHAIN_WORDS = TILES * TILE_CFG_WORDS
MIXED_RADIX_TILES = WORDS - 1
HORNER_TILES = WORDS - Q_WORDS - 1

FIELD_BITS = 31
WORD_MASK = (1 << 32) - 1

# control word fields
WRITTEN_MASK = (1 << WORDS) - 1
IDX_X_SHIFT = 11
IDX_Y_SHIFT = 15
A_FROM_X_BIT = 19
S_FROM_X_BIT = 20
C_FROM_Y_BIT = 21
RET_BIT = 22
CONTROL_USED_BITS = 23


@dataclass(frozen=True)
class Slot:
    m: int
    mu: int
    b: int
    c: int

    def pack(self):
        field = (1 << FIELD_BITS) - 1
        if not (0 <= self.m <= field and 0 <= self.b <= field and 0 <= self.c <= field):
            raise ValueError(f"slot field outside 31 bits: {self}")
        if not 0 <= self.mu < 1 << MU_BITS:
            raise ValueError(f"mu outside {MU_BITS} bits: {self}")
        return self.m | self.mu << 31 | self.b << 65 | self.c << 96

    @classmethod
    def unpack(cls, record):
        if record >> 127:
            raise ValueError("slot record bit 127 is set")
        field = (1 << FIELD_BITS) - 1
        return cls(
            m=record & field,
            mu=record >> 31 & ((1 << MU_BITS) - 1),
            b=record >> 65 & field,
            c=record >> 96 & field,
        )

    def words(self):
        record = self.pack()
        return [record >> 32 * k & WORD_MASK for k in range(SLOT_CFG_WORDS)]

    @classmethod
    def from_words(cls, words):
        return cls.unpack(sum(word << 32 * k for k, word in enumerate(words)))


@dataclass(frozen=True)
class Control:
    written: int = 0
    idx_x: int = 0
    idx_y: int = 0
    a_from_x: bool = False
    s_from_x: bool = False
    c_from_y: bool = False
    ret: bool = False

    def encode(self):
        if not 0 <= self.written <= WRITTEN_MASK:
            raise ValueError(f"written mask {self.written:#x} outside 11 bits")
        if not (0 <= self.idx_x < WORDS and 0 <= self.idx_y < WORDS):
            raise ValueError(f"digit index outside 0 to 10: {self}")
        return (
            self.written
            | self.idx_x << IDX_X_SHIFT
            | self.idx_y << IDX_Y_SHIFT
            | int(self.a_from_x) << A_FROM_X_BIT
            | int(self.s_from_x) << S_FROM_X_BIT
            | int(self.c_from_y) << C_FROM_Y_BIT
            | int(self.ret) << RET_BIT
        )

    @classmethod
    def decode(cls, word):
        if word >> CONTROL_USED_BITS:
            raise ValueError(f"control word {word:#010x} has bits 31:23 set")
        control = cls(
            written=word & WRITTEN_MASK,
            idx_x=word >> IDX_X_SHIFT & 0xF,
            idx_y=word >> IDX_Y_SHIFT & 0xF,
            a_from_x=bool(word >> A_FROM_X_BIT & 1),
            s_from_x=bool(word >> S_FROM_X_BIT & 1),
            c_from_y=bool(word >> C_FROM_Y_BIT & 1),
            ret=bool(word >> RET_BIT & 1),
        )
        if control.idx_x >= WORDS or control.idx_y >= WORDS:
            raise ValueError(f"control word {word:#010x} has a digit index above 10")
        return control

    def writes(self, slot):
        return bool(self.written >> slot & 1)


@dataclass(frozen=True)
class TileConfig:
    control: Control
    slots: tuple

    def registers(self):
        registers = [self.control.encode()]
        for slot in self.slots:
            registers.extend(slot.words())
        return registers

    @classmethod
    def from_registers(cls, registers):
        slots = []
        for j in range(WORDS):
            first = 1 + SLOT_CFG_WORDS * j
            slots.append(Slot.from_words(registers[first:first + SLOT_CFG_WORDS]))
        return cls(Control.decode(registers[0]), tuple(slots))


def tile_configs(primes, t):
    basis = Basis(primes, t)
    primes = basis.primes
    mus = [barrett_mu(prime) for prime in primes]

    def slot(j, b=1, c=0):
        return Slot(m=primes[j], mu=mus[j], b=b, c=c)

    configs = []

    # tile 1, scale
    slots = [slot(j, basis.t % prime, basis.half % prime) for j, prime in enumerate(primes)]
    configs.append(TileConfig(Control(written=WRITTEN_MASK), tuple(slots)))

    # tiles 2 to 11, mixed radix
    for d in range(MIXED_RADIX_TILES):
        written = 0
        slots = []
        for j, prime in enumerate(primes):
            if j > d:
                written |= 1 << j
                slots.append(slot(j, pow(primes[d], -1, prime)))
            else:
                slots.append(slot(j))
        control = Control(written=written, idx_x=d, s_from_x=True)
        configs.append(TileConfig(control, tuple(slots)))

    # tiles 12 to 16, horner
    for s in range(HORNER_TILES):
        p = basis.p_primes[Q_WORDS - 1 - s]
        slots = [slot(j, p % primes[j]) if j < Q_WORDS else slot(j) for j in range(WORDS)]
        control = Control(
            written=(1 << Q_WORDS) - 1,
            idx_x=WORDS - 1 if s == 0 else 0,
            idx_y=WORDS - 2 - s,
            a_from_x=s == 0,
            c_from_y=True,
            ret=s == HORNER_TILES - 1,
        )
        configs.append(TileConfig(control, tuple(slots)))

    return configs


def build_image(primes, t):
    return image_from_configs(tile_configs(primes, t))


def image_from_configs(configs):
    registers = [config.registers() for config in configs]
    image = []
    for push in range(CHAIN_WORDS):
        tile = TILES - push // TILE_CFG_WORDS
        register = TILE_CFG_WORDS - 1 - push % TILE_CFG_WORDS
        image.append(registers[tile - 1][register])
    return image


def load_chain(image):
    if len(image) != CHAIN_WORDS:
        raise ValueError(f"image has {len(image)} words, the chain holds {CHAIN_WORDS}")

    # position 0 is tile 1 cfg[0], position 45k+i is tile k+1 cfg[i]
    chain = deque([0] * CHAIN_WORDS, maxlen=CHAIN_WORDS)
    for word in image:
        if not 0 <= word <= WORD_MASK:
            raise ValueError(f"image word {word} is not a 32-bit value")
        chain.appendleft(word)
    chain = list(chain)
    return [chain[TILE_CFG_WORDS * k:TILE_CFG_WORDS * (k + 1)] for k in range(TILES)]


def decode_image(image):
    return [TileConfig.from_registers(registers) for registers in load_chain(image)]


def format_image(image):
    return "".join(f"{word:08x}\n" for word in image)


def parse_image(text):
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not re.fullmatch("[0-9a-fA-F]{8}", line):
            raise ValueError(f"line {number}: expected 8 hex digits, got {line!r}")
        words.append(int(line, 16))
    return words
