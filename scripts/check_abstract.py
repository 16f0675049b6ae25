"""Read a block's abstract LEF against its GDS (outline, pin shapes and layers, obstructions over the drawn
metal), and its pin list against the LEF and an edge's pin order."""

import argparse
import sys

import klayout.db as db

# the kit's GDS numbers of the routing layers; pins are drawn on datatype 251 and labelled on 2
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWN = 0
LABEL = 2
PIN = 251
DIE_AREA = (235, 0)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", help="pin list: edge, position, layer, x, y, direction and port a line")
    parser.add_argument("--order", help="ports of one edge in order, north to south or west to east")
    return parser.parse_args()


def read_abstract(path, top):
    """Size, pin rectangles {name: {(layer, box)}} and obstructions {layer: [box]} of one macro, in nm."""
    size = None
    pins = {}
    obstructions = {}
    inside = False
    section = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                inside = words[1] == top
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins.setdefault(name, set())
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                inside = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if section == "pin":
                    pins[name].add((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
            elif words[0] == "POLYGON":
                sys.exit(f"check_abstract: {path} has a polygon, which this reader does not take")
    return size, pins, obstructions


def nm_box(box, dbu):
    return tuple(round(value * dbu * 1000) for value in (box.left, box.bottom, box.right, box.top))


def main():
    args = arguments()
    failures = []

    size, lef_pins, obstructions = read_abstract(args.lef, args.top)
    if size is None:
        sys.exit(f"check_abstract: no macro {args.top} in {args.lef}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_abstract: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    to_dbu = 1 / (1000 * dbu)

    # outline
    die_layer = layout.find_layer(*DIE_AREA)
    die = None if die_layer is None else top.bbox_per_layer(die_layer)
    if die is None or die.empty():
        failures.append("the GDS has no die area shape")
    else:
        die_size = (round(die.width() * dbu * 1000), round(die.height() * dbu * 1000))
        print(f"check_abstract: outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um in the LEF, "
              f"{die_size[0] / 1000:.3f} x {die_size[1] / 1000:.3f} um in the GDS")
        if die_size != size or die.left != 0 or die.bottom != 0:
            failures.append("the LEF size is not the GDS die area")

    # pin shapes of the GDS, named by the label on them; a supply strap without a label keeps
    # the net name that the shape carries, which for a signal can differ from the port's
    gds_pins = {}
    for layer_name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        boxes = [shape.bbox() for shape in top.shapes(pin_layer).each()]
        names = [shape.property(1) for shape in top.shapes(pin_layer).each()]
        label_layer = layout.find_layer(number, LABEL)
        labelled = [None] * len(boxes)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if not shape.is_text():
                    continue
                point = db.Point(shape.text.x, shape.text.y)
                for index, box in enumerate(boxes):
                    if box.contains(point):
                        labelled[index] = shape.text_string
        for box, name, label in zip(boxes, names, labelled):
            if label is None and name is None:
                failures.append(f"a pin shape on {layer_name} at {box} has no name")
                continue
            gds_pins.setdefault(str(label or name), set()).add((layer_name, nm_box(box, dbu), label is not None))

    # pins: the same names, layers and rectangles, and a label on each
    for name in sorted(set(lef_pins) | set(gds_pins)):
        lef_shapes = lef_pins.get(name, set())
        gds_shapes = gds_pins.get(name, set())
        drawn_shapes = {(layer, box) for layer, box, _ in gds_shapes}
        if not gds_shapes:
            failures.append(f"pin {name} is in the LEF only")
        elif not lef_shapes:
            failures.append(f"pin {name} is in the GDS only")
        elif lef_shapes != drawn_shapes:
            only_lef = sorted(lef_shapes - drawn_shapes)[:2]
            only_gds = sorted(drawn_shapes - lef_shapes)[:2]
            failures.append(f"pin {name} differs: LEF {only_lef}, GDS {only_gds}")
        elif not any(labelled for _, _, labelled in gds_shapes):
            failures.append(f"pin {name} has no label on its shapes")
    shapes = sum(len(value) for value in lef_pins.values())
    layers = sorted({layer for value in lef_pins.values() for layer, _ in value})
    print(f"check_abstract: {len(lef_pins)} pins with {shapes} shapes in the LEF, {len(gds_pins)} pins in the GDS, "
          f"on {' '.join(layers)}")

    # obstructions and pins of each metal layer cover every shape drawn on it
    for layer_name, number in METAL_LAYERS.items():
        drawn_layer = layout.find_layer(number, DRAWN)
        if drawn_layer is None:
            continue
        extent = top.bbox_per_layer(drawn_layer)
        if extent.empty():
            continue
        boxes = [db.Box(*(round(value * to_dbu) for value in box)) for box in obstructions.get(layer_name, [])]

        # one obstruction over all of the layer's metal settles it without a boolean
        if any(extent.inside(box) for box in boxes):
            print(f"check_abstract: {layer_name} drawn within {extent.to_dtype(dbu)} um, under one obstruction")
            continue
        drawn = db.Region(top.begin_shapes_rec(drawn_layer))
        cover = db.Region()
        for box in boxes:
            cover.insert(box)
        for shapes_of_pin in lef_pins.values():
            for shape_layer, box in shapes_of_pin:
                if shape_layer == layer_name:
                    cover.insert(db.Box(*(round(value * to_dbu) for value in box)))
        outside = drawn - cover
        area = outside.area() * dbu * dbu
        print(f"check_abstract: {layer_name} {drawn.count()} drawn shapes, "
              f"{len(obstructions.get(layer_name, []))} obstructions, {area:.4f} um2 of metal uncovered")
        if not outside.is_empty():
            failures.append(f"{layer_name} has {area:.4f} um2 of drawn metal outside its obstructions and pins, "
                            f"first at {outside.bbox().to_dtype(dbu)} um")

    # pin list: each port once, at the centre of its LEF rectangle and on its layer
    if args.pins:
        listed = []
        with open(args.pins) as pins_file:
            for line in pins_file:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                edge, position, layer, x, y, direction, name = words
                listed.append((edge, float(position), name))
                centre = (round(float(x) * 1000), round(float(y) * 1000))
                matches = [box for shape_layer, box in lef_pins.get(name, set()) if shape_layer == layer and
                           abs((box[0] + box[2]) / 2 - centre[0]) <= 1 and abs((box[1] + box[3]) / 2 - centre[1]) <= 1]
                if not matches:
                    failures.append(f"pin list: {name} on {layer} at {x}, {y} um is no LEF rectangle")
        signal_pins = {name for name, shapes in lef_pins.items() if not {layer for layer, _ in shapes} <= {"M9"}}
        names = [name for _, _, name in listed]
        if sorted(names) != sorted(signal_pins):
            failures.append(f"pin list: {len(names)} entries for {len(signal_pins)} signal pins of the LEF")
        print(f"check_abstract: pin list of {len(listed)} pins")

        # pin order of one edge, from the end that the order file starts at
        if args.order:
            with open(args.order) as order_file:
                order = [line.strip() for line in order_file if line.strip() and not line.startswith("#")]
            edges = {edge for edge, _, name in listed if name in set(order)}
            if len(edges) != 1:
                failures.append(f"pin order: the ports of {args.order} lie on {' '.join(sorted(edges)) or 'no edge'}")
            else:
                edge = edges.pop()
                placed = sorted((position, name) for pin_edge, position, name in listed if pin_edge == edge)
                placed = [name for _, name in placed]
                if edge in ("east", "west"):
                    placed.reverse()
                if placed != order:
                    first = next((index for index, (pin, entry) in enumerate(zip(placed, order)) if pin != entry),
                                 min(len(placed), len(order)))
                    failures.append(f"pin order: the {edge} edge differs from {args.order} at entry {first + 1}")
                print(f"check_abstract: {len(placed)} pins of the {edge} edge against the {len(order)} of the pin order")

    for failure in failures[:40]:
        print(f"check_abstract: FAIL, {failure}")
    if len(failures) > 40:
        print(f"check_abstract: FAIL, and {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
