from dataclasses import replace

from .arith import PRIME_LIMIT, WORD_BITS, barrett_mu, next_prime
from .basis import Q_WORDS, WORDS
from .image import TILES, Control, Slot, TileConfig, image_from_configs
from .stack import TileStack, run_tile

LOWEST_BITS = 2
HIGHEST_BITS = 31
MAX_WORD = (1 << WORD_BITS) - 1

# acceptance of a drawn image
VISIBLE_SLOTS = 2
PROBES = 8
ATTEMPTS = 50


def random_prime(rng, bits):
    if bits == LOWEST_BITS:
        return 3
    while True:
        candidate = next_prime(rng.randrange(1 << (bits - 1), 1 << bits))
        if candidate < 1 << bits:
            return candidate


def slot_bit_lengths(rng):
    # every length once, the other slots 31 bits wide half of the time so that high data bits toggle
    lengths = list(range(LOWEST_BITS, HIGHEST_BITS + 1))
    while len(lengths) < TILES * WORDS:
        wide = rng.getrandbits(1)
        lengths.append(HIGHEST_BITS if wide else rng.randint(LOWEST_BITS, HIGHEST_BITS - 1))
    rng.shuffle(lengths)
    return lengths


def random_control(rng, tile):
    # A = X drops the slot's own word and C = Y adds a second word to it, so a_from_x is rarer and
    # c_from_y more common than one half. That keeps more of every tile visible in the five results.
    return Control(
        written=rng.getrandbits(WORDS),
        idx_x=rng.randrange(WORDS),
        idx_y=rng.randrange(WORDS),
        a_from_x=rng.randrange(4) == 0,
        s_from_x=bool(rng.getrandbits(1)),
        c_from_y=rng.randrange(4) != 0,
        ret=tile == TILES - 1,
    )


def scrambled_configs(rng, pinned=()):
    # pinned holds (tile number, control fields) pairs that replace the drawn fields
    fields = dict(pinned)
    lengths = slot_bit_lengths(rng)
    configs = []
    for tile in range(TILES):
        control = replace(random_control(rng, tile), **fields.get(tile + 1, {}))
        slots = []
        for j in range(WORDS):
            m = random_prime(rng, lengths[tile * WORDS + j])
            slots.append(Slot(m=m, mu=barrett_mu(m), b=rng.randrange(m), c=rng.randrange(PRIME_LIMIT)))
        configs.append(TileConfig(control, tuple(slots)))
    return configs


def limit_subtrahend(configs, words):
    # S must stay below 2^31. Every word is below its prime after tile 1, so only tile 1's X needs the limit.
    control = configs[0].control
    words = list(words)
    if control.s_from_x and control.written:
        words[control.idx_x] &= PRIME_LIMIT - 1
    return words


def scrambled_words(configs, rng):
    return limit_subtrahend(configs, [rng.getrandbits(WORD_BITS) for _ in range(WORDS)])


def visible_slots(configs, probe_frames):
    # slot j of tile k is visible when adding one to its result changes the returned words of some probe
    counts = []
    for tile, config in enumerate(configs):
        count = 0
        for j, slot in enumerate(config.slots):
            for frames in probe_frames:
                frame = list(frames[tile])
                frame[j] = (frame[j] + 1) % slot.m
                for later in configs[tile + 1:]:
                    frame = run_tile(later, frame)
                if frame[:Q_WORDS] != frames[-1][:Q_WORDS]:
                    count += 1
                    break
        counts.append(count)
    return counts


def without_y(config):
    # Y = 0 in every written slot, as if the tile copied a zero word into its digit register
    control = config.control
    slots = tuple(replace(slot, c=0) if control.writes(j) else slot for j, slot in enumerate(config.slots))
    return replace(config, control=replace(control, c_from_y=False), slots=slots)


def y_visible(configs, tile, coefficients, results):
    # digit register Y of a tile is visible when a zero in it changes the returned words of some coefficient
    control = configs[tile].control
    if not (control.c_from_y and control.written):
        return False
    changed = configs[:tile] + [without_y(configs[tile])] + configs[tile + 1:]
    stack = TileStack(image_from_configs(changed))
    return any(stack.run(words) != result for words, result in zip(coefficients, results))


def image_faults(configs, coefficients, y_tiles=()):
    stack = TileStack(image_from_configs(configs))
    frames = [stack.frames(words) for words in coefficients]
    faults = []
    results = {tuple(rows[-1][:Q_WORDS]) for rows in frames}
    if len(results) < len(coefficients):
        faults.append(f"{len(coefficients) - len(results)} repeated results")
    for tile in range(1, TILES):
        incoming = {tuple(rows[tile - 1]) for rows in frames}
        if len(incoming) < len(coefficients):
            faults.append(f"tile {tile + 1} receives {len(incoming)} distinct frames")
    for tile, count in enumerate(visible_slots(configs, frames[-PROBES:])):
        if count < VISIBLE_SLOTS:
            faults.append(f"tile {tile + 1} has {count} visible slots")
    results = [rows[-1][:Q_WORDS] for rows in frames]
    for number in y_tiles:
        if not y_visible(configs, number - 1, coefficients, results):
            faults.append(f"tile {number} has no visible Y digit")
    return faults


def pinned_y_tiles(pinned):
    return tuple(number for number, fields in pinned if fields.get("c_from_y"))


def scrambled_case(rng, count, pinned=()):
    # draw until every tile sees distinct frames and shows in the results, and the results are distinct
    for _ in range(ATTEMPTS):
        configs = scrambled_configs(rng, pinned)
        coefficients = [limit_subtrahend(configs, [MAX_WORD] * WORDS), [0] * WORDS]
        while len(coefficients) < count:
            coefficients.append(scrambled_words(configs, rng))
        if not image_faults(configs, coefficients, pinned_y_tiles(pinned)):
            return configs, coefficients
    raise RuntimeError(f"no acceptable scrambled image in {ATTEMPTS} attempts")
