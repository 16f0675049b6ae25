"""Draw a placed or routed DEF without its wires: standard cells coloured by unit, macros outlined, pins."""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# legend order, which also settles a tie between units
UNITS = [
    ("pipe", "lookup pipe", 0x4E79A7),
    ("way", "way select", 0x2CF0FF),
    ("align", "load align", 0xFF9DA7),
    ("store", "store buffer, merge", 0xF28E2B),
    ("replay", "replay queue", 0xB07AA1),
    ("state", "state array", 0x9C755F),
    ("miss", "miss engine, buffers", 0xE15759),
    ("snoop", "snoop checker", 0x59A14F),
    ("tracker", "transaction tracker", 0xEDC948),
    ("spare", "spare cells", 0xFFFFFF),
    ("clock", "clock tree", 0x8C8C8C),
    ("buffer", "repair buffers, other", 0x4A4A4A),
]
UNIT_ORDER = {unit: index for index, (unit, _, _) in enumerate(UNITS)}

# first match wins; the boundary registers of the core ports belong to the pipe
NAME_RULES = [
    (r"spare_", "spare"),
    (r"u_lookup_pipe\.u_replay_queue\.", "replay"),
    (r"u_lookup_pipe\.u_store_buffer\.", "store"),
    (r"u_lookup_pipe\.|u_lsu_input\.|u_lsu_response\.|lsu_", "pipe"),
    (r"u_(tag|data|mask)_array\.", "pipe"),
    (r"u_miss_engine\.", "miss"),
    (r"u_snoop_checker\.", "snoop"),
    (r"u_tx_tracker\.", "tracker"),
    (r"u_state_array\.", "state"),
    (r"clkbuf_", "clock"),
    (r"rebuffer|hold|load_slew|(revb_)?port_buffer", "buffer"),
]
MACRO_KINDS = [(r"u_data_array\.", "data"), (r"u_tag_array\.", "tag"), (r"u_mask_array\.", "mask")]
PIN_GROUPS = [(r"lsu_|cmt_", "core"), (r"l2_", "L2"), (r"scan_", "scan")]
SKIPPED = re.compile(r"(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)")
NOT_DATA = {"CLK", "clk", "SI", "SE"}

MACRO_FILL = 0x262B33
MACRO_FRAME = 0xD8D8D8
TEXT = 0xF0F0F0
BACKGROUND = "#000000"

# text of the std_font at magnification 1: 0.7 um tall on a 0.6 um pitch
TEXT_HEIGHT = 0.7
TEXT_PITCH = 0.6


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", default="", help="text kept in the PNG's description")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--oversampling", type=int, default=2)
    return parser.parse_args()


def read_lef(paths):
    sizes = {}
    blocks = set()
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, blocks, outputs, inputs


def read_def(path):
    components = {}
    pins = []
    nets = []
    die = per_micron = None
    section = None
    pending = ""
    net_text = None
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    per_micron = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue

            if section == "components" or section == "pins":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                record, pending = pending, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     record)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                else:
                    match = re.match(r"\s*-\s+(\S+)", record)
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                    if match and place and "USE POWER" not in record and "USE GROUND" not in record:
                        pins.append((match.group(1), int(place.group(1)), int(place.group(2))))

            # connections only: the routing lines after the first '+' are skipped
            elif section == "nets":
                if stripped.startswith("-"):
                    net_text = stripped
                elif net_text is not None:
                    net_text += " " + stripped
                else:
                    continue
                head = net_text.split("+", 1)[0].split(";", 1)[0]
                if "+" in net_text or ";" in net_text:
                    nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    net_text = None
    return per_micron, die, components, pins, nets


def unit_of_name(name):
    for pattern, unit in NAME_RULES:
        if re.match(pattern, name):
            return unit
    return None


# breadth first from labelled cells; a cell met first by several takes the most frequent unit
def spread(frontier, step, label, visited):
    level = frontier
    while level:
        chosen = {}
        for cell, votes in level.items():
            chosen[cell] = min(votes, key=lambda unit: (-votes[unit], UNIT_ORDER[unit]))
            if cell not in label:
                label[cell] = chosen[cell]
        following = collections.defaultdict(collections.Counter)
        for cell, unit in chosen.items():
            for neighbour in step(cell):
                if neighbour not in visited:
                    following[neighbour][unit] += 1
        visited.update(following)
        level = following


def cone(starts, step):
    reached = set()
    level = set(starts)
    while level:
        reached |= level
        level = {neighbour for cell in level for neighbour in step(cell)} - reached
    return reached


