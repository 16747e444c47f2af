#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_em.py  Power grid currents against the LEF DC limits
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import numpy as np

# Side of the square buckets that shapes are looked up in
BUCKET_MICRONS = 4.0

# The solver merges nodes closer than its node pitch, 10 um at most, so the
# ends of a via segment can lie up to half of that away from the via itself
REACH_MICRONS = 5.0

# A layer whose worst current stays below this is reported as not exercised
IDLE_MILLIAMPS = 1e-6

# Rows of each list that the report prints
LISTED = 20

SOURCES = ("wire", "pin", "macro pin", "cell pin")

# Orientation as x' = a x + b y, y' = c x + d y, mirrored about y before turning
ORIENTS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}


# ============================================================================
# LEF
# ============================================================================

class Via:
    def __init__(self, name):
        self.name = name
        self.bottom = None
        self.cut = None
        self.top = None
        self.cuts = None
        self.cut_area = None
        self.problem = None


class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.pin_problems = {}


class Library:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.limits = {}
        self.vias = {}
        self.macros = {}
        self.problems = []

    def level(self, layer):
        return self.layers.index(layer)

    def cuts_between(self, lower, upper):
        first, last = sorted((self.level(lower), self.level(upper)))
        return [name for name in self.layers[first + 1:last] if self.layer_type[name] == "CUT"]


def lef_tokens(path):
    with open(path) as lef_file:
        text = lef_file.read()
    tokens = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s"#;]+', text)
    return [token for token in tokens if not token.startswith("#")]


def after_semicolon(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def after_end(tokens, index, name):
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def numbers_to_semicolon(tokens, index):
    values = []
    while tokens[index] != ";":
        values.append(float(tokens[index]))
        index += 1
    return values, index + 1


def is_number(token):
    try:
        float(token)
    except ValueError:
        return False
    return True


def read_dc_limit(tokens, index, layer, library):
    # DCCURRENTDENSITY AVERAGE {value | WIDTH ... ; TABLEENTRIES ... ;} [;]
    kind = tokens[index + 1].upper()
    index += 2
    if kind != "AVERAGE":
        library.problems.append(f"{layer}: DCCURRENTDENSITY {kind} not understood")
        return after_semicolon(tokens, index)
    if is_number(tokens[index]):
        library.limits[layer] = ("value", float(tokens[index]))
        return after_semicolon(tokens, index)
    axis = tokens[index].upper()
    keys, index = numbers_to_semicolon(tokens, index + 1)
    if tokens[index].upper() != "TABLEENTRIES":
        library.problems.append(f"{layer}: DCCURRENTDENSITY {axis} table without TABLEENTRIES")
        return index
    values, index = numbers_to_semicolon(tokens, index + 1)
    if tokens[index] == ";":
        index += 1
    if axis not in ("WIDTH", "CUTAREA") or len(keys) != len(values) or not keys \
            or any(later <= earlier for earlier, later in zip(keys, keys[1:])):
        library.problems.append(f"{layer}: DCCURRENTDENSITY {axis} table not understood")
        return index
    library.limits[layer] = (axis.lower(), np.array(keys), np.array(values))
    return index


def read_layer(tokens, index, library):
    name = tokens[index + 1]
    index += 2
    if name not in library.layer_type:
        library.layers.append(name)
        library.layer_type[name] = None
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        keyword = tokens[index].upper()
        if keyword == "TYPE":
            library.layer_type[name] = tokens[index + 1].upper()
            index = after_semicolon(tokens, index)
        elif keyword == "DCCURRENTDENSITY":
            index = read_dc_limit(tokens, index, name, library)
        else:
            index = after_semicolon(tokens, index)
    return index + 2


def via_from_rule(via, library, layers, cut_size, rows, columns):
    via.bottom, via.cut, via.top = layers
    via.cuts = rows * columns
    via.cut_area = cut_size[0] * cut_size[1]
    if library.layer_type.get(via.cut) != "CUT":
        via.problem = f"via {via.name}: {via.cut} is not a cut layer"


def via_from_shapes(via, library, shapes):
    cuts = [shape for shape in shapes if library.layer_type.get(shape[0]) == "CUT"]
    metals = sorted({shape[0] for shape in shapes if library.layer_type.get(shape[0]) == "ROUTING"},
                    key=library.level)
    cut_layers = {shape[0] for shape in cuts}
    if len(cut_layers) != 1 or len(metals) != 2:
        via.problem = f"via {via.name}: layers not understood"
        return
    via.bottom, via.top = metals
    via.cut = cut_layers.pop()
    via.cuts = len(cuts)
    via.cut_area = min((box[2] - box[0]) * (box[3] - box[1]) for _, *box in cuts)


def read_lef_via(tokens, index, library):
    via = Via(tokens[index + 1])
    index = after_via_options(tokens, index + 2)
    shapes = []
    layer = None
    rule = {}
    while not (tokens[index].upper() == "END" and tokens[index + 1] == via.name):
        keyword = tokens[index].upper()
        fields = []
        end = index + 1
        while tokens[end] != ";":
            fields.append(tokens[end])
            end += 1
        if keyword == "LAYER":
            layer = fields[0]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(field) for field in fields if is_number(field)]
            if fields and fields[0].upper() == "MASK":
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "ROWCOL", "PATTERN"):
            rule[keyword] = fields
        index = end + 1
    if "PATTERN" in rule:
        via.problem = f"via {via.name}: cut PATTERN not supported"
    elif "VIARULE" in rule:
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        via_from_rule(via, library, rule["LAYERS"], [float(value) for value in rule["CUTSIZE"]], rows, columns)
    else:
        via_from_shapes(via, library, shapes)
    library.vias[via.name] = via
    return index + 2


def after_via_options(tokens, index):
    # VIA name [DEFAULT | GENERATED] has no semicolon of its own
    while tokens[index].upper() in ("DEFAULT", "GENERATED", "TOPOFSTACKONLY"):
        index += 1
    return index


