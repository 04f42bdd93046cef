#!/usr/bin/env python3
"""Kangaroo-BRE testbench cases"""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kb_model  # noqa: E402
from kb_words import Stream, band, record  # noqa: E402

# The level count of the cases, set by --levels; above 128 the cases add
# levels 128 and up, and the range check takes level FILL_LEVELS too
FILL_LEVELS = 128
BAD_LEVEL = 511
GENERATOR = "model/gen_cases.py"

KIND_COLOR = 0
KIND_IMAGE = 1
KIND_COLOR_ALPHA = 2
KIND_IMAGE_ALPHA = 3

NONZERO = 0
EVEN_ODD = 1

INFO_FIELDS = ["edge_words", "image_words", "lines", "bad_words", "out_of_order",
               "list_drops", "lines_done", "bands_done", "bg_color", "bands", "next_lines", "bg_next",
               "hold_word", "hold_cycles", "late_word", "late_line", "early_first", "early_last", "early_line"]
NO_WORD = 0xFFFFFFFF
NEXT_BAND_A_LINES = 16
EDGE_RANGE_LINES = 44
FULL_BAND_LINES = 128
# B's first six records enter as the stepper reads four of A's last records
# ahead and the intake's input stage takes two. The late line is far below
# 127, because on lines with few edges the stepper runs many lines ahead of
# the pixel stream.
FULL_BAND_LATE_RECORD = 7
FULL_BAND_LATE_LINE = 96


def color(level, salt=0):
    value = (level * 0x9E3779B1 + salt * 0x85EBCA77 + 0x1234567) & 0xFFFFFFFF
    return value ^ (value >> 15)


def opaque(level, salt=0):
    return (level, KIND_COLOR, NONZERO, 0, color(level, salt))


def no_rects():
    return [(index, 0, 0, 0, 0, 0, 0) for index in range(8)]


def rects(*entries):
    table = {index: (index, 0, 0, 0, 0, 0, 0) for index in range(8)}
    for entry in entries:
        table[entry[0]] = entry
    return [table[index] for index in range(8)]


def span_edges(left, right, start, count, level, dx_left=0, dx_right=0):
    return [(left, dx_left, start, count, level, 1), (right, dx_right, start, count, level, 0)]