def classify(components, nets, blocks, outputs, inputs):
    label = {}
    macros = {}
    logic = set()
    for name, (master, _, _, _) in components.items():
        if SKIPPED.search(master):
            continue
        if master in blocks:
            macros[name] = next((kind for pattern, kind in MACRO_KINDS if re.match(pattern, name)), "macro")
            continue
        unit = unit_of_name(name)
        if unit is not None:
            label[name] = unit
        if not SEQUENTIAL.search(master) and unit != "clock":
            logic.add(name)
    named = dict(label)

    # driver and loads of each net, the loads through their data pins only
    drivers = {}
    loads = collections.defaultdict(list)
    for connections in nets:
        driver = None
        sinks = []
        for cell, pin in connections:
            if cell == "PIN" or cell not in components:
                continue
            master = components[cell][0]
            if pin in outputs[master]:
                driver = cell
            elif pin in inputs[master] and pin not in NOT_DATA:
                sinks.append(cell)
        for cell in sinks:
            drivers.setdefault(cell, []).append(driver)
        if driver is not None:
            loads[driver].extend(sinks)

    def backward(cell):
        return [driver for driver in drivers.get(cell, []) if driver in logic]

    def forward(cell):
        return [load for load in loads.get(cell, []) if load in logic]

    # the data read path: the hit-gated AND-OR of the channels and the OR chain, then alignment of S3
    def starting(pattern):
        return [name for name in components if re.match(pattern, name)]

    data_macros = [name for name, kind in macros.items() if kind == "data"]
    s3_data = starting(r"u_lookup_pipe\.u_s3_data\.q")
    response = starting(r"u_lsu_response\.q")
    from_macros = cone({load for macro in data_macros for load in forward(macro)}, forward)
    to_s3 = cone({driver for flop in s3_data for driver in backward(flop)}, backward)
    from_s3 = cone({load for flop in s3_data for load in forward(flop)}, forward)
    to_response = cone({driver for flop in response for driver in backward(flop)}, backward)
    for cell in from_macros & to_s3:
        label.setdefault(cell, "way")
    for cell in from_s3 & to_response:
        label.setdefault(cell, "align")

    # synthesis keeps the unit names on registers only, so other logic takes the unit of the
    # nearest register in its fanout, or else of the nearest in its fanin
    registers = {cell for cell, unit in named.items() if cell not in logic and unit not in ("clock", "buffer")}
    visited = set(registers)
    spread({cell: collections.Counter([named[cell]]) for cell in registers}, backward, label, visited)
    placed = {cell for cell in label if label[cell] not in ("clock", "buffer")}
    visited = set(placed)
    spread({cell: collections.Counter([label[cell]]) for cell in placed}, forward, label, visited)
    return label, macros


def text_region(string, height, x, y, vertical=False):
    region = db.TextGenerator.default_generator().text(string.upper(), 0.001, height / TEXT_HEIGHT)
    angle = 90 if vertical else 0
    return region.transformed(db.ICplxTrans(1, angle, False, int(x * 1000), int(y * 1000)))


def text_width(string, height):
    return len(string) * TEXT_PITCH * height / TEXT_HEIGHT


def centred(string, height, box, vertical=False):
    width = text_width(string, height)
    if vertical:
        return text_region(string, height, box.center().x + height / 2, box.center().y - width / 2, True)
    return text_region(string, height, box.center().x - width / 2, box.center().y - height / 2)


