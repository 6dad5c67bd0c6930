import random
import shutil
import unittest
from dataclasses import replace

import gen_cases
from mrs import ModelError, TileStack, decode_image, is_prime
from mrs.arith import barrett_mu
from mrs.image import image_from_configs, parse_image
from mrs.scrambled import (MAX_WORD, image_faults, limit_subtrahend, pinned_y_tiles, scrambled_case, scrambled_configs,
                           scrambled_words, y_visible)

from .support import scratch_dir
from .test_cases import read_lines


def plain_frames(configs, words):
    # the operand table and ((A - S)*B + C) mod m on whole numbers, without the reduction steps
    frame = list(words)
    frames = []
    for config in configs:
        control = config.control
        x = frame[control.idx_x]
        y = frame[control.idx_y]
        result = []
        for j, slot in enumerate(config.slots):
            written = control.written >> j & 1
            a = x if written and control.a_from_x else frame[j]
            s = x if written and control.s_from_x else 0
            c = y if written and control.c_from_y else slot.c
            result.append(((a - s) * slot.b + c) % slot.m)
        frame = result
        frames.append(frame)
    return frames


class ScrambledImageTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(301)

    def test_controls_and_constants(self):
        for _ in range(4):
            configs = scrambled_configs(self.rng)
            self.assertEqual(len(configs), 16)
            self.assertEqual([config.control.ret for config in configs], [False] * 15 + [True])
            lengths = set()
            for config in configs:
                self.assertEqual(type(config.control).decode(config.control.encode()), config.control)
                for slot in config.slots:
                    self.assertTrue(is_prime(slot.m) and 3 <= slot.m < 1 << 31, slot)
                    self.assertEqual(slot.mu, barrett_mu(slot.m))
                    self.assertLess(slot.b, slot.m)
                    self.assertLess(slot.c, 1 << 31)
                    lengths.add(slot.m.bit_length())
            self.assertEqual(lengths, set(range(2, 32)))
            self.assertEqual(decode_image(image_from_configs(configs)), configs)

    def test_flags_take_both_values(self):
        controls = [config.control for _ in range(6) for config in scrambled_configs(self.rng)]
        for name in ("a_from_x", "s_from_x", "c_from_y"):
            self.assertEqual({getattr(control, name) for control in controls}, {False, True}, name)
        self.assertEqual({control.idx_x for control in controls}, set(range(11)))
        self.assertEqual({control.idx_y for control in controls}, set(range(11)))

    def test_tile_model_matches_plain_arithmetic(self):
        for _ in range(3):
            configs = scrambled_configs(self.rng)
            stack = TileStack(image_from_configs(configs))
            words = [limit_subtrahend(configs, [MAX_WORD] * 11), [0] * 11]
            words += [scrambled_words(configs, self.rng) for _ in range(60)]
            for row in words:
                self.assertEqual(stack.frames(row), plain_frames(configs, row), row)

    def test_subtrahend_limit(self):
        while True:
            configs = scrambled_configs(self.rng)
            control = configs[0].control
            if control.s_from_x and control.written:
                break
        stack = TileStack(image_from_configs(configs))
        words = [MAX_WORD] * 11
        with self.assertRaisesRegex(ModelError, "S = .* is not below 2\\^31"):
            stack.run(words)
        limited = limit_subtrahend(configs, words)
        self.assertEqual(limited[control.idx_x], (1 << 31) - 1)
        self.assertEqual(stack.run(limited), plain_frames(configs, limited)[-1][:5])

    def test_acceptance(self):
        directory = gen_cases.CASES_DIR / gen_cases.SCRAMBLED[0].name
        configs = decode_image(parse_image((directory / "config.hex").read_text()))
        inputs = read_lines(directory / "input.hex", 89)[:32]
        coefficients = [[line >> 32 * w & 0xFFFFFFFF for w in range(11)] for line in inputs]

        # tile 16 writing every slot with A = S = X and its own C returns the same words for every input
        last = configs[-1]
        control = replace(last.control, written=0x7FF, a_from_x=True, s_from_x=True, c_from_y=False)
        frozen = configs[:-1] + [replace(last, control=control)]
        faults = image_faults(frozen, coefficients)
        self.assertTrue(any("repeated results" in fault for fault in faults), faults)
        self.assertTrue(any("tile 15 has 0 visible slots" in fault for fault in faults), faults)

    def test_pinned_fields(self):
        pinned = ((4, {"idx_y": 8, "c_from_y": True}), (11, {"idx_y": 5, "c_from_y": True}))
        configs, coefficients = scrambled_case(random.Random(24), 32, pinned)
        for number, fields in pinned:
            control = configs[number - 1].control
            self.assertEqual((control.idx_y, control.c_from_y), (fields["idx_y"], True))
        self.assertEqual(image_faults(configs, coefficients, (4, 11)), [])

        # Y is not visible where C is not taken from it, or where only slot 10 of tile 16 adds it
        results = [TileStack(image_from_configs(configs)).run(words) for words in coefficients]
        self.assertTrue(y_visible(configs, 3, coefficients, results))
        modified = configs[:3] + [replace(configs[3], control=replace(configs[3].control, c_from_y=False))] + configs[4:]
        self.assertIn("tile 4 has no visible Y digit", image_faults(modified, coefficients, (4,)))
        last = replace(configs[15].control, written=1 << 10, c_from_y=True)
        modified = configs[:15] + [replace(configs[15], control=last)]
        results = [TileStack(image_from_configs(modified)).run(words) for words in coefficients]
        self.assertFalse(y_visible(modified, 15, coefficients, results))