def read_port(tokens, index, shapes, problems):
    layer = None
    while tokens[index].upper() != "END":
        keyword = tokens[index].upper()
        fields = []
        end = index + 1
        while tokens[end] != ";":
            fields.append(tokens[end])
            end += 1
        if keyword == "LAYER":
            layer = fields[0]
        elif keyword == "RECT":
            if fields[0].upper() == "MASK":
                fields = fields[2:]
            if fields[0].upper() == "ITERATE":
                problems.append("RECT ITERATE")
            else:
                x0, y0, x1, y1 = (float(field) for field in fields[:4])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("POLYGON", "VIA"):
            problems.append(keyword)
        index = end + 1
    return index + 1


def read_macro(tokens, index, library):
    macro = Macro(tokens[index + 1])
    index += 2
    while not (tokens[index].upper() == "END" and tokens[index + 1] == macro.name):
        keyword = tokens[index].upper()
        if keyword == "CLASS":
            macro.block = tokens[index + 1].upper() in ("BLOCK", "RING", "PAD", "COVER")
            index = after_semicolon(tokens, index)
        elif keyword == "SIZE":
            macro.size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = after_semicolon(tokens, index)
        elif keyword == "ORIGIN":
            macro.origin = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = after_semicolon(tokens, index)
        elif keyword == "PIN":
            pin = tokens[index + 1]
            shapes = []
            problems = []
            index += 2
            while not (tokens[index].upper() == "END" and tokens[index + 1] == pin):
                if tokens[index].upper() == "PORT":
                    index = read_port(tokens, index + 1, shapes, problems)
                else:
                    index = after_semicolon(tokens, index)
            macro.pins[pin] = shapes
            if problems:
                macro.pin_problems[pin] = sorted(set(problems))
            index += 2
        elif keyword in ("OBS", "DENSITY"):
            while tokens[index].upper() != "END":
                index += 1
            index += 1
        else:
            index = after_semicolon(tokens, index)
    library.macros[macro.name] = macro
    return index + 2


BLOCKS_TO_SKIP = ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY")
SECTIONS_TO_SKIP = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE")


def read_lef(path, library):
    tokens = lef_tokens(path) + ["END", "LIBRARY"]
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword == "LAYER":
            index = read_layer(tokens, index, library)
        elif keyword == "VIA":
            index = read_lef_via(tokens, index, library)
        elif keyword == "MACRO":
            index = read_macro(tokens, index, library)
        elif keyword in BLOCKS_TO_SKIP:
            index = after_end(tokens, index + 2, tokens[index + 1])
        elif keyword in SECTIONS_TO_SKIP:
            index = after_end(tokens, index + 1, tokens[index])
        elif keyword == "BEGINEXT":
            while tokens[index].upper() != "ENDEXT":
                index += 1
            index += 1
        elif keyword == "END" and tokens[index + 1].upper() == "LIBRARY":
            break
        else:
            index = after_semicolon(tokens, index)


# ============================================================================
# DEF
# ============================================================================

class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.vias = {}
        self.components = []
        self.pins = []
        self.nets = {}
        self.problems = []


class SpecialNet:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.shapes = []
        self.vias = []
        self.problems = []


def def_statements(lines):
    statement = []
    for line in lines:
        for token in line.replace(";", " ; ").split():
            if token == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(token)


def read_def_via(tokens, design, library):
    via = Via(tokens[1])
    fields = {}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1].upper()
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        values = tokens[index + 2:end]
        if keyword in ("RECT", "POLYGON"):
            layer = values[0]
            numbers = [float(value) for value in values[1:] if value not in ("(", ")") and is_number(value)]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "MASK":
            pass
        else:
            fields[keyword] = values
        index = end
    dbu = design.dbu
    if "PATTERN" in fields:
        via.problem = f"via {via.name}: cut PATTERN not supported"
    elif "VIARULE" in fields:
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        via_from_rule(via, library, fields["LAYERS"], [float(value) / dbu for value in fields["CUTSIZE"]],
                      rows, columns)
    else:
        via_from_shapes(via, library, [(layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
                                       for layer, x0, y0, x1, y1 in shapes])
    design.vias[via.name] = via


def read_component(tokens, design, masters):
    if len(tokens) < 3 or tokens[2] not in masters:
        return
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            design.components.append((tokens[1], tokens[2], int(tokens[index + 2]), int(tokens[index + 3]),
                                      tokens[index + 5]))
            return


def read_pin(tokens, design):
    net = None
    ports = [[[], None]]
    problems = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1].upper()
        if keyword == "NET":
            net = tokens[index + 2]
            index += 3
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] != "(":
                index += 1
            x0, y0 = int(tokens[index + 1]), int(tokens[index + 2])
            x1, y1 = int(tokens[index + 5]), int(tokens[index + 6])
            ports[-1][0].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        elif keyword in ("POLYGON", "VIA"):
            problems.append(keyword)
            index += 2
        else:
            index += 2
    for shapes, placement in ports:
        if not shapes:
            continue
        if placement is None:
            problems.append("no placement")
            continue
        x, y, orient = placement
        a, b, c, d = ORIENTS[orient]
        for layer, x0, y0, x1, y1 in shapes:
            corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x0, y0), (x1, y1))]
            design.pins.append((net, tokens[1], layer, min(p[0] for p in corners), min(p[1] for p in corners),
                                max(p[0] for p in corners), max(p[1] for p in corners)))
    for problem in problems:
        design.problems.append((net, f"pin {tokens[1]}: {problem} not supported"))