def draw(per_micron, die, components, pins, label, macros, sizes, args):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)
    scale = 1000 / per_micron

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(int(x * scale), int(y * scale), int(x * scale + width * 1000), int(y * scale + height * 1000))

    counts = collections.Counter()
    for name in sorted(label):
        unit = label[name]
        top.shapes(layers[unit]).insert(box_of(name))
        counts[unit] += 1
    unlabelled = [name for name, (master, _, _, _) in components.items()
                  if name not in label and name not in macros and not SKIPPED.search(master)]
    for name in unlabelled:
        top.shapes(layers["buffer"]).insert(box_of(name))

    # macros, labelled where the text fits
    for name, kind in sorted(macros.items()):
        box = box_of(name)
        top.shapes(macro_layer).insert(box)
        width, height = box.width() / 1000, box.height() / 1000
        vertical = height > width
        across = min(width, height)
        along = max(width, height)
        text = min(across * 0.5, along * 0.8 / (len(kind) * TEXT_PITCH / TEXT_HEIGHT), 4.0)
        top.shapes(text_layer).insert(centred(kind, text, db.DBox(box.left / 1000, box.bottom / 1000,
                                                                    box.right / 1000, box.top / 1000), vertical))

    # pins as marks outside the die edge, with each interface named beside its pins
    die = db.DBox(die.left / per_micron, die.bottom / per_micron, die.right / per_micron, die.top / per_micron)
    mark = 2.5
    thickness = 0.3
    groups = collections.defaultdict(list)
    for name, x, y in pins:
        centre = db.DPoint(x / per_micron, y / per_micron)
        distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                     "south": centre.y - die.bottom, "north": die.top - centre.y}
        side = min(distances, key=distances.get)
        if side == "west":
            marker = db.DBox(die.left - mark, centre.y - thickness / 2, die.left, centre.y + thickness / 2)
        elif side == "east":
            marker = db.DBox(die.right, centre.y - thickness / 2, die.right + mark, centre.y + thickness / 2)
        elif side == "south":
            marker = db.DBox(centre.x - thickness / 2, die.bottom - mark, centre.x + thickness / 2, die.bottom)
        else:
            marker = db.DBox(centre.x - thickness / 2, die.top, centre.x + thickness / 2, die.top + mark)
        top.shapes(pin_layer).insert(marker)
        interface = next((text for pattern, text in PIN_GROUPS if re.match(pattern, name)), None)
        if interface:
            groups[(interface, side)].append(centre)

    label_height = 4.0
    gap = mark + 1.0
    for (interface, side), points in sorted(groups.items()):
        string = f"{interface} pins"
        if side in ("west", "east"):
            middle = (min(p.y for p in points) + max(p.y for p in points)) / 2
            width = text_width(string, label_height)
            x = die.left - gap if side == "west" else die.right + gap + label_height
            top.shapes(text_layer).insert(text_region(string, label_height, x, middle - width / 2, True))
        else:
            middle = (min(p.x for p in points) + max(p.x for p in points)) / 2
            y = die.top + gap if side == "north" else die.bottom - gap - label_height
            top.shapes(text_layer).insert(text_region(string, label_height, middle - text_width(string, label_height) / 2, y))

    outline = db.DBox(die)
    top.shapes(die_layer).insert(db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
                                           db.DPoint(outline.left, outline.top), outline.p1], 0.3).to_itype(0.001))

    # legend under the die, in three columns
    entries = [(unit, text) for unit, text, _ in UNITS] + [("macro", "SRAM macros")]
    columns = 3
    rows = -(-len(entries) // columns)
    swatch = 4.5
    row_pitch = 7.0
    column_pitch = die.width() / columns
    legend_top = die.bottom - gap - label_height - 4.0
    for index, (unit, text) in enumerate(entries):
        column, row = divmod(index, rows)
        x = die.left + column * column_pitch
        y = legend_top - (row + 1) * row_pitch
        square = db.DBox(x, y, x + swatch, y + swatch)
        top.shapes(macro_layer if unit == "macro" else layers[unit]).insert(square.to_itype(0.001))
        top.shapes(text_layer).insert(text_region(text, swatch * 0.9, x + swatch + 2.0, y + swatch * 0.05))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.clear_layers()
    styles = [(layers[unit], color, color, 0) for unit, _, color in UNITS]
    styles += [(macro_layer, MACRO_FILL, MACRO_FRAME, 1), (die_layer, 0x9A9A9A, 0x9A9A9A, 0),
               (pin_layer, TEXT, TEXT, 0), (text_layer, TEXT, TEXT, 0)]
    for layer, fill, frame, width in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = db.DBox(die.left - gap - label_height - 3.0, legend_top - rows * row_pitch - 3.0,
                    die.right + gap + label_height + 3.0, die.top + gap + label_height + 3.0)
    width = int(round(frame.width() * args.scale))
    height = int(round(frame.height() * args.scale))
    pixels = view.get_pixels_with_options(width, height, 0, args.oversampling, 0, frame)
    write_png(args.out, pixels, args.note)

    print(f"unit_picture: {width} x {height} pixels, {len(label) + len(unlabelled)} cells and {len(macros)} macros")
    for unit, text, _ in UNITS:
        print(f"unit_picture: {text:26s} {counts[unit]:7d}")
    print(f"unit_picture: {'no unit':26s} {len(unlabelled):7d}")


def channels(values):
    return numpy.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=1).astype(int)


def write_png(path, pixels, note):
    # an 8-bit palette of the most frequent colours keeps the file small; the rest map to the nearest
    raw = pixels.to_bytes()
    width, height = struct.unpack("<II", raw[:8])
    argb = numpy.frombuffer(raw, dtype="<u4", offset=8).reshape(height, width)
    colours, index, counts = numpy.unique(argb & 0xFFFFFF, return_inverse=True, return_counts=True)
    kept = numpy.argsort(-counts, kind="stable")[:256]
    palette = colours[kept]
    nearest = numpy.empty(len(colours), numpy.uint8)
    for start in range(0, len(colours), 4096):
        part = channels(colours[start:start + 4096])
        distance = ((part[:, None, :] - channels(palette)[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    image = nearest[index.reshape(height, width)]

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image], axis=1)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", channels(palette).astype(numpy.uint8).tobytes())
    png += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    if note:
        png += chunk(b"tEXt", b"Description\0" + note.encode("latin-1"))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as out:
        out.write(png)


def main():
    args = arguments()
    sizes, blocks, outputs, inputs = read_lef(args.lef)
    per_micron, die, components, pins, nets = read_def(args.def_file)
    if not components or die is None or per_micron is None:
        sys.exit(f"unit_picture: {args.def_file} has no placed components")
    missing = {master for master, _, _, _ in components.values() if master not in sizes}
    if missing:
        sys.exit(f"unit_picture: no LEF for {' '.join(sorted(missing))}")
    label, macros = classify(components, nets, blocks, outputs, inputs)
    draw(per_micron, die, components, pins, label, macros, sizes, args)


if __name__ == "__main__":
    main()