def polygon_edges(points, level, x_scale=1):
    """Edges of a closed polygon, sampled at line centers, on the record grid."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            continue
        top, bottom = min(y1, y2), max(y1, y2)
        start = math.ceil(top - 0.5)
        last = math.ceil(bottom - 0.5) - 1
        if last < start:
            continue
        slope = (x2 - x1) / (y2 - y1) * x_scale
        x_start = (x1 + (start + 0.5 - y1) * (x2 - x1) / (y2 - y1)) * x_scale
        dx = Fraction(round(slope * 1024), 1024)
        x0 = Fraction(round(x_start * 256), 256)
        edges.append((x0, dx, start, last - start + 1, level, 1 if y2 > y1 else 0))
    return edges


def star(center_x, center_y, radius, level, x_scale):
    corners = []
    for k in range(5):
        angle = math.radians(-90 + 144 * k)
        corners.append((center_x / x_scale + radius * math.cos(angle), center_y + radius * math.sin(angle)))
    return polygon_edges(corners, level, x_scale)


# Workload line patterns

def narrow_spans(first_x, start, levels, continuing_from=None):
    """256 edges one pixel apart, every other pixel covered by a one-pixel span."""
    edges = []
    for i in range(256):
        level = levels[(i // 2) % len(levels)]
        count = 2 if continuing_from is not None and i >= continuing_from else 1
        edges.append((first_x + i, 0, start, count, level, 1 if i % 2 == 0 else 0))
    return edges


def interleaved_starts(start, levels):
    """128 starting edges half a pixel right of the continuing ones at 896 to 1023."""
    edges = []
    for k in range(128):
        level = levels[(k // 2) % len(levels)]
        edges.append((Fraction(1793, 2) + k, 0, start, 1, level, 1 if k % 2 == 0 else 0))
    return edges


def converging(start, center, levels):
    """254 edges within two pixels of center, one slice per pair."""
    edges = []
    for j in range(254):
        level = levels[(j // 2) % len(levels)]
        edges.append((center + Fraction(j, 128), 0, start, 1, level, 1 if j % 2 == 0 else 0))
    return edges


def case_workload():
    stream = Stream()
    fills = [opaque(level) for level in (10, 11, 12, 13)]
    fills += [opaque(level) for level in range(2, 10)]
    fills += [opaque(level) for level in range(40, 48)]
    fills.append((30, KIND_IMAGE, NONZERO, 0, color(30)))
    image_rects = rects((0, 1, 30, 0, 1024, 0, 4))
    left_levels = [10, 30, 11, 30, 12, 30, 13, 30]
    right_levels = [30, 12, 30, 10, 30, 13, 30, 11]
    start_levels = [11, 30, 13, 10]
    full_image = span_edges(-3, 1030, 0, 1, 30)

    edges = narrow_spans(1, 0, left_levels)
    edges += narrow_spans(768, 1, right_levels, continuing_from=128)
    edges += interleaved_starts(2, start_levels)
    edges += [(x, dx, 3, n, level, up) for x, dx, _, n, level, up in full_image]
    edges += converging(3, 511, list(range(2, 10)))
    stream.band(0, 4, fills=fills, rects=image_rects, edges=edges)

    edges = narrow_spans(1, 0, right_levels)
    edges += [(x, dx, 1, n, level, up) for x, dx, _, n, level, up in full_image]
    edges += converging(1, 511, list(range(40, 48)))
    edges += narrow_spans(768, 2, left_levels, continuing_from=128)
    edges += interleaved_starts(3, start_levels[::-1])
    stream.band(0, 4, edges=edges)
    return stream, 0x01020304


def case_workload_narrow():
    """Narrow spans at the right end after wide background, the rest of 256 edges outside the column.

    The first line only opens the case, so that the interval of every later line is measured.
    """
    stream = Stream()
    fills = [opaque(level) for level in (10, 11, 12, 13)]
    fills += [opaque(level) for level in range(2, 10)]
    fills += [opaque(level) for level in range(40, 48)]
    fills.append((30, KIND_IMAGE, NONZERO, 0, color(30)))
    image_rects = rects((0, 1, 30, 0, 1024, 0, 4))
    right_levels = [30, 12, 30, 10, 30, 13, 30, 11]
    lines = [narrow_spans(1, 0, [10, 30, 11, 30, 12, 30, 13, 30]),
             right_after_background(50, "right", right_levels, single=True),
             right_after_background(50, "left", right_levels, single=True)]
    for count in (33, 65, 97):
        lines += [right_after_background(count, side, right_levels, single=True) for side in ("right", "left")]
    for count in (33, 65, 97):
        lines += [right_after_background(count, side, right_levels, single=False) for side in ("right", "left")]
    lines.append(right_after_background(128, "right", right_levels, single=False))
    for first in range(0, len(lines), 4):
        group = lines[first:first + 4]
        edges = []
        for line, pattern in enumerate(group):
            edges += [(x, dx, line, n, level, up) for x, dx, _, n, level, up in pattern]
        if first == 0:
            stream.band(0, len(group), fills=fills, rects=image_rects, edges=edges)
        else:
            stream.band(0, len(group), edges=edges)
    return stream, 0x01020304


def right_after_background(spans, side, levels, single, right_start=1030):
    """256 edges: one-pixel spans at the right end of column 0, the rest outside it.

    With single, each span starts at one crossing (shapes and gaps alternate);
    otherwise each span is a one-pixel shape whose two crossings share a pixel
    with its neighbours, so every span boundary holds two crossings.
    """
    edges = []
    if single:
        for i in range(spans):
            level = levels[(i // 2) % len(levels)]
            edges.append((1024 - spans + i, 0, 0, 1, level, 1 if i % 2 == 0 else 0))
    else:
        for i in range(spans):
            level = levels[i % len(levels)]
            edges += [(1024 - spans + i, 0, 0, 1, level, 1), (1024 - spans + i + 1, 0, 0, 1, level, 0)]
    rest = 256 - len(edges)
    # Pair the edges left of the column on one level each, so that the line starts on background
    left = rest - rest % 2 if side == "left" else 0
    for j in range(left):
        edges.append((-300 + j, 0, 0, 1, 2 + (j // 2) % 8, 1 if j % 2 == 0 else 0))
    for j in range(rest - left):
        edges.append((right_start + Fraction(j, 4), 0, 0, 1, 40 + j % 8, 1 if j % 2 == 0 else 0))
    return edges


def case_workload_next():
    """Lines after a line whose one-pixel spans at the right end fill the span queue.

    Every band opens with a line of 256 edges right of the column. The case
    starts on an idle renderer, where the records of a first line arrive while
    it is stepped, and a filling line there would delay the next one for that
    reason alone.
    """
    stream = Stream()
    fills = [opaque(level) for level in (10, 11, 12, 13)]
    fills += [opaque(level) for level in range(2, 10)]
    fills += [opaque(level) for level in range(40, 48)]
    fills.append((30, KIND_IMAGE, NONZERO, 0, color(30)))
    image_rects = rects((0, 1, 30, 0, 1024, 0, 4))
    right_levels = [30, 12, 30, 10, 30, 13, 30, 11]
    opening_line = right_of_column(0)

    # Step the same edges out of the column on the next line. The edges right
    # of it start beyond x 1,151, where the narrow ones land, so that no edge
    # passes another.
    for index, (spans, side) in enumerate(((128, "right"), (128, "left"), (127, "right"))):
        pattern = right_after_background(spans, side, right_levels, single=True, right_start=1160)
        edges = opening_line + leave_column(pattern, 1)
        if index == 0:
            stream.band(0, 3, fills=fills, rects=image_rects, edges=edges)
        else:
            stream.band(0, 3, edges=edges)

    # End the band on the filling line, and open a band without FILL on edges outside the column
    pattern = right_after_background(128, "right", right_levels, single=True)
    edges = opening_line + [(x, dx, 1, n, level, up) for x, dx, _, n, level, up in pattern]
    stream.band(0, 2, edges=edges)
    stream.band(0, 1, edges=right_of_column(0))
    return stream, 0x01020304


def leave_column(edges, line):
    """The edges from the given line on for two lines, those inside the column stepping past its right end."""
    step = Fraction(131071, 1024)
    return [(x, step if 0 <= x < 1024 else 0, line, 2, level, up) for x, _, _, _, level, up in edges]


def right_of_column(line):
    """256 edges of one line right of column 0, paired on levels 2 to 9."""
    return [(1100 + j, 0, line, 1, 2 + (j // 2) % 8, 1 if j % 2 == 0 else 0) for j in range(256)]


def case_images():
    stream = Stream()
    column = 1024
    fills = [
        (5, KIND_IMAGE, NONZERO, 0, 0x55555555),
        opaque(9),
        (12, KIND_IMAGE, NONZERO, 0, color(12)),
        (20, KIND_IMAGE_ALPHA, NONZERO, 100, color(20)),
        (7, KIND_IMAGE, NONZERO, 0, color(7)),
        (13, KIND_COLOR_ALPHA, NONZERO, 200, color(13)),
        (14, KIND_COLOR_ALPHA, NONZERO, 128, color(14)),
        (15, KIND_COLOR_ALPHA, NONZERO, 64, color(15)),
        (16, KIND_COLOR_ALPHA, NONZERO, 255, color(16)),
        (21, KIND_IMAGE, NONZERO, 0, color(21)),
        (22, KIND_IMAGE_ALPHA, NONZERO, 90, color(22)),
        (25, KIND_IMAGE, NONZERO, 0, color(25)),
    ]
    image_rects = rects(
        (0, 1, 5, column + 100, 400, 0, 6),
        (1, 1, 12, column + 300, 301, 1, 3),
        (2, 1, 12, column + 250, 200, 0, 4),
        (3, 1, 20, column + 601, 150, 0, 4),
        (4, 1, 7, column + 700, 100, 0, 4),
        (5, 0, 8, column, 1024, 0, 4),
        (6, 1, 21, column - 40, 100, 0, 4),
        (7, 1, 21, column + 1000, 100, 2, 2),
    )
    edges = []
    edges += span_edges(column + 100, column + 500, 0, 4, 5)
    edges += span_edges(column + 200, column + 210, 0, 4, 9)
    edges += span_edges(column + 250, column + 620, 0, 4, 12, dx_left=3, dx_right=-2)
    edges += span_edges(column + 590, column + 760, 0, 4, 20)
    edges += span_edges(column + 690, column + 810, 0, 4, 7)
    for level in (13, 14, 15):
        edges += span_edges(column + 700, column + 800, 0, 4, level)
    edges += span_edges(column + 700, column + 760, 0, 4, 16)
    edges += span_edges(column - 5, column + 70, 0, 4, 21)
    edges += span_edges(column + 950, column + 1030, 0, 4, 22)
    stream.band(column, 4, fills=fills, rects=image_rects, edges=edges)

    # Full-width opaque image over lines 0 and 1, then the photo disabled
    later_rects = [(0, 0, 5, column + 100, 400, 0, 6), (5, 1, 25, column, 1024, 0, 2)]
    edges = span_edges(column - 10, column + 1100, 0, 2, 25)
    edges += span_edges(column + 100, column + 500, 0, 3, 5)
    edges += span_edges(column + 300, column + 320, 2, 1, 9)
    stream.band(column, 3, rects=later_rects, edges=edges)

    # Overlap two rectangles whose levels differ in bit 2 only, the lower index on the higher level
    tie_rects = [(0, 1, 5, column + 200, 100, 0, 2), (1, 1, 1, column + 250, 100, 0, 2),
                 (5, 0, 25, column, 1024, 0, 2)]
    edges = span_edges(column + 200, column + 300, 0, 2, 5)
    edges += span_edges(column + 240, column + 360, 0, 2, 1)
    stream.band(column, 2, fills=[(1, KIND_IMAGE, NONZERO, 0, color(1))], rects=tie_rects, edges=edges)

    # Eight rectangles at one level, each overlapping the next one only, so
    # that every rectangle but the last gives the pixel over a later one
    staggered = [(index, 1, 127, column + 100 * index + 10, 190, 0, 1) for index in range(8)]
    edges = span_edges(column, column + 1024, 0, 1, 127)
    stream.band(column, 1, fills=[(127, KIND_IMAGE, NONZERO, 0, color(127))], rects=staggered, edges=edges)
    if FILL_LEVELS > 128:
        high_images(stream, column)
    return stream, 0x0A0B0C0D


def high_images(stream, column):
    """Image rectangles on levels 128 and up, beside rectangles on the levels that share their low bits.

    Levels 300 and 44, 319 and 63, and 200 and 72 differ only in bit 8 or
    bit 7. The rectangle on the higher level has the lower index where two
    of them overlap, so a level compared without its top bit takes the other
    rectangle's pixel there and changes the order of the image words.
    """
    top = FILL_LEVELS - 1
    fills = [(300, KIND_IMAGE, NONZERO, 0, color(300)), (44, KIND_IMAGE, NONZERO, 0, color(44)),
             (200, KIND_IMAGE_ALPHA, NONZERO, 120, color(200)), (72, KIND_IMAGE, NONZERO, 0, color(72)),
             (top, KIND_IMAGE_ALPHA, EVEN_ODD, 90, color(top)), (top - 256, KIND_IMAGE, NONZERO, 0, color(top - 256))]
    image_rects = rects(
        (0, 1, 300, column + 100, 300, 0, 2),
        (1, 1, 44, column + 250, 350, 0, 2),
        (2, 1, 200, column + 500, 300, 0, 2),
        (3, 1, 72, column + 450, 450, 0, 2),
        (4, 1, top, column + 850, 150, 1, 1),
        (5, 1, top - 256, column, 300, 0, 2),
    )
    edges = span_edges(column + 50, column + 700, 0, 2, 44)
    edges += span_edges(column + 350, column + 450, 0, 2, 300)
    edges += span_edges(column + 400, column + 950, 0, 2, 72)
    edges += span_edges(column + 550, column + 750, 0, 2, 200)
    edges += span_edges(column, column + 200, 0, 2, top - 256)
    edges += span_edges(column + 150, column + 900, 0, 2, top)
    stream.band(column, 2, fills=fills, rects=image_rects, edges=edges)


def case_rules():
    stream = Stream()
    fills = [
        (40, KIND_COLOR, EVEN_ODD, 0, color(40)),
        opaque(41),
        (42, KIND_COLOR_ALPHA, NONZERO, 64, color(42)),
        (50, KIND_COLOR, NONZERO, 0, color(50)),
        (51, KIND_COLOR_ALPHA, NONZERO, 128, color(51)),
        opaque(52),
        (60, KIND_COLOR_ALPHA, EVEN_ODD, 160, color(60)),
        (61, KIND_COLOR_ALPHA, NONZERO, 200, color(61)),
        (62, KIND_IMAGE, EVEN_ODD, 0, color(62)),
    ]
    image_rects = rects((0, 1, 62, 720, 80, 0, 8))
    edges = star(200, 4, 4, 40, 15)
    edges += span_edges(200, 300, 0, 8, 41)
    edges += span_edges(120, 200, 1, 6, 42)
    edges += star(500, 4, 4, 50, 15)
    edges += span_edges(450, 560, 2, 4, 51)
    edges += span_edges(520, 530, 0, 8, 52, dx_left=Fraction(1, 4), dx_right=Fraction(1, 4))
    edges += star(760, 4, 4, 62, 15)
    edges += star(770, 4, Fraction(7, 2), 60, 18)
    edges += span_edges(700, 840, 3, 3, 61)
    stream.band(0, 8, fills=fills, rects=image_rects, edges=edges)

    # 256 crossings of one level: the counter reaches 256 and must not read as zero
    fills = [opaque(70), (71, KIND_COLOR, EVEN_ODD, 0, color(71)), opaque(72)]
    edges = [(600 + Fraction(k, 4), 0, 0, 1, 70, 1) for k in range(256)]
    edges += [(200 + Fraction(k, 4), 0, 1, 1, 72, 0) for k in range(255)]
    edges += [(900, 0, 1, 1, 71, 1)]
    stream.band(0, 2, fills=fills, rects=no_rects(), edges=edges)

    # Alpha values on both sides of every channel
    fills = [(80, KIND_COLOR, NONZERO, 0, 0x00FF807F)]
    edges = span_edges(0, 1024, 0, 1, 80)
    for index, alpha in enumerate((0, 1, 2, 127, 128, 129, 254, 255)):
        level = 81 + index
        fills.append((level, KIND_COLOR_ALPHA, NONZERO, alpha, 0xFF0081FE))
        edges += span_edges(100 * index + 10, 100 * index + 60, 0, 1, level)
    fills.append((90, KIND_COLOR_ALPHA, NONZERO, 77, 0x12345678))
    fills.append((91, KIND_COLOR_ALPHA, NONZERO, 201, 0x9ABCDEF0))
    fills.append((92, KIND_COLOR_ALPHA, NONZERO, 33, 0x0F1E2D3C))
    for level in (90, 91, 92):
        edges += span_edges(850, 1000, 0, 1, level)
    stream.band(0, 1, fills=fills, edges=edges)
    return stream, 0x10203040


def case_levels():
    """Every level, opaque in one band and transparent in the other, under both rules.

    Each line sweeps 32 levels. Above 128 levels, a second line of deep
    stacks takes the upper groups of 16 levels, and a last line stacks more
    than 128 levels at one pixel.
    """
    stream = Stream()
    sweep_lines = FILL_LEVELS // 32
    lines = sweep_lines + 1 if FILL_LEVELS == 128 else sweep_lines + 3
    for flip in (0, 1):
        fills = []
        for level in range(FILL_LEVELS):
            opaque_now = (level % 3 == 0) != bool(flip)
            kind = KIND_COLOR if opaque_now else KIND_COLOR_ALPHA
            alpha = 0 if opaque_now else 40 + (level * 37 + flip * 91) % 200
            fills.append((level, kind, (level + flip) % 2, alpha, color(level, salt=flip)))
        edges = []
        for level in range(FILL_LEVELS):
            line = level // 32
            x = 32 * (level % 32)
            edges += [(x, 0, line, 1, level, 1), (x + 4, 0, line, 1, level, 1),
                      (x + 8, 0, line, 1, level, 0), (x + 12, 0, line, 1, level, 0)]
            if level >= 1:
                edges += span_edges(x + 2, x + 10, line, 1, level - 1)
            if level >= 2:
                edges += span_edges(x + 6, x + 14, line, 1, level - 2)
        transparent = [level for level in range(FILL_LEVELS) if (level % 3 == 0) == bool(flip)]
        edges += deep_stacks(sweep_lines, transparent)
        if FILL_LEVELS > 128:
            edges += deep_stacks(sweep_lines + 1, transparent, HIGH_GROUP_SETS)
            edges += tall_stack(sweep_lines + 2)
        stream.band(0, lines, fills=fills, rects=no_rects() if not flip else (), edges=edges)
    return stream, 0x20406080


# Groups of 16 levels for the deep stacks above 128 levels, each set with a
# group of levels 256 and up
HIGH_GROUP_SETS = [(19, 17, 12, 8), (18, 16, 9, 2), (19, 10, 4, 1)]


def tall_stack(line):
    """More than 128 levels inside at one pixel, then the top ones closed one at a time.

    The stack takes the highest 160 levels that are not a multiple of 3 or are
    a multiple of 27, so that in the first band the top four are mostly
    transparent and cut by an opaque level now and then, and in the second
    the reverse. Each enters with one rising edge, in a scrambled order, and
    the highest 96 leave in turn from x 330, so that the top four walk down
    the stack while it still holds more than 128 levels.
    """
    stack = [level for level in range(FILL_LEVELS) if level % 3 != 0 or level % 27 == 0][-160:]
    edges = []
    for k in range(len(stack)):
        edges.append((2 + 2 * k, 0, line, 1, stack[(67 * k) % len(stack)], 1))
    for j, level in enumerate(sorted(stack, reverse=True)[:256 - len(stack)]):
        edges.append((330 + 7 * j, 0, line, 1, level, 0))
    return edges


# Opaque level cuts: regions of 52 pairs, nine to a line
CUT_REGIONS = 9
CUT_PITCH = 112
CUT_WIDTH = 104


def case_level_cuts(parity):
    """Each level of one parity opaque over the three transparent levels below it that have the other parity.

    A level that failed to cut the levels below it would add three layers on
    52 pairs, or one or two layers on 504 pairs for levels 1 to 4, which
    changes no pixel, so the bench holds every line to 640 cycles instead. The records of each line start on it, so every line
    after the first is a start-up line that follows another.
    """
    stream = Stream()
    fills = []
    for level in range(FILL_LEVELS):
        if level % 2 == parity:
            fills.append(opaque(level, salt=2))
        else:
            fills.append((level, KIND_COLOR_ALPHA, NONZERO, 60 + level % 150, color(level, salt=2)))
    # Give a level with fewer than three levels below it a line of its own
    edges = []
    line = 0
    index = 0
    for level in range(1, FILL_LEVELS):
        if level % 2 != parity:
            continue
        members = [level] + [below for below in (level - 1, level - 3, level - 5) if below >= 0]
        if len(members) < 4:
            for member in members:
                edges += span_edges(8, 1016, line, 1, member)
            line += 1
            continue
        x = 8 + CUT_PITCH * (index % CUT_REGIONS)
        for member in members:
            edges += span_edges(x, x + CUT_WIDTH, line + index // CUT_REGIONS, 1, member)
        index += 1
    lines = line + (index + CUT_REGIONS - 1) // CUT_REGIONS
    stream.band(0, lines, fills=fills, rects=no_rects(), edges=edges)
    return stream, 0x00506070


def deep_stacks(line, transparent, group_sets=((7, 5, 2, 1), (6, 4, 3, 0), (5, 3, 1, 0))):
    """Four transparent levels spread over groups of 16 levels in every way, over a fifth level."""
    shares = [(4,), (3, 1), (1, 3), (2, 2), (2, 1, 1), (1, 2, 1), (1, 1, 2), (1, 1, 1, 1)]
    edges = []
    region = 0
    for groups in group_sets:
        for share in shares:
            levels = []
            for count, group in zip(share, groups):
                members = [level for level in transparent if level // 16 == group]
                levels += members[len(members) - count:]
            below = [level for level in range(16 * groups[len(share) - 1]) if level not in levels]
            if below:
                levels.append(below[(region * 7) % len(below)])
            x = 24 * region + 2
            for depth, level in enumerate(levels):
                edges += span_edges(x + depth, x + 20 - depth, line, 1, level)
            region += 1
    return edges


def case_column():
    stream = Stream()
    fills = [opaque(3), opaque(4), opaque(5), opaque(6), opaque(7), (8, KIND_COLOR_ALPHA, NONZERO, 128, color(8))]
    dx_max = Fraction(131071, 1024)
    edges = [
        (4100, dx_max, 0, 6, 3, 1),
        (5119, -128, 0, 6, 3, 0),
        (-8192, -128, 0, 6, 4, 1),
        (600, 0, 0, 6, 4, 0),
        (4500, 0, 0, 6, 5, 1),
        (Fraction(8191 * 256 + 255, 256), dx_max, 0, 6, 5, 0),
        (Fraction(4600 * 256 + 127, 256), Fraction(1, 1024), 0, 6, 6, 1),
        (Fraction(4900 * 256 + 129, 256), Fraction(-1, 1024), 0, 6, 6, 0),
        (3000, Fraction(3, 2), 0, 6, 7, 1),
        (4300, 0, 0, 6, 7, 0),
        (4090, Fraction(5, 1024), 0, 6, 8, 1),
        (5130, -Fraction(5, 1024), 0, 6, 8, 0),
    ]
    for column, lines in ((4096, 6), (3072, 3), (0, 3)):
        stream.band(column, lines, fills=fills if column == 4096 else (), rects=no_rects() if column == 4096 else (),
                    edges=[e for e in edges if e[2] < lines])
    return stream, 0x00C0FFEE


def case_sorting():
    stream = Stream()
    fills = [opaque(level) for level in range(10, 16)] + [opaque(20), opaque(21)]
    fills += [opaque(level) for level in range(30, 46)]
    fills += [opaque(level) for level in (50, 51, 52, 53)]
    edges = []
    for k in range(60):
        edges.append((300 + 2 * k, 0, 0, 6, 10 + (k // 2) % 6, 1 if k % 2 == 0 else 0))
    edges += span_edges(420, 600, 0, 6, 20, dx_left=-20)
    edges += span_edges(250, 330, 0, 6, 21, dx_right=20)
    stream.band(0, 6, fills=fills, rects=no_rects(), edges=edges)

    # Ten edges that each move left past five others a line, within the window
    fills = [opaque(level) for level in (16, 17, 18, 22)]
    edges = []
    for k in range(60):
        edges.append((100 + 2 * k, 0, 0, 6, 16 + (k // 2) % 3, 1 if k % 2 == 0 else 0))
    for k in range(10):
        edges.append((161 + 6 * k, -10, 0, 6, 22, 1 if k % 2 == 0 else 0))
    stream.band(0, 6, fills=fills, edges=edges)

    # Four edges in the side buffer at once, merged with edges starting beside them
    fills = [opaque(level) for level in (24, 25, 26, 27)]
    edges = []
    for k in range(80):
        edges.append((300 + 2 * k, 0, 0, 6, 24 + (k // 2) % 2, 1 if k % 2 == 0 else 0))
    # Space them unevenly, so that on some line the side buffer takes one edge
    # in the cycle in which it gives one to the merge.
    for k, offset in enumerate((0, 6, 8, 14)):
        edges.append((471 + offset, -20, 0, 6, 26, 1 if k % 2 == 0 else 0))
    for line in range(1, 6):
        x = 471 - 20 * line
        edges += span_edges(x - Fraction(3, 2), x - Fraction(1, 2), line, 1, 27)
        edges += span_edges(x + Fraction(1, 4), x + Fraction(3, 4), line, 1, 27)
    stream.band(0, 6, fills=fills, edges=edges)

    # 256 edges converging to two pixels on line 3
    edges = []
    for k in range(256):
        dx = -Fraction(k - 128, 8)
        x0 = 600 + Fraction(k, 128) - 3 * dx
        edges.append((x0, dx, 0, 4, 30 + (k // 2) % 16, 1 if k % 2 == 0 else 0))
    stream.band(0, 4, edges=edges)

    # 128 continuing edges interleaved with 128 starting ones at 896 to 1023
    edges = narrow_spans(768, 0, [50, 51, 52, 53], continuing_from=128)
    edges += interleaved_starts(1, [53, 52, 51, 50])
    stream.band(0, 2, edges=edges)

    # Two edges that move left past exactly eight others a line, so that each
    # lands below the full window but not below the edge written last.
    fills = [opaque(level) for level in (54, 55, 56)]
    edges = []
    for k in range(40):
        edges.append((300 + 2 * k, 0, 0, 4, 54 + (k // 2) % 2, 1 if k % 2 == 0 else 0))
    edges.append((357, -Fraction(65, 4), 0, 4, 56, 1))
    edges.append((369, -Fraction(65, 4), 0, 4, 56, 0))
    stream.band(0, 4, fills=fills, edges=edges)
    return stream, 0x00000000


def case_records():
    from kb_words import band, fill, image, record
    stream = Stream()
    bad = 0

    # Edge record, FILL and IMAGE before any band
    stream.record(record(10, 0, 0, 1, 3, 1))
    stream.command(fill(3, KIND_COLOR, NONZERO, 0, 0x33))
    stream.command(image(0, 1, 3, 0, 10, 0, 1))
    bad += 3

    stream.command(band(0, 6))
    stream.command(fill(3, KIND_COLOR, NONZERO, 0, color(3)))
    stream.command(fill(BAD_LEVEL, KIND_COLOR, NONZERO, 0, 0x44))
    stream.command(image(1, 1, BAD_LEVEL, 0, 10, 0, 6))
    stream.command(fill(4, KIND_COLOR, NONZERO, 0, color(4)))
    for entry in no_rects():
        stream.command(image(*entry))
    stream.command(0)
    stream.command(4 << 60)
    bad += 4

    # Above 128 levels, drop level FILL_LEVELS itself and draw the level below it
    top = FILL_LEVELS - 1
    if FILL_LEVELS > 128:
        stream.command(fill(FILL_LEVELS, KIND_COLOR, NONZERO, 0, 0x55))
        stream.command(image(3, 1, FILL_LEVELS, 0, 10, 0, 6))
        stream.command(fill(top, KIND_COLOR_ALPHA, NONZERO, 170, color(top)))
        bad += 2
    stream.record(record(100, 1, 0, 6, 3, 1))
    stream.record(record(300, -1, 0, 6, 3, 0))
    stream.record(record(120, 0, 1, 0, 4, 1))
    stream.record(record(130, 0, 1, 3, BAD_LEVEL, 1))
    if FILL_LEVELS > 128:
        stream.record(record(140, 0, 1, 3, FILL_LEVELS, 1))
        stream.record(record(150, 0, 1, 4, top, 1))
        stream.record(record(280, 0, 1, 4, top, 0))
        bad += 1
    stream.command(fill(4, KIND_COLOR, NONZERO, 0, 0x0BADF00D))
    stream.command(image(2, 1, 4, 0, 1024, 0, 6))
    stream.command(band(0, 2))
    stream.command(15 << 60)
    bad += 6
    stream.record(record(200, 0, 2, 3, 4, 1))
    stream.record(record(250, 0, 2, 3, 4, 0))
    stream.record(record(400, 0, 1, 2, 4, 1))
    stream.record(record(410, 0, 6, 1, 4, 0))
    bad += 2
    stream.record(record(500, 0, 5, 1, 4, 1))
    stream.record(record(510, 0, 5, 1, 4, 0))
    stream.record(record(520, 0, 4, 1, 4, 0), last=True)
    bad += 1

    # Words between bands
    stream.record(record(10, 0, 0, 1, 3, 1))
    stream.command(fill(3, KIND_COLOR, NONZERO, 0, 0x33))
    bad += 2

    # A FILL after a dropped record, then 257 edges that continue past the band's end
    stream.command(band(0, 2))
    stream.record(record(50, 0, 0, 1, BAD_LEVEL, 1))
    stream.command(fill(3, KIND_COLOR, NONZERO, 0, 0x0BADF00D))
    bad += 2
    for k in range(257):
        stream.record(record(3 * k, 0, 1, 5, 3, 1 if k % 2 == 0 else 0))
    stream.record(record(0, 0, 0, 1, 3, 1))
    bad += 1
    stream.close()

    # 257 edges continue from line 0, two more start on line 2
    fills = [opaque(6), opaque(7)]
    edges = []
    for k in range(257):
        x = 2 * k + (1 if k >= 128 else 0)
        edges.append((x, 0, 0, 4, 6 if k % 4 < 2 else 7, 1 if k % 2 == 0 else 0))
    edges += [(101, 0, 2, 2, 7, 1), (103, 0, 2, 2, 7, 0)]
    stream.band(0, 4, fills=fills, edges=edges)

    stream.command(band(0, 1), last=True)
    return stream, 0x00FF00FF, bad


def case_bands():
    stream = Stream()
    fills = [opaque(3), (4, KIND_IMAGE, NONZERO, 0, color(4)), (5, KIND_COLOR_ALPHA, NONZERO, 150, color(5))]
    edges = span_edges(100, 300, 0, 3, 3, dx_left=5) + span_edges(200, 700, 0, 3, 4)
    edges += span_edges(250, 600, 1, 2, 5)
    stream.band(0, 3, fills=fills, rects=rects((0, 1, 4, 400, 64, 0, 3)), edges=edges)

    # New colors and rectangle for the next band, sent while the first renders
    fills = [opaque(3, salt=1), (5, KIND_COLOR_ALPHA, EVEN_ODD, 60, color(5, salt=1))]
    edges = span_edges(100, 300, 0, 3, 3) + span_edges(200, 700, 0, 3, 4) + span_edges(250, 650, 0, 3, 5)
    edges += span_edges(260, 640, 1, 1, 5)
    stream.band(0, 3, fills=fills, rects=[(0, 1, 4, 420, 100, 1, 2)], edges=edges)

    # Records only, entering while the previous band renders
    edges = span_edges(1100, 1900, 0, 3, 4) + span_edges(1500, 1600, 0, 1, 3)
    stream.band(1024, 3, edges=edges)
    stream.band(2048, 2, edges=span_edges(2050, 2100, 1, 1, 3))
    stream.band(0, 1)
    stream.band(0, 2, edges=span_edges(10, 20, 0, 2, 3) + span_edges(30, 40, 1, 1, 5))
    return stream, 0x44332211


def case_next_band(a_lines):
    """Band B enters while band A renders, in another column, under A's image rectangles."""
    stream = Stream()
    column_b = 2048
    fills = [opaque(10), (11, KIND_COLOR_ALPHA, NONZERO, 150, color(11)), opaque(12),
             (13, KIND_COLOR_ALPHA, EVEN_ODD, 70, color(13)), (20, KIND_IMAGE, NONZERO, 0, color(20)),
             (21, KIND_IMAGE, NONZERO, 0, color(21)), (22, KIND_IMAGE_ALPHA, NONZERO, 100, color(22))]
    image_rects = rects((0, 1, 20, 200, 40, 0, 128), (1, 1, 21, column_b + 300, 60, 3, 9),
                        (2, 1, 22, 1000, 1100, 0, 128))
    edges = span_edges(50, 400, 0, min(a_lines, 127), 10, dx_left=Fraction(1, 4), dx_right=-Fraction(1, 2))
    edges += span_edges(150, 350, 1, a_lines - 1, 20)
    edges += span_edges(300, 360, 3, a_lines - 3, 11, dx_left=2, dx_right=-1)
    edges += span_edges(980, 1100, 6, a_lines - 6, 22)
    edges += span_edges(600, 650, 10, a_lines - 10, 12, dx_left=1, dx_right=1)
    edges += span_edges(560, 620, 10, a_lines - 10, 13, dx_left=-2)
    stream.band(0, a_lines, fills=fills, rects=image_rects, edges=edges)

    band_word = len(stream.words)
    edges = span_edges(column_b - 8, column_b + 150, 0, 12, 22)
    edges += span_edges(column_b + 100, column_b + 500, 0, 12, 10, dx_left=3)
    edges += span_edges(column_b + 280, column_b + 430, 5, 7, 21, dx_right=-2)
    edges += span_edges(column_b + 600, column_b + 700, 11, 1, 12)
    edges += span_edges(column_b + 650, column_b + 720, 11, 1, 11)
    stream.band(column_b, 12, edges=edges)
    timing = {"early_first": band_word, "early_last": band_word + 1, "early_line": a_lines - 1}
    return stream, 0x00B0B0B0, timing


