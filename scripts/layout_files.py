"""DEF, LEF and flow settings readers"""

import os
import re
import subprocess


def plain(name):
    """Drop the escapes that DEF puts before brackets and dots."""
    return name.replace("\\", "")


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    words = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 0
            start = position + 1
            while position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise ValueError(f"unbalanced braces in Tcl list: {text[:60]}")
            words.append(text[start:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_settings(path):
    """Source the flow settings in tclsh and return the variables they set."""
    script = (
        "array set before [array get env]\n"
        f"source {{{os.path.abspath(path)}}}\n"
        "foreach name [lsort [array names env]] {\n"
        "  if {![info exists before($name)] || $before($name) ne $env($name)} {\n"
        "    puts -nonewline \"$name\\x1f$env($name)\\x1e\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not source {path}: {result.stderr.strip()}")
    settings = {}
    for record in result.stdout.split("\x1e"):
        if "\x1f" in record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    return settings


class Lef:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.pin_directions = {}
        self.routing_layers = []

    def read(self, path):
        macro = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and len(words) > 1 and words[1] == "ROUTING":
                    self.routing_layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    layer = None
                elif macro and words[0] == "CLASS":
                    self.classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pin_directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.sections = set()
        self._read()

    def _statements(self, handle):
        buffer = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") or (words[0] == "END" and len(words) == 2):
                if buffer:
                    yield buffer
                    buffer = []
                yield words
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield buffer
                buffer = []
        if buffer:
            yield buffer

    def _read(self):
        section = None
        with open(self.path) as handle:
            for words in self._statements(handle):
                head = words[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                    self.sections.add(head)
                    continue
                if head == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if head == "UNITS":
                        self.units = float(words[3])
                    elif head == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                        xs = numbers[0::2]
                        ys = numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    continue
                if head != "-":
                    continue
                if section == "COMPONENTS":
                    self._component(words)
                elif section == "PINS":
                    self._pin(words)
                elif section == "NETS":
                    self._net(words)
        if self.units is None or self.die is None:
            raise ValueError(f"{self.path}: no UNITS or DIEAREA")
        scale = 1.0 / self.units
        self.die = tuple(value * scale for value in self.die)

    def _component(self, words):
        name, master = plain(words[1]), words[2]
        entry = {"master": master, "location": None, "orientation": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["location"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                entry["orientation"] = words[index + 5]
        self.components[name] = entry

    def _pin(self, words):
        name = plain(words[1])
        entry = {"net": None, "direction": None, "layer": None, "location": None, "box": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = plain(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                entry["layer"] = words[index + 1]
                coordinates = [float(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                entry["box"] = tuple(value / self.units for value in coordinates[:4])
            elif word in ("PLACED", "FIXED"):
                entry["location"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        self.pins[name] = entry

    def _net(self, words):
        name = plain(words[1])
        connections = []
        layers = set()
        index = 2
        options = False
        while index < len(words):
            if words[index] == "+":
                options = True
            elif words[index] == "(" and not options:
                connections.append((plain(words[index + 1]), words[index + 2]))
                index += 4
                continue
            elif words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        self.nets[name] = connections
        self.net_layers[name] = layers