class CommittedScrambledCaseTest(unittest.TestCase):
    def test_formats_and_results(self):
        for case in gen_cases.SCRAMBLED:
            directory = gen_cases.CASES_DIR / case.name
            image = parse_image((directory / "config.hex").read_text())
            self.assertEqual(len(image), 720)
            configs = decode_image(image)

            inputs = read_lines(directory / "input.hex", 89)
            expected = read_lines(directory / "expected.hex", 41)
            self.assertEqual(len(inputs), 128)
            self.assertEqual(len(expected), 128)

            tags = []
            coefficients = []
            for line_in, line_out in zip(inputs, expected):
                self.assertLess(line_in, 1 << 354)
                self.assertLess(line_out, 1 << 162)
                tag = line_in >> 352
                self.assertEqual(line_out >> 160, tag)
                tags.append(tag)
                words = [line_in >> 32 * w & 0xFFFFFFFF for w in range(11)]
                results = [line_out >> 32 * i & 0xFFFFFFFF for i in range(5)]
                self.assertEqual(results, plain_frames(configs, words)[-1][:5], case.name)
                coefficients.append(words)
            self.assertEqual(sorted(tags), sorted(list(range(4)) * 32), case.name)
            self.assertEqual(image_faults(configs, coefficients, pinned_y_tiles(case.pinned)), [], case.name)
            for number, fields in case.pinned:
                for name, value in fields.items():
                    self.assertEqual(getattr(configs[number - 1].control, name), value, case.name)

            text = (directory / "tiles.txt").read_text()
            self.assertIn("generated by model/gen_cases.py", text)
            self.assertIn("tile model", text)
            self.assertFalse((directory / "basis.txt").exists())

    def test_check_fails_on_changed_files(self):
        cases = gen_cases.SCRAMBLED[:1]
        directory = scratch_dir() / "scrambled"
        shutil.rmtree(directory, ignore_errors=True)
        shutil.copytree(gen_cases.CASES_DIR / cases[0].name, directory / cases[0].name)
        path = directory / cases[0].name / "config.hex"
        lines = path.read_text().splitlines(keepends=True)
        lines[-1] = f"{int(lines[-1], 16) ^ 1 << 11:08x}\n"
        path.write_text("".join(lines))
        self.assertEqual(len(gen_cases.check(directory, cases)), 1)
        shutil.rmtree(directory)


if __name__ == "__main__":
    unittest.main()
