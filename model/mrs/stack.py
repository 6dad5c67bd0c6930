from .arith import multiply_add, require
from .basis import Q_WORDS, WORDS
from .image import decode_image


def run_tile(config, frame):
    control = config.control

    # digit registers are loaded before any slot of the frame is rewritten
    x = frame[control.idx_x]
    y = frame[control.idx_y]

    output = []
    for j, slot in enumerate(config.slots):
        written = control.writes(j)
        a = x if written and control.a_from_x else frame[j]
        s = x if written and control.s_from_x else 0
        c = y if written and control.c_from_y else slot.c
        output.append(multiply_add(a, s, slot.b, c, slot.m, slot.mu))
    return output


class TileStack:
    def __init__(self, image):
        self.tiles = decode_image(image)
        returning = [k for k, config in enumerate(self.tiles) if config.control.ret]
        require(len(returning) == 1, f"tiles {[k + 1 for k in returning]} have the return flag, expected one")
        self.return_tile = returning[0]

    def frames(self, words):
        require(len(words) == WORDS, f"expected {WORDS} input words, got {len(words)}")
        frame = list(words)
        frames = []
        for config in self.tiles:
            frame = run_tile(config, frame)
            frames.append(frame)
        return frames

    def run(self, words):
        return self.frames(words)[self.return_tile][:Q_WORDS]
