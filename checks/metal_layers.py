#!/usr/bin/env python3
"""Layers that a metal-only change touched: metal_layers.py BASE_DEF CHANGED_DEF --tech-lef LEF --out DIR"""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb

FLOORPLAN = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES")
PLACED = ("PLACED", "FIXED", "COVER", "FIRM")
ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def transform(orient, x, y):
    if orient not in ORIENTS:
        raise DefError("unknown orientation %s" % orient)
    rotation, mirror = ORIENTS[orient]
    return kdb.Trans(rotation, mirror, x, y)


# Technology
class Tech:
    """Layers in their LEF order, the default width of each routing layer, and the fixed vias"""

    def __init__(self, path):
        self.layers = []
        self.types = {}
        self.widths = {}
        self.vias = {}
        layer = via = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                    layer = words[1]
                    self.layers.append(layer)
                elif words[:2] == ["END", layer]:
                    layer = None
                elif layer is not None and words[0] == "TYPE":
                    self.types[layer] = words[1].rstrip(";")
                elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and layer not in self.widths:
                    self.widths[layer] = float(words[1])
                elif words[0] == "VIA" and layer is None:
                    via = words[1]
                    self.vias[via] = []
                    via_layer = None
                elif words[:2] == ["END", via]:
                    via = None
                elif via is not None and words[0] == "LAYER":
                    via_layer = words[1].rstrip(";")
                elif via is not None and words[0] == "RECT":
                    self.vias[via].append((via_layer, [float(value) for value in words[1:5]]))
        if "M1" not in self.layers:
            raise DefError("no M1 in %s" % os.path.basename(path))


class Cells:
    """Drawn shapes of every master on the routing layers: pins, and for standard cells their obstructions too,
    which in this kit are the cell's own M1. A macro's obstructions only block the router, so they are left out."""

    def __init__(self, paths):
        self.sizes = {}
        self.shapes = defaultdict(list)
        for path in paths:
            macro = layer = None
            standard = kept = False
            with open(path) as lef:
                for line in lef:
                    words = line.split("#")[0].replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro, layer, standard, kept = words[1], None, False, False
                    elif macro is None:
                        continue
                    elif words[0] == "CLASS" and layer is None:
                        standard = words[1] == "CORE"
                    elif words[0] == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif words[0] in ("PORT", "OBS"):
                        kept = words[0] == "PORT" or standard
                        layer = None
                    elif words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and kept and layer is not None:
                        self.shapes[macro].append((layer, [float(value) for value in words[1:5]]))
                    elif words[0] == "POLYGON" and kept and layer is not None:
                        raise DefError("%s: polygon shapes of %s are not read" % (os.path.basename(path), macro))
                    elif words[:2] == ["END", macro]:
                        macro = None

    def region(self, design, cells, layer):
        """Shapes of every placed cell on one layer"""
        region = kdb.Region()
        scale = design.dbu
        boxes = {}
        for master, status, x, y, orient in cells.values():
            if status == "UNPLACED" or master not in self.sizes:
                continue
            if master not in boxes:
                boxes[master] = [kdb.Box(*(round(value * scale) for value in rect))
                                 for shape_layer, rect in self.shapes[master] if shape_layer == layer]
            if not boxes[master]:
                continue
            width, height = self.sizes[master]
            rotation = transform(orient, 0, 0)
            outline = kdb.Box(0, 0, round(width * scale), round(height * scale)).transformed(rotation)
            placement = kdb.Trans(x - outline.left, y - outline.bottom) * rotation
            for box in boxes[master]:
                region.insert(box.transformed(placement))
        return region


# DEF
def tokens(text):
    return TOKEN.findall(text)


class Reader:
    """A cursor over the tokens of one DEF statement"""

    def __init__(self, words, where):
        self.words = words
        self.index = 0
        self.where = where

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            raise DefError("%s ends early" % self.where)
        self.index += 1
        return word

    def expect(self, word):
        if self.take() != word:
            raise DefError("%s: '%s' expected before '%s'" % (self.where, word, " ".join(self.words[self.index - 1:
                                                                                             self.index + 4])))

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            try:
                return round(float(word))
            except ValueError:
                raise DefError("%s: '%s' is not a number" % (self.where, word)) from None

    def point(self, last=None):
        """( x y [ext] ) with * for the coordinate of the point before"""
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*":
                if last is None or len(values) > 1:
                    raise DefError("%s: '*' with no point before" % self.where)
                values.append(last[len(values)])
            else:
                self.index -= 1
                values.append(self.number())
        self.take()
        if len(values) not in (2, 3):
            raise DefError("%s: a point of %d values" % (self.where, len(values)))
        return values


