#!/usr/bin/env python3
"""Scan wire share of a routed layout."""

import argparse
import bisect
import re
import sys
import time

LIMIT_PCT = 4.0
KEEP_ALL_GEOMETRY = False
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP",
               "FREQUENCY", "XTALK")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
STARTED = time.monotonic()


class ScanWireError(Exception):
    pass


def say(text):
    print(f"scan_wire: {text}", flush=True)


def um(length, dbu):
    return length / dbu


# LEF

def lef_tokens(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise ScanWireError(f"cannot read LEF {path}: {error.strerror}")
    return [token for token in LEF_TOKEN.findall(content) if not token.startswith("#")]


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def block_end(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index


def read_pin(tokens, index, path, macro):
    name = tokens[index]
    index += 1
    pin = {"direction": "INPUT", "shapes": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword == "PORT":
            index += 1
            layer = None
            while tokens[index] != "END":
                statement = tokens[index]
                if statement == "LAYER":
                    layer = tokens[index + 1]
                    index = skip_statement(tokens, index)
                elif statement == "RECT":
                    values = tokens[index + 1:skip_statement(tokens, index) - 1]
                    if values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        raise ScanWireError(f"{path}: {macro} pin {name} has an unreadable RECT")
                    pin["shapes"].append((layer, tuple(float(value) for value in values)))
                    index = skip_statement(tokens, index)
                elif statement in ("POLYGON", "VIA"):
                    raise ScanWireError(f"{path}: {macro} pin {name} has a {statement}, which this check does not read")
                else:
                    index = skip_statement(tokens, index)
            index += 1
        else:
            index = skip_statement(tokens, index)
    return name, pin, index + 2


def read_macro(tokens, index, path):
    name = tokens[index]
    index += 1
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        elif keyword == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = skip_statement(tokens, index)
        elif keyword == "PIN":
            pin_name, pin, index = read_pin(tokens, index + 1, path, name)
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            index = skip_statement(tokens, index)
    if macro["size"] is None:
        raise ScanWireError(f"{path}: macro {name} has no SIZE")
    return name, macro, index + 2


def read_lef(paths):
    library = {"routing": set(), "vias": {}, "macros": {}}
    for path in paths:
        tokens = lef_tokens(path) + ["END", "LIBRARY"]
        index = 0
        while index < len(tokens):
            keyword = tokens[index]
            if keyword == "END" and tokens[index + 1] == "LIBRARY":
                break
            if keyword == "LAYER":
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                    library["routing"].add(name)
                index = end + 2
            elif keyword == "VIA":
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                library["vias"][name] = [body[position + 1] for position, token in enumerate(body) if token == "LAYER"]
                index = end + 2
            elif keyword == "MACRO":
                name, macro, index = read_macro(tokens, index + 1, path)
                library["macros"][name] = macro
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = block_end(tokens, index + 2, tokens[index + 1]) + 2
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                index = block_end(tokens, index + 1, keyword) + 2
            else:
                index = skip_statement(tokens, index)
    for name, layers in library["vias"].items():
        library["vias"][name] = [layer for layer in layers if layer in library["routing"]]
    return library


# DEF

def def_statements(text, end_line):
    """Yield the token lists of the statements of a section, up to its END line."""
    tokens = []
    for line in text:
        if line.startswith("END ") and line.split() == end_line:
            if tokens:
                raise ScanWireError(f"unterminated statement before {' '.join(end_line)}: {' '.join(tokens[:6])}")
            return
        if ";" in line:
            line = line.replace(";", " ; ")
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        tokens.extend(words)
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    raise ScanWireError(f"the DEF ends before {' '.join(end_line)}")


def read_point(tokens, index, last):
    """Read ( x y [extension] ) at index; '*' repeats the last coordinate."""
    if tokens[index] != "(":
        raise ValueError("point expected")
    x_text, y_text = tokens[index + 1], tokens[index + 2]
    index += 3
    if tokens[index] != ")":
        index += 1
    if tokens[index] != ")":
        raise ValueError("unclosed point")
    if "*" in (x_text, y_text) and last is None:
        raise ValueError("'*' in a path's first point")
    x = last[0] if x_text == "*" else int(x_text)
    y = last[1] if y_text == "*" else int(y_text)
    return (x, y), index + 1


def read_wiring(tokens, vias, net):
    """Split ROUTED/NEW paths into segments and vias. Patches (RECT) carry no length."""
    segments = []
    cuts = []
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    for path in paths:
        try:
            if not path:
                raise ValueError("empty path")
            layer = path[0]
            index = 1
            while path[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if path[index] == "TAPER" else 2
            point = None
            while index < len(path):
                token = path[index]
                if token == "(":
                    following, index = read_point(path, index, point)
                    if point is not None and following != point:
                        if point[0] != following[0] and point[1] != following[1]:
                            raise ValueError(f"diagonal wire {point} {following}")
                        segments.append((layer,) + point + following)
                    point = following
                elif token == "RECT":
                    if point is None or path[index + 1] != "(" or path[index + 6] != ")":
                        raise ValueError("unreadable patch")
                    index += 7
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    raise ValueError("virtual wire")
                elif token in vias:
                    if point is None:
                        raise ValueError(f"via {token} before any point")
                    layers = vias[token]
                    if layer not in layers or len(layers) != 2:
                        raise ValueError(f"via {token} does not join layer {layer}")
                    other = layers[1] if layers[0] == layer else layers[0]
                    cuts.append(point + (layer, other))
                    layer = other
                    index += 1
                    if index < len(path) and path[index] in ORIENTATIONS:
                        index += 1
                else:
                    raise ValueError(f"unknown token {token}")
        except (ValueError, IndexError) as error:
            raise ScanWireError(f"net {net}: unparsed routing '{' '.join(path[:12])}': {error}")
    return segments, cuts


def transform(x, y, orientation, width, height):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    raise ScanWireError(f"unknown orientation {orientation}")


def pin_rotate(x, y, orientation):
    return transform(x, y, orientation, 0, 0)


def read_def(path, library):
    layout = {"dbu": None, "vias": dict(library["vias"]), "components": {}, "ports": {}, "nets": {}}
    try:
        text = open(path)
    except OSError as error:
        raise ScanWireError(f"cannot read DEF {path}: {error.strerror}")
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "VIAS":
                for tokens in def_statements(text, ["END", "VIAS"]):
                    read_def_via(tokens, layout, library)
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(text, ["END", "COMPONENTS"]):
                    read_component(tokens, layout, library)
                say(f"{len(layout['components'])} components read")
            elif words[0] == "PINS":
                for tokens in def_statements(text, ["END", "PINS"]):
                    read_port(tokens, layout)
            elif words[0] == "NETS":
                if layout["dbu"] is None:
                    raise ScanWireError(f"{path} has no UNITS line before its NETS")
                for tokens in def_statements(text, ["END", "NETS"]):
                    read_net(tokens, layout, library)
                say(f"{len(layout['nets'])} nets read")
            elif words[0] == "SPECIALNETS":
                for _ in def_statements(text, ["END", "SPECIALNETS"]):
                    pass
    if layout["dbu"] is None:
        raise ScanWireError(f"{path} has no UNITS line")
    if not layout["nets"]:
        raise ScanWireError(f"{path} has no NETS section")
    return layout


def read_def_via(tokens, layout, library):
    name = tokens[1]
    if "LAYERS" in tokens:
        position = tokens.index("LAYERS")
        layers = [tokens[position + 1], tokens[position + 3]]
    else:
        layers = sorted({tokens[position + 1] for position, token in enumerate(tokens)
                         if token == "RECT" and tokens[position + 1] in library["routing"]})
    if len(layers) != 2:
        raise ScanWireError(f"DEF via {name} does not join two routing layers")
    layout["vias"][name] = layers


def read_component(tokens, layout, library):
    name, master = tokens[1], tokens[2]
    if master not in library["macros"]:
        raise ScanWireError(f"component {name} has master {master}, which no LEF defines")
    place = None
    for position, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            place = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
            if place[2] not in ORIENTATIONS:
                raise ScanWireError(f"component {name} has unknown orientation {place[2]}")
    layout["components"][name] = (master,) + (place if place else (None, None, None))


def read_port(tokens, layout):
    name = tokens[1]
    port = {"net": None, "direction": None, "shapes": []}
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            port["net"] = tokens[index + 1]
        elif token == "DIRECTION":
            port["direction"] = tokens[index + 1]
        elif token == "LAYER":
            start = tokens.index("(", index)
            if tokens[start + 3] != ")" or tokens[start + 4] != "(" or tokens[start + 7] != ")":
                raise ScanWireError(f"port {name}: unreadable LAYER shape")
            numbers = [int(tokens[start + offset]) for offset in (1, 2, 5, 6)]
            shapes.append((tokens[index + 1], numbers))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise ScanWireError(f"port {name} has unknown orientation {orientation}")
            for layer, (x1, y1, x2, y2) in shapes:
                corners = [pin_rotate(x1, y1, orientation), pin_rotate(x2, y2, orientation)]
                port["shapes"].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                              x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
            shapes = []
        index += 1
    layout["ports"][name] = port


def read_net(tokens, layout, library):
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    use = "SIGNAL"
    wiring = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise ScanWireError(f"net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        end = index + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        if keyword in WIRING:
            wiring.extend(["NEW"] + tokens[index + 2:end] if wiring else tokens[index + 2:end])
        elif keyword == "USE":
            use = tokens[index + 2]
        elif keyword not in NET_OPTIONS:
            raise ScanWireError(f"net {name}: option + {keyword} is not read by this check")
        index = end
    segments, cuts = read_wiring(wiring, layout["vias"], name) if wiring else ([], [])
    length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in segments)

    # Keep the geometry only of nets that can carry a scan branch, to save memory
    if not KEEP_ALL_GEOMETRY and not any(may_be_scan_sink(layout, instance, pin) for instance, pin in pins):
        segments, cuts = None, None
    layout["nets"][name] = {"pins": pins, "use": use, "length": length, "routed": bool(wiring),
                            "segments": segments, "cuts": cuts}


def may_be_scan_sink(layout, instance, pin):
    if instance == "PIN":
        return pin.startswith("scan_out")
    if instance not in layout["components"]:
        raise ScanWireError(f"component {instance} is in a net but not in COMPONENTS")
    master = layout["components"][instance][0]
    return ((pin == "SI" and is_scan_flop(master)) or (pin == "D" and instance.startswith("scan_lockup_"))
            or (pin == "A" and is_buffer(master)))


# Pins

def pin_shapes(layout, library, instance, pin):
    """Shapes of a pin in DEF units: [(layer, (x1, y1, x2, y2))]."""
    dbu = layout["dbu"]
    if instance == "PIN":
        port = layout["ports"].get(pin)
        if port is None:
            raise ScanWireError(f"port {pin} is in a net but not in PINS")
        if not port["shapes"]:
            raise ScanWireError(f"port {pin} has no placed shape")
        return port["shapes"]
    if instance not in layout["components"]:
        raise ScanWireError(f"component {instance} is in a net but not in COMPONENTS")
    master, x, y, orientation = layout["components"][instance]
    if x is None:
        raise ScanWireError(f"component {instance} is not placed")
    macro = library["macros"][master]
    if pin not in macro["pins"]:
        raise ScanWireError(f"{master} has no pin {pin} (component {instance})")
    width, height = (round(value * dbu) for value in macro["size"])
    origin_x, origin_y = (round(value * dbu) for value in macro["origin"])
    shapes = []
    for layer, rect in macro["pins"][pin]["shapes"]:
        x1, y1, x2, y2 = (round(value * dbu) for value in rect)
        corners = [transform(x1 + origin_x, y1 + origin_y, orientation, width, height),
                   transform(x2 + origin_x, y2 + origin_y, orientation, width, height)]
        shapes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                               x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
    if not shapes:
        raise ScanWireError(f"{master} pin {pin} has no shape (component {instance})")
    return shapes


def pin_center(shapes):
    return (sum((rect[0] + rect[2]) / 2 for _, rect in shapes) / len(shapes),
            sum((rect[1] + rect[3]) / 2 for _, rect in shapes) / len(shapes))


def pin_direction(layout, library, instance, pin):
    if instance == "PIN":
        if pin not in layout["ports"]:
            raise ScanWireError(f"port {pin} is in a net but not in PINS")
        direction = layout["ports"][pin]["direction"]
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
    master = layout["components"][instance][0]
    macro_pin = library["macros"][master]["pins"].get(pin)
    if macro_pin is None:
        raise ScanWireError(f"{master} has no pin {pin} (component {instance})")
    return macro_pin["direction"]


def shapes_touch(first, second):
    for layer, (ax1, ay1, ax2, ay2) in first:
        for other_layer, (bx1, by1, bx2, by2) in second:
            if layer == other_layer and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                return True
    return False


def joined_by_shapes(shape_lists):
    """Whether pins overlap one another so that the net needs no wire."""
    reached = {0}
    grown = True
    while grown:
        grown = False
        for index, shapes in enumerate(shape_lists):
            if index not in reached and any(shapes_touch(shapes, shape_lists[other]) for other in reached):
                reached.add(index)
                grown = True
    return len(reached) == len(shape_lists)


# Routed graph of one net

class NetGraph:
    def __init__(self, name, net, pins):
        """pins: [(label, shapes)]."""
        self.name = name
        self.pins = pins
        self.crossings = 0
        self.stubs = []
        segments = [(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    for layer, x1, y1, x2, y2 in net["segments"]]
        keys = set()
        for layer, x1, y1, x2, y2 in segments:
            keys.add((layer, x1, y1))
            keys.add((layer, x2, y2))
        for x, y, lower, upper in net["cuts"]:
            keys.add((lower, x, y))
            keys.add((upper, x, y))

        # Add nodes where wires on one layer cross without a node
        by_layer = {}
        for segment in segments:
            by_layer.setdefault(segment[0], []).append(segment)
        for layer, group in by_layer.items():
            across = [segment for segment in group if segment[2] == segment[4]]
            upright = [segment for segment in group if segment[1] == segment[3]]
            for _, hx1, hy, hx2, _ in across:
                for _, vx, vy1, _, vy2 in upright:
                    if hx1 <= vx <= hx2 and vy1 <= hy <= vy2:
                        keys.add((layer, vx, hy))

        # Add a node where a wire crosses a pin shape with no node on it
        for _, shapes in pins:
            for pin_layer, (px1, py1, px2, py2) in shapes:
                if any(layer == pin_layer and px1 <= x <= px2 and py1 <= y <= py2 for layer, x, y in keys):
                    continue
                for layer, x1, y1, x2, y2 in by_layer.get(pin_layer, []):
                    low_x, high_x = max(x1, px1), min(x2, px2)
                    low_y, high_y = max(y1, py1), min(y2, py2)
                    if low_x <= high_x and low_y <= high_y:
                        keys.add((layer, (low_x + high_x) // 2, (low_y + high_y) // 2))
                        self.crossings += 1
                        break

        # Split every segment at the nodes that lie on it
        on_row = {}
        on_column = {}
        for layer, x, y in keys:
            on_row.setdefault((layer, y), []).append(x)
            on_column.setdefault((layer, x), []).append(y)
        for values in list(on_row.values()) + list(on_column.values()):
            values.sort()
        pieces = set()
        for layer, x1, y1, x2, y2 in segments:
            if y1 == y2:
                row = on_row[(layer, y1)]
                stops = row[bisect.bisect_left(row, x1):bisect.bisect_right(row, x2)]
                points = [(layer, x, y1) for x in stops]
            else:
                column = on_column[(layer, x1)]
                stops = column[bisect.bisect_left(column, y1):bisect.bisect_right(column, y2)]
                points = [(layer, x1, y) for y in stops]
            for first, second in zip(points, points[1:]):
                pieces.add((first, second))

        # Merge the nodes that a via joins
        parent = {key: key for key in keys}

        def root(key):
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        for x, y, lower, upper in net["cuts"]:
            first, second = root((lower, x, y)), root((upper, x, y))
            if first != second:
                parent[second] = first
        self.node_of = {key: root(key) for key in keys}
        self.keys_of = {}
        for key, node in self.node_of.items():
            self.keys_of.setdefault(node, []).append(key)
        self.edges = []
        self.adjacent = {node: [] for node in self.keys_of}
        for first, second in sorted(pieces):
            length = abs(second[1] - first[1]) + abs(second[2] - first[2])
            edge = len(self.edges)
            self.edges.append((self.node_of[first], self.node_of[second], first[0], length))
            self.adjacent[self.node_of[first]].append(edge)
            self.adjacent[self.node_of[second]].append(edge)
        self.length = sum(edge[3] for edge in self.edges)

        # Find the nodes that touch each pin
        self.touching = []
        self.pin_at = {}
        for index, (label, shapes) in enumerate(pins):
            nodes = set()
            for pin_layer, (px1, py1, px2, py2) in shapes:
                for layer, x, y in keys:
                    if layer == pin_layer and px1 <= x <= px2 and py1 <= y <= py2:
                        nodes.add(self.node_of[(layer, x, y)])
            if not nodes:
                raise ScanWireError(f"net {name}: pin {label} is touched by no node of the routing")
            self.touching.append(nodes)
            for node in nodes:
                self.pin_at.setdefault(node, set()).add(index)
        self.check_connected()
        self.prune_stubs()

    def other(self, edge, node):
        first, second = self.edges[edge][:2]
        return second if first == node else first

    def check_connected(self):
        start = next(iter(self.touching[0]))
        seen = {start}
        stack = [start]
        while stack:
            node = stack.pop()
            for edge in self.adjacent[node]:
                neighbour = self.other(edge, node)
                if neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        apart = [label for (label, _), nodes in zip(self.pins, self.touching) if not nodes & seen]
        if apart:
            raise ScanWireError(f"net {self.name}: the routing does not join {', '.join(apart)} "
                                f"to {self.pins[0][0]}")

    def prune_stubs(self):
        """Remove wire ends that reach no pin, so that a stub does not make a junction."""
        removed = set()
        degree = {node: len(edges) for node, edges in self.adjacent.items()}
        ends = [node for node, count in degree.items() if count == 1 and node not in self.pin_at]
        while ends:
            node = ends.pop()
            if degree[node] != 1 or node in self.pin_at:
                continue
            edge = next(edge for edge in self.adjacent[node] if edge not in removed)
            removed.add(edge)
            self.stubs.append(edge)
            degree[node] = 0
            neighbour = self.other(edge, node)
            degree[neighbour] -= 1
            if degree[neighbour] == 1 and neighbour not in self.pin_at:
                ends.append(neighbour)
        if removed:
            self.adjacent = {node: [edge for edge in edges if edge not in removed]
                             for node, edges in self.adjacent.items()}

    def walk(self, pin):
        """Follow the wire that serves only this pin up to the first junction or other pin.
        Returns the length, the nodes walked and why the walk stopped."""
        start = self.touching[pin]
        if any(self.pin_at[node] - {pin} for node in start):
            return 0, [], "shares a node with another pin"
        exits = [(node, edge) for node in start for edge in self.adjacent[node] if self.other(edge, node) not in start]
        if not exits:
            raise ScanWireError(f"net {self.name}: no wire leaves pin {self.pins[pin][0]}")
        if len(exits) > 1:
            return 0, [exits[0][0]], "the pin is a junction"
        node, edge = exits[0]
        nodes = [node]
        length = 0
        while True:
            length += self.edges[edge][3]
            node = self.other(edge, node)
            nodes.append(node)
            if node in start:
                raise ScanWireError(f"net {self.name}: the wire from pin {self.pins[pin][0]} loops back to it")
            if node in self.pin_at:
                return length, nodes, "reached pin " + ", ".join(self.pins[index][0] for index in self.pin_at[node])
            edges = self.adjacent[node]
            if len(edges) >= 3:
                return length, nodes, "reached a junction"
            if len(edges) < 2:
                raise ScanWireError(f"net {self.name}: the wire from pin {self.pins[pin][0]} ends at no pin")
            edge = edges[0] if edges[1] == edge else edges[1]

    def describe(self, dbu):
        lines = [f"net {self.name}: {len(self.keys_of)} nodes, {len(self.edges)} edges, "
                 f"{um(self.length, dbu):.3f} um, {len(self.stubs)} stubs pruned"]
        number = {node: index for index, node in enumerate(sorted(self.keys_of))}
        for node in sorted(self.keys_of):
            keys = " ".join(f"{layer}({x},{y})" for layer, x, y in sorted(self.keys_of[node]))
            touches = ", ".join(self.pins[index][0] for index in sorted(self.pin_at.get(node, ())))
            lines.append(f"  n{number[node]} {keys}" + (f"  pin {touches}" if touches else ""))
        for index, (first, second, layer, length) in enumerate(self.edges):
            mark = " (stub)" if index in self.stubs else ""
            lines.append(f"  n{number[first]} - n{number[second]} {layer} {length}{mark}")
        return lines, number


# Scan structure

def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    # Repair also strings inverter pairs and clock-type cells along a chain
    return re.match(r"(CK)?(BUF|INV|HB)", master) is not None


class Design:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.net_of = {}
        for name, net in layout["nets"].items():
            for instance, pin in net["pins"]:
                self.net_of[(instance, pin)] = name
        self.scan_only_cache = {}

    def master(self, instance):
        return self.layout["components"][instance][0]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout["nets"][net]["pins"]
                if pin_direction(self.layout, self.library, instance, pin) == "OUTPUT"]

    def driver(self, net):
        drivers = self.drivers(net)
        if len(drivers) != 1:
            found = ", ".join(label(instance, pin) for instance, pin in drivers) or "none"
            raise ScanWireError(f"net {net} needs exactly one driver, found {found}")
        return drivers[0]

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.layout["nets"][net]["pins"]
                if pin_direction(self.layout, self.library, instance, pin) != "OUTPUT"]

    def scan_sink(self, instance, pin):
        if instance == "PIN":
            return pin.startswith("scan_out")
        master = self.master(instance)
        if pin == "SI" and is_scan_flop(master):
            return True
        if pin == "D" and instance.startswith("scan_lockup_"):
            return True
        if pin == "A" and is_buffer(master):
            output = self.net_of.get((instance, "Y"))
            return output is not None and self.scan_only(output)
        return False

    def scan_only(self, net):
        if net not in self.scan_only_cache:
            self.scan_only_cache[net] = False
            sinks = self.sinks(net)
            self.scan_only_cache[net] = bool(sinks) and all(self.scan_sink(*sink) for sink in sinks)
        return self.scan_only_cache[net]


def label(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def measure(layout, library, shown):
    dbu = layout["dbu"]
    design = Design(layout, library)
    nets = layout["nets"]

    # Sum the routed signal wire
    signal_wire = 0
    routed = 0
    single = []
    joined = []
    open_nets = []
    for name, net in nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["routed"]:
            routed += 1
            signal_wire += net["length"]
        elif len(net["pins"]) < 2:
            single.append(name)
        elif joined_by_shapes([pin_shapes(layout, library, *pin) for pin in net["pins"]]):
            joined.append(name)
        else:
            open_nets.append(name)
    say(f"routed signal wire {um(signal_wire, dbu):.1f} um on {routed} routed nets; "
        f"{len(single) + len(joined) + len(open_nets)} nets have no routing: {len(single)} with fewer than two pins, "
        f"{len(joined)} whose pins overlap, {len(open_nets)} open")
    for name in joined:
        say(f"  no wire needed on net {name}, its pins overlap")
    if open_nets:
        listed = ", ".join(open_nets[:5]) + (", ..." if len(open_nets) > 5 else "")
        raise ScanWireError(f"{len(open_nets)} nets with two or more pins have no routing ({listed})")
    if signal_wire == 0:
        raise ScanWireError("the layout has no routed signal wire")

    # Collect the chain inputs from the nets and check them against the components
    flops = [name for name, (master, *_) in layout["components"].items() if is_scan_flop(master)]
    lockups = [name for name in layout["components"] if name.startswith("scan_lockup_")]
    chain_inputs = sorted(pin for pin in design.net_of
                          if pin[0] != "PIN" and ((pin[1] == "SI" and is_scan_flop(design.master(pin[0])))
                                                  or (pin[1] == "D" and pin[0].startswith("scan_lockup_"))))
    outputs = sorted(pin for pin in design.net_of if pin[0] == "PIN" and pin[1].startswith("scan_out"))
    say(f"{len(flops)} scan flops, {len(lockups)} lockup latches, {len(outputs)} scan outputs")
    if not chain_inputs:
        raise ScanWireError("no scan flop or lockup latch found")
    if len(chain_inputs) != len(flops) + len(lockups):
        raise ScanWireError(f"{len(chain_inputs)} SI pins are on nets, but there are {len(flops)} scan flops "
                            f"and {len(lockups)} lockup latches")

    # Walk back from each chain input through buffers: count nets used only by scan whole, and queue the
    # branch of each shared net. The loop's else runs when it reaches a shared net.
    whole = set()
    branches = set()
    for sink in chain_inputs + outputs:
        net = design.net_of[sink]
        while design.scan_only(net):
            if not nets[net]["routed"]:
                raise ScanWireError(f"net {net}, used only by scan, has no routing")
            whole.add(net)
            instance, pin = design.driver(net)
            if instance == "PIN" or not is_buffer(design.master(instance)):
                break
            sink = (instance, "A")
            if sink not in design.net_of:
                raise ScanWireError(f"{label(*sink)} is on no net")
            net = design.net_of[sink]
        else:
            branches.add((net, sink))
    branches = sorted(branches)
    say(f"{len(whole)} nets used only by scan, {len(branches)} scan branches on shared nets to trace")

    # Trace each branch on its net's routed graph
    traced = 0
    to_driver = 0
    to_nearest = 0
    graphs = {}
    stops = {}
    for count, (net, sink) in enumerate(branches, 1):
        if net not in graphs:
            if not nets[net]["routed"]:
                raise ScanWireError(f"net {net} has no routing")
            pins = [(label(*pin), pin_shapes(layout, library, *pin)) for pin in nets[net]["pins"]]
            graphs[net] = NetGraph(net, nets[net], pins)
        graph = graphs[net]
        length, nodes, reason = graph.walk(nets[net]["pins"].index(sink))
        traced += length
        kind = "reached another pin" if reason.startswith("reached pin") else reason
        stops[kind] = stops.get(kind, 0) + 1

        # Add the straight distances from the driver and from the nearest other pin, for comparison
        driver = design.driver(net)
        centers = {pin: pin_center(shapes) for pin, (_, shapes) in zip(nets[net]["pins"], graph.pins)}
        to_driver += min(nets[net]["length"], manhattan(centers[driver], centers[sink]))
        to_nearest += min(nets[net]["length"],
                          min(manhattan(center, centers[sink]) for pin, center in centers.items() if pin != sink))

        if net in shown:
            lines, number = graph.describe(dbu)
            for line in lines:
                say(line)
            say(f"  from {label(*sink)}: {um(length, dbu):.3f} um along "
                f"{' '.join('n' + str(number[node]) for node in nodes)}, {reason}")
        if count % 2000 == 0:
            say(f"  {count} branches traced")
    for net in shown:
        if net in whole:
            say(f"net {net} is used only by scan, {um(nets[net]['length'], dbu):.3f} um counted whole")
        elif net not in graphs:
            say(f"net {net} carries no scan branch")
    crossings = sum(graph.crossings for graph in graphs.values())
    stubs = [(graph, edge) for graph in graphs.values() for edge in graph.stubs]
    say(f"graphs of {len(graphs)} shared nets: {crossings} pin contacts by a wire crossing the pin, "
        f"{len(stubs)} dangling stubs pruned ({um(sum(graph.edges[edge][3] for graph, edge in stubs), dbu):.2f} um)")
    say("walks stopped: " + ", ".join(f"{count} {reason}" for reason, count in sorted(stops.items())))

    # Name the scan-only nets whose driver's input wire the walk does not reach
    others = {}
    for net in whole:
        instance = design.driver(net)[0]
        if instance == "PIN" or instance.startswith("scan_lockup_"):
            continue
        master = design.master(instance)
        if not is_buffer(master) and not is_scan_flop(master):
            others.setdefault(master, []).append(net)
    for master, names in sorted(others.items()):
        say(f"{len(names)} nets used only by scan are driven by {master}; the wire to its input is not counted "
            f"(e.g. {min(names)})")

    # Sum the scan enable tree
    enable_wire = 0
    if "scan_en" not in layout["ports"]:
        raise ScanWireError("the layout has no scan_en port")
    queue = [layout["ports"]["scan_en"]["net"]]
    if queue[0] not in nets:
        raise ScanWireError("port scan_en is on no net")
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if not nets[net]["routed"]:
            raise ScanWireError(f"scan enable net {net} has no routing")
        enable_wire += nets[net]["length"]
        for instance, pin in design.sinks(net):
            if instance != "PIN" and pin == "A" and is_buffer(design.master(instance)):
                output = design.net_of.get((instance, "Y"))
                if output is not None:
                    queue.append(output)

    whole_wire = sum(nets[net]["length"] for net in whole)
    return {"signal": signal_wire, "whole": whole_wire, "whole_nets": len(whole), "traced": traced,
            "branches": len(branches), "driver": to_driver, "nearest": to_nearest, "enable": enable_wire,
            "enable_nets": len(seen), "inputs": len(chain_inputs), "flops": len(flops), "lockups": len(lockups),
            "outputs": len(outputs)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--show", action="append", default=[], metavar="NET",
                        help="print the routed graph and the walk of a net")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        say(f"{len(library['macros'])} masters, {len(library['vias'])} vias, "
            f"{len(library['routing'])} routing layers from {len(args.lef)} LEFs")
        layout = read_def(args.def_file, library)
        result = measure(layout, library, set(args.show))
    except ScanWireError as error:
        say(f"ERROR {error}")
        return 2
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        return 2

    dbu = layout["dbu"]
    signal = result["signal"]

    def share(length):
        return 100.0 * length / signal

    say(f"{result['inputs']} SI pins measured ({result['flops']} scan flops and {result['lockups']} lockup latches), "
        f"and {result['outputs']} scan outputs")
    say(f"nets used only by scan: {result['whole_nets']}, {um(result['whole'], dbu):.1f} um")
    say(f"scan branches on shared nets: {result['branches']}, traced {um(result['traced'], dbu):.1f} um; "
        f"driver-to-pin distance {um(result['driver'], dbu):.1f} um, "
        f"nearest-pin distance {um(result['nearest'], dbu):.1f} um")
    for method, branch in (("driver-to-pin", result["driver"]), ("nearest-pin", result["nearest"])):
        say(f"share with branches by {method} distance {share(result['whole'] + branch):.2f}% (for comparison)")
    say(f"scan enable tree: {result['enable_nets']} nets, {um(result['enable'], dbu):.1f} um, "
        f"{share(result['enable']):.2f}% (not counted as chain wire)")
    chain = result["whole"] + result["traced"]
    say(f"run time {time.monotonic() - STARTED:.0f} s")
    if share(chain) < args.limit_pct:
        say(f"PASS scan wire {um(chain, dbu):.1f} um, {share(chain):.2f}% of routed signal wire "
            f"{um(signal, dbu):.1f} um, under {args.limit_pct:.1f}%")
        return 0
    say(f"FAIL scan wire {um(chain, dbu):.1f} um, {share(chain):.2f}% of routed signal wire "
        f"{um(signal, dbu):.1f} um, not under {args.limit_pct:.1f}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