def read_special_net(tokens, design, library):
    net = SpecialNet(tokens[1])
    design.nets[net.name] = net
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        net.connections.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    count = len(tokens)
    while index < count:
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1].upper()
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = read_wiring(tokens, index, net, design, library)
        elif keyword == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1].upper() == "MASK":
                index += 3
            x0, y0 = int(tokens[index + 1]), int(tokens[index + 2])
            x1, y1 = int(tokens[index + 5]), int(tokens[index + 6])
            net.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 8
        elif keyword == "VIA":
            name = tokens[index]
            index += 1
            while index < count and (tokens[index] != "+" or tokens[index + 1].upper() == "MASK"):
                if tokens[index] == "+":
                    index += 3
                elif tokens[index] == "(":
                    net.vias.append((name, int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 4
                else:
                    if tokens[index].upper() in ORIENTS and tokens[index].upper() != "N":
                        net.problems.append(f"via {name} turned {tokens[index]} not supported")
                    index += 1
        elif keyword == "POLYGON":
            net.problems.append(f"POLYGON on {tokens[index]} not supported")


def read_wiring(tokens, index, net, design, library):
    count = len(tokens)
    layer = None
    width = 0
    previous = None
    while index < count:
        token = tokens[index]
        if token == "+":
            option = tokens[index + 1].upper()
            if option == "SHAPE" or option == "MASK":
                index += 3
                continue
            if option == "STYLE":
                net.problems.append(f"STYLE {tokens[index + 2]} on {layer} not supported")
                index += 3
                continue
            return index
        if token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            previous = None
            index += 2
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if previous is not None:
                add_path_box(net, layer, width, previous, (x, y, extension))
            previous = (x, y, extension)
            index = end + 1
            continue
        name = token
        index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if index < count and tokens[index] == "DO":
            columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            index += 7
        via = design.vias.get(name) or library.vias.get(name)
        if previous is None:
            net.problems.append(f"via {name} without a point")
            continue
        for column in range(columns):
            for row in range(rows):
                net.vias.append((name, previous[0] + column * step_x, previous[1] + row * step_y))
        if via is not None and via.bottom is not None:
            layer = via.top if layer == via.bottom else via.bottom
    return index


def add_path_box(net, layer, width, start, end):
    (x0, y0, _), (x1, y1, _) = start, end
    half = width // 2
    if (x0, y0) == (x1, y1) or width == 0:
        return
    if x0 != x1 and y0 != y1:
        net.problems.append(f"diagonal wire on {layer} at ({x0} {y0}) not supported")
        return
    if x0 == x1:
        low, high = (start, end) if y0 < y1 else (end, start)
        bottom = low[1] - (low[2] or 0)
        top = high[1] + (high[2] or 0)
        net.shapes.append((layer, x0 - half, bottom, x0 + half, top))
    else:
        low, high = (start, end) if x0 < x1 else (end, start)
        left = low[0] - (low[2] or 0)
        right = high[0] + (high[2] or 0)
        net.shapes.append((layer, left, y0 - half, right, y0 + half))


def read_def(path, library, masters):
    design = Design()
    wanted = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
    section = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if section is None:
                if keyword == "UNITS":
                    design.dbu = float(line.split()[3])
                elif keyword in wanted:
                    section = keyword
                    lines = []
                elif keyword == "END" and line.split()[1] == "DESIGN":
                    break
                continue
            if keyword == "END" and line.split()[1] == section:
                for tokens in def_statements(lines):
                    if tokens[0] != "-":
                        continue
                    if section == "VIAS":
                        read_def_via(tokens, design, library)
                    elif section == "COMPONENTS":
                        read_component(tokens, design, masters)
                    elif section == "PINS":
                        read_pin(tokens, design)
                    else:
                        read_special_net(tokens, design, library)
                wanted.discard(section)
                section = None
                if not wanted:
                    break
                continue
            if section == "COMPONENTS" and keyword == "-":
                fields = line.split()
                if len(fields) > 2 and fields[2] not in masters:
                    continue
            lines.append(line)
    return design


# ============================================================================
# Shapes of a net
# ============================================================================

def net_shapes(net, design, library):
    dbu = design.dbu
    shapes = {}

    def add(layer, boxes, source):
        shapes.setdefault(layer, []).append((np.asarray(boxes, dtype=np.int64).reshape(-1, 4),
                                             np.full(len(boxes), source, dtype=np.int8)))

    # Special wiring
    by_layer = {}
    for layer, *box in net.shapes:
        by_layer.setdefault(layer, []).append(box)
    for layer, boxes in by_layer.items():
        add(layer, boxes, 0)

    # The design's own pins
    by_layer = {}
    for pin_net, _, layer, *box in design.pins:
        if pin_net == net.name:
            by_layer.setdefault(layer, []).append(box)
    for layer, boxes in by_layer.items():
        add(layer, boxes, 1)

    # Instance pins on the net, by global pin name or by instance
    global_pins = {pin for instance, pin in net.connections if instance == "*"}
    named_pins = {}
    for instance, pin in net.connections:
        if instance not in ("*", "PIN"):
            named_pins.setdefault(instance, set()).add(pin)
    groups = {}
    for name, master, x, y, orient in design.components:
        groups.setdefault((master, orient), []).append((name, x, y))
    problems = []
    for (master_name, orient), members in groups.items():
        macro = library.macros[master_name]
        pins = set(pin for pin in macro.pins if pin in global_pins)
        extra = {pin for name, _, _ in members for pin in named_pins.get(name, ()) if pin in macro.pins}
        for pin in sorted(pins | extra):
            if pin in macro.pin_problems:
                problems.append(f"{master_name} pin {pin}: {', '.join(macro.pin_problems[pin])} not supported")
            boxes = macro.pins[pin]
            if not boxes:
                continue
            if pin in pins:
                placed = members
            else:
                placed = [member for member in members if pin in named_pins.get(member[0], ())]
            place_pin(shapes, macro, orient, placed, boxes, dbu, 2 if macro.block else 3)
    return shapes, problems


def place_pin(shapes, macro, orient, members, boxes, dbu, source):
    a, b, c, d = ORIENTS[orient]
    width, height = macro.size
    outline = np.array([[0, 0], [width, 0], [0, height], [width, height]])
    turned = np.stack([a * outline[:, 0] + b * outline[:, 1], c * outline[:, 0] + d * outline[:, 1]], axis=1)
    shift = -turned.min(axis=0)
    places = np.array([(x, y) for _, x, y in members], dtype=np.int64)
    by_layer = {}
    for layer, x0, y0, x1, y1 in boxes:
        x0, x1 = x0 + macro.origin[0], x1 + macro.origin[0]
        y0, y1 = y0 + macro.origin[1], y1 + macro.origin[1]
        corners = np.array([[x0, y0], [x1, y1]])
        moved = np.stack([a * corners[:, 0] + b * corners[:, 1], c * corners[:, 0] + d * corners[:, 1]], axis=1)
        moved = np.rint((moved + shift) * dbu).astype(np.int64)
        low, high = moved.min(axis=0), moved.max(axis=0)
        by_layer.setdefault(layer, []).append(np.concatenate([places + low, places + high], axis=1))
    for layer, parts in by_layer.items():
        boxes_array = np.concatenate(parts)
        shapes.setdefault(layer, []).append((boxes_array, np.full(len(boxes_array), source, dtype=np.int8)))


def net_vias(net, design, library):
    problems = []
    by_cut = {}
    for name, x, y in net.vias:
        via = design.vias.get(name) or library.vias.get(name)
        if via is None:
            problems.append(f"via {name} not defined")
            continue
        if via.problem or via.cuts is None:
            problems.append(via.problem or f"via {name}: cut count not known")
            continue
        by_cut.setdefault(via.cut, []).append((x, y, via.cuts, via.cut_area))
    vias = {}
    for cut, rows in by_cut.items():
        table = np.array(rows, dtype=np.float64)
        vias[cut] = {
            "origin": table[:, 0:2].astype(np.int64),
            "cuts": table[:, 2].astype(np.int64),
            "area": table[:, 3],
        }
    return vias, sorted(set(problems))


# ============================================================================
# Lookup
# ============================================================================

def bucket_pairs(boxes, points, bucket):
    if len(boxes) == 0 or len(points) == 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)

    # Buckets that each box covers
    low = boxes[:, 0:2] // bucket
    high = boxes[:, 2:4] // bucket
    spans = high - low + 1
    counts = spans[:, 0] * spans[:, 1]
    owner = np.repeat(np.arange(len(boxes)), counts)
    offsets = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = low[owner, 0] + offsets % spans[owner, 0]
    row = low[owner, 1] + offsets // spans[owner, 0]
    keys = (column + (1 << 24)) * (1 << 26) + (row + (1 << 24))
    order = np.argsort(keys, kind="stable")
    keys = keys[order]
    owner = owner[order]

    # Boxes in the bucket of each point
    cells = points // bucket
    point_keys = (cells[:, 0] + (1 << 24)) * (1 << 26) + (cells[:, 1] + (1 << 24))
    start = np.searchsorted(keys, point_keys, "left")
    found = np.searchsorted(keys, point_keys, "right") - start
    point_index = np.repeat(np.arange(len(points)), found)
    slots = np.repeat(start, found) + np.arange(found.sum()) - np.repeat(np.cumsum(found) - found, found)
    return point_index, owner[slots]


def inside(boxes, x, y):
    return (boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3])