class Design:
    """The statements of a DEF by section, with the floorplan statements outside the sections"""

    def __init__(self, path):
        self.name = os.path.basename(path)
        self.floorplan = []
        self.sections = defaultdict(dict)
        self.dbu = None
        with open(path) as lines:
            self._read(lines)
        if self.dbu is None:
            raise DefError("no UNITS line in %s" % self.name)
        self.via_shapes = {}
        self.rules = {}

    def _read(self, lines):
        ended = False
        pending = ""
        for line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] in SECTIONS:
                self._section(words[0], int(words[1]), lines)
                continue
            if words[0] == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            pending += " " + text
            if text.endswith(";"):
                statement = " ".join(pending.split())
                if statement.split()[0] not in FLOORPLAN:
                    raise DefError("%s: unknown statement %s" % (self.name, statement[:60]))
                self.floorplan.append(statement)
                if statement.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(statement.split()[3])
                pending = ""
        if not ended:
            raise DefError("%s has no END DESIGN" % self.name)

    def _section(self, section, declared, lines):
        current = None
        statements = self.sections[section]
        for line in lines:
            text = line.strip()
            if text == "END " + section:
                break
            if not text or text.startswith("#"):
                continue
            if text.startswith("- "):
                if current is not None:
                    raise DefError("%s in %s: a statement before %s has no ';'" % (section, self.name, text[:60]))
                current = [text]
            elif current is None:
                raise DefError("%s in %s: '%s' outside a statement" % (section, self.name, text[:60]))
            else:
                current.append(text)
            if text.endswith(";"):
                statement = " ".join(current)
                # Blockages and fill have no names, so they are kept by their place in the section
                name = statement.split()[1]
                if section in ("BLOCKAGES", "FILLS"):
                    name = "%s %d" % (name, len(statements))
                elif name in statements:
                    raise DefError("%s in %s: %s twice" % (section, self.name, name))
                statements[name] = statement
                current = None
        else:
            raise DefError("%s in %s has no END %s" % (section, self.name, section))
        if current is not None:
            raise DefError("%s in %s: the last statement has no ';'" % (section, self.name))
        if len(statements) != declared:
            raise DefError("%s declares %d %s and holds %d" % (self.name, declared, section, len(statements)))

    # Definitions
    def prepare(self, tech):
        scale = self.dbu
        for name, rects in tech.vias.items():
            self.via_shapes[name] = [(layer, kdb.Box(*(round(value * scale) for value in rect))) for layer, rect in rects]
        for name, statement in self.sections["VIAS"].items():
            self.via_shapes[name] = self._via(name, statement)
        for name, statement in self.sections["NONDEFAULTRULES"].items():
            widths = dict(re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement))
            self.rules[name] = {layer: int(width) for layer, width in widths.items()}
        self.widths = {layer: round(width * scale) for layer, width in tech.widths.items()}
        self.cut_layers = {layer for layer, kind in tech.types.items() if kind == "CUT"}

    def _via(self, name, statement):
        reader = Reader(tokens(statement), "via %s in %s" % (name, self.name))
        reader.expect("-")
        reader.take()
        shapes = []
        fields = {}
        while reader.peek() == "+":
            reader.take()
            key = reader.take()
            if key == "RECT":
                layer = reader.take()
                if reader.peek() == "+" and reader.peek(1) == "MASK":
                    reader.index += 3
                (x0, y0), (x1, y1) = reader.point()[:2], reader.point()[:2]
                shapes.append((layer, kdb.Box(x0, y0, x1, y1)))
            elif key == "POLYGON":
                layer = reader.take()
                points = []
                while reader.peek() == "(":
                    points.append(kdb.Point(*reader.point()[:2]))
                shapes.append((layer, kdb.Polygon(points)))
            elif key in ("VIARULE", "PATTERN"):
                fields[key] = reader.take()
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                fields[key] = [reader.number(), reader.number()]
            elif key == "LAYERS":
                fields[key] = [reader.take() for _ in range(3)]
            elif key in ("ENCLOSURE", "OFFSET"):
                fields[key] = [reader.number() for _ in range(4)]
            else:
                raise DefError("via %s in %s: unknown field %s" % (name, self.name, key))
        reader.expect(";")
        if "VIARULE" not in fields:
            return shapes
        if "PATTERN" in fields:
            raise DefError("via %s in %s has a cut PATTERN, which is not read" % (name, self.name))
        try:
            (cut_x, cut_y), (space_x, space_y) = fields["CUTSIZE"], fields["CUTSPACING"]
            bottom, cut, top = fields["LAYERS"]
            enclosure = fields["ENCLOSURE"]
        except KeyError as missing:
            raise DefError("via %s in %s has no %s" % (name, self.name, missing)) from None
        rows, columns = fields.get("ROWCOL", [1, 1])
        origin_x, origin_y = fields.get("ORIGIN", [0, 0])
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left, low = origin_x - width // 2, origin_y - height // 2
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                shapes.append((cut, kdb.Box(x, y, x + cut_x, y + cut_y)))
        array = kdb.Box(left, low, left + width, low + height)
        shapes.append((bottom, array.enlarged(enclosure[0], enclosure[1]).moved(offset[0], offset[1])))
        shapes.append((top, array.enlarged(enclosure[2], enclosure[3]).moved(offset[2], offset[3])))
        return shapes

    # Components
    def components(self):
        cells = {}
        for name, statement in self.sections["COMPONENTS"].items():
            words = statement.split()
            placement = None
            for index in range(3, len(words) - 1):
                if words[index - 1] == "+" and words[index] in PLACED:
                    try:
                        placement = (words[index], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except (IndexError, ValueError):
                        raise DefError("component %s in %s: cannot read its place" % (name, self.name)) from None
                    break
                if words[index - 1] == "+" and words[index] == "UNPLACED":
                    placement = ("UNPLACED", None, None, None)
                    break
            if placement is None:
                raise DefError("component %s in %s has no place" % (name, self.name))
            cells[name] = (words[2],) + placement
        return cells


# Geometry
class Shapes:
    """Shapes, wire length and vias of one net or port, by layer"""

    def __init__(self):
        self.regions = defaultdict(kdb.Region)
        self.length = Counter()
        self.vias = defaultdict(Counter)
        self.connections = []

    def add(self, layer, shape):
        self.regions[layer].insert(shape)

    def place_via(self, design, name, x, y, orient="N"):
        if name not in design.via_shapes:
            raise DefError("unknown via %s in %s" % (name, design.name))
        placement = transform(orient, x, y)
        cuts = set()
        for layer, shape in design.via_shapes[name]:
            self.add(layer, shape.transformed(placement))
            if layer in design.cut_layers:
                cuts.add(layer)
        for layer in cuts:
            self.vias[layer][(name, x, y, orient)] += 1
        metals = [layer for layer, _ in design.via_shapes[name] if layer not in design.cut_layers]
        return metals


def wire(design, reader, shapes, special, rule):
    """One wire of a routing statement, up to the next NEW, + or ;"""
    def default(layer):
        return design.rules[rule].get(layer, design.widths.get(layer)) if rule else design.widths.get(layer)

    layer = reader.take()
    width = default(layer)
    if special:
        width = reader.number()
        while reader.peek() == "+" and reader.peek(1) in ("SHAPE", "STYLE", "MASK"):
            reader.index += 3
    else:
        while reader.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            key = reader.take()
            if key == "TAPER":
                width = design.widths.get(layer)
            elif key == "TAPERRULE":
                width = design.rules[reader.take()].get(layer, design.widths.get(layer))
            else:
                reader.take()
    if width is None:
        raise DefError("%s: no width for layer %s" % (reader.where, layer))
    last = None
    while True:
        word = reader.peek()
        if word in ("NEW", "+", ";", None):
            return
        if word == "(":
            point = reader.point(last)
            if last is not None:
                extension = [width // 2 if len(end) == 2 else end[2] for end in (last, point)]
                (x0, y0), (x1, y1) = last[:2], point[:2]
                if x0 != x1 and y0 != y1:
                    raise DefError("%s: a diagonal wire on %s" % (reader.where, layer))
                half = width // 2
                if y0 == y1:
                    first, second = (0, 1) if x0 <= x1 else (1, 0)
                    box = kdb.Box(min(x0, x1) - extension[first], y0 - half, max(x0, x1) + extension[second],
                                  y0 + width - half)
                else:
                    first, second = (0, 1) if y0 <= y1 else (1, 0)
                    box = kdb.Box(x0 - half, min(y0, y1) - extension[first], x0 + width - half,
                                  max(y0, y1) + extension[second])
                shapes.add(layer, box)
                shapes.length[layer] += abs(x1 - x0) + abs(y1 - y0)
            last = point
        elif word == "MASK":
            reader.index += 2
        elif word == "VIRTUAL":
            reader.take()
            last = reader.point(last)
        elif word == "RECT":
            reader.take()
            reader.expect("(")
            x0, y0, x1, y1 = (reader.number() for _ in range(4))
            reader.expect(")")
            if last is None:
                raise DefError("%s: RECT with no point before" % reader.where)
            shapes.add(layer, kdb.Box(last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
        else:
            name = reader.take()
            if last is None:
                raise DefError("%s: via %s with no point before" % (reader.where, name))
            orient = reader.take() if reader.peek() in ORIENTS else "N"
            columns = rows = 1
            step_x = step_y = 0
            if reader.peek() == "DO":
                reader.take()
                columns = reader.number()
                reader.expect("BY")
                rows = reader.number()
                reader.expect("STEP")
                step_x, step_y = reader.number(), reader.number()
            for column in range(columns):
                for row in range(rows):
                    metals = shapes.place_via(design, name, last[0] + column * step_x, last[1] + row * step_y, orient)
            # Wiring after a via goes on, on the via's other metal
            others = [metal for metal in metals if metal != layer]
            if len(others) == 1:
                layer = others[0]
                width = width if special else default(layer)


def net_shapes(design, statement, special):
    """Connections, shapes, wire length and vias of a NETS or SPECIALNETS statement"""
    reader = Reader(tokens(statement), "net %s in %s" % (statement.split()[1], design.name))
    shapes = Shapes()
    reader.expect("-")
    reader.take()
    while reader.peek() == "(":
        reader.take()
        terminal = []
        while reader.peek() != ")":
            terminal.append(reader.take())
        reader.take()
        shapes.connections.append(" ".join(terminal))
    rule = None
    while reader.peek() == "+":
        reader.take()
        key = reader.take()
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                reader.take()
            wire(design, reader, shapes, special, rule)
            while reader.peek() == "NEW":
                reader.take()
                wire(design, reader, shapes, special, rule)
        elif key == "NONDEFAULTRULE":
            rule = reader.take()
            if rule not in design.rules:
                raise DefError("%s: unknown rule %s" % (reader.where, rule))
        elif key in ("USE", "SOURCE", "WEIGHT", "ESTCAP", "PATTERN", "ORIGINAL", "FREQUENCY", "XTALK", "VOLTAGE",
                     "FIXEDBUMP", "SHIELDNET"):
            reader.take()
        elif key == "WIDTH":
            reader.take()
            reader.take()
        elif key == "PROPERTY":
            while reader.peek() not in ("+", ";", None):
                reader.take()
        elif key == "RECT" and special:
            layer = reader.take()
            (x0, y0), (x1, y1) = reader.point()[:2], reader.point()[:2]
            shapes.add(layer, kdb.Box(x0, y0, x1, y1))
        elif key == "POLYGON" and special:
            layer = reader.take()
            points = []
            while reader.peek() == "(":
                points.append(kdb.Point(*reader.point()[:2]))
            shapes.add(layer, kdb.Polygon(points))
        elif key == "VIA" and special:
            name = reader.take()
            orient = reader.take() if reader.peek() in ORIENTS else "N"
            while reader.peek() == "(":
                x, y = reader.point()[:2]
                shapes.place_via(design, name, x, y, orient)
        else:
            raise DefError("%s: the field %s is not read" % (reader.where, key))
    reader.expect(";")
    return shapes


def port_shapes(design, statement):
    """Shapes of a port, placed"""
    where = "port %s in %s" % (statement.split()[1], design.name)
    shapes = Shapes()
    for port in statement.split("+ PORT")[1:] or [statement]:
        local = []
        placement = None
        reader = Reader(tokens(port), where)
        while reader.peek() is not None:
            word = reader.take()
            if word == "LAYER":
                layer = reader.take()
                while reader.peek() == "+" and reader.peek(1) in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    reader.index += 3
                (x0, y0), (x1, y1) = reader.point()[:2], reader.point()[:2]
                local.append((layer, kdb.Box(x0, y0, x1, y1)))
            elif word == "POLYGON":
                layer = reader.take()
                points = []
                while reader.peek() == "(":
                    points.append(kdb.Point(*reader.point()[:2]))
                local.append((layer, kdb.Polygon(points)))
            elif word in PLACED:
                x, y = reader.point()[:2]
                placement = transform(reader.take(), x, y)
            elif word == "VIA":
                raise DefError("%s: a via in a port is not read" % reader.where)
        for layer, shape in local:
            shapes.add(layer, shape.transformed(placement) if placement else shape)
    return shapes


# Comparison
def compare_components(base, changed):
    before, after = base.components(), changed.components()
    problems = []
    status_changes = 0
    for name in sorted(set(before) | set(after)):
        if name not in after:
            problems.append("%s removed" % plain(name))
        elif name not in before:
            problems.append("%s added" % plain(name))
        else:
            (old_master, old_status, old_x, old_y, old_orient) = before[name]
            (master, status, x, y, orient) = after[name]
            if master != old_master:
                problems.append("%s changed master from %s to %s" % (plain(name), old_master, master))
            if (x, y) != (old_x, old_y):
                problems.append("%s moved from (%s, %s) to (%s, %s)" % (plain(name), old_x, old_y, x, y))
            if orient != old_orient:
                problems.append("%s turned from %s to %s" % (plain(name), old_orient, orient))
            status_changes += status != old_status
    return before, after, problems, status_changes


def changed_items(base, changed, section, every=False):
    """Names whose statements differ between the two DEFs, or every name"""
    old, new = base.sections[section], changed.sections[section]
    return sorted(name for name in set(old) | set(new) if every or old.get(name) != new.get(name))


def layer_difference(old, new):
    """Layers whose shapes differ, with the shapes that differ"""
    areas = {}
    for layer in set(old.regions) | set(new.regions):
        difference = old.regions.get(layer, kdb.Region()) ^ new.regions.get(layer, kdb.Region())
        if not difference.is_empty():
            areas[layer] = difference
    return areas


def fill_shapes(design):
    shapes = Shapes()
    for statement in design.sections["FILLS"].values():
        reader = Reader(tokens(statement), "fill in %s" % design.name)
        reader.expect("-")
        kind = reader.take()
        if kind != "LAYER":
            raise DefError("%s: '%s' fill is not read" % (reader.where, kind))
        layer = reader.take()
        while reader.peek() == "+":
            reader.index += 3 if reader.peek(1) == "MASK" else 2
        while reader.peek() in ("RECT", "POLYGON"):
            if reader.take() == "RECT":
                (x0, y0), (x1, y1) = reader.point()[:2], reader.point()[:2]
                shapes.add(layer, kdb.Box(x0, y0, x1, y1))
            else:
                points = []
                while reader.peek() == "(":
                    points.append(kdb.Point(*reader.point()[:2]))
                shapes.add(layer, kdb.Polygon(points))
        reader.expect(";")
    return shapes


class Change:
    """Nets added, removed or rerouted, and what changed on each layer"""

    order = {"added": 0, "rerouted": 1, "reconnected": 2, "removed": 3}

    def __init__(self, base, changed):
        self.rows = []
        self.differences = defaultdict(kdb.Region)
        self.areas = defaultdict(float)
        self.touched = defaultdict(list)
        self.vias_added = Counter()
        self.vias_removed = Counter()
        self.rewritten = 0
        self.ports = []
        dbu = base.dbu

        # A via or rule defined again under the same name can change a net whose statement did not change
        redefined = [name for section in ("VIAS", "NONDEFAULTRULES") for name in changed_items(base, changed, section)
                     if name in base.sections[section] and name in changed.sections[section]]
        self.redefined = redefined
        items = [("NETS", name) for name in changed_items(base, changed, "NETS", bool(redefined))]
        items += [("SPECIALNETS", name) for name in changed_items(base, changed, "SPECIALNETS", bool(redefined))]
        items += [("PINS", name) for name in changed_items(base, changed, "PINS")]
        for section, name in items:
            statements = [design.sections[section].get(name) for design in (base, changed)]
            if section == "PINS":
                old, new = [port_shapes(design, text) if text else Shapes()
                            for design, text in zip((base, changed), statements)]
            else:
                old, new = [net_shapes(design, text, section == "SPECIALNETS") if text else Shapes()
                            for design, text in zip((base, changed), statements)]
            difference = self.account(name, old, new, dbu)
            if section == "PINS":
                if difference or None in statements:
                    self.ports.append(plain(name))
            elif statements[0] is None:
                self.rows.append((plain(name), "added", old, new))
            elif statements[1] is None:
                self.rows.append((plain(name), "removed", old, new))
            elif difference:
                self.rows.append((plain(name), "rerouted", old, new))
            elif sorted(old.connections) != sorted(new.connections):
                self.rows.append((plain(name), "reconnected", old, new))
            else:
                self.rewritten += 1
        self.account("metal fill", fill_shapes(base), fill_shapes(changed), dbu)
        self.rows.sort(key=lambda row: (self.order[row[1]], row[0]))

    def account(self, name, old, new, dbu):
        difference = layer_difference(old, new)
        for layer, region in difference.items():
            self.differences[layer] += region
            self.areas[layer] += region.area() / dbu ** 2
            self.touched[layer].append(plain(name))
        for layer in set(old.vias) | set(new.vias):
            self.vias_added[layer] += sum((new.vias[layer] - old.vias[layer]).values())
            self.vias_removed[layer] += sum((old.vias[layer] - new.vias[layer]).values())
        return difference


# Planted faults
def plant(path, fault, output_path):
    with open(path) as source:
        text = source.read()
    if fault == "filler-moved":
        match = re.search(r"^(    - (FILLER\S*) FILLER\S* .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$", text, re.M)
        if match is None:
            sys.exit("metal_layers: no filler to move in %s" % path)
        site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
        moved = "%s%d %s%s" % (match.group(1), int(match.group(3)) + site, match.group(4), match.group(5))
        text = text[:match.start()] + moved + text[match.end():]
        print("planted: %s moved by one site" % match.group(2))
    elif fault == "v0-via":
        # A via from M1 down to V0, the contact layer of the cells, under the first V1 via of the nets
        via = "    - plant_v0_m1 + RECT V0 ( -9 -9 ) ( 9 9 ) + RECT M1 ( -9 -11 ) ( 9 11 ) ;\n"
        text, count = re.subn(r"^VIAS (\d+) ;\n", lambda m: "VIAS %d ;\n%s" % (int(m.group(1)) + 1, via), text,
                              count=1, flags=re.M)
        match = re.compile(r"\n +NEW M1 \( (-?\d+) (-?\d+) \) VIA12").search(text, text.index("\nNETS "))
        if count != 1 or match is None:
            sys.exit("metal_layers: no VIAS section or no V1 via in the nets of %s" % path)
        net = text[text.rindex("\n    - ", 0, match.start()):].split()[1]
        text = text[:match.end()] + "\n      NEW M1 ( %s %s ) plant_v0_m1" % match.groups() + text[match.end():]
        print("planted: a V0 via on net %s at (%s, %s)" % (plain(net), *match.groups()))
    else:
        nets = text.index("\nNETS ")
        cut = text.index("\n", nets + (len(text) - nets) // 2)
        text = text[:cut + 1]
        print("planted: %s cut off in the middle of its nets" % os.path.basename(path))
    with open(output_path, "w") as output:
        output.write(text)


# Report
def fail(message):
    print("metal_layers: FAIL " + message)
    sys.exit(1)


def write_tables(folder, base, changed, nets, layers, shown):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "metal_layers_nets.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(nets[0])
        writer.writerows(nets[1:])
    with open(os.path.join(folder, "metal_layers.rst"), "w") as output:
        output.write(".. Written by checks/metal_layers.py from %s and %s.\n\n" % (base.name, changed.name))
        columns = [0, 1, 2, 3] + [nets[0].index(column) for column in shown]
        output.write(".. list-table:: Nets added or rerouted, wire (um) and vias by layer\n   :header-rows: 1\n\n")
        heading = ["Net", "Change", "Wire before", "Wire after"] + [column.split("_")[0] for column in shown]
        body = [["``%s``" % row[0]] + [row[column] for column in columns[1:]] for row in nets[1:]]
        for row in [heading] + body:
            output.write("   * - %s\n" % row[0] + "".join("     - %s\n" % cell for cell in row[1:]))
        output.write("\n.. list-table:: Layers\n   :header-rows: 1\n\n")
        for row in [("Layer", "Type", "Nets", "Wire (um)", "Vias", "Wiring changed (um2)", "Mask changed (um2)",
                     "Mask changed")] + layers:
            output.write("   * - %s\n" % row[0] + "".join("     - %s\n" % cell for cell in row[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--out", help="folder for the CSV and RST tables")
    parser.add_argument("--plant", choices=["filler-moved", "v0-via", "truncated"])
    parser.add_argument("--plant-out")
    arguments = parser.parse_args()

    if arguments.plant:
        plant(arguments.changed_def, arguments.plant, arguments.plant_out)
        return

    if not arguments.lef:
        fail("no cell LEF given")
    try:
        tech = Tech(arguments.tech_lef)
        cells = Cells(arguments.lef)
        base = Design(arguments.base_def)
        changed = Design(arguments.changed_def)
        for design in (base, changed):
            design.prepare(tech)
        before, after, cell_problems, status_changes = compare_components(base, changed)
        change = Change(base, changed)
    except OSError as error:
        fail("cannot read %s" % error.filename)
    except (DefError, ValueError, IndexError, KeyError) as error:
        fail("cannot parse: %s" % error)
    if base.name == changed.name:
        base.name, changed.name = [os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), design.name)
                                   for path, design in ((arguments.base_def, base), (arguments.changed_def, changed))]
    if base.dbu != changed.dbu:
        fail("%s has %d units a micron and %s %d" % (base.name, base.dbu, changed.name, changed.dbu))
    dbu = base.dbu
    print("%s against %s, %d units a micron" % (changed.name, base.name, dbu))
    print()

    # Base layers
    # Every cell, tap and filler holds the layers below M1, so a cell that moved, turned, came, went or changed
    # master changes them.
    problems = []
    print("components: %d in %s, %d in %s, %d differ in name, master, place or orientation, %d in placement status" % (
        len(before), base.name, len(after), changed.name, len(cell_problems), status_changes))
    for problem in cell_problems[:20]:
        print("component: " + problem)
    if cell_problems:
        problems.append("%d components differ, %s" % (len(cell_problems), cell_problems[0]))
    floorplan = sorted(set(base.floorplan) ^ set(changed.floorplan))
    print("floorplan statements (die, rows, tracks, grid): %d of %d differ" % (len(floorplan), len(base.floorplan)))
    for statement in floorplan[:5]:
        print("floorplan: " + statement[:100])
    if floorplan:
        problems.append("the floorplan differs at %s" % floorplan[0][:60])
    for section in ("BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES"):
        differing = changed_items(base, changed, section)
        if differing:
            print("note: %d statements of %s differ, which hold no mask shapes" % (len(differing), section))
    if change.redefined:
        print("note: %s defined again, so every net was compared" % ", ".join(change.redefined))
    print()

    # Nets
    routing = [layer for layer in tech.layers if tech.types.get(layer) in ("ROUTING", "CUT")]
    nets = [["net", "change", "base_um", "now_um"] +
            [layer + ("_um" if tech.types[layer] == "ROUTING" else "_vias") for layer in routing]]
    for name, kind, old, new in change.rows:
        shapes = old if kind == "removed" else new
        nets.append([name, kind, "%.3f" % (sum(old.length.values()) / dbu), "%.3f" % (sum(new.length.values()) / dbu)]
                    + ["%.3f" % (shapes.length[layer] / dbu) if tech.types[layer] == "ROUTING"
                       else "%d" % sum(shapes.vias[layer].values()) for layer in routing])
    shown = [column for index, column in enumerate(nets[0][4:], start=4)
             if any(float(row[index]) for row in nets[1:])]
    columns = [0, 1, 2, 3] + [nets[0].index(column) for column in shown]
    width = max(len(row[0]) for row in nets)
    print("nets added or rerouted: wire length in um and vias by layer in %s (in %s for removed nets)" % (
        changed.name, base.name))
    for row in nets:
        print("%-*s %-11s" % (width, row[0], row[1]) + "".join(" %8s" % row[column] for column in columns[2:]))
    counts = Counter(row[1] for row in change.rows)
    print("%d added, %d rerouted, %d reconnected, %d removed, and %d more written again with the same shapes and pins" % (
        counts["added"], counts["rerouted"], counts["reconnected"], counts["removed"], change.rewritten))
    print()

    # Layers
    # A mask is the union of the routing and the cells' own shapes, so a difference that lies on a cell's pin, such
    # as the M1 landing of a new V1 via, leaves that mask as it was.
    base_layers = tech.layers[:tech.layers.index("M1")]
    allowed = tech.layers[tech.layers.index("M1"):tech.layers.index("V9") + 1] if "V9" in tech.layers else []
    try:
        masks = {layer: (region - cells.region(changed, after, layer)).area() / dbu ** 2
                 for layer, region in change.differences.items()}
    except DefError as error:
        fail("cannot parse: %s" % error)
    layers = []
    for layer in routing:
        length = sum(new.length[layer] - old.length[layer] for _, _, old, new in change.rows) / dbu
        status = "no"
        if masks.get(layer):
            status = "yes, a base layer" if layer in base_layers else "yes" if layer in allowed else \
                "yes, outside the layers a change may touch"
        elif layer in change.areas:
            status = "no, on the cells' pins"
        layers.append((layer, tech.types[layer].lower(), "%d" % len(change.touched[layer]),
                       "%+.2f" % length if tech.types[layer] == "ROUTING" else "-",
                       "+%d -%d" % (change.vias_added[layer], change.vias_removed[layer])
                       if tech.types[layer] == "CUT" else "-", "%.4f" % change.areas.get(layer, 0.0),
                       "%.4f" % masks.get(layer, 0.0), status))
    layers.append(("cells", "base", "%d" % len(cell_problems), "-", "-", "-", "-", "yes" if cell_problems else "no"))
    print("%-6s %-8s %5s %10s %10s %12s %12s  %s" % ("layer", "type", "nets", "wire um", "vias", "wiring um2",
                                                      "mask um2", "mask changed"))
    for row in layers:
        print("%-6s %-8s %5s %10s %10s %12s %12s  %s" % row)

    # A base layer or one outside M1 to V9 fails on any change of the wiring, covered by a cell or not
    changed_masks = [layer for layer in routing if masks.get(layer)]
    below = [layer for layer in routing if layer in change.areas and layer in base_layers]
    outside = [layer for layer in routing if layer in change.areas and layer not in base_layers + allowed]
    unknown = sorted(layer for layer in change.areas if layer not in tech.layers)
    print()
    print("masks changed: %s" % (" ".join(changed_masks) if changed_masks else "none"))
    print("base layers, %s and below in every cell: %s" % (
        base_layers[-1], "changed" if below or cell_problems else "unchanged"))
    if below:
        problems.append("%s changed, below M1, on %s" % (" ".join(below), change.touched[below[0]][0]))
    if outside:
        problems.append("%s changed, outside M1 to V9, on %s" % (" ".join(outside), change.touched[outside[0]][0]))
    if unknown:
        problems.append("shapes on %s, which the LEF does not name, on %s" % (" ".join(unknown),
                                                                              change.touched[unknown[0]][0]))
    if change.ports:
        problems.append("%d ports changed shape, such as %s" % (len(change.ports), change.ports[0]))

    if arguments.out:
        write_tables(arguments.out, base, changed, nets, layers, shown)
        print("tables in %s: metal_layers_nets.csv, metal_layers.rst" % arguments.out)

    summary = "%d nets added, %d rerouted, masks changed %s, %d components compared, on %s against %s" % (
        counts["added"], counts["rerouted"], " ".join(changed_masks) if changed_masks else "none", len(after),
        changed.name, base.name)
    if problems:
        fail("; ".join(problems) + ": " + summary)
    print("metal_layers: PASS " + summary)


if __name__ == "__main__":
    main()
