#!/usr/bin/env python3
"""Supply electromigration check on the static currents of sign-off's ir check."""

import argparse
import csv
import heapq
import json
import math
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]
TOLERANCE_UM = 0.01
BUCKET_UM = 5.0


class CheckError(Exception):
    pass


# LEF and DEF tokens
# Quoted strings can hold semicolons and span lines (LEF58 properties), so
# they are taken whole before comments and semicolons are split off.
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def statements(tokens, start, end_name):
    """Statements of a block up to END end_name, and the index after it. A bare
    END (of a PORT or OBS) stands as a statement of its own."""
    body = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            if current:
                body.append(current)
                current = []
            if index + 1 < len(tokens) and tokens[index + 1] == end_name:
                return body, index + 2
            body.append(["END"])
        elif token == ";":
            body.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError(f"no END {end_name}")


def after(statement, keyword):
    words = [token.upper() for token in statement]
    if keyword not in words:
        return None
    return statement[words.index(keyword) + 1:]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


# Technology and macro LEF
class Lef:
    def __init__(self):
        self.order = []
        self.types = {}
        self.dc_limits = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = tokens_of(read_text(path))
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                _, index = statements(tokens, index + 1, keyword)
            elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"):
                name = tokens[index + 1]
                if keyword == "MACRO":
                    index = self.read_macro(tokens, index + 2, name, path)
                    continue
                body, index = statements(tokens, index + 2, name)
                if keyword == "LAYER":
                    self.add_layer(name, body, path)
                elif keyword == "VIA":
                    self.add_via(name, body, path)
            elif keyword == "BEGINEXT":
                while index < len(tokens) and tokens[index] != "ENDEXT":
                    index += 1
                index += 1
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1

    def add_layer(self, name, body, path):
        self.order.append(name)
        for statement in body:
            if statement[:1] == ["TYPE"]:
                self.types[name] = statement[1]
            if statement[:1] == ["DCCURRENTDENSITY"]:
                self.dc_limits[name] = dc_limit(name, statement, body, path)

    def add_via(self, name, body, path):
        rects = defaultdict(list)
        layer = None
        rule = {}
        for statement in body:
            if after(statement, "LAYER"):
                layer = after(statement, "LAYER")[0]
                rects.setdefault(layer, [])
            elif statement[:1] in (["RECT"], ["POLYGON"]) and layer is not None:
                values = [number(value, f"{path}: VIA {name}") for value in statement[1:]
                          if value not in ("(", ")", "MASK")]
                rects[layer].append(bounding_box(values))
            elif statement and statement[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
                                                 "ROWCOL", "ORIGIN", "OFFSET"):
                rule[statement[0]] = statement[1:]
        if rule:
            self.vias[name] = rule_via(name, rule, 1.0, f"{path}: VIA {name}")
        else:
            self.vias[name] = rect_via(name, rects, self)

    def read_macro(self, tokens, index, name, path):
        pins = []
        size = (0.0, 0.0)
        origin = (0.0, 0.0)
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == name:
                shifted = [(pin, [(layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
                                  for layer, (x1, y1, x2, y2) in boxes]) for pin, boxes in pins]
                self.macros[name] = {"size": size, "pins": shifted}
                return index + 2
            if token == "PIN":
                pin_name = tokens[index + 1]
                body, index = statements(tokens, index + 2, pin_name)
                use = next((after(statement, "USE")[0] for statement in body if after(statement, "USE")), "SIGNAL")
                if use in ("POWER", "GROUND"):
                    pins.append((pin_name, pin_shapes(body, path)))
                continue
            if token == "OBS":
                index += 1
                while not (tokens[index] == "END" and tokens[index - 1] == ";"):
                    index += 1
                index += 1
                continue
            if token == "SIZE":
                size = (number(tokens[index + 1], path), number(tokens[index + 3], path))
            if token == "ORIGIN":
                origin = (number(tokens[index + 1], path), number(tokens[index + 2], path))
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
        raise CheckError(f"{path}: no END {name}")

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        first = self.order.index(lower)
        last = self.order.index(upper)
        if first > last:
            first, last = last, first
        between = [layer for layer in self.order[first + 1:last] if self.types.get(layer) == "CUT"]
        return between[0] if len(between) == 1 else None


def pin_shapes(body, path):
    shapes = []
    layer = None
    for statement in body:
        if after(statement, "LAYER"):
            layer = after(statement, "LAYER")[0]
        elif after(statement, "RECT") and layer is not None:
            values = [number(value, path) for value in after(statement, "RECT") if value not in ("(", ")", "MASK")]
            shapes.append((layer, bounding_box(values)))
    return shapes


def bounding_box(values):
    if len(values) in (4, 5):
        x1, y1, x2, y2 = values[-4:]
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    points = values[len(values) % 2:]
    return (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))


