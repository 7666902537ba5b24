#!/usr/bin/env python3
"""Holds the routed design to the manufacturability rules: clock trunks, padding and reserved met4 tracks."""

import argparse
import glob
import math
import os
import re
import sys

RESERVED_OFFSET_UM = 0.46
RESERVED_PITCH_UM = 3.68
RESERVED_LAYER = "met4"
TRUNK_LAYERS = ("met1", "met2")
SITE_UM = 0.46
CLOCK_PORTS = ("clk", "pclk")
TIE = "sky130_fd_sc_hd__conb_1"
EXAMPLES = 20

# pin access
# sky130hd pins are on li1, so a clock routed on met3 reaches every pin through a via stack with met1 and met2
# landings, and the router may set the stack up to about three met2 tracks off the pin shape; touching met1 and
# met2 pieces are judged together, and a group longer than a row height is routing, not access
PIN_ACCESS_REACH_UM = 1.5
PIN_ACCESS_LENGTH_UM = 3.0

BUFFER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufbuf|bufinv|inv|dlygate4sd\d|dlymetal6s\ds)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SEQUENTIAL = re.compile(r"__(df|dl[xrc]|sdf|edf|sedf|srdl|srsdf|sdlclkp)")
ADDED_BY_FILL = re.compile(r"__(fill|decap|fakediode)_")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


def read_lef(paths):
    """Layers (width, spacing), fixed vias and macros (class, size, origin, pins with their shapes, obstructions)."""
    layers = {}
    vias = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} not found")
        block = None
        name = None
        master = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "LAYER":
                        layers[name] = {}
                    elif key == "VIA":
                        vias[name] = []
                    elif key == "MACRO":
                        master = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
                        masters[name] = master
                elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = key, key
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = name = master = layer = None
                continue
            if block == "LAYER" and key == "TYPE":
                layers[name]["type"] = words[1]
            elif block == "LAYER" and key in ("WIDTH", "SPACING") and len(words) == 2:
                layers[name].setdefault(key.lower(), float(words[1]))
            elif block == "LAYER" and key == "WIDTH" and len(words) >= 3 and words[1] == "0":
                layers[name].setdefault("spacing", float(words[2]))
            elif block == "VIA" and key == "LAYER":
                layer = words[1]
            elif block == "VIA" and key == "RECT":
                vias[name].append((layer, rect_of(words[1:])))
            elif block == "MACRO":
                if key == "PIN" and pin is None:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    master["pins"][words[1]] = pin
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif key == "OBS":
                    pin = {"name": None, "shapes": master["obstructions"]}
                elif key == "END" and pin is not None and pin["name"] is None and len(words) == 1:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "LAYER":
                    layer = words[1]
                elif pin is not None and key in ("RECT", "POLYGON"):
                    pin["shapes"].append((layer, rect_of(words[1:])))
                elif pin is None and key == "CLASS":
                    master["class"] = " ".join(words[1:])
                elif pin is None and key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif pin is None and key == "ORIGIN":
                    master["origin"] = (float(words[1]), float(words[2]))
    return layers, vias, masters


def rect_of(words):
    """Bounding box of a RECT or POLYGON, MASK and ITERATE left out."""
    numbers = []
    skip = False
    for word in words:
        if skip:
            skip = False
        elif word == "MASK":
            skip = True
        else:
            try:
                numbers.append(float(word))
            except ValueError:
                pass
    xs = numbers[0::2]
    ys = numbers[1::2]
    if len(xs) < 2 or len(ys) < 2:
        raise InputError(f"bad shape {' '.join(words)}")
    return (min(xs), min(ys), max(xs), max(ys))