def across(boxes, ends):
    # Height for a horizontal run, width for a vertical one, else the smaller
    width_x = boxes[:, 2] - boxes[:, 0]
    width_y = boxes[:, 3] - boxes[:, 1]
    horizontal = ends[:, 1] == ends[:, 3]
    vertical = ends[:, 0] == ends[:, 2]
    return np.where(horizontal & ~vertical, width_y,
                    np.where(vertical & ~horizontal, width_x, np.minimum(width_x, width_y)))


def holding(boxes, points, bucket):
    seg, box = bucket_pairs(boxes, points, bucket)
    keep = inside(boxes[box], points[seg, 0], points[seg, 1])
    return seg[keep], box[keep]


def widest(count, seg, box, width):
    best = np.full(count, -1, dtype=np.int64)
    best_width = np.zeros(count, dtype=np.int64)
    if len(seg):
        order = np.lexsort((-width, seg))
        seg, box, width = seg[order], box[order], width[order]
        first = np.unique(seg, return_index=True)[1]
        best[seg[first]] = box[first]
        best_width[seg[first]] = width[first]
    return best, best_width


def match_wires(segments, boxes, bucket):
    count = len(segments)
    if len(boxes) == 0 or count == 0:
        return np.full(count, -1, dtype=np.int64), np.zeros(count, dtype=np.int64), np.zeros(count, dtype=bool)

    # Widest single shape holding both ends
    seg, box = holding(boxes, segments[:, 0:2], bucket)
    keep = inside(boxes[box], segments[seg, 2], segments[seg, 3])
    seg, box = seg[keep], box[keep]
    best, width = widest(count, seg, box, across(boxes[box], segments[seg]))

    # The solver slices merged metal, so a segment can run from one shape
    # into an overlapping one. The pair is joined either directly or through
    # a third shape over their overlap (a rail under two cell pins), and the
    # segment is held to the narrowest of the two shapes and that joint.
    rest = np.flatnonzero(best < 0)
    joined = np.zeros(count, dtype=bool)
    if len(rest) == 0:
        return best, width, joined
    part = segments[rest]
    first_seg, first_box = holding(boxes, part[:, 0:2], bucket)
    second_seg, second_box = holding(boxes, part[:, 2:4], bucket)
    order = np.argsort(second_seg, kind="stable")
    second_seg, second_box = second_seg[order], second_box[order]
    second_start = np.searchsorted(second_seg, np.arange(len(rest)), "left")
    second_count = np.searchsorted(second_seg, np.arange(len(rest)), "right") - second_start
    repeat = second_count[first_seg]
    pick = np.repeat(np.arange(len(first_seg)), repeat)
    offset = np.arange(repeat.sum()) - np.repeat(np.cumsum(repeat) - repeat, repeat)
    seg = first_seg[pick]
    one = first_box[pick]
    two = second_box[second_start[seg] + offset]
    overlap = intersection(boxes[one], boxes[two])
    keep = (overlap[:, 0] <= overlap[:, 2]) & (overlap[:, 1] <= overlap[:, 3])
    seg, one, two, overlap = seg[keep], one[keep], two[keep], overlap[keep]

    pair, link = holding(boxes, (overlap[:, 0:2] + overlap[:, 2:4]) // 2, bucket)
    ends = part[seg[pair]]
    joint = np.minimum(edge_across(intersection(boxes[one[pair]], boxes[link]), ends),
                       edge_across(intersection(boxes[two[pair]], boxes[link]), ends))
    _, joint = widest(len(seg), pair, link, joint)
    ends = part[seg]
    pair_width = np.minimum(np.minimum(across(boxes[one], ends), across(boxes[two], ends)), joint)
    pair_best, pair_width = widest(len(rest), seg, one, pair_width)
    found = pair_best >= 0
    best[rest[found]] = pair_best[found]
    width[rest[found]] = pair_width[found]
    joined[rest[found]] = True
    return best, width, joined


def intersection(first, second):
    return np.concatenate([np.maximum(first[:, 0:2], second[:, 0:2]),
                           np.minimum(first[:, 2:4], second[:, 2:4])], axis=1)


def edge_across(boxes, ends):
    # Where two shapes only abut, the shared edge is the width
    width = across(boxes, ends)
    return np.where(width > 0, width, np.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]))