def dc_limit(layer, statement, body, path):
    where = f"{path}: LAYER {layer} DCCURRENTDENSITY"
    if len(statement) >= 3 and statement[1] == "AVERAGE" and len(statement) == 3:
        value = number(statement[2], where)
        return {"text": statement[2], "table": [(0.0, value)]}
    if len(statement) >= 3 and statement[1] == "AVERAGE" and statement[2] in ("WIDTH", "CUTAREA"):
        keys = [number(value, where) for value in statement[3:]]
        position = body.index(statement)
        entries = body[position + 1] if position + 1 < len(body) else []
        if entries[:1] != ["TABLEENTRIES"] or len(entries) - 1 != len(keys):
            raise CheckError(f"{where}: the {statement[2]} table has no matching TABLEENTRIES")
        values = [number(value, where) for value in entries[1:]]
        unit = "um" if statement[2] == "WIDTH" else "um2"
        table = ", ".join(f"{value:g} at {key:g} {unit}" for key, value in zip(keys, values))
        return {"text": "table", "table": list(zip(keys, values)),
                "note": f"{layer} DC limit by {statement[2].lower()}: {table}"}
    raise CheckError(f"{where}: '{' '.join(statement)}' is not a DC average limit")


def limit_at(limit, key):
    """Table lookup. Between two entries the lower limit is taken, since the
    LEF gives no rule for widths between its columns."""
    table = limit["table"]
    if key <= table[0][0]:
        return table[0][1]
    for (low_key, low_value), (high_key, high_value) in zip(table, table[1:]):
        if low_key <= key < high_key:
            return low_value if key == low_key else min(low_value, high_value)
    return table[-1][1]


