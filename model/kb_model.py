"""Kangaroo-BRE reference renderer"""

LINE_PIXELS = 1024
LINE_PAIRS = 512
FRACTION_BITS = 10
LIST_CAP = 256
COUNTER_MODULUS = 512

OPCODE_BAND = 1
OPCODE_FILL = 2
OPCODE_IMAGE = 3

KIND_COLOR = 0
KIND_IMAGE = 1
KIND_COLOR_ALPHA = 2
KIND_IMAGE_ALPHA = 3

# Insertion window and side buffer of the plan, used only to keep cases away
# from out-of-order writes, which the interface leaves to the implementation.
WINDOW_ENTRIES = 8
SIDE_ENTRIES = 8
SIDE_MARGIN = 4


class ModelError(Exception):
    """A case whose outcome the interface leaves open."""


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


class Fill:
    def __init__(self, kind, rule, alpha, color):
        self.kind = kind
        self.rule = rule
        self.alpha = alpha
        self.color = color

    @property
    def opaque(self):
        return self.kind in (KIND_COLOR, KIND_IMAGE)

    @property
    def image(self):
        return self.kind in (KIND_IMAGE, KIND_IMAGE_ALPHA)


class Rect:
    def __init__(self, index, enable, level, left, width, first, count):
        self.index = index
        self.enable = enable
        self.level = level
        self.left = left
        self.width = width
        self.first = first
        self.count = count

    def covers(self, column, line, pair):
        if not self.enable or self.width == 0:
            return False
        if not self.first <= line < self.first + self.count:
            return False
        even_x = column + 2 * pair
        return self.left <= even_x + 1 and even_x < self.left + self.width


class Record:
    def __init__(self, word):
        self.word = word
        self.x0 = signed(bits(word, 63, 42), 22)
        self.dx = signed(bits(word, 41, 24), 18)
        self.start = bits(word, 23, 17)
        self.count = bits(word, 16, 10)
        self.level = bits(word, 9, 1)
        self.up = bits(word, 0, 0)


class Edge:
    def __init__(self, record):
        self.record = record
        self.level = record.level
        self.up = record.up
        self.dx = record.dx
        self.x = record.x0 << 2
        self.last_line = record.start + record.count - 1


class Band:
    def __init__(self, number, column, lines):
        self.number = number
        self.column = column
        self.lines = lines
        self.records = []
        self.fills = None
        self.rects = None
        self.last_start = 0
        self.record_seen = False


def crossing_pixel(x, column):
    t = (x - (column << FRACTION_BITS) + 511) >> FRACTION_BITS
    return min(max(t, 0), LINE_PIXELS)


def blend(source, below, alpha):
    weight = alpha + (alpha >> 7)
    result = 0
    for shift in (0, 8, 16, 24):
        s = (source >> shift) & 0xFF
        d = (below >> shift) & 0xFF
        result |= (d + (((s - d) * weight) >> 8)) << shift
    return result


def window_pass(edges):
    """Return how many edges of one pass the window cannot place in order."""
    window = []
    last_written = None
    side = 0
    for edge in edges:
        if last_written is not None and edge.x < last_written:
            side += 1
            continue
        window.append(edge.x)
        window.sort()
        if len(window) == WINDOW_ENTRIES:
            last_written = window.pop(0)
    return side


