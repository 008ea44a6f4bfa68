import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_intake": ("hit intake", "#d62728"),
    "u_sequencer": ("warp sequencer", "#ff7f0e"),
    "u_texel": ("texel port", "#bcbd22"),
    "u_verdict": ("verdict port", "#e377c2"),
    "u_ctl": ("control", "#8c564b"),
}
PAIR_COLORS = ["#1f77b4", "#17becf", "#2ca02c", "#9467bd", "#393b79"]
NO_UNIT = ("clock, hold, repair", "#7f7f7f")
SPARE = ("spare cells", "#000000")
FILL = ("taps and fillers", "#e2e2e2")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

INTERFACES = [
    (r"hit_|vrd_", "traversal links"),
    (r"tex_", "texel links"),
    (r"axi_", "AXI4-Lite"),
]
PORT_COLOR = "#000000"
CLOCK_COLOR = "#d00000"
OTHER_PORTS = ("resets, scan", "#606060")

TREE_ROLES = [
    ("root_gate", "root gates", "#d00000", 3.0),
    ("trunk_repeater", "trunk repeaters", "#ff7f0e", 1.6),
    ("trunk_gate", "trunk gates", "#8c2d04", 2.4),
    ("bank_gate", "bank gates", "#1f77b4", 1.8),
    ("leaf_repeater", "leaf buffers", "#2ca02c", 1.0),
    ("macro_tap", "macro taps", "#9467bd", 1.6),
]

DBU = 0.001
MARGIN = 3.0
TEXT = db.TextGenerator.default_generator()


def read_objects(path):
    objects = collections.defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("die", "cell", "port", "clock", "tree", "sink", "link"):
                sys.exit(f"{path}:{number}: unknown record {fields[0]}")
            objects[fields[0]].append(fields[1:])
    if len(objects["die"]) != 1 or not objects["cell"]:
        sys.exit(f"{path}: no outline or no cells")
    return objects


def unit_of(name):
    top = name.replace("\\", "").split(".")[0]
    pair = re.fullmatch(r"g_pair\[(\d+)\]", top)
    if pair:
        return f"lane pair {pair.group(1)}"
    return UNITS.get(top, (None,))[0]


def unit_colors(pairs):
    if pairs > len(PAIR_COLORS):
        sys.exit(f"{pairs} lane pairs, but colours for only {len(PAIR_COLORS)}")
    colors = {title: color for title, color in UNITS.values()}
    for pair in range(pairs):
        colors[f"lane pair {pair}"] = PAIR_COLORS[pair]
    return colors


def macro_label(name):
    name = name.replace("\\", "")
    bank = re.search(r"g_bank\[(\d+)\]\.u_ucode", name)
    if bank:
        return f"microcode {bank.group(1)}"
    context = re.search(r"g_pair\[(\d+)\].*u_context_(\w)\b", name)
    if context:
        return f"context {context.group(1)}{context.group(2)}"
    stage = re.search(r"u_stage_([a-z]+)", name)
    if stage:
        return f"staging {stage.group(1)}"
    return name.split(".")[-2] if "." in name else name


def tint(color, share):
    red, green, blue = (int(color[index:index + 2], 16) for index in (1, 3, 5))
    return "#%02x%02x%02x" % tuple(round(value + (255 - value) * share) for value in (red, green, blue))


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False):
        index = len(self.styles) + 1
        layer = self.layout.layer(index, 0)
        self.styles.append((index, fill, frame or fill, hollow))
        return layer

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def line(self, layer, x0, y0, x1, y1, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))

    def text(self, layer, string, x, y, height, anchor="left", rotate=False, longest=None):
        region = TEXT.text(string, DBU, height / TEXT.dheight(), False, height * 0.025)
        if longest and region.bbox().width() * DBU > longest:
            height *= longest / (region.bbox().width() * DBU)
            region = TEXT.text(string, DBU, height / TEXT.dheight(), False, height * 0.025)
        box = region.bbox().to_dtype(DBU)
        start = {"left": box.left, "center": box.center().x, "right": box.right}[anchor]
        placed = db.DCplxTrans(1.0, 90.0 if rotate else 0.0, False, x, y) * db.DCplxTrans(-start, -box.center().y)
        self.top.shapes(layer).insert(region.transformed(placed.to_itrans(DBU)))
        return box.width()

    def save(self, path, width):
        box = self.top.dbbox().enlarged(MARGIN, MARGIN)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        # the first layer in the list is drawn last, on top of the others
        for number, fill, frame, hollow in reversed(self.styles):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@{index + 1}"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def mark_generated(path, target):
    with open(path, "rb") as image:
        data = image.read()
    text = b"Comment\0generated by scripts/layout_image.py, make " + target.encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    # after the signature and the header chunk
    start = 8 + 25
    with open(path, "wb") as image:
        image.write(data[:start] + chunk + data[start:])