def match_vias(segments, vias, reach):
    count = len(segments)
    best = np.full(count, -1, dtype=np.int64)
    if vias is None or count == 0:
        return best
    origin = vias["origin"]
    boxes = np.concatenate([origin - reach, origin + reach], axis=1)
    seg, via = holding(boxes, segments[:, 0:2], 2 * reach)
    keep = inside(boxes[via], segments[seg, 2], segments[seg, 3])
    seg, via = seg[keep], via[keep]
    exact = (origin[via] == segments[seg, 0:2]).all(axis=1).astype(np.int64) \
        + (origin[via] == segments[seg, 2:4]).all(axis=1)
    distance = np.maximum(np.abs(origin[via] - segments[seg, 0:2]).max(axis=1),
                          np.abs(origin[via] - segments[seg, 2:4]).max(axis=1))

    # A via under a node of the segment wins. Of several that are only near,
    # the one with the fewest cuts is taken, so that a wrong pick errs safe.
    order = np.lexsort((distance, vias["cuts"][via], -exact, seg))
    seg, via = seg[order], via[order]
    first = np.unique(seg, return_index=True)[1]
    best[seg[first]] = via[first]
    return best


# ============================================================================
# Limits
# ============================================================================

def lookup(limit, key):
    # Between table entries the limit is interpolated linearly, and beyond
    # the first or last entry that entry holds.
    if limit[0] == "value":
        return np.full(len(key), limit[1])
    return np.interp(key, limit[1], limit[2])


def describe(limit, unit):
    if limit is None:
        return "none"
    if limit[0] == "value":
        return f"{limit[1]:g} {unit}"
    return f"{limit[0]} table"


# ============================================================================
# Currents
# ============================================================================

def read_currents(path, library, dbu):
    with open(path) as current_file:
        header = current_file.readline()
        text = current_file.read()
    if not header.startswith("Node0 Layer"):
        raise SystemExit(f"{path}: not a current file (header {header.strip()!r})")
    rows = [line.split(",") for line in text.split("\n") if line.strip()]
    good = [row for row in rows if len(row) == 7]
    bad = len(rows) - len(good)
    numeric = (1, 2, 4, 5, 6)

    def convert(table):
        columns = list(zip(*table)) if table else [()] * 7
        return columns, np.array([columns[index] for index in numeric], dtype=np.float64).reshape(5, -1)

    # A number that does not parse sends every row through the slow test
    try:
        columns, numbers = convert(good)
    except ValueError:
        kept = [row for row in good if all(is_number(row[index]) for index in numeric)]
        bad += len(good) - len(kept)
        columns, numbers = convert(kept)
    index_of = {name: index for index, name in enumerate(library.layers)}
    lower = np.array([index_of.get(name, -1) for name in columns[0]], dtype=np.int64)
    upper = np.array([index_of.get(name, -1) for name in columns[3]], dtype=np.int64)
    finite = np.isfinite(numbers).all(axis=0)
    bad += int((~finite).sum())
    lower, upper, numbers = lower[finite], upper[finite], numbers[:, finite]
    ends = np.rint(numbers[0:4].T * dbu).astype(np.int64)
    current = np.abs(numbers[4]) * 1e3
    return lower, upper, ends, current, bad


# ============================================================================
# Check
# ============================================================================

class Layer:
    def __init__(self, name):
        self.name = name
        self.segments = 0
        self.unmatched = 0
        self.over = 0
        self.worst_current = 0.0
        self.worst_ratio = -1.0
        self.worst_where = ""
        self.sources = [0] * len(SOURCES)
        self.joined = 0
        self.unrated = 0


def where(net, x, y, dbu):
    return f"{net} ({x / dbu:.3f}, {y / dbu:.3f})"


