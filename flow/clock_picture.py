#!/usr/bin/env python3
"""Picture of a clock tree on the floorplan."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

STAGE_PINS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}
LEVEL_COLORS = [0xd62728, 0xff7f0e, 0x2ca02c, 0x1f77b4, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2]
GATE_COLOR = 0x000000
MACRO_BUFFER_COLOR = 0xe6007e
TRUNK_LEVELS = 2


class PictureError(Exception):
    pass


def say(text):
    print(f"clock_picture: {text}", flush=True)


def stage_kind(master):
    for prefix in STAGE_PINS:
        if master.startswith(prefix):
            return prefix
    return None


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as text:
                content = text.read()
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", content, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise PictureError("no macro SIZE in the LEF files given")
    return sizes


def records(lines, section):
    """Yield the statements of a DEF section as token lists, up to its END line."""
    tokens = []
    for line in lines:
        if line.startswith("END " + section):
            return
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        tokens.extend(words)
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    raise PictureError(f"the DEF ends inside {section}")


def read_segments(tokens):
    """Wire segments of the ROUTED part of a net, as (layer, (x1, y1), (x2, y2))."""
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            last = None
            index += 5
        elif token == "(":
            end = tokens.index(")", index)
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            if "*" in (x_text, y_text) and last is None:
                raise PictureError(f"'*' in a wire's first point: {' '.join(tokens[max(index - 4, 0):end + 1])}")
            point = (last[0] if x_text == "*" else int(x_text), last[1] if y_text == "*" else int(y_text))
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
            index = end + 1
        elif token == "+":
            break
        else:
            index += 1
    return segments


def read_def(path, keep_master):
    components = {}
    pins = {}
    nets = {}
    routing = {}
    die = None
    dbu = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                for tokens in records(lines, "COMPONENTS"):
                    if not keep_master(tokens[2]) or "(" not in tokens:
                        continue
                    at = tokens.index("(")
                    components[tokens[1]] = (tokens[2], int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
            elif line.startswith("PINS "):
                for tokens in records(lines, "PINS"):
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in tokens:
                            at = tokens.index(keyword)
                            pins[tokens[1]] = (int(tokens[at + 2]), int(tokens[at + 3]))
            elif line.startswith("NETS "):
                for tokens in records(lines, "NETS"):
                    name = tokens[1]
                    connections = []
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        connections.append((tokens[index + 1], tokens[index + 2]))
                        index += 4
                    nets[name] = connections
                    if "CLOCK" in tokens[index:] and "ROUTED" in tokens:
                        routing[name] = read_segments(tokens[tokens.index("ROUTED"):])
    if dbu is None or die is None:
        raise PictureError(f"{path} has no UNITS or DIEAREA")
    if not nets:
        raise PictureError(f"{path} has no NETS")
    return dbu, die, components, pins, nets, routing


def trace(clock, components, nets):
    """Stages of a clock tree by level, from its port's net through buffers, inverters and clock gates."""
    port_net = None
    outputs = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" and pin == clock:
                port_net = name
            elif inst in components:
                kind = stage_kind(components[inst][0])
                if kind and pin == STAGE_PINS[kind][1]:
                    outputs[inst] = name
    if port_net is None:
        raise PictureError(f"no net on port {clock}")

    levels = {}
    net_levels = {port_net: 0}
    queue = [port_net]
    while queue:
        net = queue.pop(0)
        for inst, pin in nets[net]:
            if inst not in components or inst in levels:
                continue
            kind = stage_kind(components[inst][0])
            if kind is None or pin != STAGE_PINS[kind][0] or inst not in outputs:
                continue
            levels[inst] = net_levels[net] + 1
            if outputs[inst] not in net_levels:
                net_levels[outputs[inst]] = levels[inst]
                queue.append(outputs[inst])
    if not levels:
        raise PictureError(f"{clock} has no tree: its port's net {port_net} drives no buffer or clock gate")
    return port_net, levels, net_levels