def place_rect(rect, x, y, width, height, orient):
    """A master-relative box placed with its bounding box's lower left corner at (x, y)."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "W":
        box = (height - y2, x1, height - y1, x2)
    elif orient == "E":
        box = (y1, width - x2, y2, width - x1)
    elif orient == "FW":
        box = (y1, x1, y2, x2)
    elif orient == "FE":
        box = (height - y2, width - x2, height - y1, width - x1)
    else:
        raise InputError(f"orientation {orient}")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def turn_rect(rect, orient):
    """A box about its own origin, turned as a DEF via or pin shape."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise InputError(f"orientation {orient}")
    points = [turns[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def statements(path, start=0):
    """DEF statements as token lists with the byte offset of their first line; END lines stand alone."""
    with open(path, "rb") as stream:
        stream.seek(start)
        offset = start
        tokens = []
        first = offset
        for raw in stream:
            line = raw.decode("ascii", "replace")
            here = offset
            offset += len(raw)
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                first = here
                if words[0] == "END":
                    yield words[:2], here
                    continue
            if ";" not in line:
                tokens.extend(words)
                continue
            for word in words:
                if word == ";":
                    yield tokens, first
                    tokens = []
                    first = here
                elif word.endswith(";") and not word.endswith("\\;"):
                    tokens.append(word[:-1])
                    yield tokens, first
                    tokens = []
                    first = here
                else:
                    tokens.append(word)
        if tokens:
            raise InputError(f"{path} ends inside a statement")


def def_via(tokens):
    """Layer shapes of a DEF via, generated or fixed, in DEF units about the via origin."""
    options = {}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                end = index + 3
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                shapes.append((layer, rect_of(tokens[index + 3:end])))
                index = end
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            options[key] = tokens[index + 2:end]
            index = end
        else:
            index += 1
    if "VIARULE" in options:
        cut_x, cut_y = (float(v) for v in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (float(v) for v in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(v) for v in options["ENCLOSURE"])
        rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (float(v) for v in options.get("ORIGIN", ["0", "0"]))
        offsets = [float(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                         (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, (origin_x + shift_x - half_x - grow_x, origin_y + shift_y - half_y - grow_y,
                                   origin_x + shift_x + half_x + grow_x, origin_y + shift_y + half_y + grow_y)))
        shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
    return shapes


def routing_shapes(tokens, start, special, widths, vias, cuts, defaults=None):
    """Shapes of the routing that starts at tokens[start]: (layer, box, kind, length) in DEF units."""
    shapes = []
    index = start
    layer = None
    width = 0.0
    point = None
    extension = 0.0
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1] if index + 1 < len(tokens) else ""
            if key in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                layer = None
                continue
            if key == "SHIELD":
                index += 3
                layer = None
                continue
            if key in ("RECT", "POLYGON") and special:
                end = index + 3
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                shapes.append((tokens[index + 2], rect_of(tokens[index + 3:end]), "rect", 0.0))
                index = end
                continue
            break
        if token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            point = None
            if special:
                width = float(tokens[index])
                index += 1
            else:
                width = widths.get(layer, 0.0)
            continue
        if token == "TAPER":
            width = (defaults or widths).get(layer, width)
            index += 1
        elif token == "TAPERRULE":
            width = (defaults or widths).get(layer, width)
            index += 2
        elif token in ("MASK", "STYLE"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            if point is None or tokens[index + 1] != "(":
                raise InputError("RECT without a point")
            dx1, dy1, dx2, dy2 = (float(v) for v in tokens[index + 2:index + 6])
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), "rect", 0.0))
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            here = float(values[2]) if len(values) > 2 else (0.0 if special else width / 2)
            if point is not None and not virtual:
                shapes.append(segment(layer, point, (x, y), width, extension, here))
            point = (x, y)
            extension = here
            virtual = False
            index = close + 1
        elif token == "DO":
            index += 7
        elif token in vias:
            orient = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orient = tokens[index + 1]
                index += 1
            if point is None:
                raise InputError(f"via {token} without a point")
            for via_layer, box in vias[token]:
                x1, y1, x2, y2 = turn_rect(box, orient)
                shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), "via", 0.0))

            # a path goes on from a via on its other layer
            others = [v for v, _ in vias[token] if v != layer and v not in cuts]
            if others:
                layer = others[0]
                if not special:
                    width = widths.get(layer, 0.0)
                    extension = width / 2
            index += 1
        else:
            raise InputError(f"unknown via or keyword {token} in routing")
    return shapes, index