def check_net(net_name, path, design, library, feed, layers, straps, violations, unmatched_list, problems):
    net = design.nets.get(net_name)
    if net is None:
        problems.append(f"{path}: no special net {net_name} in the DEF")
        return 0
    dbu = design.dbu
    bucket = int(round(BUCKET_MICRONS * dbu))
    lower, upper, ends, current, bad = read_currents(path, library, dbu)
    if bad:
        problems.append(f"{path}: {bad} rows not read")
    if len(current) == 0:
        problems.append(f"{path}: no segments")
    unknown = (lower < 0) | (upper < 0)
    if unknown.any():
        problems.append(f"{path}: {int(unknown.sum())} rows on layers that the tech LEF lacks")

    shapes, shape_problems = net_shapes(net, design, library)
    vias, via_problems = net_vias(net, design, library)
    pin_problems = [text for pin_net, text in design.problems if pin_net == net_name]
    problems.extend(f"{net_name}: {text}" for text in net.problems + pin_problems + shape_problems + via_problems)

    def tally(name, ratio, amps, allowed, matched, source, x, y, rated=True, suffix=""):
        layer = layers.setdefault(name, Layer(name))
        layer.unmatched += int((~matched).sum())
        if source is not None:
            for code in range(len(SOURCES)):
                layer.sources[code] += int((source[matched] == code).sum())
        missing = np.flatnonzero(~matched)
        for pick in missing[np.argsort(-amps[missing], kind="stable")][:LISTED]:
            unmatched_list.append((float(amps[pick]), name, where(net_name, x[pick], y[pick], dbu)))
        if not rated:
            layer.unrated += len(ratio)
            return
        layer.segments += len(ratio)
        over = matched & (ratio > 1.0)
        layer.over += int(over.sum())
        if matched.any():
            layer.worst_current = max(layer.worst_current, float(amps[matched].max()))
            pick = np.flatnonzero(matched)[np.argmax(ratio[matched])]
            if ratio[pick] > layer.worst_ratio:
                layer.worst_ratio = float(ratio[pick])
                layer.worst_where = where(net_name, x[pick], y[pick], dbu) + suffix
        for pick in np.flatnonzero(over):
            violations.append((float(ratio[pick]), name, float(amps[pick]), float(allowed[pick]),
                               where(net_name, x[pick], y[pick], dbu) + suffix))

    # Wires
    same = (lower == upper) & ~unknown
    for level in np.unique(lower[same]):
        name = library.layers[level]
        rows = np.flatnonzero(same & (lower == level))
        if library.layer_type[name] != "ROUTING":
            problems.append(f"{net_name}: {len(rows)} wire rows on {name}, which is not a routing layer")
            continue
        if name in shapes:
            boxes = np.concatenate([part[0] for part in shapes[name]])
            source = np.concatenate([part[1] for part in shapes[name]])
        else:
            boxes = np.zeros((0, 4), dtype=np.int64)
            source = np.zeros(0, dtype=np.int8)
        best, width, joined = match_wires(ends[rows], boxes, bucket)
        matched = best >= 0
        limit = library.limits.get(name)
        widths = width / dbu
        if limit is None:
            problems.append(f"{name}: no DCCURRENTDENSITY in the tech LEF")
            allowed = np.zeros(len(rows))
        else:
            allowed = lookup(limit, widths) * widths
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(allowed > 0, current[rows] / np.where(allowed > 0, allowed, 1), np.inf)
        ratio[~matched] = 0.0
        middle = (ends[rows, 0:2] + ends[rows, 2:4]) // 2
        matched_source = np.full(len(rows), -1, dtype=np.int64)
        matched_source[matched] = source[best[matched]]
        tally(name, ratio, current[rows], allowed, matched, matched_source, middle[:, 0], middle[:, 1],
              rated=name != feed.layer)
        layers[name].joined += int(joined.sum())

    # Vias, checked on every cut layer that they cross
    stacked = (lower != upper) & ~unknown
    pairs = {}
    for row in np.flatnonzero(stacked):
        pairs.setdefault((lower[row], upper[row]), []).append(row)
    by_cut = {}
    for (first, second), rows in pairs.items():
        names = (library.layers[first], library.layers[second])
        if any(library.layer_type[name] != "ROUTING" for name in names):
            problems.append(f"{net_name}: {len(rows)} via rows between {names[0]} and {names[1]} not understood")
            continue
        cuts = library.cuts_between(*names)
        if not cuts:
            problems.append(f"{net_name}: no cut layer between {names[0]} and {names[1]}")
            continue
        for cut in cuts:
            by_cut.setdefault(cut, []).append(np.asarray(rows))
    for cut, parts in by_cut.items():
        rows = np.concatenate(parts)
        best = match_vias(ends[rows], vias.get(cut), int(round(REACH_MICRONS * dbu)))
        matched = best >= 0
        limit = library.limits.get(cut)
        cut_count = np.where(matched, vias[cut]["cuts"][best] if cut in vias else 0, 0)
        area = np.where(matched, vias[cut]["area"][best] if cut in vias else 0.0, 0.0)
        if limit is None:
            problems.append(f"{cut}: no DCCURRENTDENSITY in the tech LEF")
            allowed = np.zeros(len(rows))
        else:
            allowed = lookup(limit, area) * cut_count
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(allowed > 0, current[rows] / np.where(allowed > 0, allowed, 1), np.inf)
        ratio[~matched] = 0.0
        if cut in vias:
            place = np.where(matched[:, None], vias[cut]["origin"][best], ends[rows, 0:2])
        else:
            place = ends[rows, 0:2]
        tally(cut, ratio, current[rows], allowed, matched, np.zeros(len(rows), dtype=np.int64),
              place[:, 0], place[:, 1])

    # Supply straps fed at the chip's crossings
    if feed.layer not in library.layer_type or library.layer_type[feed.layer] != "ROUTING":
        problems.append(f"strap layer {feed.layer} is not a routing layer of the tech LEF")
        return len(current)
    level = library.level(feed.layer)
    cuts = [name for name in library.layers[:level] if library.layer_type[name] == "CUT"]
    touching = ~unknown & (lower != upper) & ((lower == level) | (upper == level))
    other = np.where(lower == level, upper, lower)
    rows = np.flatnonzero(touching & (other < level))
    node = np.where((lower[rows] == level)[:, None], ends[rows, 0:2], ends[rows, 2:4])
    best = match_vias(ends[rows], vias.get(cuts[-1]) if cuts else None, int(round(REACH_MICRONS * dbu)))
    places = node.copy()
    if cuts and cuts[-1] in vias:
        places[best >= 0] = vias[cuts[-1]]["origin"][best[best >= 0]]
    boxes = np.concatenate([part[0] for part in shapes[feed.layer]]) if feed.layer in shapes \
        else np.zeros((0, 4), dtype=np.int64)
    found, strap_problems = find_straps(boxes)
    problems.extend(f"{net_name}: {text}" for text in strap_problems)
    if not found:
        problems.append(f"{net_name}: no {feed.layer} strap in the DEF")
        return len(current)
    if len(rows) == 0:
        problems.append(f"{path}: no via currents into {feed.layer}")
    summary = strap_model(net_name, found, places, current[rows], feed, library, dbu, tally, problems)
    straps.append(summary)
    return len(current)