def full_height(x, dx, lines, level, up):
    """Records of an edge over every line of a band: the line count stops at 127, so a second record carries it on."""
    last = lines - 1
    return [(x, dx, 0, last, level, up), (x + last * dx, dx, last, 1, level, up)]


def case_full_band():
    """Band A of 128 lines, whose last line starts 256 records, and band B with 256 records on its first line.

    A's records for its last line fill the new-edge buffer, so that B's BAND
    word and first six records enter only as the stepper reads ahead into that
    line, and the others during its pass.
    """
    stream = Stream()
    lines = FULL_BAND_LINES
    column_b = 1024
    # Opaque layers only, so that every line is held to 640 cycles
    fills = [opaque(level) for level in (20, 21, 22, 23, 25, 26, 27)]
    fills += [(24, KIND_IMAGE, NONZERO, 0, color(24)), (28, KIND_COLOR, EVEN_ODD, 0, color(28))]
    image_rects = rects((0, 1, 24, 880, 24, 0, 128), (1, 1, 24, column_b + 600, 30, 0, 4))

    # Shapes over the whole band, each edge sent as two records
    edges = full_height(40, 1, lines, 20, 1) + full_height(300, Fraction(1, 2), lines, 20, 0)
    edges += full_height(500, -1, lines, 22, 1) + full_height(700, Fraction(3, 4), lines, 22, 0)
    edges += full_height(870, 0, lines, 24, 1) + full_height(960, 0, lines, 24, 0)
    edges += full_height(-200, 8, lines, 21, 1) + full_height(-10, 8, lines, 21, 0)

    # Edges of line 0 alone, of lines 0 to 126, and of lines 64 to 73
    edges += span_edges(10, 20, 0, 1, 25)
    edges += span_edges(320, 360, 0, lines - 1, 23, dx_left=Fraction(1, 4), dx_right=-Fraction(1, 4))
    edges += span_edges(600, 640, 64, 10, 25, dx_left=-2, dx_right=2)

    # Line 126 starts eight edges, so that with line 127's records they fill
    # the buffer and the four-entry read-ahead until line 126's pass
    last = lines - 1
    for k in range(4):
        edges += span_edges(100 + 200 * k, 140 + 200 * k, last - 1, 1, 25)

    # Line 127 starts the rest of its 256 edges, two of them with line counts past the band's end
    starting = 256 - sum(1 for edge in edges if edge[2] == last)
    edges += [(1000, 0, last, 127, 26, 1), (1010, 0, last, 127, 26, 0)]
    for k in range(starting - 2):
        edges.append((4 + 3 * k, 0, last, 1, 27 if k % 4 < 2 else 28, 1 if k % 2 == 0 else 0))
    stream.band(0, lines, fills=fills, rects=image_rects, edges=edges)

    # Band B in another column, without FILL or IMAGE commands
    band_word = len(stream.words)
    edges = []
    for k in range(256):
        count = 4 if k < 64 else 1
        edges.append((column_b + 2 + 4 * k, 0, 0, count, (20, 21, 24, 23)[(k // 2) % 4], 1 if k % 2 == 0 else 0))
    edges += span_edges(column_b + 100, column_b + 900, 2, 2, 25, dx_left=5, dx_right=-5)
    stream.band(column_b, 4, edges=edges)
    timing = {"early_first": band_word, "early_last": len(stream.words) - 1, "early_line": last,
              "late_word": band_word + FULL_BAND_LATE_RECORD, "late_line": FULL_BAND_LATE_LINE}
    return stream, 0x00F0F0F0, timing


def startup_fills():
    return [opaque(level) for level in range(2, 14)]


def on_line(pattern, line, count=1):
    """A line pattern's edges as records starting on the given line."""
    return [(x, dx, line, count, level, up) for x, dx, _, _, level, up in pattern]


def case_startup(first, second):
    """A band on an idle renderer whose lines 0 and 1 each start 256 records, and lines 2 and 3 on the edges of line 1."""
    stream = Stream()
    edges = on_line(first, 0) + on_line(second, 1, 3)
    stream.band(0, 4, fills=startup_fills(), rects=no_rects(), edges=edges)
    return stream, 0x01020304


def case_startup_chain(patterns):
    """A band on an idle renderer whose first lines each start 256 records, and one more line on the edges of the last of them."""
    stream = Stream()
    last = len(patterns) - 1
    edges = []
    for line, pattern in enumerate(patterns):
        edges += on_line(pattern, line, 2 if line == last else 1)
    stream.band(0, len(patterns) + 1, fills=startup_fills(), rects=no_rects(), edges=edges)
    return stream, 0x01020304


def case_startup_boundary(opening, last, following):
    """Band A of three lines, whose last line starts 256 records, and band B of one line with 256 records.

    A's line 0 starts the edges of lines 0 and 1, and the records of line 2
    enter during line 1 and fill the new-edge buffer, so that B's words enter
    only as the stepper reads A's last line. B has no FILL or IMAGE command.
    """
    stream = Stream()
    edges = on_line(opening, 0, 2) + on_line(last, 2)
    stream.band(0, 3, fills=startup_fills(), rects=no_rects(), edges=edges)
    stream.band(0, 1, edges=on_line(following, 0))
    return stream, 0x01020304


def case_startup_follow(first, following, hold=0):
    """Two bands of one line with 256 records each, the first on an idle renderer.

    A's records enter during its only pass, so B's words enter only as that
    pass ends, and B's line 0 follows A's with no record waiting. With hold,
    the bench also withholds B's words for that many cycles after A's last
    word. B has no FILL or IMAGE command.
    """
    stream = Stream()
    stream.band(0, 1, fills=startup_fills(), rects=no_rects(), edges=on_line(first, 0))
    band_word = len(stream.words)
    stream.band(0, 1, edges=on_line(following, 0))
    timing = {"hold_word": band_word, "hold_cycles": hold} if hold else {}
    return stream, 0x01020304, timing


def spread(levels):
    """256 edges 4 pixels apart over the whole line, so that the compositor keeps pace with their crossings."""
    return [(2 + 4 * j, 0, 0, 1, levels[(j // 2) % len(levels)], 1 if j % 2 == 0 else 0) for j in range(256)]


def converging_left(levels):
    """256 edges within two pixels of the left end, one slice per pair."""
    return [(Fraction(1, 2) + Fraction(j, 128), 0, 0, 1, levels[(j // 2) % len(levels)], 1 if j % 2 == 0 else 0)
            for j in range(256)]


def converging_right(levels):
    """256 edges within two pixels of the right end, one slice per pair."""
    return [(Fraction(2043, 2) + Fraction(j, 128), 0, 0, 1, levels[(j // 2) % len(levels)], 1 if j % 2 == 0 else 0)
            for j in range(256)]


def case_edge_range(lines):
    """Edges whose exact x leaves the 14-bit range of x0, in columns 4 and 0.

    Column 4 gets enough lines for the edges stepping from 4,000 and -4,000 to
    pass the range. Column 0 gets a short band, in which edges that start near
    the range's ends pass it after two steps.
    """
    stream = Stream()
    x_max = Fraction(8191 * 256 + 255, 256)
    dx_max = Fraction(131071, 1024)
    # Opaque levels, with the shapes that leave the range late on top so that no other hides them
    fills = [opaque(level) for level in range(3, 12)]
    edges = [(-8192, -128, 0, 127, 3, 1), (3000, 0, 0, 127, 3, 0)]
    edges += [(-8192, dx_max, 0, 127, 4, 1), (-8100, 0, 0, 127, 4, 0)]
    edges += [(x_max, -128, 0, 127, 5, 1), (8100, 0, 0, 127, 5, 0)]
    edges += [(2000, 0, 0, 127, 6, 1), (x_max, dx_max, 0, 127, 6, 0)]
    edges += span_edges(640, 660, 0, 60, 7) + span_edges(4400, 4420, 0, 60, 7)
    edges += [(1000, 0, 0, 60, 8, 1), (4000, 100, 0, 60, 8, 0)]
    edges += [(-4000, -100, 0, 60, 9, 1), (600, 0, 0, 60, 9, 0)]
    edges += [(1000, 0, 0, 4, 10, 1), (8000, 100, 0, 4, 10, 0)]
    edges += [(-8000, -100, 0, 4, 11, 1), (600, 0, 0, 4, 11, 0)]
    stream.band(4096, lines, fills=fills, rects=no_rects(), edges=edges)
    stream.band(0, 4, edges=edges)
    return stream, 0x00E0E0E0


HOLD_CYCLES = 2000
# The specification counts 9 cycles from a start-up line's last record taken to the end of its pass
STARTUP_HOLD_CYCLES = 9


def case_late_line():
    """A record of line 2 held back while the pass of line 2 merges the current list."""
    stream = Stream()
    fills = [opaque(14), opaque(15), opaque(16)]
    stream.band(0, 4, fills=fills, rects=no_rects(), last=False)
    for edge in span_edges(10, 500, 0, 4, 14) + span_edges(50, 60, 2, 2, 15):
        stream.record(record(*edge))
    held = len(stream.words)
    for edge in span_edges(100, 300, 2, 2, 16):
        stream.record(record(*edge))
    stream.close()
    timing = {"hold_word": held, "hold_cycles": HOLD_CYCLES, "late_word": held, "late_line": 1}
    return stream, 0x00101010, timing


def case_late_band():
    """A record of the next band's first line held back while that band's first pass runs."""
    stream = Stream()
    fills = [opaque(14), opaque(15), opaque(16)]
    stream.band(0, 2, fills=fills, rects=no_rects(), edges=span_edges(10, 500, 0, 2, 14))
    stream.band(0, 3, last=False)
    for edge in [(10, 0, 0, 3, 14, 1)] + span_edges(50, 60, 0, 1, 15):
        stream.record(record(*edge))
    held = len(stream.words)
    for edge in span_edges(100, 300, 0, 2, 16) + [(500, 0, 0, 3, 14, 0)]:
        stream.record(record(*edge))
    stream.close()
    timing = {"hold_word": held, "hold_cycles": HOLD_CYCLES, "late_word": held, "late_line": 1}
    return stream, 0x00101010, timing


def case_plain(lines, salt, covered):
    """A band of moving shapes; covered puts an opaque layer over every pixel."""
    stream = Stream()
    fills = [opaque(3, salt), opaque(4, salt), (5, KIND_COLOR_ALPHA, NONZERO, 96, color(5, salt)),
             (6, KIND_IMAGE, NONZERO, 0, color(6, salt)), opaque(1, salt)]
    edges = span_edges(100, 400, 0, lines, 3, dx_left=7, dx_right=-3)
    edges += span_edges(300, 800, 1, lines - 1, 4, dx_left=Fraction(-5, 2), dx_right=4)
    edges += span_edges(50, 900, 2, lines - 2, 5)
    edges += span_edges(600, 700, 0, lines, 6)
    if covered:
        edges += span_edges(-1, 1025, 0, lines, 1)
    stream.band(0, lines, fills=fills, rects=rects((3, 1, 6, 640, 40, 0, lines)), edges=edges)
    return stream


def empty_band(lines):
    """A band without records, which turns off every image rectangle first."""
    stream = Stream()
    stream.band(0, lines, rects=no_rects())
    return stream


# Record pass cases
PASS_FILLS = [opaque(level) for level in range(2, 10)]
PASS_FILLS += [(10, KIND_COLOR_ALPHA, NONZERO, 120, color(10)), (11, KIND_IMAGE, NONZERO, 0, color(11)),
               (12, KIND_IMAGE_ALPHA, EVEN_ODD, 80, color(12))]
PASS_HOLD_CYCLES = 1200


def append_records(stream, edges):
    """Append records in stream order and return the index of the first one."""
    first = len(stream.words)
    for edge in sorted(edges, key=lambda e: (e[2], Fraction(e[0]))):
        stream.record(record(*edge))
    return first


def alternating(xs, start, count, levels):
    """Edges at the given x, one level per pair of edges, rising then falling."""
    return [(x, 0, start, count, levels[(k // 2) % len(levels)], 1 if k % 2 == 0 else 0) for k, x in enumerate(xs)]


def case_pass_last_line():
    """The band's last record, which carries tlast, held while the stepper waits on the last line with an empty queue."""
    stream = Stream()
    stream.band(0, 3, fills=PASS_FILLS, rects=rects((0, 1, 11, 300, 200, 0, 3), (1, 1, 12, 500, 64, 1, 2)),
                last=False)
    edges = span_edges(100, 500, 0, 3, 2) + span_edges(200, 250, 1, 2, 11) + span_edges(300, 350, 2, 1, 3)
    edges += span_edges(480, 700, 1, 2, 12) + span_edges(320, 900, 0, 3, 10)
    append_records(stream, edges)
    stream.record(record(400, 0, 2, 1, 4, 1))
    held = len(stream.words)
    stream.record(record(420, 0, 2, 1, 4, 0), last=True)
    timing = {"hold_word": held, "hold_cycles": PASS_HOLD_CYCLES, "late_word": held, "late_line": 0}
    return stream, 0x00112233, timing


def case_pass_one_line():
    """One-line bands: the last records of the first held while it is stepped, then more one-line bands and an empty one."""
    stream = Stream()
    stream.band(0, 2, fills=PASS_FILLS, rects=no_rects(), edges=span_edges(10, 900, 0, 2, 2))
    stream.band(1024, 1, last=False)
    append_records(stream, span_edges(1100, 1200, 0, 1, 3) + span_edges(1150, 1500, 0, 1, 10))
    held = len(stream.words)
    stream.record(record(1600, 0, 0, 1, 4, 1))
    stream.record(record(1610, 0, 0, 1, 4, 0), last=True)
    stream.band(0, 1, edges=span_edges(5, 15, 0, 1, 5))
    stream.band(2048, 1)
    stream.band(0, 1, edges=span_edges(50, 60, 0, 1, 10) + span_edges(40, 80, 0, 1, 6))
    timing = {"hold_word": held, "hold_cycles": PASS_HOLD_CYCLES, "late_word": held, "late_line": 1}
    return stream, 0x00112233, timing


def case_pass_buffered():
    """Band B's first 20 records of line 0 enter the buffer while band A is stepped, and its last 20 pass.

    The stream is held before B's 21st record until A's last line leaves, so
    that the stepper has read the buffered ones and merges the passed ones
    with them by x on the same line.
    """
    stream = Stream()
    column = 1024
    a_edges = alternating([10 + 16 * k for k in range(60)], 0, 4, list(range(2, 10)))
    stream.band(0, 4, fills=PASS_FILLS, rects=no_rects(), edges=a_edges)
    band_word = len(stream.words)
    stream.command(band(column, 2))
    b_edges = alternating([column + 5 + 24 * k for k in range(38)], 0, 1, list(range(2, 10)))
    b_edges += span_edges(column + 917, column + 941, 0, 2, 5)
    b_edges += span_edges(column + 100, column + 700, 1, 1, 10)
    first = append_records(stream, b_edges)
    held = first + 20
    timing = {"hold_word": held, "hold_cycles": 4000, "late_word": held, "late_line": 3,
              "early_first": band_word, "early_last": held - 1, "early_line": 3}
    stream.close()
    return stream, 0x00445566, timing


def case_pass_refill():
    """Records of a later line fill the read-ahead queue and wait in the buffer, then pass again once it has drained."""
    stream = Stream()
    stream.band(0, 6, fills=PASS_FILLS, rects=no_rects(), last=False)
    edges = span_edges(20, 1000, 0, 6, 2)
    edges += alternating([30 + 10 * k for k in range(20)], 0, 5, [3, 4, 5, 6])
    edges += alternating([35 + 7 * k for k in range(30)], 3, 3, [5, 6, 7])
    append_records(stream, edges)
    held = append_records(stream, alternating([33 + 9 * k for k in range(30)], 5, 1, [8, 9]))
    stream.close()
    timing = {"hold_word": held, "hold_cycles": 2000, "late_word": held, "late_line": 2}
    return stream, 0x00778899, timing


def case_pass_full():
    """Records of lines 1 to 3 fill the new-edge buffer while line 0, under four transparent layers, stalls the stepper.

    Line 0 has 248 crossings of an opaque level below four transparent levels
    that cover the line, so its spans of four layers fill the span queue and
    the compositor takes four cycles a pair. The first records of line 1 pass
    into the read-ahead queue, the next 256 fill the buffer, and edge_tready
    then waits for the stepper's reads.
    """
    stream = Stream()
    fills = [opaque(level) for level in range(2, 10)]
    fills += [(level, KIND_COLOR_ALPHA, NONZERO, 40 + 50 * (level - 20), color(level)) for level in range(20, 24)]
    edges = []
    for level in range(20, 24):
        edges += span_edges(-2, 1030, 0, 1, level)
    edges += [(1 + k, 0, 0, 1, 2, 1 if k % 2 == 0 else 0) for k in range(248)]
    edges += alternating([3 + 4 * k for k in range(256)], 1, 1, [3, 4, 5, 6])
    edges += alternating([4 + 5 * k for k in range(200)], 2, 2, [5, 6, 7])
    edges += alternating([6 + 9 * k for k in range(56)], 3, 1, [8, 9])
    stream.band(0, 4, fills=fills, rects=no_rects(), edges=edges)
    return stream, 0x00000000


def case_pass_faults():
    """Every record check on words that would otherwise pass, and a band closed by a dropped word."""
    stream = Stream()
    bad = 0
    stream.band(0, 5, fills=PASS_FILLS, rects=no_rects(), last=False)
    stream.record(record(100, 0, 0, 5, 2, 1))

    # Drop a zero count, a level out of range and a start past the band
    stream.record(record(100, 0, 0, 0, 3, 1))
    stream.record(record(110, 0, 0, 5, BAD_LEVEL, 1))
    stream.record(record(120, 0, 5, 1, 3, 1))
    bad += 3
    stream.record(record(600, 0, 0, 5, 2, 0))
    stream.record(record(200, 0, 2, 2, 3, 1))

    # Drop two starts that go back
    stream.record(record(210, 0, 1, 2, 3, 1))
    stream.record(record(50, 0, 0, 1, 4, 1))
    bad += 2
    stream.record(record(300, 0, 2, 2, 3, 0))
    stream.record(record(310, 0, 3, 2, 4, 1))
    stream.record(record(320, 0, 3, 2, 4, 0))

    # Close the band on a dropped word, then send a record outside any band
    stream.record(record(0, 0, 0, 1, 4, 1), last=True)
    stream.record(record(10, 0, 0, 1, 4, 1))
    bad += 2
    stream.band(0, 2, edges=span_edges(10, 20, 0, 2, 5))
    return stream, 0x00102030, bad


def case_pass_three():
    """Three bands in the buffer, the fourth's BAND waiting, and the fourth's records buffered and then passed."""
    stream = Stream()
    stream.band(0, 2, fills=PASS_FILLS, rects=no_rects(),
                edges=alternating([10 + 16 * k for k in range(60)], 0, 2, list(range(2, 10))))
    stream.band(1024, 1, edges=alternating([1027 + 40 * k for k in range(20)], 0, 1, [3, 4, 5]))
    stream.band(2048, 1, edges=alternating([2055 + 45 * k for k in range(20)], 0, 1, [4, 5, 6]))
    stream.command(band(0, 3))
    edges = [(11 + 30 * k, 0, k % 3, 3 - k % 3, 5 + (k // 2) % 3, 1 if k % 2 == 0 else 0) for k in range(30)]
    held = append_records(stream, edges) + 10
    stream.close()
    timing = {"hold_word": held, "hold_cycles": 1500, "late_word": held, "late_line": 1}
    return stream, 0x00334455, timing


def case_pass_slip():
    """Lines of one-pixel spans at the right end and at the left end in turn, after an opening line."""
    stream = Stream()
    stream.band(0, 1, fills=PASS_FILLS, rects=no_rects(), edges=right_of_column(0))
    left = narrow_spans(1, 0, list(range(2, 10)))
    right = narrow_spans(768, 0, list(range(2, 10)))
    edges = []
    for line, pattern in enumerate((right, left, right, left)):
        edges += [(x, dx, line, count, level, up) for x, dx, _, count, level, up in pattern]
    stream.band(0, 4, edges=edges)
    return stream, 0x01020304


def case_pass_startup():
    """A band on an idle renderer whose line 0 starts 256 records, then 256 spread edges from line 1.

    Two more edges on line 2 bring the next list past its cap, so two edges
    are dropped and line 3 is marked.
    """
    stream = Stream()
    edges = [(x, dx, 0, 1, level, up) for x, dx, _, _, level, up in converging_left(list(range(2, 10)))]
    edges += [(x, dx, 1, 3, level, up) for x, dx, _, _, level, up in spread([2, 3, 4, 5])]
    edges += span_edges(600, 700, 2, 2, 10)
    stream.band(0, 4, fills=PASS_FILLS, rects=no_rects(), edges=edges)
    return stream


def eight_spans(line, count=1):
    """Eight spans of 128 pixels on levels 2 to 9, the last of them closing at the line end."""
    edges = []
    for k in range(8):
        edges += span_edges(128 * k + 1, 128 * k + 127 if k < 7 else 1030, line, count, 2 + k)
    return edges


def case_fill_change(fills):
    """Band A of one line, then band B with FILL words, whose line 0 starts 256 records within two pixels of the left end.

    B's FILL words wait until A has left the compositor. They give new colors
    to levels that A paints up to its right end, so a FILL applied early shows
    in A's last pairs, and B's line 1 paints the same levels across the line.
    """
    stream = Stream()
    stream.band(0, 1, fills=startup_fills(), rects=no_rects(), edges=eight_spans(0))
    edges = converging_left(list(range(2, 10))) + eight_spans(1)
    stream.band(0, 2, fills=fills, edges=edges)
    return stream, 0x01020304


# Eight loads of the bulk case and one of the rest bring BAD_WORDS to 65,535,
# the last count before the carry into the upper half. The bulk case fills the
# testbench's 8,192 edge words with its empty band of nine words.
COUNTER_CARRY_BAD = 8183
COUNTER_CARRY_REST = 65535 - 8 * COUNTER_CARRY_BAD


def case_counter_carry(bad):
    """Records while no band is open, each dropped and counted in BAD_WORDS, then an empty band of one line."""
    stream = Stream()
    for k in range(bad):
        stream.record(record(k % 1024, 0, 0, 1, 3, k % 2))
    stream.band(0, 1, rects=no_rects())
    return stream


def cases():
    found = {}
    stream, bg = case_workload()
    found["workload"] = (stream, bg, 0)
    found["workload_narrow"] = (*case_workload_narrow(), 0)
    found["workload_next"] = (*case_workload_next(), 0)
    stream, bg = case_images()
    found["images"] = (stream, bg, 0)
    stream, bg = case_rules()
    found["rules"] = (stream, bg, 0)
    stream, bg = case_column()
    found["column"] = (stream, bg, 0)
    stream, bg = case_levels()
    found["levels"] = (stream, bg, 0)
    if FILL_LEVELS > 128:
        found["level_cuts_even"] = (*case_level_cuts(0), 0)
        found["level_cuts_odd"] = (*case_level_cuts(1), 0)
    stream, bg = case_sorting()
    found["sorting"] = (stream, bg, 0)
    stream, bg, bad = case_records()
    found["records"] = (stream, bg, bad)
    stream, bg = case_bands()
    found["bands"] = (stream, bg, 0)
    found["registers_v"] = (empty_band(2), 0x5A5A0001, 0)
    found["registers_w"] = (empty_band(2), 0xA5A5FFFE, 0)
    found["registers_switch"] = (case_plain(8, 7, False), 0x5A5A0001, 0, 0x13579BDF)
    found["core_reset_a"] = (case_plain(6, 1, False), 0x0000A0A0, 0)
    found["core_reset_b"] = (case_plain(6, 2, False), 0x0000B0B0, 0)
    found["core_reset_after"] = (case_plain(3, 3, False), 0x00000000, 0)
    found["ring_reset_cover"] = (case_plain(5, 4, True), 0x000A000A, 0)
    found["ring_reset_after_a"] = (case_plain(3, 5, False), 0x000A000A, 0)
    found["ring_reset_after_n"] = (case_plain(3, 5, False), 0x000E000E, 0)
    found["ring_reset_mid"] = (case_plain(5, 6, False), 0x000C000C, 0)
    stream, bg, timing = case_next_band(NEXT_BAND_A_LINES)
    found["next_band"] = (stream, bg, 0, None, timing)
    found["edge_range"] = (*case_edge_range(EDGE_RANGE_LINES), 0)
    stream, bg, timing = case_late_line()
    found["late_line"] = (stream, bg, 0, None, timing)
    stream, bg, timing = case_late_band()
    found["late_band"] = (stream, bg, 0, None, timing)
    stream, bg, timing = case_full_band()
    found["full_band"] = (stream, bg, 0, None, timing)
    left_levels = [10, 11, 12, 13]
    found["startup_narrow"] = (*case_startup(narrow_spans(1, 0, left_levels), narrow_spans(1, 0, left_levels)), 0)
    found["startup_converge"] = (*case_startup(converging_left(list(range(2, 10))),
                                                 converging_left(list(range(2, 10)))), 0)
    found["startup_right_left"] = (*case_startup(narrow_spans(768, 0, left_levels),
                                                 narrow_spans(1, 0, left_levels)), 0)
    found["startup_spread"] = (*case_startup(spread(left_levels), converging_left(list(range(2, 10)))), 0)
    narrow_left = narrow_spans(1, 0, left_levels)
    narrow_right = narrow_spans(768, 0, left_levels)
    converge_left = converging_left(list(range(2, 10)))
    found["startup_chain_left"] = (*case_startup_chain([narrow_left] * 4), 0)
    found["startup_chain_right"] = (*case_startup_chain([narrow_right] * 4), 0)
    found["startup_chain_spread"] = (*case_startup_chain([spread(left_levels)] * 3 + [converge_left]), 0)
    converge_right = converging_right(list(range(2, 10)))
    found["startup_boundary_left"] = (*case_startup_boundary(spread(left_levels), converge_right, converge_left), 0)
    found["startup_boundary_right"] = (*case_startup_boundary(spread(left_levels), converge_right, narrow_right), 0)
    for side, following in (("left", converge_left), ("right", narrow_right)):
        stream, bg, timing = case_startup_follow(spread(left_levels), following)
        found["startup_follow_" + side] = (stream, bg, 0, None, timing)
        stream, bg, timing = case_startup_follow(spread(left_levels), following, STARTUP_HOLD_CYCLES)
        found["startup_withheld_" + side] = (stream, bg, 0, None, timing)
    found["sweep_zero"] = (empty_band(1), 0x00000000, 0)
    found["sweep_5a"] = (empty_band(1), 0x5A5A5A5A, 0)
    found["sweep_a5"] = (empty_band(1), 0xA5A5A5A5, 0)
    for name, build in (("pass_last_line", case_pass_last_line), ("pass_one_line", case_pass_one_line),
                        ("pass_buffered", case_pass_buffered), ("pass_refill", case_pass_refill),
                        ("pass_three", case_pass_three)):
        stream, bg, timing = build()
        found[name] = (stream, bg, 0, None, timing)
    found["pass_full"] = (*case_pass_full(), 0)
    found["pass_faults"] = case_pass_faults()
    found["pass_slip"] = (*case_pass_slip(), 0)
    found["pass_reset"] = (case_pass_startup(), 0x01020304, 0)
    found["pass_background"] = (case_pass_startup(), 0x01020304, 0, 0x0A0B0C0D)
    found["fill_change_one"] = (*case_fill_change([opaque(9, 1)]), 0)
    found["fill_change_table"] = (*case_fill_change([opaque(level, 1) for level in range(FILL_LEVELS)]), 0)
    found["counter_carry"] = (case_counter_carry(COUNTER_CARRY_BAD), 0x00000000, COUNTER_CARRY_BAD)
    found["counter_carry_rest"] = (case_counter_carry(COUNTER_CARRY_REST), 0x00000000, COUNTER_CARRY_REST)
    found["counter_carry_one"] = (case_counter_carry(1), 0x00000000, 1)
    return found


def hex_file(path, title, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s, generated by %s\n" % (title, GENERATOR))
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def render(name, stream, background):
    generator = random.Random("kangaroo-bre:" + name)

    def image_source(band, line, pair, rect):
        return generator.getrandbits(64)

    return kb_model.run(stream.words, background, FILL_LEVELS, image_source)


def write_case(root, name, stream, background, bad_expected, background_next=None, timing=None):
    lines, image_words, counters = render(name, stream, background)
    if counters["BAD_WORDS"] != bad_expected:
        raise kb_model.ModelError("%s: %d bad words, %d intended" % (name, counters["BAD_WORDS"], bad_expected))

    # Render the same stream on the background that a write in mid-band brings
    lines_next = []
    if background_next is not None:
        lines_next, image_words_next, counters_next = render(name, stream, background_next)
        if image_words_next != image_words or counters_next != counters:
            raise kb_model.ModelError("%s: the background changes more than the pixels" % name)
        if all(line == other for line, other in zip(lines, lines_next)):
            raise kb_model.ModelError("%s: no line shows the background" % name)

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    hex_file(os.path.join(folder, "edge.hex"), name + " edge stream {tlast, tuser, tdata}",
             [(last << 65) | (user << 64) | data for data, user, last in stream.words], 17)
    hex_file(os.path.join(folder, "image.hex"), name + " image stream", image_words, 16)
    hex_file(os.path.join(folder, "pixel.hex"), name + " pixel stream {tuser, tdata}",
             [(mark << 64) | word for mark, words in lines for word in words], 17)
    if lines_next:
        hex_file(os.path.join(folder, "pixel_next.hex"), name + " pixel stream on the next background {tuser, tdata}",
                 [(mark << 64) | word for mark, words in lines_next for word in words], 17)
    info = {
        "edge_words": len(stream.words),
        "image_words": len(image_words),
        "lines": len(lines),
        "bad_words": counters["BAD_WORDS"],
        "out_of_order": counters["OUT_OF_ORDER"],
        "list_drops": counters["LIST_DROPS"],
        "lines_done": counters["LINES_DONE"],
        "bands_done": counters["BANDS_DONE"],
        "bg_color": background,
        "bands": counters["BANDS_DONE"],
        "next_lines": len(lines_next),
        "bg_next": background_next or 0,
        "hold_word": NO_WORD,
        "hold_cycles": 0,
        "late_word": NO_WORD,
        "late_line": 0,
        "early_first": NO_WORD,
        "early_last": NO_WORD,
        "early_line": 0,
    }
    info.update(timing or {})
    hex_file(os.path.join(folder, "info.hex"), name + " " + " ".join(INFO_FIELDS),
             [info[field] for field in INFO_FIELDS], 8)
    marks = sum(mark for mark, _ in lines)
    print("case %-20s %5d edge words %6d image words %3d lines %2d marked  bad %2d drops %d"
          % (name, len(stream.words), len(image_words), len(lines), marks,
             counters["BAD_WORDS"], counters["LIST_DROPS"]))


def main():
    global FILL_LEVELS, GENERATOR
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--levels", type=int, choices=(128, 320), default=128,
                        help="FILL_LEVELS of the design: 128 writes tests/cases, 320 tests/cases_320")
    parser.add_argument("--out", help="folder for the cases instead")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    FILL_LEVELS = args.levels
    folder = "cases"
    if FILL_LEVELS != 128:
        GENERATOR = "model/gen_cases.py --levels %d" % FILL_LEVELS
        folder = "cases_%d" % FILL_LEVELS
    if args.out is None:
        args.out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", folder)
    print("%d fill levels, cases in %s" % (FILL_LEVELS, os.path.normpath(args.out)))
    for name, entry in cases().items():
        if args.names and name not in args.names:
            continue
        write_case(args.out, name, *entry)


if __name__ == "__main__":
    main()