class Renderer:
    def __init__(self, fill_levels):
        if not 128 <= fill_levels <= 320:
            raise ValueError("FILL_LEVELS outside 128 to 320")
        self.fill_levels = fill_levels
        self.fills = {}
        self.rects = [Rect(index, 0, 0, 0, 0, 0, 0) for index in range(8)]
        self.bad_words = 0
        self.out_of_order = 0
        self.list_drops = 0
        self.lines_done = 0
        self.bands_done = 0
        self.band_count = 0

    # Edge stream intake

    def intake(self, words):
        bands = []
        band = None
        for data, user, last in words:
            if user:
                accepted = self._command(data, band)
                if accepted and bits(data, 63, 60) == OPCODE_BAND:
                    band = Band(self.band_count, bits(data, 12, 0), bits(data, 22, 16) + 1)
                    self.band_count += 1
            else:
                accepted = self._record(data, band)
            if not accepted:
                self.bad_words += 1
            if last and band is not None:
                band.fills = dict(self.fills)
                band.rects = [Rect(r.index, r.enable, r.level, r.left, r.width, r.first, r.count)
                              for r in self.rects]
                bands.append(band)
                band = None
        if band is not None:
            raise ModelError("band %d is never closed" % band.number)
        return bands

    def _command(self, data, band):
        opcode = bits(data, 63, 60)
        if opcode == OPCODE_BAND:
            return band is None
        if opcode == OPCODE_FILL:
            level = bits(data, 56, 48)
            if level >= self.fill_levels or not self._commands_open(band):
                return False
            self.fills[level] = Fill(bits(data, 45, 44), bits(data, 42, 42),
                                     bits(data, 39, 32), bits(data, 31, 0))
            return True
        if opcode == OPCODE_IMAGE:
            level = bits(data, 54, 46)
            if level >= self.fill_levels or not self._commands_open(band):
                return False
            index = bits(data, 58, 56)
            self.rects[index] = Rect(index, bits(data, 55, 55), level, bits(data, 45, 33),
                                     bits(data, 32, 20), bits(data, 19, 13), bits(data, 7, 0))
            return True
        return False

    def _commands_open(self, band):
        return band is not None and not band.record_seen

    def _record(self, data, band):
        if band is None:
            return False
        band.record_seen = True
        record = Record(data)
        if record.count == 0 or record.level >= self.fill_levels or record.start >= band.lines:
            return False
        if record.start < band.last_start:
            return False
        band.last_start = record.start
        band.records.append(record)
        return True

    # Band rendering

    def render(self, band, background, image_source):
        """Render one band; image_source(band, line, pair, rect) gives an image word."""
        lines = []
        image_words = []
        current = []
        mark = 0
        pending = sorted(band.records, key=lambda r: r.start)
        for line in range(band.lines):
            starting = [Edge(r) for r in pending if r.start == line]
            active = sorted(current + starting, key=lambda e: e.x)

            images = self._image_slots(band, line, background, image_source, image_words)
            words = self._line(band, line, active, background, images)
            lines.append((mark, words))

            # The last line of a band writes no next list
            if line == band.lines - 1:
                break
            following = []
            for edge in active:
                if line < edge.last_line:
                    edge.x += edge.dx
                    following.append(edge)
            if window_pass(following) > SIDE_MARGIN:
                raise ModelError("line %d of band %d may overflow the side buffer" % (line, band.number))
            following.sort(key=lambda e: e.x)
            mark = 0
            if len(following) > LIST_CAP:
                if following[LIST_CAP - 1].x == following[LIST_CAP].x:
                    raise ModelError("equal x at the cap after line %d of band %d" % (line, band.number))
                self.list_drops += len(following) - LIST_CAP
                following = following[:LIST_CAP]
                mark = 1
            current = following

        self.lines_done += band.lines
        self.bands_done += 1
        return lines, image_words

    def _image_slots(self, band, line, background, image_source, image_words):
        slots = {}
        enabled = sorted((r for r in band.rects if r.enable), key=lambda r: (r.level, r.index))
        for pair in range(LINE_PAIRS):
            for rect in enabled:
                if rect.covers(band.column, line, pair):
                    word = image_source(band.number, line, pair, rect.index)
                    image_words.append(word)
                    slots[(pair, rect.index)] = word
        return slots

    def _line(self, band, line, active, background, images):
        changes = {}
        for edge in active:
            if edge.level not in band.fills:
                raise ModelError("level %d has no fill in band %d" % (edge.level, band.number))
            t = crossing_pixel(edge.x, band.column)
            step = 1 if edge.up else -1
            per_level = changes.setdefault(t, {})
            per_level[edge.level] = per_level.get(edge.level, 0) + step

        counters = {}
        pixels = [0] * LINE_PIXELS
        bounds = sorted(t for t in changes if t < LINE_PIXELS) + [LINE_PIXELS]
        position = 0
        for bound in bounds:
            layers = self._layers(band, counters)
            for pixel in range(position, bound):
                pixels[pixel] = self._pixel(band, line, pixel, layers, background, images)
            position = bound
            for level, step in changes.get(bound, {}).items():
                counters[level] = (counters.get(level, 0) + step) % COUNTER_MODULUS
        return [(pixels[2 * p + 1] << 32) | pixels[2 * p] for p in range(LINE_PAIRS)]

    def _layers(self, band, counters):
        layers = []
        for level in sorted(counters, reverse=True):
            fill = band.fills[level]
            value = counters[level]
            inside = (value & 1) if fill.rule else value != 0
            if not inside:
                continue
            layers.append(level)
            if fill.opaque or len(layers) == 4:
                break
        return layers

    def _pixel(self, band, line, pixel, layers, background, images):
        colors = []
        for level in layers:
            fill = band.fills[level]
            color = fill.color
            if fill.image:
                pair = pixel >> 1
                for rect in band.rects:
                    if rect.level == level and rect.covers(band.column, line, pair):
                        word = images[(pair, rect.index)]
                        color = (word >> 32) if pixel & 1 else word & 0xFFFFFFFF
                        break
            colors.append((fill, color))
        result = background
        if colors and colors[-1][0].opaque:
            result = colors.pop()[1]
        for fill, color in reversed(colors):
            result = blend(color, result, fill.alpha)
        return result

    def counters(self):
        return {
            "BAD_WORDS": self.bad_words,
            "OUT_OF_ORDER": self.out_of_order,
            "LIST_DROPS": self.list_drops,
            "LINES_DONE": self.lines_done,
            "BANDS_DONE": self.bands_done,
        }


def run(words, background, fill_levels, image_source):
    """Render a stream from reset; return lines, image words and counters."""
    renderer = Renderer(fill_levels)
    bands = renderer.intake(words)
    lines = []
    image_words = []
    for band in bands:
        band_lines, band_images = renderer.render(band, background, image_source)
        lines.extend(band_lines)
        image_words.extend(band_images)
    return lines, image_words, renderer.counters()