def legend(picture, entries, left, top, columns, size):
    text_layer = picture.layer("#000000")
    x = left
    for column in range(columns):
        widest = 0.0
        for number, (title, layer) in enumerate(entries[column::columns]):
            y = top - number * size * 1.6
            picture.box(layer, x, y - size * 0.45, x + size * 0.9, y + size * 0.45)
            widest = max(widest, picture.text(text_layer, title, x + size * 1.4, y, size))
        x += size * 3.0 + widest


def ports(picture, objects, die, size):
    clock_names = {fields[0] for fields in objects["clock"]}
    groups = collections.defaultdict(list)
    for name, x, y in objects["port"]:
        if name in clock_names:
            title = "clocks"
        else:
            title = next((title for pattern, title in INTERFACES if re.match(pattern, name)), OTHER_PORTS[0])
        groups[title].append((float(x), float(y)))

    colors = {title: PORT_COLOR for _, title in INTERFACES}
    colors[OTHER_PORTS[0]] = OTHER_PORTS[1]
    colors["clocks"] = CLOCK_COLOR
    x0, y0, x1, y1 = die
    tick = size * 0.5
    for title, points in groups.items():
        layer = picture.layer(colors[title])
        sides = collections.Counter()
        for x, y in points:
            side = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
            sides[side] += 1
            if side in ("west", "east"):
                outward = -1 if side == "west" else 1
                edge = x0 if side == "west" else x1
                picture.box(layer, edge, y - 0.05, edge + outward * tick, y + 0.05)
            else:
                outward = -1 if side == "south" else 1
                edge = y0 if side == "south" else y1
                picture.box(layer, x - 0.05, edge, x + 0.05, edge + outward * tick)
        if title == "clocks":
            for x, y in points:
                picture.box(layer, x - size * 0.3, y0 - tick, x + size * 0.3, y0 - tick * 2)
        side = sides.most_common(1)[0][0]
        middle_x = sum(x for x, _ in points) / len(points)
        middle_y = sum(y for _, y in points) / len(points)
        gap = tick + size
        if side == "west":
            picture.text(layer, title, x0 - gap, middle_y, size, "center", rotate=True)
        elif side == "east":
            picture.text(layer, title, x1 + gap, middle_y, size, "center", rotate=True)
        elif side == "north":
            picture.text(layer, title, middle_x, y1 + gap, size, "center")
        elif title == "clocks":
            picture.text(layer, title, max(x for x, _ in points) + size, y0 - gap, size, "left")
        elif title == OTHER_PORTS[0]:
            picture.text(layer, title, min(x for x, _ in points), y0 - gap - size * 1.4, size * 0.8, "left")
        else:
            picture.text(layer, title, middle_x, y0 - gap, size, "center")


def macros(picture, cells, colors, size):
    frame = "#303030"
    text_layer = picture.layer("#000000")
    for name, master, kind, *box in cells:
        if kind != "BLOCK":
            continue
        x0, y0, x1, y1 = map(float, box)
        color = colors.get(unit_of(name), NO_UNIT[1])
        picture.box(picture.layer(tint(color, 0.45), frame), x0, y0, x1, y1)
        label = macro_label(name)
        across, along = sorted((x1 - x0, y1 - y0))
        height = min(size, across * 0.55)
        rotate = y1 - y0 > x1 - x0
        picture.text(text_layer, label, (x0 + x1) / 2, (y0 + y1) / 2, height, "center", rotate, along * 0.85)


def outline(picture, die):
    layer = picture.layer("#000000", hollow=True)
    picture.box(layer, *die)