def rule_via(name, rule, scale, where):
    try:
        layers = rule["LAYERS"]
        cut_x, cut_y = (number(value, where) / scale for value in rule["CUTSIZE"][:2])
        space_x, space_y = (number(value, where) / scale for value in rule["CUTSPACING"][:2])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
        enclosure = [number(value, where) / scale for value in rule["ENCLOSURE"][:4]]
    except (KeyError, ValueError):
        raise CheckError(f"{where}: via {name} is not a complete generated via")
    origin = [number(value, where) / scale for value in rule.get("ORIGIN", ["0", "0"])[:2]]
    offset = [number(value, where) / scale for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half_x = width / 2 + max(enclosure[0], enclosure[2]) + max(abs(offset[0]), abs(offset[2]))
    half_y = height / 2 + max(enclosure[1], enclosure[3]) + max(abs(offset[1]), abs(offset[3]))
    box = (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)
    return {"name": name, "bottom": layers[0], "cut": layers[1], "top": layers[2], "cuts": rows * columns,
            "cut_area": cut_x * cut_y, "box": box}


def rect_via(name, rects, lef):
    cut_layers = [layer for layer in rects if lef.types.get(layer) == "CUT"]
    metal_layers = [layer for layer in rects if lef.types.get(layer) != "CUT"]
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        return None
    cut = cut_layers[0]
    metal_layers.sort(key=lambda layer: lef.order.index(layer) if layer in lef.order else 0)
    every = [rect for layer in rects for rect in rects[layer]]
    box = (min(r[0] for r in every), min(r[1] for r in every), max(r[2] for r in every), max(r[3] for r in every))
    first = rects[cut][0]
    return {"name": name, "bottom": metal_layers[0], "cut": cut, "top": metal_layers[1], "cuts": len(rects[cut]),
            "cut_area": (first[2] - first[0]) * (first[3] - first[1]), "box": box}


# Placed pins and instances
def transform(box, x, y, orient, size=(0.0, 0.0)):
    x1, y1, x2, y2 = box
    width, height = size
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise CheckError(f"unknown orientation {orient}")
        turned.append(point)
    (ax, ay), (bx, by) = turned
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# Supply shapes of the routed design
class Shapes:
    def __init__(self):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.nets = {}
        self.connections = []

    def add_wire(self, net, layer, box, owner, cell=False):
        """Of two equally wide shapes the block's own wiring is named, not a
        cell's pin."""
        x1, y1, x2, y2 = box
        width = round(min(x2 - x1, y2 - y1), 4)
        if width <= 0:
            return
        entry = (x1 - TOLERANCE_UM, y1 - TOLERANCE_UM, x2 + TOLERANCE_UM, y2 + TOLERANCE_UM, (width, not cell, owner))
        for key in buckets(box):
            self.wires[(net, layer)][key].append(entry)

    def add_via(self, net, via, x, y):
        box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
        entry = (box[0] - TOLERANCE_UM, box[1] - TOLERANCE_UM, box[2] + TOLERANCE_UM, box[3] + TOLERANCE_UM, via)
        for key in buckets(box):
            self.vias[(net, via["bottom"], via["top"])][key].append(entry)

    def wire_width(self, net, layer, points):
        """Width and owner of the widest shape that holds both ends of a
        segment. Shapes that overlap conduct together, so the widest one is a
        lower bound. A segment from one shape into an overlapping one (a rail
        into a cell's pin) takes the narrower of the two."""
        (ax, ay), (bx, by) = points
        shapes = self.wires[(net, layer)]
        both = None
        first = None
        for x1, y1, x2, y2, key in shapes.get(bucket_of(ax, ay), ()):
            if x1 <= ax <= x2 and y1 <= ay <= y2:
                if first is None or key > first:
                    first = key
                if x1 <= bx <= x2 and y1 <= by <= y2 and (both is None or key > both):
                    both = key
        if both:
            return both[0], both[2]
        second = None
        for x1, y1, x2, y2, key in shapes.get(bucket_of(bx, by), ()):
            if x1 <= bx <= x2 and y1 <= by <= y2 and (second is None or key > second):
                second = key
        if first is None or second is None:
            return None
        narrowest = min(first, second)
        return narrowest[0], narrowest[2]

    def via_at(self, net, lower, upper, points):
        """The via under one end of a segment. Where vias overlap, the one with
        the fewest cuts is taken."""
        best = None
        for px, py in points:
            for x1, y1, x2, y2, via in self.vias[(net, lower, upper)].get(bucket_of(px, py), ()):
                if x1 <= px <= x2 and y1 <= py <= y2 and (best is None or via["cuts"] < best["cuts"]):
                    best = via
        return best


def buckets(box):
    x1, y1, x2, y2 = box
    for ix in range(math.floor((x1 - TOLERANCE_UM) / BUCKET_UM), math.floor((x2 + TOLERANCE_UM) / BUCKET_UM) + 1):
        for iy in range(math.floor((y1 - TOLERANCE_UM) / BUCKET_UM), math.floor((y2 + TOLERANCE_UM) / BUCKET_UM) + 1):
            yield (ix, iy)


def bucket_of(x, y):
    return (math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))