def draw(args):
    sizes = read_macro_sizes(args.lef)
    dbu, die, components, pins, nets, routing = read_def(
        args.def_file, lambda master: master in sizes or stage_kind(master) is not None)
    say(f"read {args.def_file}: {len(components)} buffers, inverters, gates and macros, {len(nets)} nets, "
        f"{len(routing)} routed clock nets")
    port_net, levels, net_levels = trace(args.clock, components, nets)
    deepest = max(levels.values())
    by_level = {level: sum(1 for value in levels.values() if value == level) for level in range(1, deepest + 1)}
    say(f"{args.clock}: {len(levels)} stages, by level " + ", ".join(f"{level}: {count}" for level, count in by_level.items()))
    unrouted = [net for net in net_levels if net not in routing]
    if len(unrouted) == len(net_levels):
        raise PictureError(f"no net of {args.clock} is routed in {args.def_file}")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("clock")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    leaf_layer = layout.layer(3, 0)
    trunk_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)
    gate_layer = layout.layer(6, 0)
    macro_buffer_layer = layout.layer(7, 0)
    level_layers = [layout.layer(10 + level, 0) for level in range(len(LEVEL_COLORS))]

    # Outline and macros
    corners = [db.Point(die[0], die[1]), db.Point(die[2], die[1]), db.Point(die[2], die[3]), db.Point(die[0], die[3]),
               db.Point(die[0], die[1])]
    top.shapes(die_layer).insert(db.Path(corners, round(0.5 * dbu)))
    for name, (master, x, y, orientation) in components.items():
        if master in sizes:
            size_x, size_y = (round(value * dbu) for value in sizes[master])
            if orientation in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            top.shapes(macro_layer).insert(db.Box(x, y, x + size_x, y + size_y))

    # Clock wires, the trunk wide
    for net, level in net_levels.items():
        drives_stage = any(inst in levels for inst, _ in nets[net])
        trunk = net == port_net or (level <= TRUNK_LEVELS and drives_stage)
        wire_width = round((1.2 if trunk else 0.3) * dbu)
        for _, start, end in routing.get(net, []):
            path = db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2)
            top.shapes(trunk_layer if trunk else leaf_layer).insert(path)

    # Stages by level, larger nearer the root
    for inst, level in levels.items():
        master, x, y, _ = components[inst]
        side = round(max(3.6 - 0.5 * level, 1.4) * dbu)
        if master.startswith("ICG"):
            layer = gate_layer
        elif inst.endswith("_clock_buffer"):
            layer = macro_buffer_layer
            side = round(3.0 * dbu)
        else:
            layer = level_layers[min(level, len(LEVEL_COLORS)) - 1]
        box = db.Box(x - side // 2, y - side // 2, x + side // 2, y + side // 2)
        top.shapes(layer).insert(box)
    if args.clock in pins:
        x, y = pins[args.clock]
        side = round(3.0 * dbu)
        top.shapes(trunk_layer).insert(db.Polygon([db.Point(x - side, y), db.Point(x + side, y), db.Point(x, y + 2 * side)]))

    # Legend below the outline, levels in the first row
    generator = db.TextGenerator.default_generator()
    magnification = 4.0 / (generator.height() * generator.dbu())
    rows = [[(level_layers[level - 1], f"level {level}: {by_level[level]}") for level in by_level
             if level <= len(LEVEL_COLORS)],
            [(gate_layer, "clock gate"), (macro_buffer_layer, "macro clock buffer"), (trunk_layer, "trunk and port"),
             (leaf_layer, "clock net"), (macro_layer, "macro")]]
    legend_y = die[1] - round(9.0 * dbu)
    for row in rows:
        x = die[0]
        for layer, label in row:
            top.shapes(layer).insert(db.Box(x, legend_y, x + round(3.5 * dbu), legend_y + round(3.5 * dbu)))
            text = generator.text(label, layout.dbu, magnification)
            text.move(x + round(5.0 * dbu), legend_y)
            top.shapes(text_layer).insert(text)
            x = text.bbox().right + round(8.0 * dbu)
        legend_y -= round(7.0 * dbu)
    legend_y += round(7.0 * dbu)
    title = generator.text(f"{args.clock} tree on the {args.title}: {len(levels)} stages", layout.dbu, magnification)
    title.move(die[0], die[3] + round(3.0 * dbu))
    top.shapes(text_layer).insert(title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    # The view paints the last layer of its list on top
    styles = [(die_layer, 0x404040, 0x404040, 0), (macro_layer, 0x9a9a9a, 0xd9d9d9, 1),
              (leaf_layer, 0xa8c8e8, 0xa8c8e8, 0), (trunk_layer, 0x303030, 0x303030, 0)]
    styles += [(layer, color, color, 0) for layer, color in reversed(list(zip(level_layers, LEVEL_COLORS)))]
    styles += [(macro_buffer_layer, MACRO_BUFFER_COLOR, MACRO_BUFFER_COLOR, 0), (gate_layer, GATE_COLOR, GATE_COLOR, 0),
               (text_layer, 0x202020, 0x202020, 0)]
    for layer, frame, fill, line_width in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = round(4.0 * dbu)
    box = db.Box(die[0] - margin, legend_y - margin, die[2] + margin, die[3] + round(10.0 * dbu))
    view.zoom_box(box.to_dtype(layout.dbu))
    image_height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, image_height)
    say(f"{args.out}: {args.width} x {image_height} pixels, {len(unrouted)} of {len(net_levels)} clock nets without routing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--clock", default="core_clk", help="the clock's port")
    parser.add_argument("--title", default="final layout", help="what the layout is, for the picture's title")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        draw(args)
    except PictureError as error:
        say(f"ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