def units_picture(objects, path, width):
    die = [float(value) for value in objects["die"][0]]
    cells = objects["cell"]
    pairs = sorted({unit_of(name) for name, *_ in cells if (unit_of(name) or "").startswith("lane pair")},
                   key=lambda title: int(title.split()[-1]))
    colors = unit_colors(len(pairs))
    colors.update([NO_UNIT, FILL, SPARE])
    spares = [SPARE[0]] if any(name.startswith("spare_") for name, *_ in cells) else []
    size = (die[2] - die[0]) * 0.03

    picture = Picture()
    outline(picture, die)
    ports(picture, objects, die, size)
    macros(picture, cells, colors, size)

    # standard cells by unit
    order = ["hit intake", "warp sequencer", *pairs, "texel port", "verdict port", "control", *spares, NO_UNIT[0], FILL[0]]
    layers = {title: picture.layer(colors[title]) for title in order}
    counts = collections.Counter()
    for name, master, kind, *box in cells:
        if kind == "BLOCK":
            continue
        if kind.startswith(PHYSICAL_TYPES):
            title = FILL[0]
        elif name.startswith("spare_"):
            title = SPARE[0]
        else:
            title = unit_of(name) or NO_UNIT[0]
        counts[title] += 1
        picture.box(layers[title], *map(float, box))
    for title in order:
        print(f"cells {title}: {counts[title]}")
    print(f"macros: {sum(1 for cell in cells if cell[2] == 'BLOCK')}")

    # a unit without cells means that the instance names no longer match
    empty = [title for title in order[:-2] if not counts[title]]
    if empty:
        sys.exit(f"no cells in {', '.join(empty)}")

    entries = [(f"{title} ({counts[title]:,})", layers[title]) for title in order]
    legend(picture, entries, die[0], die[1] - size * 4.6, 2, size * 0.9)
    picture.save(path, width)


def clock_picture(objects, path, width):
    die = [float(value) for value in objects["die"][0]]
    if not objects["clock"] or not objects["tree"]:
        sys.exit("no clock tree in the layout")
    size = (die[2] - die[0]) * 0.03
    picture = Picture()
    outline(picture, die)

    roles = {role: (title, color, mark) for role, title, color, mark in TREE_ROLES}
    mark_layers = {role: picture.layer(color) for role, (_, color, _) in roles.items()}
    clock_layer = picture.layer(CLOCK_COLOR)
    for name, x, y in objects["clock"]:
        picture.box(clock_layer, float(x) - size * 0.3, die[1] - size * 0.25, float(x) + size * 0.3, die[1] - size * 0.75)
    picture.text(clock_layer, " ".join(fields[0] for fields in objects["clock"]), float(objects["clock"][0][1]) + size, die[1] - size * 1.2, size * 0.8)

    tree_counts = collections.Counter()
    for role, name, x, y in objects["tree"]:
        if role not in roles:
            sys.exit(f"unknown clock tree role {role}")
        tree_counts[role] += 1
        half = roles[role][2] / 2
        picture.box(mark_layers[role], float(x) - half, float(y) - half, float(x) + half, float(y) + half)

    link_layers = {role: picture.layer(tint(color, 0.25)) for role, (_, color, _) in roles.items()}
    link_layers["port"] = picture.layer(CLOCK_COLOR)
    sink_link_layer = picture.layer("#a8d8a0")
    for role, *points in objects["link"]:
        x0, y0, x1, y1 = map(float, points)
        if role == "leaf_repeater":
            picture.line(sink_link_layer, x0, y0, x1, y1, 0.12)
        else:
            picture.line(link_layers[role], x0, y0, x1, y1, 0.45)

    sink_layer = picture.layer("#c8c8c8")
    macro_layer = picture.layer("#f0f0f0", "#303030")
    sink_counts = collections.Counter()
    for kind, name, x, y in objects["sink"]:
        sink_counts[kind] += 1
        picture.box(sink_layer, float(x) - 0.3, float(y) - 0.3, float(x) + 0.3, float(y) + 0.3)
    for name, master, kind, *box in objects["cell"]:
        if kind == "BLOCK":
            picture.box(macro_layer, *map(float, box))

    for role, title, *_ in TREE_ROLES:
        print(f"clock tree {title}: {tree_counts[role]}")
    print(f"clock sinks: {sink_counts['register']} register pins, {sink_counts['macro']} macro pins")

    entries = [(f"{title} ({tree_counts[role]})", mark_layers[role]) for role, title, *_ in TREE_ROLES]
    entries.append((f"register clock pins ({sink_counts['register']:,})", sink_layer))
    entries.append((f"macros ({sink_counts['macro']} clock pins)", macro_layer))
    legend(picture, entries, die[0], die[1] - size * 2.6, 2, size * 0.9)
    picture.save(path, width)


LAYER_COLORS = {"M1": "#b0b0b0", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd", "M6": "#8c564b",
                "M7": "#e377c2"}