# Routed DEF
def read_def(path, lef):
    """Supply shapes and placed instances. Only the sections that hold them are
    read, because the signal nets of a large block are most of the file."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\S+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = number(units.group(1), f"{path}: UNITS")
    vias = dict(lef.vias)
    components = {}
    shapes = Shapes()
    for section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
        if not found:
            if section == "SPECIALNETS":
                raise CheckError(f"{path} has no SPECIALNETS")
            continue
        body, _ = statements(tokens_of(found.group(1)) + ["END", section], 0, section)
        records = [statement for statement in body if statement[:1] == ["-"]]
        for record in records:
            if section == "VIAS":
                vias[record[1]] = def_via(record, scale, lef, path)
            elif section == "COMPONENTS":
                placement = placed(record, scale, f"{path}: COMPONENTS")
                if placement:
                    components[record[1]] = (record[2],) + placement
            elif section == "PINS":
                read_pin(record, scale, shapes, path)
            else:
                read_special_net(record, scale, vias, shapes, path)
    return shapes, components


def def_via(record, scale, lef, path):
    name = record[1]
    rule = {}
    rects = defaultdict(list)
    index = 2
    while index < len(record):
        if record[index] == "+":
            keyword = record[index + 1]
            index += 2
            values = []
            while index < len(record) and record[index] != "+":
                values.append(record[index])
                index += 1
            if keyword in ("RECT", "POLYGON"):
                coordinates = [number(value, path) / scale for value in values[1:] if value not in ("(", ")", "MASK")]
                rects[values[0]].append(bounding_box(coordinates))
            else:
                rule[keyword] = values
            continue
        index += 1
    if "VIARULE" in rule:
        return rule_via(name, rule, scale, f"{path}: VIAS")
    return rect_via(name, rects, lef)


def placed(record, scale, where):
    for index, token in enumerate(record):
        if token in ("PLACED", "FIXED", "COVER") and record[index - 1] == "+":
            return (number(record[index + 2], where) / scale, number(record[index + 3], where) / scale,
                    record[index + 5])
    return None


def read_pin(record, scale, shapes, path):
    net = None
    use = None
    ports = [{"rects": [], "at": None}]
    index = 2
    while index < len(record):
        if record[index] != "+":
            index += 1
            continue
        keyword = record[index + 1]
        if keyword == "NET":
            net = record[index + 2]
        elif keyword == "USE":
            use = record[index + 2]
        elif keyword == "PORT":
            if ports[-1]["rects"] or ports[-1]["at"]:
                ports.append({"rects": [], "at": None})
        elif keyword == "LAYER":
            layer = record[index + 2]
            values = [value for value in record[index + 3:index + 16] if value not in ("(", ")")]
            if values and values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            box = tuple(number(value, path) / scale for value in values[:4])
            ports[-1]["rects"].append((layer, box))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1]["at"] = (number(record[index + 3], path) / scale, number(record[index + 4], path) / scale,
                               record[index + 6])
        index += 2
    if use not in ("POWER", "GROUND") or net is None:
        return
    for port in ports:
        if port["at"] is None:
            continue
        x, y, orient = port["at"]
        for layer, box in port["rects"]:
            shapes.add_wire(net, layer, transform(box, x, y, orient), f"pin {net}")


def read_special_net(record, scale, vias, shapes, path):
    net = record[1]
    where = f"{path}: SPECIALNETS {net}"
    index = 2

    # Connections, such as ( * VDD ) or ( sram VDD! )
    while index < len(record) and record[index] == "(":
        shapes.connections.append((record[index + 1], record[index + 2], net))
        index = record.index(")", index) + 1

    # Options and wiring
    while index < len(record):
        if record[index] != "+":
            index += 1
            continue
        keyword = record[index + 1]
        if keyword == "USE":
            shapes.nets[net] = record[index + 2]
            index += 3
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wiring(record, index + 2, net, scale, vias, shapes, where)
        elif keyword == "SHIELD":
            index = read_wiring(record, index + 3, net, scale, vias, shapes, where)
        elif keyword == "RECT":
            values = [value for value in record[index + 3:index + 14] if value not in ("(", ")")]
            if values[0] == "MASK":
                values = values[2:]
            box = tuple(number(value, where) / scale for value in values[:4])
            shapes.add_wire(net, record[index + 2], box, "RECT")
            index += 3
        elif keyword == "VIA":
            via = vias.get(record[index + 2])
            if via is None:
                raise CheckError(f"{where}: via {record[index + 2]} is not known")
            index += 3
            while index < len(record) and record[index] != "+":
                if record[index] == "(":
                    shapes.add_via(net, via, number(record[index + 1], where) / scale,
                                   number(record[index + 2], where) / scale)
                    index += 4
                else:
                    index += 1
        else:
            index += 2
    shapes.nets.setdefault(net, None)


def read_wiring(record, index, net, scale, vias, shapes, where):
    """Paths and vias of one ROUTED (or FIXED, COVER) statement with its NEW
    parts. Special wires end flush with their last point."""
    while True:
        layer = record[index]
        width = number(record[index + 1], where) / scale
        index += 2
        previous = None
        shape = "wire"
        while index < len(record):
            token = record[index]
            if token == "+" and record[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if record[index + 1] == "SHAPE":
                    shape = record[index + 2]
                index += 3
            elif token == "+" or token == "NEW":
                break
            elif token == "(":
                close = record.index(")", index)
                values = record[index + 1:close]
                x = previous[0] if values[0] == "*" else number(values[0], where) / scale
                y = previous[1] if values[1] == "*" else number(values[1], where) / scale
                if previous is not None and width > 0:
                    shapes.add_wire(net, layer, path_box(previous, (x, y), width), shape)
                previous = (x, y)
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token in vias:
                via = vias[token]
                if via is None:
                    raise CheckError(f"{where}: via {token} has no single cut layer")
                if previous is None:
                    raise CheckError(f"{where}: via {token} has no location")
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if index + 1 < len(record) and record[index + 1] == "DO":
                    columns = int(record[index + 2])
                    rows = int(record[index + 4])
                    step_x = number(record[index + 6], where) / scale
                    step_y = number(record[index + 7], where) / scale
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        shapes.add_via(net, via, previous[0] + column * step_x, previous[1] + row * step_y)
                index += 1
            else:
                raise CheckError(f"{where}: '{token}' is neither a point nor a known via")
        if index < len(record) and record[index] == "NEW":
            index += 1
            continue
        return index


def path_box(start, end, width):
    half = width / 2
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    raise CheckError(f"a special wire from {start} to {end} is not horizontal or vertical")


def add_cell_pins(shapes, components, lef):
    """Supply pins of placed cells and macros, on the net that the special
    nets connect them to. The ir check's network runs through them."""
    every_instance = defaultdict(set)
    one_instance = defaultdict(set)
    for instance, pin, net in shapes.connections:
        if instance == "*":
            every_instance[pin].add(net)
        else:
            one_instance[(instance, pin)].add(net)
    for name, (master_name, x, y, orient) in components.items():
        master = lef.macros.get(master_name)
        if not master:
            continue
        for pin, boxes in master["pins"]:
            nets = one_instance.get((name, pin)) or every_instance.get(pin)
            if not nets or len(nets) != 1:
                continue
            net = next(iter(nets))
            for layer, box in boxes:
                placed_box = transform(box, x, y, orient, master["size"])
                shapes.add_wire(net, layer, placed_box, f"{name} {pin}", cell=True)