def segment(layer, start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if y1 == y2:
        west, east = (x1 - start_extension, x2 + end_extension) if x1 <= x2 else (x2 - end_extension, x1 + start_extension)
        box = (west, y1 - half, east, y1 + half)
    elif x1 == x2:
        south, north = (y1 - start_extension, y2 + end_extension) if y1 <= y2 else (y2 - end_extension, y1 + start_extension)
        box = (x1 - half, south, x1 + half, north)
    else:
        box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    return (layer, box, "wire", math.hypot(x2 - x1, y2 - y1))


def distance(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def touching(shapes):
    """Groups of met1 and met2 shapes that touch, either layer, since a via joins the two at one place."""
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    order = sorted(range(len(shapes)), key=lambda i: shapes[i][1][0])
    for position, i in enumerate(order):
        box = shapes[i][1]
        for j in order[position + 1:]:
            other = shapes[j][1]
            if other[0] > box[2]:
                break
            if other[1] <= box[3] and box[1] <= other[3]:
                parent[root(j)] = root(i)
    groups = {}
    for i in range(len(shapes)):
        groups.setdefault(root(i), []).append(i)
    return list(groups.values())


class Design:
    def __init__(self, path, layers, lef_vias, masters):
        self.path = path
        self.layers = layers
        self.masters = masters
        self.lef_vias = lef_vias
        self.units = None
        self.die = None
        self.vias = {}
        self.widths = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_offsets = {}
        self.uses = {}
        self.sections = set()
        self.routed_nets = 0
        self.cuts = set()

    def scale(self):
        self.vias = {name: [(layer, tuple(v * self.units for v in box)) for layer, box in shapes]
                     for name, shapes in self.lef_vias.items()}
        self.widths = {name: layer.get("width", 0.0) * self.units for name, layer in self.layers.items()}
        self.cuts = {name for name, layer in self.layers.items() if layer.get("type") != "ROUTING"}

    def master_rects(self, component, pin_name):
        shapes = self.masters[component["master"]]["pins"].get(pin_name, {}).get("shapes", [])
        return self.placed(component, shapes)

    def master_metal(self, component, layer_name):
        """Every pin and obstruction shape of the component's master on one layer, placed."""
        master = self.masters[component["master"]]
        shapes = [shape for pin in master["pins"].values() for shape in pin["shapes"]] + master["obstructions"]
        return self.placed(component, [shape for shape in shapes if shape[0] == layer_name])

    def placed(self, component, shapes):
        master = self.masters[component["master"]]
        width, height = master["size"]
        origin_x, origin_y = master["origin"]
        rects = []
        for layer, rect in shapes:
            box = tuple(v * self.units for v in (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y))
            rects.append((layer, place_rect(box, component["x"], component["y"], width * self.units, height * self.units,
                                            component["orient"])))
        return rects


def read_def(path, layers, lef_vias, masters, on_shape):
    """First pass: everything but trunk routing; every routed and special shape goes to on_shape."""
    design = Design(path, layers, lef_vias, masters)
    section = None
    for tokens, offset in statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if head == "END":
            if len(tokens) > 1 and tokens[1] == section:
                section = None
            elif tokens[1:] == ["DESIGN"]:
                design.sections.add("END DESIGN")
            continue
        if section is None:
            if head == "UNITS":
                design.units = float(tokens[3])
                design.scale()
            elif head == "DIEAREA":
                numbers = [float(t) for t in tokens if re.fullmatch(r"-?\d+(\.\d+)?", t)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
                          "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                section = head
                design.sections.add(head)
            continue
        if head != "-":
            continue
        if design.units is None:
            raise InputError("no UNITS before the first section")
        if section == "VIAS":
            design.vias[tokens[1]] = def_via(tokens)
        elif section == "NONDEFAULTRULES":
            rule = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                    rule[tokens[index + 1]] = float(tokens[index + 3])
            design.rules[tokens[1]] = rule
        elif section == "COMPONENTS":
            component = {"master": tokens[2], "x": None, "y": None, "orient": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    component["x"] = float(tokens[index + 2])
                    component["y"] = float(tokens[index + 3])
                    component["orient"] = tokens[index + 5]
            design.components[tokens[1]] = component
        elif section == "PINS":
            read_pin(design, tokens, on_shape)
        elif section == "SPECIALNETS":
            for start in routing_starts(tokens, 2):
                for shape in routing_shapes(tokens, start, True, design.widths, design.vias, design.cuts)[0]:
                    on_shape(design, tokens[1], shape, "special")
        elif section == "NETS":
            read_net(design, tokens, offset, on_shape)
    missing = {"COMPONENTS", "NETS", "END DESIGN"} - design.sections
    if design.units is None or design.die is None or missing:
        raise InputError(f"{path} has no {' or '.join(sorted(missing | ({'UNITS'} if design.units is None else set())))}")
    return design


def read_pin(design, tokens, on_shape):
    net = None
    shapes = []
    ports = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            net = tokens[index + 1]
        elif token == "PORT":
            if shapes:
                ports.append(shapes)
            shapes = []
        elif token in ("LAYER", "POLYGON") and tokens[index - 1] == "+":
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            shapes.append([tokens[index + 1], rect_of(tokens[index + 2:end]), None])
            index = end
            continue
        elif token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            x, y, orient = float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5]
            for shape in shapes:
                if shape[2] is None:
                    box = turn_rect(shape[1], orient)
                    shape[1] = (x + box[0], y + box[1], x + box[2], y + box[3])
                    shape[2] = orient
        index += 1
    if shapes:
        ports.append(shapes)
    placed = [(layer, box) for port in ports for layer, box, orient in port if orient is not None]
    design.pins[tokens[1]] = {"net": net, "shapes": placed}
    for layer, box in placed:
        on_shape(design, net, (layer, box, "pin", 0.0), "pin")


def read_net(design, tokens, offset, on_shape):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    design.nets[name] = connections
    design.net_offsets[name] = offset
    widths = design.widths
    for position, token in enumerate(tokens):
        if token == "USE" and tokens[position - 1] == "+":
            design.uses[name] = tokens[position + 1]
        elif token == "NONDEFAULTRULE" and tokens[position - 1] == "+":
            rule = design.rules.get(tokens[position + 1])
            if rule is None:
                raise InputError(f"net {name} uses an unknown rule {tokens[position + 1]}")
            widths = dict(design.widths, **rule)
    shapes = []
    for start in routing_starts(tokens, index):
        shapes += routing_shapes(tokens, start, False, widths, design.vias, design.cuts, design.widths)[0]
    if shapes:
        design.routed_nets += 1
    for shape in shapes:
        on_shape(design, name, shape, "net")
    return shapes


def routing_starts(tokens, index):
    """Positions of the '+' before each routing statement of an entry; a routing ends at the next other '+'."""
    starts = []
    inside = False
    for position in range(index, len(tokens) - 1):
        if tokens[position] != "+":
            continue
        if tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON"):
            if not inside:
                starts.append(position)
            inside = True
        elif tokens[position + 1] not in ("SHAPE", "STYLE", "MASK"):
            inside = False
    return starts


def net_shapes(design, name):
    """Second pass: the routing of one net, read from its own offset."""
    for tokens, offset in statements(design.path, design.net_offsets[name]):
        if tokens[0] != "-" or tokens[1] != name:
            raise InputError(f"net {name} not found again at its offset")
        return read_net(design, tokens, offset, lambda *arguments: None)
    return []


def clock_nets(design):
    """Clock nets traced from the clock ports through buffers, inverters and clock gates, with USE CLOCK nets."""
    masters = design.masters
    components = design.components
    outputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            component = components.get(instance)
            if component is None:
                continue
            master = masters[component["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                outputs.setdefault(instance, []).append((pin, net))

    def stage(instance, pin):
        """Output nets that a clock on this sink pin drives, or None for a leaf sink."""
        master_name = components[instance]["master"]
        pins = masters[master_name]["pins"]
        inputs = [p for p, data in pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        if BUFFER.search(master_name) and inputs == [pin]:
            return [net for _, net in outputs.get(instance, [])]
        if CLOCK_GATE.search(master_name) and pin == "CLK":
            return [net for output, net in outputs.get(instance, []) if output == "GCLK"]
        return None

    def leaf(instance, pin):
        master = masters[components[instance]["master"]]
        data = master["pins"].get(pin, {})
        return data.get("use") == "CLOCK" or (master["class"].startswith("BLOCK") and pin.lower().startswith("clk"))

    roots = [pin["net"] for port, pin in design.pins.items() if port in CLOCK_PORTS and pin["net"] in design.nets]
    roots += [net for net, use in design.uses.items() if use == "CLOCK"]
    found = set()
    frontier = list(roots)
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN" or instance not in components:
                continue
            for output in stage(instance, pin) or []:
                frontier.append(output)

    # keep nets that reach a clock pin
    reaches = {}

    def reach(net):
        if net in reaches:
            return reaches[net]
        reaches[net] = False
        result = False
        for instance, pin in design.nets[net]:
            if instance == "PIN" or instance not in components:
                continue
            following = stage(instance, pin)
            if following is None or CLOCK_GATE.search(components[instance]["master"]):
                result = result or leaf(instance, pin)
            if following is not None:
                result = any([reach(output) for output in following if output in found]) or result
        reaches[net] = result
        return result

    clocks = {net for net in found if reach(net) or design.uses.get(net) == "CLOCK"}
    trunks = set()
    for net in clocks:
        for instance, pin in design.nets[net]:
            if instance == "PIN" or instance not in components:
                continue
            following = stage(instance, pin)
            if following is not None and any(output in clocks for output in following):
                trunks.add(net)
                break
            if following is not None and CLOCK_GATE.search(components[instance]["master"]):
                trunks.add(net)
                break
    return clocks, trunks, roots


def padded_masters(masters):
    padded = set()
    for name, master in masters.items():
        if master["class"] != "CORE" or SEQUENTIAL.search(name):
            continue
        if any(pin["use"] == "CLOCK" for pin in master["pins"].values()):
            continue
        inputs = [pin for pin in master["pins"].values() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
        if len(inputs) >= 5:
            padded.add(name)
    if TIE in masters:
        padded.add(TIE)
    return padded


def check_padding(design):
    masters = design.masters
    units = design.units
    padded = padded_masters(masters)
    rows = {}
    problems = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            problems.append(f"{name}: master {component['master']} not in the LEFs")
            continue
        if not master["class"].startswith("CORE") or "SPACER" in master["class"] or ADDED_BY_FILL.search(component["master"]):
            continue
        if component["x"] is None:
            if component["master"] in padded:
                problems.append(f"{name} {component['master']} not placed")
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width = height
        west = component["x"]
        rows.setdefault(component["y"], []).append((west, west + width * units, name, component["master"]))
    site = SITE_UM * units - 1
    checked = 0
    for y, row in rows.items():
        row.sort()
        reach_east = -math.inf
        for index, (west, east, name, master_name) in enumerate(row):
            if master_name in padded:
                checked += 1
                left = west - reach_east
                right = row[index + 1][0] - east if index + 1 < len(row) else math.inf
                for side, gap, other in (("west", left, row[index - 1][2] if index else ""),
                                         ("east", right, row[index + 1][2] if index + 1 < len(row) else "")):
                    if gap < site:
                        problems.append(f"{name} {master_name.split('__')[-1]} at ({west / units:.3f}, {y / units:.3f}): "
                                        f"{side} gap {gap / units:.3f} um to {other}")
            reach_east = max(reach_east, east)
    return problems, len(padded), checked


class ReservedTracks:
    def __init__(self):
        self.reach = None
        self.shapes = 0
        self.hits = []
        self.closed = {}
        self.macros = 0

    def start(self, design):
        layer = design.layers.get(RESERVED_LAYER, {})
        if "width" not in layer or "spacing" not in layer:
            raise InputError(f"no {RESERVED_LAYER} width or spacing in the technology LEF")
        self.width = layer["width"]
        self.spacing = layer["spacing"]
        self.reach = (layer["width"] / 2 + layer["spacing"]) * design.units - 1
        self.offset = RESERVED_OFFSET_UM * design.units
        self.pitch = RESERVED_PITCH_UM * design.units
        self.count = int((design.die[2] - self.offset) // self.pitch) + 1

    def indices(self, box):
        first = max(0, math.ceil((box[0] - self.reach - self.offset) / self.pitch))
        last = min(self.count - 1, math.floor((box[2] + self.reach - self.offset) / self.pitch))
        return [index for index in range(first, last + 1)
                if box[0] < self.centre(index) + self.reach and box[2] > self.centre(index) - self.reach]

    def centre(self, index):
        return self.offset + index * self.pitch

    def track(self, box):
        indices = self.indices(box)
        return self.centre(indices[0]) if indices else None

    def add(self, design, net, shape, origin):
        layer, box, kind, _ = shape
        if layer != RESERVED_LAYER:
            return
        if self.reach is None:
            self.start(design)
        self.shapes += 1
        centre = self.track(box)
        if centre is not None:
            self.hits.append((net, box, kind if origin != "special" else "special " + kind, centre))

    def close(self, design):
        """Tracks with met4 of a placed macro within spacing, by track index, with each macro's y spans."""
        missing = sorted({c["master"] for c in design.components.values() if c["master"] not in design.masters})
        if missing:
            raise InputError(f"masters not in the LEFs: {' '.join(missing[:5])}")
        for name, component in design.components.items():
            if component["x"] is None or not design.masters[component["master"]]["class"].startswith("BLOCK"):
                continue
            self.macros += 1
            for _, box in design.master_metal(component, RESERVED_LAYER):
                for index in self.indices(box):
                    self.closed.setdefault(index, {}).setdefault(name, []).append((box[1], box[3]))

    def closures(self, design):
        """One line for each run of neighbouring tracks closed by the same macros."""
        units = design.units
        runs = []
        for index in sorted(self.closed):
            names = sorted(self.closed[index])
            if runs and runs[-1][0] == names and runs[-1][2] == index - 1:
                runs[-1][2] = index
            else:
                runs.append([names, index, index])
        lines = []
        for names, first, last in runs:
            spans = []
            for name in names:
                ys = [span for index in range(first, last + 1) for span in self.closed[index][name]]
                spans.append(f"{name} {RESERVED_LAYER} at y {min(low for low, _ in ys) / units:.2f} to "
                             f"{max(high for _, high in ys) / units:.2f} um")
            if first == last:
                where = f"track k {first} at x {self.centre(first) / units:.2f} um"
            else:
                where = (f"tracks k {first} to {last} at x {self.centre(first) / units:.2f} to "
                         f"{self.centre(last) / units:.2f} um")
            lines.append(f"{where} closed by {' and '.join(spans)}")
        return lines

    def offenders(self, design):
        """Hits outside the met4 pin shapes of the macros on their own net, with the tracks they take."""
        windows = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                component = design.components.get(instance)
                if component is None or component["x"] is None:
                    continue
                if design.masters[component["master"]]["class"].startswith("BLOCK"):
                    for layer, box in design.master_rects(component, pin):
                        if layer == RESERVED_LAYER:
                            windows.setdefault(net, []).append(box)
        units = design.units
        offenders = []
        covered = 0
        kinds = {}
        taken = set()
        order = ("wire", "via", "rect", "special wire", "special rect", "special via", "pin")
        for net, box, kind, centre in sorted(self.hits, key=lambda hit: order.index(hit[2]) if hit[2] in order else 0):
            if any(w[0] <= box[0] and w[1] <= box[1] and box[2] <= w[2] and box[3] <= w[3] for w in windows.get(net, ())):
                covered += 1
                continue
            kinds[kind] = kinds.get(kind, 0) + 1
            taken.update(self.indices(box))
            gap = max(box[0] - centre, centre - box[2]) / units - self.width / 2
            where = "over" if gap < 0 else f"{gap:.3f} um beside"
            offenders.append(f"{net} {kind} ({box[0] / units:.3f}, {box[1] / units:.3f}) ({box[2] / units:.3f}, "
                             f"{box[3] / units:.3f}) {where} the track at x {centre / units:.2f} um")
        return offenders, covered, sorted(kinds.items()), taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/dubhe_vma")
    parser.add_argument("--def", dest="design", help="routed DEF (default: BUILD/final.def, else BUILD/route.def)")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEFs (default: the platform's and "
                                                        "BUILD/kit/*.lef)")
    parser.add_argument("--placed", action="store_true", help="the DEF is placed, not routed, so no wire is expected")
    arguments = parser.parse_args()

    if arguments.lef:
        lefs = arguments.lef
    else:
        platform = os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef")
        lefs = [f"{platform}/sky130_fd_sc_hd.tlef", f"{platform}/sky130_fd_sc_hd_merged.lef"]
        lefs += sorted(glob.glob(f"{arguments.build}/kit/*.lef"))
    path = arguments.design
    if path is None:
        path = next((p for p in (f"{arguments.build}/final.def", f"{arguments.build}/route.def") if os.path.isfile(p)),
                    f"{arguments.build}/route.def")
    names = ("clock trunks", "padding", "reserved tracks")
    results = {}

    def report(name, problems, summary):
        passed = not problems
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {summary}")
        for problem in problems[:EXAMPLES]:
            print(f"        {problem}")
        results[name] = passed

    print(f"rule report on {path}")
    try:
        if not os.path.isfile(path):
            raise InputError(f"DEF {path} not found")
        layers, lef_vias, masters = read_lef(lefs)
        if not any(m["class"].startswith("CORE") for m in masters.values()) or RESERVED_LAYER not in layers:
            raise InputError("the LEFs hold no core cells or no " + RESERVED_LAYER)
        reserved = ReservedTracks()
        design = read_def(path, layers, lef_vias, masters, reserved.add)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        for name in names:
            report(name, [f"cannot run: {type(error).__name__} {error}"], "input missing or unreadable")
        print("RULE REPORT FAIL")
        return 1
    units = design.units
    print(f"      {len(design.components)} components, {len(design.nets)} nets, {design.routed_nets} routed, "
          f"die {design.die[2] / units:.2f} x {design.die[3] / units:.2f} um")
    unrouted = design.routed_nets == 0 and not arguments.placed

    # clock trunks
    try:
        missing = sorted({c["master"] for c in design.components.values() if c["master"] not in masters})
        if missing:
            raise InputError(f"masters not in the LEFs: {' '.join(missing[:5])}")
        clocks, trunks, roots = clock_nets(design)
        if not roots:
            raise InputError(f"no net on the ports {', '.join(CLOCK_PORTS)} and none with USE CLOCK")
        problems = []
        access = 0
        length = 0.0
        for net in sorted(trunks):
            pins = []
            for instance, pin in design.nets[net]:
                if instance == "PIN":
                    pins += [box for _, box in design.pins.get(pin, {}).get("shapes", [])]
                elif instance in design.components and design.components[instance]["x"] is not None:
                    pins += [box for _, box in design.master_rects(design.components[instance], pin)]
            shapes = [(layer, box, kind) for layer, box, kind, _ in net_shapes(design, net) if layer in TRUNK_LAYERS]
            for group in touching(shapes):
                west = min(shapes[i][1][0] for i in group)
                south = min(shapes[i][1][1] for i in group)
                east = max(shapes[i][1][2] for i in group)
                north = max(shapes[i][1][3] for i in group)
                outline = (west, south, east, north)
                if max(east - west, north - south) <= PIN_ACCESS_LENGTH_UM * units and \
                   any(distance(outline, pin) <= PIN_ACCESS_REACH_UM * units for pin in pins):
                    access += len(group)
                    continue
                for i in group:
                    layer, box, kind = shapes[i]
                    size = max(box[2] - box[0], box[3] - box[1])
                    length += size / units
                    problems.append(f"{net} {layer} {kind} ({box[0] / units:.3f}, {box[1] / units:.3f}) "
                                    f"({box[2] / units:.3f}, {box[3] / units:.3f}), {size / units:.2f} um")
        count = len(problems)
        if unrouted:
            problems.insert(0, "no routed net in the DEF (give --placed for a placed DEF)")
        report(names[0], problems, f"{count} met1/met2 shapes ({length:.2f} um) beyond pin access on "
                                   f"{len(trunks)} trunk nets of {len(clocks)} clock nets, {access} at pin access")
    except (InputError, ValueError, IndexError, KeyError) as error:
        report(names[0], [f"cannot run: {error}"], "input missing or unreadable")

    # padding
    problems, masters_padded, checked = check_padding(design)
    report(names[1], problems, f"{len(problems)} padded cells without a free site each side "
                               f"({checked} cells of {masters_padded} padded masters checked, fill and decap left out)")

    # reserved tracks
    # a via into a macro pin on a reserved track lies inside the pin shape, so it is left to the pin. the pin is
    # macro metal all the same and closes the track for the chip, as the macro's obstructions do
    try:
        if reserved.reach is None:
            reserved.start(design)
        reserved.close(design)
        offenders, covered, kinds, taken = reserved.offenders(design)
        closed = len(reserved.closed)
        alone = len(taken - set(reserved.closed))
        free = reserved.count - closed - alone
        problems = reserved.closures(design) + offenders
        if unrouted:
            problems.insert(0, "no routed net in the DEF (give --placed for a placed DEF)")
        macros = f"{reserved.macros} placed macro{'' if reserved.macros == 1 else 's'}"
        report(names[2], problems, f"{reserved.count} tracks {reserved.width:.2f} um wide, {closed} closed by macro "
                                   f"{RESERVED_LAYER} (every pin and obstruction shape of {macros}, pins that the "
                                   f"block connects to included), {alone} by block {RESERVED_LAYER} alone, {free} "
                                   f"cross the block free, {len(offenders)} block {RESERVED_LAYER} shapes closer than "
                                   f"{reserved.spacing:.2f} um to a track ({reserved.shapes} checked, {covered} inside "
                                   f"their own macro pin{''.join(f', {number} {kind}' for kind, number in kinds)})")
    except (InputError, ValueError, IndexError, KeyError) as error:
        report(names[2], [f"cannot run: {error}"], "input missing or unreadable")

    failed = [name for name in names if not results.get(name)]
    print("RULE REPORT " + ("PASS" if not failed else f"FAIL ({', '.join(failed)})"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
