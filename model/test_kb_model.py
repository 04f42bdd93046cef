"""Reference model against hand-computed pixels"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kb_model  # noqa: E402
import kb_words as words  # noqa: E402


def image_word(band, line, pair, rect):
    return ((0xA0000000 | (rect << 24) | pair) << 32) | (0x50000000 | (rect << 24) | pair)


def pixel(lines, line, x):
    word = lines[line][1][x >> 1]
    return (word >> 32) if x & 1 else word & 0xFFFFFFFF


def channel_blend(source, below, alpha):
    weight = alpha + (alpha >> 7)
    return below + ((source - below) * weight) // 256


def render(stream, background=0, fill_levels=256):
    return kb_model.run(stream.words, background, fill_levels, image_word)


class RenderingTest(unittest.TestCase):
    def test_rectangle(self):
        stream = words.Stream()
        stream.band(0, 3, fills=[(5, 0, 0, 0, 0x11223344)],
                    edges=[(10, 0, 0, 2, 5, 1), (20, 0, 0, 2, 5, 0)])
        lines, _, counters = render(stream, 0xDEADBEEF)
        self.assertEqual([pixel(lines, 0, x) for x in (9, 10, 19, 20)],
                         [0xDEADBEEF, 0x11223344, 0x11223344, 0xDEADBEEF])
        self.assertEqual(pixel(lines, 2, 10), 0xDEADBEEF)
        self.assertEqual(counters, dict(BAD_WORDS=0, OUT_OF_ORDER=0, LIST_DROPS=0,
                                        LINES_DONE=3, BANDS_DONE=1))

    def test_pixel_centers(self):
        stream = words.Stream()
        stream.band(0, 1, fills=[(5, 0, 0, 0, 0x11)],
                    edges=[(10.5, 0, 0, 1, 5, 1), (20.5 + 1 / 256, 0, 0, 1, 5, 0)])
        lines, _, _ = render(stream)
        self.assertEqual([pixel(lines, 0, x) for x in (9, 10, 20, 21)], [0, 0x11, 0x11, 0])

    def test_blend(self):
        stream = words.Stream()
        stream.band(0, 1, fills=[(5, 0, 0, 0, 0x11223344), (6, 2, 0, 128, 0xFF000080)],
                    edges=[(10, 0, 0, 1, 5, 1), (20, 0, 0, 1, 5, 0),
                           (15, 0, 0, 1, 6, 1), (30, 0, 0, 1, 6, 0)])
        lines, _, _ = render(stream)
        over_rectangle = (channel_blend(0x80, 0x44, 128) | channel_blend(0, 0x33, 128) << 8
                          | channel_blend(0, 0x22, 128) << 16 | channel_blend(0xFF, 0x11, 128) << 24)
        self.assertEqual(channel_blend(0, 0x33, 128), 0x33 - 26)
        self.assertEqual(pixel(lines, 0, 16), over_rectangle)
        self.assertEqual(pixel(lines, 0, 25), channel_blend(0x80, 0, 128) | channel_blend(0xFF, 0, 128) << 24)

    def test_rules(self):
        for rule, overlap in ((1, 0), (0, 0x77)):
            stream = words.Stream()
            stream.band(0, 1, fills=[(40, 0, rule, 0, 0x77)],
                        edges=[(10, 0, 0, 1, 40, 1), (20, 0, 0, 1, 40, 1),
                               (30, 0, 0, 1, 40, 0), (40, 0, 0, 1, 40, 0)])
            lines, _, _ = render(stream)
            self.assertEqual([pixel(lines, 0, x) for x in (15, 25, 35, 45)], [0x77, overlap, 0x77, 0])

    def test_four_transparent_layers(self):
        fills = [(5, 1, 0, 0, 0x55)] + [(level, 2, 0, 255, 0x10 + level) for level in (6, 7, 8, 9)]
        for top, expected in ((9, 0x19), (8, 0x18)):
            edges = [(0, 0, 0, 1, 5, 1), (100, 0, 0, 1, 5, 0)]
            for level in range(6, top + 1):
                edges += [(0, 0, 0, 1, level, 1), (100, 0, 0, 1, level, 0)]
            stream = words.Stream()
            stream.band(0, 1, fills=fills, rects=[(0, 1, 5, 0, 50, 0, 1)], edges=edges)
            lines, images, _ = render(stream, 0xBB)
            self.assertEqual(len(images), 25)
            self.assertEqual(pixel(lines, 0, 10), expected)

    def test_image_by_position(self):
        stream = words.Stream()
        stream.band(0, 1, fills=[(5, 1, 0, 0, 0x55), (7, 1, 0, 0, 0x77), (9, 0, 0, 0, 0x99)],
                    rects=[(0, 1, 7, 0, 4, 0, 1), (1, 1, 5, 3, 6, 0, 1)],
                    edges=[(0, 0, 0, 1, 5, 1), (20, 0, 0, 1, 5, 0), (4, 0, 0, 1, 9, 1), (6, 0, 0, 1, 9, 0)])
        lines, images, _ = render(stream)
        order = [(0, 0), (1, 1), (1, 0), (2, 1), (3, 1), (4, 1)]
        self.assertEqual(images, [image_word(0, 0, pair, rect) for pair, rect in order])
        self.assertEqual([pixel(lines, 0, x) for x in (0, 1, 2, 3, 4, 6, 9, 10)],
                         [0x55, 0x55, 0x51000001, 0xA1000001, 0x99, 0x51000003, 0xA1000004, 0x55])

    def test_x_beyond_x0_field(self):
        # x0 is 14.8 bits, yet x keeps stepping exactly: 8,000 + 2 * 100 = 8,200
        for column, covered in ((4096, range(1024)), (0, range(1000, 1024))):
            stream = words.Stream()
            stream.band(column, 3, fills=[(5, 0, 0, 0, 0x55)],
                        edges=[(1000, 0, 0, 3, 5, 1), (8000, 100, 0, 3, 5, 0)])
            lines, _, _ = render(stream, 0xBB)
            expected = [0x55 if x in covered else 0xBB for x in range(1024)]
            self.assertEqual([pixel(lines, 2, x) for x in range(1024)], expected)

    def test_rectangles_carry_to_next_band(self):
        stream = words.Stream()
        stream.band(0, 1, fills=[(5, 1, 0, 0, 0x55), (6, 0, 0, 0, 0x66)],
                    rects=[(0, 1, 5, 2058, 4, 0, 1)], edges=[(0, 0, 0, 1, 6, 1), (20, 0, 0, 1, 6, 0)])
        stream.band(2048, 1, edges=[(2056, 0, 0, 1, 5, 1), (2064, 0, 0, 1, 5, 0)])
        lines, images, _ = render(stream, 0xBB)
        self.assertEqual(images, [image_word(1, 0, 5, 0), image_word(1, 0, 6, 0)])
        self.assertEqual([pixel(lines, 0, x) for x in (19, 20, 1000)], [0x66, 0xBB, 0xBB])
        self.assertEqual([pixel(lines, 1, x) for x in (7, 8, 9, 10, 13, 14, 16)],
                         [0xBB, 0x55, 0x55, 0x50000005, 0xA0000006, 0x55, 0xBB])

    def test_cap(self):
        edges = [(x, 0, 0, 3, 3, 1 if x % 2 == 0 else 0) for x in range(257)]
        stream = words.Stream()
        stream.band(0, 3, fills=[(3, 0, 0, 0, 0x33)], edges=edges)
        lines, _, counters = render(stream)
        self.assertEqual([mark for mark, _ in lines], [0, 1, 0])
        self.assertEqual(counters["LIST_DROPS"], 1)
        self.assertEqual([pixel(lines, line, 257) for line in range(3)], [0x33, 0, 0])

    def test_record_checks(self):
        stream = words.Stream()
        stream.record(words.record(5, 0, 0, 1, 3, 1))
        stream.command(words.band(0, 4))
        stream.command(words.fill(3, 0, 0, 0, 0x33))
        stream.command(words.fill(511, 0, 0, 0, 0x33))
        stream.record(words.record(5, 0, 2, 1, 3, 1))
        stream.record(words.record(6, 0, 1, 1, 3, 0))
        stream.record(words.record(6, 0, 2, 0, 3, 0))
        stream.record(words.record(6, 0, 4, 1, 3, 0))
        stream.command(words.fill(3, 0, 0, 0, 0x44))
        stream.command(words.band(0, 2))
        stream.command(5 << 60)
        stream.record(words.record(8, 0, 2, 1, 3, 0), last=True)
        lines, _, counters = render(stream)
        self.assertEqual((counters["BAD_WORDS"], counters["BANDS_DONE"], len(lines)), (8, 1, 4))
        self.assertEqual([pixel(lines, 2, x) for x in (4, 5, 7, 8)], [0, 0x33, 0x33, 0])

    def test_level_range(self):
        for levels in (128, 320):
            top = levels - 1
            stream = words.Stream()
            stream.command(words.band(0, 1))
            stream.command(words.fill(top, 0, 0, 0, 0x77))
            stream.command(words.fill(levels, 0, 0, 0, 0x88))
            stream.command(words.image(0, 1, levels, 0, 10, 0, 1))
            stream.record(words.record(10, 0, 0, 1, top, 1))
            stream.record(words.record(12, 0, 0, 1, levels, 1))
            stream.record(words.record(20, 0, 0, 1, top, 0), last=True)
            lines, images, counters = render(stream, 0xBB, levels)
            self.assertEqual(counters["BAD_WORDS"], 3)
            self.assertEqual(images, [])
            self.assertEqual([pixel(lines, 0, x) for x in (9, 10, 19, 20)], [0xBB, 0x77, 0x77, 0xBB])

    def test_tall_stack(self):
        # Two transparent levels over 200 opaque ones at 320 levels
        fills = [(level, 0, 0, 0, level) for level in range(200)]
        fills += [(level, 2, 0, 255, 0x1000 + level) for level in (260, 319)]
        edges = [(10 + level, 0, 0, 1, level, 1) for level in range(200)]
        edges += [(280, 0, 0, 1, 319, 1), (290, 0, 0, 1, 260, 1), (350, 0, 0, 1, 319, 0)]
        stream = words.Stream()
        stream.band(0, 1, fills=fills, edges=edges)
        lines, _, _ = render(stream, 0xBB, 320)
        self.assertEqual([pixel(lines, 0, x) for x in (9, 10, 209, 285, 300, 360)],
                         [0xBB, 0, 199, 0x1000 + 319, 0x1000 + 319, 0x1000 + 260])


if __name__ == "__main__":
    unittest.main(verbosity=2)