def find_straps(boxes):
    # Upright shapes that overlap are one strap, held to its narrowest shape
    problems = []
    upright = (boxes[:, 3] - boxes[:, 1]) > (boxes[:, 2] - boxes[:, 0])
    if (~upright).any():
        problems.append(f"{int((~upright).sum())} strap layer shapes that do not run upright")
    straps = []
    for x0, y0, x1, y1 in sorted(map(tuple, boxes[upright].tolist())):
        for strap in straps:
            if x0 <= strap[2] and strap[0] <= x1 and y0 <= strap[3] and strap[1] <= y1:
                strap[0:4] = min(strap[0], x0), min(strap[1], y0), max(strap[2], x1), max(strap[3], y1)
                strap[4] = min(strap[4], x1 - x0)
                break
        else:
            straps.append([x0, y0, x1, y1, x1 - x0])
    return [tuple(strap) for strap in straps], problems


def strap_currents(loads_y, loads_ma, feeds):
    # A load splits between its two neighbouring feeds in inverse proportion
    # to distance. Past the outermost feed it is drawn from that feed alone,
    # and a load right on a feed puts no current into the line.
    points = np.union1d(loads_y, feeds)
    middle = (points[:-1] + points[1:]) / 2
    index = np.searchsorted(feeds, loads_y)
    below = np.where(index > 0, feeds[np.maximum(index - 1, 0)], -np.inf)
    above = np.where(index < len(feeds), feeds[np.minimum(index, len(feeds) - 1)], np.inf)
    on_feed = above == loads_y
    span = above - below
    with np.errstate(invalid="ignore"):
        upward = np.where(np.isinf(below), 1.0, np.where(np.isinf(above), 0.0, (loads_y - below) / span))
    amps = np.where(on_feed, 0.0, loads_ma)
    from_below = (middle[:, None] > below[None, :]) & (middle[:, None] < loads_y[None, :])
    from_above = (middle[:, None] > loads_y[None, :]) & (middle[:, None] < above[None, :])
    flow = from_below @ (amps * (1.0 - upward)) - from_above @ (amps * upward)
    return middle, np.abs(flow)