ECO_SPARE = ("spare cells in use", "#d00000")
ECO_UNUSED = ("unused spare cells", "#000000")


def def_wires(path, names):
    """Segments (layer, x0, y0, x1, y1) of the named nets' regular wiring."""
    wires = collections.defaultdict(list)
    inside = False
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
            if net not in names:
                continue
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)", line):
                previous = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                    x = previous[0] if x == "*" else float(x) * DBU
                    y = previous[1] if y == "*" else float(y) * DBU
                    if previous:
                        wires[net].append((layer, *previous, x, y))
                    previous = (x, y)
    return wires


def eco_picture(objects, path, width, def_path, nets_path, spares_path):
    die = [float(value) for value in objects["die"][0]]
    nets = {line.strip() for line in open(nets_path) if line.strip()}
    used = {line.strip() for line in open(spares_path) if line.strip()}
    wires = def_wires(def_path, nets)
    missing = sorted(nets - set(wires))
    if missing:
        sys.exit(f"no wires in the layout for {', '.join(missing[:4])}")
    segments = [segment for net in wires.values() for segment in net]
    used_boxes = [list(map(float, box)) for name, master, kind, *box in objects["cell"] if name in used]
    if len(used_boxes) != len(used):
        sys.exit("a spare cell in use is not in the layout")
    xs = [value for segment in segments for value in (segment[1], segment[3])] + [box[0] for box in used_boxes] + [box[2] for box in used_boxes]
    ys = [value for segment in segments for value in (segment[2], segment[4])] + [box[1] for box in used_boxes] + [box[3] for box in used_boxes]
    window = [max(die[0], min(xs) - 8.0), max(die[1], min(ys) - 8.0), min(die[2], max(xs) + 8.0), min(die[3], max(ys) + 8.0)]
    size = (window[2] - window[0]) * 0.025

    def inside(box):
        return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]

    picture = Picture()
    frame_layer = picture.layer("#000000", hollow=True)
    picture.box(frame_layer, *window)
    used_layer = picture.layer(ECO_SPARE[1])
    unused_layer = picture.layer(ECO_UNUSED[1])
    wire_layers = {layer: picture.layer(color) for layer, color in LAYER_COLORS.items()}
    cell_layer = picture.layer("#e4e4e4", "#c8c8c8")
    macro_layer = picture.layer("#f4f4f4", "#303030")
    counts = collections.Counter()
    for name, master, kind, *box in objects["cell"]:
        box = [min(max(float(value), low), high) for value, low, high in zip(box, window[:2] * 2, window[2:] * 2)]
        if not inside(box) or box[0] >= box[2] or box[1] >= box[3]:
            continue
        if kind == "BLOCK":
            picture.box(macro_layer, *box)
        elif name in used:
            picture.box(used_layer, *box)
            counts["used"] += 1
        elif name.startswith("spare_"):
            picture.box(unused_layer, *box)
        elif not kind.startswith(PHYSICAL_TYPES):
            picture.box(cell_layer, *box)
    for layer, x0, y0, x1, y1 in segments:
        if layer not in wire_layers:
            sys.exit(f"wire on {layer}, which the picture has no color for")
        counts[layer] += 1
        picture.line(wire_layers[layer], x0, y0, x1, y1, 0.05)
    print(f"eco picture: {len(wires)} nets, {len(segments)} wire segments, {counts['used']} spare cells in use")

    entries = [(f"{ECO_SPARE[0]} ({counts['used']})", used_layer), (ECO_UNUSED[0], unused_layer)]
    entries += [(f"{layer} wires of the changed nets", wire_layers[layer]) for layer in LAYER_COLORS if counts[layer]]
    legend(picture, entries, window[0], window[1] - size * 1.6, 3, size * 0.9)
    picture.save(path, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("objects")
    parser.add_argument("image")
    parser.add_argument("--clock", action="store_true")
    parser.add_argument("--eco", nargs=3, metavar=("DEF", "NETS", "SPARES"))
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    objects = read_objects(arguments.objects)
    if arguments.clock:
        clock_picture(objects, arguments.image, arguments.width)
        mark_generated(arguments.image, "clock-image")
    elif arguments.eco:
        eco_picture(objects, arguments.image, arguments.width, *arguments.eco)
        mark_generated(arguments.image, "metal-layout-image")
    else:
        units_picture(objects, arguments.image, arguments.width)
        mark_generated(arguments.image, "layout-image")


if __name__ == "__main__":
    main()