# Sign-off currents
def read_currents(path, lef):
    """Segments of one net: node layers and locations (um) and current (A)."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != CURRENT_HEADER:
            raise CheckError(f"{path}:1: header is not '{','.join(CURRENT_HEADER)}'")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != 7:
                raise CheckError(f"{path}:{line}: {len(fields)} fields, not 7")
            try:
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path}:{line}: a location or current is not a number")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{line}: a location or current is not finite")
            for layer in (fields[0], fields[3]):
                if layer not in lef.types:
                    raise CheckError(f"{path}:{line}: layer {layer} is not in the technology LEF")
            yield fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4]), line


# Use of each segment
def judge(net, path, shapes, lef, scale):
    unmatched = []
    for layer0, x0, y0, layer1, x1, y1, current, line in read_currents(path, lef):
        points = ((x0, y0), (x1, y1))
        if layer0 == layer1:
            layer = layer0
            if layer not in lef.dc_limits:
                raise CheckError(f"{path}:{line}: layer {layer} has no DC current limit in the LEF")
            found = shapes.wire_width(net, layer, points)
            if found is None:
                unmatched.append(f"{path}:{line}: no {layer} shape of {net} holds {location(points)}")
                continue
            width, owner = found
            allowed = limit_at(lef.dc_limits[layer], width) * width
            size = f"{width:.3f} um"
        else:
            layer = lef.cut_between(layer0, layer1)
            if layer is None:
                raise CheckError(f"{path}:{line}: no single cut layer between {layer0} and {layer1}")
            if layer not in lef.dc_limits:
                raise CheckError(f"{path}:{line}: layer {layer} has no DC current limit in the LEF")
            lower, upper = sorted((layer0, layer1), key=lef.order.index)
            via = shapes.via_at(net, lower, upper, points)
            if via is None:
                unmatched.append(f"{path}:{line}: no {layer} via of {net} at {location(points)}")
                continue
            # The kit's LEF states its cut limits per cut (0.4 mA on Via1), not per
            # square micron of cut as the LEF standard has it, and they are read so.
            allowed = limit_at(lef.dc_limits[layer], via["cut_area"]) * via["cuts"]
            size = f"{via['cuts']} cuts"
            owner = via["name"]
        milliamps = current * 1000.0 * scale
        yield {"use": 100.0 * milliamps / allowed, "net": net, "layer": layer, "current": milliamps,
               "allowed": allowed, "size": size, "owner": owner, "points": points}
    if unmatched:
        shown = "\n  ".join(unmatched[:5])
        raise CheckError(f"{counted(len(unmatched), 'segment')} of {net} on no supply shape of the DEF and LEFs, "
                         f"for example\n  {shown}")


class Tally:
    def __init__(self, limit, keep):
        self.limit = limit
        self.keep = keep
        self.counts = defaultdict(int)
        self.worst = {}
        self.heap = []
        self.over = 0
        self.seen = 0

    def add(self, result):
        layer = result["layer"]
        self.counts[layer] += 1
        if layer not in self.worst or result["use"] > self.worst[layer]["use"]:
            self.worst[layer] = result
        if result["use"] >= self.limit:
            self.over += 1
        self.seen += 1
        entry = (result["use"], -self.seen, result)
        if len(self.heap) < self.keep:
            heapq.heappush(self.heap, entry)
        elif entry[:2] > self.heap[0][:2]:
            heapq.heapreplace(self.heap, entry)


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def location(points):
    (x0, y0), (x1, y1) = points
    if (x0, y0) == (x1, y1):
        return f"({x0:.2f}, {y0:.2f})"
    return f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"


def report(tally, lef, sources, args):
    print(f"Supply EM: sign-off currents x {args.scale:g} against {args.limit:g}% of the LEF DC limit")
    for text in sources:
        print(f"  {text}")
    print()

    # Worst use by layer
    print(f"{'Layer':<11}{'LEF limit':<13}{'Segments':>9}{'Worst use':>11}  {'Net':<5}{'Location':<38}On")
    for layer in [name for name in lef.order if name in tally.worst]:
        result = tally.worst[layer]
        unit = "mA/cut" if lef.types.get(layer) == "CUT" else "mA/um"
        print(f"{layer:<11}{lef.dc_limits[layer]['text'] + ' ' + unit:<13}{tally.counts[layer]:>9}"
              f"{result['use']:>10.2f}%  {result['net']:<5}{location(result['points']):<38}{result['owner']}")
    print()

    # Worst segments
    ranked = [entry[2] for entry in sorted(tally.heap, key=lambda entry: entry[:2], reverse=True)]
    print(f"Worst {len(ranked)} segments")
    print(f"{'Use':>8}  {'Net':<5}{'Layer':<11}{'Current':>11}{'Limit':>11}  {'Size':<10}{'Location':<38}On")
    for result in ranked:
        print(f"{result['use']:>7.2f}%  {result['net']:<5}{result['layer']:<11}{result['current']:>8.4f} mA"
              f"{result['allowed']:>8.3f} mA  {result['size']:<10}{location(result['points']):<38}{result['owner']}")
    print()

    # Verdict
    top = ranked[0]
    summary = f"worst {top['use']:.2f}% on {top['layer']} of {top['net']} at {location(top['points'])}"
    if tally.over:
        print(f"FAIL: {counted(tally.over, 'supply segment')} at or over {args.limit:g}% of the LEF DC limit "
              f"({summary})")
        return 1
    print(f"PASS: every supply wire and via is under {args.limit:g}% of the LEF DC limit ({summary})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Supply wires and vias against the LEF DC current limit.")
    parser.add_argument("ir", help="the ir folder of a sign-off run, with NET.current.csv for each supply net")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEFs of the cells and macros")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: layout/final.def beside the ir folder)")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on sign-off's currents")
    parser.add_argument("--limit", type=float, default=60.0, help="use in percent of the LEF limit that fails")
    parser.add_argument("--worst", type=int, default=10, help="segments listed")
    args = parser.parse_args()

    try:
        # Limits and shapes
        ir = Path(args.ir)
        if not ir.is_dir():
            raise CheckError(f"{ir} is not a folder")
        def_file = Path(args.def_file) if args.def_file else ir.parent / "layout" / "final.def"
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        if not lef.dc_limits:
            raise CheckError(f"{args.lef[0]} has no DCCURRENTDENSITY")
        shapes, components = read_def(def_file, lef)
        add_cell_pins(shapes, components, lef)

        # Currents of every supply net
        supplies = {net for net, use in shapes.nets.items() if use in ("POWER", "GROUND")}
        if not supplies:
            raise CheckError(f"{def_file} has no power or ground net")
        supplies |= {path.name.split(".")[0] for path in ir.glob("*.current.csv")}
        sources = [f"DEF {def_file}"] + [f"LEF {path}" for path in args.lef]
        sources += [limit["note"] for limit in lef.dc_limits.values() if "note" in limit]
        power = workload_power(ir.parent / "report.json")
        if power:
            sources.append(f"workload power {power}")
        tally = Tally(args.limit, args.worst)
        for net in sorted(supplies):
            path = ir / f"{net}.current.csv"
            segments = 0
            largest = 0.0
            for result in judge(net, path, shapes, lef, args.scale):
                tally.add(result)
                segments += 1
                largest = max(largest, result["current"] / args.scale)
            if segments == 0:
                raise CheckError(f"{path} has no segments")
            if largest == 0.0:
                raise CheckError(f"{path} carries no current")
            sources.append(f"{path}: {segments} segments, {largest:.4f} mA at most")
        return report(tally, lef, sources, args)
    except CheckError as error:
        print(f"ERROR: {error}")
    except Exception:
        traceback.print_exc(file=sys.stdout)
    print("FAIL: the supply EM check could not run")
    return 2


def workload_power(path):
    """Sign-off's power figure, for the record. The currents already carry it."""
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except (OSError, ValueError):
        return None
    if "power_mw" not in figures:
        return None
    return f"{figures['power_mw']:.3f} mW (sign-off's power check)"


if __name__ == "__main__":
    sys.exit(main())