def strap_model(net_name, straps, places, loads, feed, library, dbu, tally, problems):
    reach = REACH_MICRONS * dbu
    bounds = np.array([strap[0:4] for strap in straps], dtype=np.float64)
    on = (bounds[None, :, 0] <= places[:, None, 0]) & (places[:, None, 0] <= bounds[None, :, 2]) \
        & (bounds[None, :, 1] - reach <= places[:, None, 1]) & (places[:, None, 1] <= bounds[None, :, 3] + reach)
    owner = np.where(on.any(axis=1), np.argmax(on, axis=1), -1)
    if (owner < 0).any():
        problems.append(f"{net_name}: {int((owner < 0).sum())} {feed.layer} via currents on no strap")
    limit = library.limits.get(feed.layer)
    if limit is None:
        problems.append(f"{feed.layer}: no DCCURRENTDENSITY in the tech LEF")

    # Via currents by strap, summed where rows share a via
    drawn = []
    for number in range(len(straps)):
        mine = owner == number
        loads_y, index = np.unique(places[mine, 1] / dbu, return_inverse=True)
        drawn.append((loads_y, np.bincount(index, weights=loads[mine], minlength=len(loads_y))))

    summary = {"net": net_name, "straps": len(straps), "vias": sum(len(loads_y) for loads_y, _ in drawn),
               "load": float(loads[owner >= 0].sum()), "segments": 0, "ratio": -1.0, "current": 0.0,
               "where": ""}
    for step in range(feed.offsets):
        start = step * feed.pitch / feed.offsets
        suffix = f", crossings at {start:.2f} + k x {feed.pitch:g} um"
        results = []
        for (x0, y0, x1, y1, width), (loads_y, loads_ma) in zip(straps, drawn):
            first = start + np.ceil((y0 / dbu - start) / feed.pitch) * feed.pitch
            feeds = np.arange(first, y1 / dbu + 1e-9, feed.pitch)
            if len(feeds) == 0:
                problems.append(f"{net_name}: {feed.layer} strap at x = {(x0 + x1) / 2 / dbu:.3f} um is not crossed"
                                f" by straps at {start:.2f} + k x {feed.pitch:g} um")
                continue
            middle, amps = strap_currents(loads_y, loads_ma, feeds)
            microns = width / dbu
            allowed = lookup(limit, np.array([microns]))[0] * microns if limit is not None else 0.0
            results.append((np.full(len(middle), (x0 + x1) / 2), middle * dbu, amps, np.full(len(middle), allowed)))
        if not results:
            continue
        x, y, amps, allowed = (np.concatenate(column) for column in zip(*results))
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(allowed > 0, amps / np.where(allowed > 0, allowed, 1), np.inf)
        tally(feed.layer, ratio, amps, allowed, np.ones(len(ratio), dtype=bool), None, x, y, suffix=suffix)
        summary["segments"] += len(ratio)
        if len(ratio) and ratio.max() > summary["ratio"]:
            pick = int(np.argmax(ratio))
            summary.update(ratio=float(ratio[pick]), current=float(amps[pick]),
                           where=where(net_name, x[pick], y[pick], dbu) + suffix)
    return summary


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Electromigration check of the power grid")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for pins")
    parser.add_argument("--current", action="append", required=True,
                        help="current file of the IR analysis, named after its net (VDD.current.csv)")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--strap-layer", default="TopMetal1", help="layer of the supply straps that the chip feeds")
    parser.add_argument("--feed-pitch", type=float, required=True,
                        help="largest pitch in um of the chip's crossing straps of each net")
    parser.add_argument("--feed-offsets", type=int, default=8, help="crossing offsets tried across one pitch")
    args = parser.parse_args()
    if args.feed_pitch <= 0 or args.feed_offsets < 1:
        parser.error("--feed-pitch must be positive and --feed-offsets at least 1")
    feed = argparse.Namespace(layer=args.strap_layer, pitch=args.feed_pitch, offsets=args.feed_offsets)

    started = time.time()
    library = Library()
    read_lef(args.tech_lef, library)
    for path in args.lef:
        read_lef(path, library)
    design = read_def(args.def_file, library, set(library.macros))

    problems = list(library.problems)
    layers = {}
    straps = []
    violations = []
    unmatched = []
    inputs = []
    for path in args.current:
        net_name = os.path.basename(path).split(".")[0]
        total = check_net(net_name, path, design, library, feed, layers, straps, violations, unmatched, problems)
        inputs.append((net_name, path, total))
    problems = list(dict.fromkeys(problems))

    lines = ["Electromigration check of the power grid", ""]
    lines.append(f"  {'DEF':<10} {args.def_file}")
    lines.append(f"  {'tech LEF':<10} {args.tech_lef}")
    for path in args.lef:
        lines.append(f"  {'LEF':<10} {path}")
    for net_name, path, total in inputs:
        lines.append(f"  {'currents':<10} {path}  ({net_name}, {total} segments)")
    lines.append("")
    lines.append("Limits are the tech LEF DCCURRENTDENSITY AVERAGE values in mA per um of drawn width")
    lines.append("on a routing layer and in mA per cut on a cut layer, used without temperature derating.")
    lines.append("A wire segment is held to the widest shape that holds both of its ends, or across two")
    lines.append("overlapping shapes to the narrowest of them and their joint. A via segment is held to")
    lines.append("the via array at its nodes. A segment that matches nothing fails the check.")
    lines.append("")
    lines.append(f"The IR analysis feeds every {feed.layer} strap along its whole length, so its own {feed.layer}")
    lines.append("segments carry no current and are only matched to shapes. Each strap is rated instead as a")
    lines.append("uniform line that draws the currents of its vias from below and is fed where the chip's")
    lines.append(f"straps cross it, every {feed.pitch:g} um for each net, at {feed.offsets} offsets across one pitch.")
    lines.append("")

    # Layer table
    header = (f"{'Layer':<10} {'Limit':<14} {'Segments':>9} {'Unmatched':>9} {'Worst mA':>10} "
              f"{'Worst ratio':>11}  {'Over':>6}  Worst at")
    lines.append(header)
    lines.append("-" * len(header))
    idle = []
    for name in library.layers:
        if name not in layers:
            continue
        layer = layers[name]
        unit = "mA/um" if library.layer_type[name] == "ROUTING" else "mA/cut"
        ratio = f"{layer.worst_ratio:.4f}" if layer.worst_ratio >= 0 else "-"
        lines.append(f"{name:<10} {describe(library.limits.get(name), unit):<14} {layer.segments:>9} "
                     f"{layer.unmatched:>9} {layer.worst_current:>10.5f} {ratio:>11}  {layer.over:>6}  "
                     f"{layer.worst_where}")
        if layer.segments > layer.unmatched and layer.worst_current < IDLE_MILLIAMPS:
            idle.append(name)
    lines.append("")
    if feed.layer in layers:
        lines.append(f"{feed.layer} rows are the strap segments over all offsets. The IR analysis's "
                     f"{layers[feed.layer].unrated} {feed.layer}")
        lines.append("segments were matched to shapes and not rated.")
        lines.append("")
    for name in idle:
        lines.append(f"No segment on {name} carries more than {IDLE_MILLIAMPS * 1e6:g} nA, so {name} is not checked"
                     " in effect.")
    if idle:
        lines.append("")

    # Straps
    lines.append(f"{feed.layer} straps, fed every {feed.pitch:g} um for each net:")
    lines.append("")
    header = (f"{'Net':<6} {'Straps':>6} {'Vias':>6} {'Load mA':>9} {'Segments':>9} {'Worst mA':>10} "
              f"{'Worst ratio':>11}  Worst at")
    lines.append(header)
    lines.append("-" * len(header))
    for summary in straps:
        ratio = f"{summary['ratio']:.4f}" if summary["ratio"] >= 0 else "-"
        lines.append(f"{summary['net']:<6} {summary['straps']:>6} {summary['vias']:>6} {summary['load']:>9.3f} "
                     f"{summary['segments']:>9} {summary['current']:>10.5f} {ratio:>11}  {summary['where']}")
    lines.append("")
    if feed.layer in layers and layers[feed.layer].worst_ratio >= 0:
        layer = layers[feed.layer]
        lines.append(f"Worst {feed.layer} ratio {layer.worst_ratio:.4f} at {layer.worst_where}")
        lines.append("")

    # Matched shapes
    lines.append("Wire segments by the shape they were matched to:")
    lines.append("")
    header = f"{'Layer':<10} " + " ".join(f"{source:>10}" for source in SOURCES) + f" {'two shapes':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    for name in library.layers:
        if name in layers and library.layer_type[name] == "ROUTING":
            lines.append(f"{name:<10} " + " ".join(f"{count:>10}" for count in layers[name].sources)
                         + f" {layers[name].joined:>10}")
    lines.append("")

    # Lists
    if violations:
        violations.sort(key=lambda item: -item[0])
        lines.append(f"Segments over the limit ({len(violations)}, worst {min(LISTED, len(violations))} listed):")
        for ratio, name, amps, allowed, place in violations[:LISTED]:
            lines.append(f"  {name:<10} {amps:>10.5f} mA of {allowed:>9.5f} mA  ratio {ratio:8.3f}  {place}")
        lines.append("")
    if unmatched:
        unmatched.sort(key=lambda item: -item[0])
        lines.append("Unmatched segments usually come from a DEF other than the layout that the IR analysis")
        lines.append("read, or from a cell or macro whose LEF was not given.")
        lines.append(f"Unmatched segments (highest {min(LISTED, len(unmatched))} currents listed):")
        for amps, name, place in unmatched[:LISTED]:
            lines.append(f"  {name:<10} {amps:>10.5f} mA  {place}")
        lines.append("")
    if problems:
        lines.append(f"Input problems ({len(problems)}):")
        for text in problems:
            lines.append(f"  {text}")
        lines.append("")

    over = sum(layer.over for layer in layers.values())
    missing = sum(layer.unmatched for layer in layers.values())
    checked = sum(layer.segments for layer in layers.values())
    lines.append(f"{checked} segments checked, {over} over the limit, {missing} unmatched, "
                 f"{len(problems)} input problems, {time.time() - started:.0f} s")
    failed = over or missing or problems or not checked
    lines.append("EM CHECK FAILED" if failed else "EM CHECK PASSED")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
