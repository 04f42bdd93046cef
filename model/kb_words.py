"""Kangaroo-BRE edge stream words"""

from fractions import Fraction


def _fixed(value, fraction_bits, width, name):
    raw = Fraction(value) * (1 << fraction_bits)
    if raw.denominator != 1:
        raise ValueError("%s %s is not a multiple of 1/%d" % (name, value, 1 << fraction_bits))
    raw = int(raw)
    if not -(1 << (width - 1)) <= raw < (1 << (width - 1)):
        raise ValueError("%s %s is out of range" % (name, value))
    return raw & ((1 << width) - 1)


def record(x, dx, start, count, level, up):
    """Edge record word; x in page pixels at the start line, dx in pixels per line."""
    if not (0 <= start < 128 and 0 <= count < 128 and 0 <= level < 512):
        raise ValueError("record field out of range")
    return ((_fixed(x, 8, 22, "x0") << 42) | (_fixed(dx, 10, 18, "dx") << 24)
            | (start << 17) | (count << 10) | (level << 1) | (1 if up else 0))


def band(column, lines):
    if not (0 <= column < 8192 and 1 <= lines <= 128):
        raise ValueError("band field out of range")
    return (1 << 60) | ((lines - 1) << 16) | column


def fill(level, kind, rule, alpha, color):
    return (2 << 60) | (level << 48) | (kind << 44) | (rule << 42) | (alpha << 32) | color


def image(index, enable, level, left, width, first, count):
    return ((3 << 60) | (index << 56) | (enable << 55) | (level << 46) | (left << 33)
            | (width << 20) | (first << 13) | count)


class Stream:
    """Edge stream words as (tdata, tuser, tlast)."""

    def __init__(self):
        self.words = []

    def command(self, data, last=False):
        self.words.append((data, 1, 1 if last else 0))

    def record(self, data, last=False):
        self.words.append((data, 0, 1 if last else 0))

    def band(self, column, lines, fills=(), rects=(), edges=(), last=True):
        """Append a whole band; edges are (x, dx, start, count, level, up) tuples."""
        self.command(band(column, lines))
        for entry in fills:
            self.command(fill(*entry))
        for entry in rects:
            self.command(image(*entry))
        ordered = sorted(edges, key=lambda e: (e[2], Fraction(e[0])))
        for edge in ordered:
            self.record(record(*edge))
        if last:
            self.close()

    def close(self):
        data, user, _ = self.words[-1]
        self.words[-1] = (data, user, 1)
