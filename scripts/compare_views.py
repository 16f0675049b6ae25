#!/usr/bin/env python3
"""Compare the hand-off views of a block against those of an earlier release: the abstract, which a top
level must be able to take unchanged, and the port timing of the models at both corners.

Exit status: 0 when the new views can stand in for the old ones, 1 on a change of outline or pins,
2 when a view is missing or can't be read."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
VIEW_FILES = ("{top}.gds", "{top}.lef", "{top}.v", "{top}_func.sdc", "{top}_shift.sdc", "{top}.pins",
              "{top}_slow.lib", "{top}_fast.lib", "{top}_slow.spef", "{top}_fast.spef")

# table point of the port timing, as the read-back times the ports (20 ps input slew, 5 fF load);
# the clock transition at the pin is taken as 20 ps as well. An output's load axis starts at the
# port's own capacitance, which holds its net inside the block, so the 5 fF is added to it.
POINT = {"related_pin_transition": 20.0, "constrained_pin_transition": 20.0,
         "input_net_transition": 20.0, "total_output_net_capacitance": 5.0}


class ViewError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the new views")
    parser.add_argument("--top", help="block name; by default the one LEF in the old folder")
    return parser.parse_args()


# abstract

def lef_statements(path):
    """LEF statements as (line, words), a statement ending at its semicolon or, for the keywords that
    open or close a section, at the end of its line."""
    openers = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
    statement = []
    start = 0
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if not statement and words[0] in openers and ";" not in words:
                yield number, words
                continue
            if not statement:
                start = number
            for word in words:
                if word == ";":
                    yield start, statement
                    statement = []
                    start = number
                elif word.endswith(";"):
                    statement.append(word[:-1])
                    yield start, statement
                    statement = []
                    start = number
                else:
                    statement.append(word)
    if statement:
        raise ViewError(f"{path}: statement from line {start} has no closing semicolon")


def to_nm(path, number, values):
    try:
        return tuple(round(float(value) * 1000) for value in values)
    except ValueError:
        raise ViewError(f"{path}:{number}: not a number in {' '.join(values)}") from None


def read_lef(path, top):
    """Macro outline, pins {name: {direction, use, shapes}} and obstructions {layer: [box]} in nm."""
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    macro = None
    pins = {}
    obstructions = {}
    section = []
    pin = None
    layer = None
    ended = False
    for number, words in lef_statements(path):
        keyword = words[0]
        where = f"{path}:{number}"

        # library level
        if not section:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                section.append(keyword)
            elif keyword == "MACRO":
                if len(words) != 2:
                    raise ViewError(f"{where}: MACRO without a single name")
                if words[1] == top:
                    if macro is not None:
                        raise ViewError(f"{where}: macro {top} given twice")
                    macro = {"name": top, "origin": (0, 0)}
                section.append(("MACRO", words[1]))
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                ended = True
            else:
                raise ViewError(f"{where}: unparsed statement {' '.join(words)}")
            continue

        # units and property definitions
        current = section[-1]
        if current in ("UNITS", "PROPERTYDEFINITIONS"):
            if keyword == "END":
                if words[1:] != [current]:
                    raise ViewError(f"{where}: {' '.join(words)} closes {current}")
                section.pop()
            elif current == "UNITS" and keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                if macro is not None or pins:
                    raise ViewError(f"{where}: units after the macro")
            continue

        # macros other than the block are read for their structure only
        mine = section[0][1] == top
        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if current[0] == "MACRO":
                if name != current[1]:
                    raise ViewError(f"{where}: END {name} inside macro {current[1]}")
            elif current[0] == "PIN":
                if name != current[1]:
                    raise ViewError(f"{where}: END {name} inside pin {current[1]}")
                if mine and not pin["shapes"]:
                    raise ViewError(f"{where}: pin {current[1]} has no shapes")
                pin = None
            elif name is not None:
                raise ViewError(f"{where}: END {name} inside {current[0]}")
            section.pop()
            layer = None
            continue

        if current[0] == "MACRO":
            if keyword == "PIN":
                if len(words) != 2:
                    raise ViewError(f"{where}: PIN without a single name")
                section.append(("PIN", words[1]))
                if mine:
                    if words[1] in pins:
                        raise ViewError(f"{where}: pin {words[1]} given twice")
                    pin = pins[words[1]] = {"direction": None, "use": None, "shapes": set()}
            elif keyword == "OBS":
                section.append(("OBS",))
            elif not mine:
                continue
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "FOREIGN":
                macro["foreign"] = " ".join(words[1:])
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = to_nm(path, number, words[1:])
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = to_nm(path, number, (words[1], words[3]))
            elif keyword in ("SYMMETRY", "SITE"):
                macro[keyword.lower()] = " ".join(words[1:])
            else:
                raise ViewError(f"{where}: unparsed statement {' '.join(words)} in macro {top}")
        elif current[0] == "PIN":
            if keyword == "PORT":
                section.append(("PORT",))
            elif not mine:
                continue
            elif keyword in ("DIRECTION", "USE") and len(words) >= 2:
                pin[keyword.lower()] = " ".join(words[1:])
            elif keyword == "SHAPE":
                pin["shape"] = words[1]
            else:
                raise ViewError(f"{where}: unparsed statement {' '.join(words)} in pin {current[1]}")
        elif current[0] in ("PORT", "OBS"):
            if not mine:
                continue
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                if current[0] == "OBS":
                    obstructions.setdefault(layer, [])
            elif keyword == "RECT" and len(words) == 5 and layer is not None:
                box = to_nm(path, number, words[1:])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if current[0] == "PORT":
                    pin["shapes"].add((layer, "RECT", box))
                else:
                    obstructions[layer].append(box)
            elif keyword == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1 and layer is not None:
                points = to_nm(path, number, words[1:])
                if current[0] == "PORT":
                    pin["shapes"].add((layer, "POLYGON", points))
                else:
                    xs, ys = points[0::2], points[1::2]
                    raise ViewError(f"{where}: polygon obstruction on {layer} near "
                                    f"{min(xs) / 1000} {min(ys) / 1000}, which this reader does not take")
            else:
                raise ViewError(f"{where}: unparsed statement {' '.join(words)} in {current[0]}")

    if section:
        raise ViewError(f"{path}: ends inside {' '.join(map(str, section[-1]))}")
    if not ended:
        raise ViewError(f"{path}: no END LIBRARY")
    if macro is None:
        raise ViewError(f"{path}: no macro {top}")
    if "size" not in macro:
        raise ViewError(f"{path}: macro {top} has no SIZE")
    if not pins:
        raise ViewError(f"{path}: macro {top} has no pins")
    for name, pin in pins.items():
        for field in ("direction", "use"):
            if pin[field] is None:
                raise ViewError(f"{path}: pin {name} has no {field.upper()}")
    return macro, pins, obstructions


def box_text(shape):
    layer, kind, values = shape
    numbers = " ".join(f"{value / 1000:g}" for value in values)
    return f"{layer} {numbers}" if kind == "RECT" else f"{layer} polygon {numbers}"


def obstruction_summary(boxes):
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / 1e6
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes)) if boxes else None
    return len(boxes), area, extent


def shapes_text(shapes):
    listed = sorted(map(box_text, shapes))
    more = f" and {len(listed) - 3} more" if len(listed) > 3 else ""
    return ", ".join(listed[:3]) + more


def edges_of(shapes, size):
    """Die edges that a pin's shapes touch."""
    edges = set()
    for _, kind, values in shapes:
        xs, ys = values[0::2], values[1::2]
        touched = [edge for edge, touching in (("west", min(xs) <= 0), ("east", max(xs) >= size[0]),
                                               ("south", min(ys) <= 0), ("north", max(ys) >= size[1])) if touching]
        edges.update(touched or ["inside"])
    return "/".join(sorted(edges))


def compare_abstract(old, new, out):
    old_macro, old_pins, old_obstructions = old
    new_macro, new_pins, new_obstructions = new
    summary = []
    details = []
    notes = []

    # outline
    for field in ("size", "origin", "foreign", "class", "symmetry", "site"):
        before, after = old_macro.get(field), new_macro.get(field)
        if before == after:
            continue
        if field in ("size", "origin"):
            before = before and " ".join(f"{value / 1000:g}" for value in before)
            after = after and " ".join(f"{value / 1000:g}" for value in after)
        summary.append(f"outline: {field.upper()} {before} becomes {after}")
    width, height = (value / 1000 for value in old_macro["size"])
    print(f"outline: SIZE {width:g} BY {height:g}, origin "
          f"{' '.join(f'{value / 1000:g}' for value in old_macro['origin'])} in the old abstract, "
          f"{'the same' if old_macro == new_macro else 'changed'} in the new", file=out)

    # pins
    added = sorted(set(new_pins) - set(old_pins))
    removed = sorted(set(old_pins) - set(new_pins))
    moved = []
    relayered = []
    changed = []
    for name in sorted(set(old_pins) & set(new_pins)):
        before, after = old_pins[name], new_pins[name]
        for field in ("direction", "use", "shape"):
            if before.get(field) != after.get(field):
                changed.append(f"{name} {field.upper()} {before.get(field)} becomes {after.get(field)}")
        if before["shapes"] == after["shapes"]:
            continue
        if {shape[0] for shape in before["shapes"]} != {shape[0] for shape in after["shapes"]}:
            relayered.append(name)
        else:
            moved.append(name)
    shapes = sum(len(pin["shapes"]) for pin in old_pins.values())
    print(f"pins: {len(old_pins)} in the old abstract with {shapes} shapes, {len(new_pins)} in the new, "
          f"{len(added)} added, {len(removed)} removed, {len(moved)} moved on their layer, "
          f"{len(relayered)} on another layer, {len(changed)} with another direction or use", file=out)

    # a line for each bus of the pins that moved, came or went, and a detail line for each pin
    size = old_macro["size"]
    groups = {}
    for kind, names in (("added", added), ("removed", removed), ("moved", moved),
                        ("moved to another layer", relayered)):
        for name in sorted(names, key=natural):
            sides = [(edges_of(pins[name]["shapes"], size), {shape[0] for shape in pins[name]["shapes"]})
                     if name in pins else ("none", set()) for pins in (old_pins, new_pins)]
            bus, bit = bus_of(name)
            group = groups.setdefault((kind, bus, sides[0][0], sides[1][0]), ([], set(), set()))
            group[0].append(bit)
            group[1].update(sides[0][1])
            group[2].update(sides[1][1])
            if kind != "removed":
                detail = shapes_text(new_pins[name]["shapes"])
                if kind != "added":
                    detail = f"from {shapes_text(old_pins[name]['shapes'])} to {detail}"
                details.append(f"pin {kind}: {name} {detail}")
            else:
                details.append(f"pin removed: {name} from {shapes_text(old_pins[name]['shapes'])}")
    summary += [f"pin changed: {text}" for text in changed]
    summary += [f"pins {kind}: {bus_label(bus, bits)}, {len(bits)} {'pin' if len(bits) == 1 else 'pins'}, "
               f"{before} {'/'.join(sorted(old_layers))} becomes {after} {'/'.join(sorted(new_layers))}"
               for (kind, bus, before, after), (bits, old_layers, new_layers) in sorted(groups.items())]

    # obstructions, listed but not held
    print("obstructions by layer, old against new (count, sum of rectangle areas, extent in um):", file=out)
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        before = obstruction_summary(old_obstructions.get(layer, []))
        after = obstruction_summary(new_obstructions.get(layer, []))
        same = sorted(old_obstructions.get(layer, [])) == sorted(new_obstructions.get(layer, []))

        def text(summary):
            count, area, extent = summary
            if not count:
                return "none"
            return f"{count} {area:.3f} um2 ({' '.join(f'{value / 1000:g}' for value in extent)})"
        print(f"  {layer:6} {text(before)} | {'same' if same else text(after)}", file=out)
        if not same:
            notes.append(f"obstructions on {layer} differ: {text(before)} becomes {text(after)}")
    return summary, details, notes


# timing models

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    with open(path) as lib:
        text = lib.read()
    position = 0
    line = 1
    tokens = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}:{line}: unreadable text {text[position:match.start()][:40]!r}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    if position != len(text):
        raise ViewError(f"{path}:{line}: unreadable text {text[position:][:40]!r}")
    return tokens


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """The library group of a Liberty file as a tree of groups and attributes."""
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    tokens = liberty_tokens(path)
    if not tokens:
        raise ViewError(f"{path}: empty file")
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f"{path}: ends inside {' > '.join(stack)}")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{line}: '{expected}' expected, '{token}' found")
        index += 1
        return token, line

    stack = []

    def statement(parent):
        name, line = take()
        if name in "(){}:;,":
            raise ViewError(f"{path}:{line}: statement starts with '{name}'")
        token, _ = take()
        if token == ":":
            value = []
            while True:
                token, _ = take()
                if token == ";":
                    break
                value.append(unquote(token))
            if not value:
                raise ViewError(f"{path}:{line}: attribute {name} has no value")
            parent.attributes.setdefault(name, []).append(" ".join(value))
            return
        if token != "(":
            raise ViewError(f"{path}:{line}: '{token}' after {name}")
        arguments = []
        while True:
            token, _ = take()
            if token == ")":
                break
            if token != ",":
                arguments.append(unquote(token))
        token, _ = take()
        if token == ";":
            parent.attributes.setdefault(name, []).append(arguments)
            return
        if token != "{":
            raise ViewError(f"{path}:{line}: '{token}' after {name}(...)")
        group = Group(name, arguments, line)
        stack.append(f"{name}({','.join(arguments)}) from line {line}")
        while index < len(tokens) and tokens[index][0] != "}":
            statement(group)
        take("}")
        stack.pop()
        parent.groups.append(group)

    root = Group("file", [], 0)
    while index < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
        raise ViewError(f"{path}: {len(libraries)} library groups and {len(root.groups)} groups at the top")
    return libraries[0]


def numbers(path, group, text, what):
    try:
        values = [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"{path}:{group.line}: not a number in {what} of {group.kind}") from None
    if not values:
        raise ViewError(f"{path}:{group.line}: empty {what} in {group.kind}")
    return values


def single(path, group, name):
    values = group.attributes.get(name, [])
    if len(values) > 1:
        raise ViewError(f"{path}:{group.line}: {name} given {len(values)} times in {group.kind}")
    return values[0] if values else None


def interpolate(axis, values, at):
    """Linear between the two nearest entries, and extended from the end pair beyond the table."""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < at:
        upper += 1
    lower = upper - 1
    if axis[upper] == axis[lower]:
        return values[lower]
    share = (at - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(path, table, templates, own_load):
    """The table read at POINT."""
    name = table.names[0] if table.names else None
    rows = table.attributes.get("values", [])
    if len(rows) != 1 or not rows[0]:
        raise ViewError(f"{path}:{table.line}: {table.kind} has no values")
    grid = [numbers(path, table, row, "values") for row in rows[0]]
    if name == "scalar":
        if len(grid) != 1 or len(grid[0]) != 1:
            raise ViewError(f"{path}:{table.line}: scalar {table.kind} with more than one value")
        return grid[0][0]
    if name not in templates:
        raise ViewError(f"{path}:{table.line}: {table.kind} names template {name}, which is not defined")
    template = templates[name]
    axes = []
    for number in (1, 2, 3):
        variable = single(path, template, f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index or len(index[0]) != 1:
            raise ViewError(f"{path}:{table.line}: {table.kind} has no index_{number}")
        if variable not in POINT:
            raise ViewError(f"{path}:{table.line}: {table.kind} has variable {variable}, which this reader "
                            "has no table point for")
        axes.append((variable, numbers(path, table, index[0][0], f"index_{number}")))
    if len(axes) == 1:
        if len(grid) == 1:
            grid = [[value] for value in grid[0]]
        else:
            raise ViewError(f"{path}:{table.line}: {table.kind} of one variable given in rows")
    if len(axes) not in (1, 2) or len(grid) != len(axes[0][1]):
        raise ViewError(f"{path}:{table.line}: {table.kind} has {len(grid)} rows for {len(axes[0][1])} "
                        f"entries of {axes[0][0]}")
    columns = len(axes[1][1]) if len(axes) == 2 else 1
    if any(len(row) != columns for row in grid):
        raise ViewError(f"{path}:{table.line}: {table.kind} has rows of other than {columns} values")
    point = dict(POINT)
    point["total_output_net_capacitance"] += own_load
    if len(axes) == 2:
        row_values = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in grid]
    else:
        row_values = [row[0] for row in grid]
    return interpolate(axes[0][1], row_values, point[axes[0][0]])


def port_timing(path, top):
    """Area, leakage, clock pin and per-port setup, hold and clock to output of a model."""
    library = read_liberty(path)
    templates = {group.names[0]: group for group in library.children("lu_table_template") if group.names}
    cells = [group for group in library.children("cell") if group.names == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    area = single(path, cell, "area")
    leakage = single(path, cell, "cell_leakage_power")
    if leakage is None and cell.children("leakage_power"):
        leakage = sum(numbers(path, group, single(path, group, "value") or "", "value")[0]
                      for group in cell.children("leakage_power"))
    unit = single(path, library, "time_unit")
    if unit != "1ps":
        raise ViewError(f"{path}: time unit {unit}, where the report is in 1ps")

    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            members = group.children("pin")
            if not members:
                raise ViewError(f"{path}:{group.line}: bus {group.names} has no pins")
            pins.extend(members)
    if not pins:
        raise ViewError(f"{path}:{cell.line}: cell {top} has no pins")

    clocks = [pin.names[0] for pin in pins if single(path, pin, "clock") == "true"]
    if len(clocks) != 1:
        raise ViewError(f"{path}: cell {top} has {len(clocks)} clock pins")
    clock = clocks[0]

    ports = {}
    for pin in pins:
        if len(pin.names) != 1:
            raise ViewError(f"{path}:{pin.line}: pin group with names {pin.names}")
        name = pin.names[0]
        direction = single(path, pin, "direction")
        capacitance = single(path, pin, "capacitance")
        if direction is None or capacitance is None:
            raise ViewError(f"{path}:{pin.line}: pin {name} without direction or capacitance")
        if name in ports:
            raise ViewError(f"{path}:{pin.line}: pin {name} given twice")
        port = ports[name] = {"direction": direction, "capacitance": float(capacitance),
                              "setup": [], "hold": [], "output": []}
        for timing in pin.children("timing"):
            kind = single(path, timing, "timing_type")
            related = single(path, timing, "related_pin")
            if kind is None:
                raise ViewError(f"{path}:{timing.line}: timing group of {name} without a type")
            if related is None and kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ViewError(f"{path}:{timing.line}: {kind} timing of {name} without a related pin")
            if kind in ("setup_rising", "hold_rising"):
                tables = [group for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint")]
                target = port[kind.split("_")[0]]
            elif kind == "rising_edge":
                tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
                target = port["output"]
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                tables = [group for group in timing.groups if group.kind in
                          ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                target = port.setdefault(kind, [])
            else:
                raise ViewError(f"{path}:{timing.line}: timing type {kind} of {name}, which this reader "
                                "does not take")
            if not tables:
                raise ViewError(f"{path}:{timing.line}: {kind} timing of {name} has no tables")
            if related not in (clock, None):
                raise ViewError(f"{path}:{timing.line}: {kind} of {name} is related to {related}, not a clock")
            target.extend(table_value(path, table, templates, port["capacitance"]) for table in tables)

    for name, port in ports.items():
        if port["direction"] == "output" and (port["setup"] or port["hold"]):
            raise ViewError(f"{path}: output {name} has a setup or hold check")
        if port["direction"] == "input" and port["output"]:
            raise ViewError(f"{path}: input {name} has a clock to output arc")
        if bool(port["setup"]) != bool(port["hold"]):
            raise ViewError(f"{path}: input {name} has only one of setup and hold")
    return {"area": area, "leakage": leakage, "clock": clock, "ports": ports}


def natural(name):
    bus, bit = bus_of(name)
    return bus, -1 if bit is None else bit


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in ranges)


def port_rows(model):
    """Worst figure of each bus: setup and hold (largest, over rise and fall), earliest and latest clock
    to output."""
    rows = {}
    unconstrained = {}
    for name, port in model["ports"].items():
        if name == model["clock"]:
            continue
        bus, bit = bus_of(name)
        figures = []
        if port["direction"] == "input":
            figures = [("setup", max, port["setup"]), ("hold", max, port["hold"])]
        elif port["direction"] == "output":
            figures = [("clock to output, min", min, port["output"]), ("clock to output, max", max, port["output"])]
        if not any(values for _, _, values in figures):
            unconstrained.setdefault((port["direction"], bus), []).append(bit)
            continue
        for figure, worst, values in figures:
            row = rows.setdefault((bus, figure), {"bits": [], "point": worst(values)})
            row["bits"].append(bit)
            row["point"] = worst(row["point"], worst(values))
    return rows, unconstrained


def bus_label(bus, bits):
    if bits == [None]:
        return bus
    return f"{bus}[{bit_ranges(bits)}]"


def compare_timing(old_models, new_models, out):
    def number(value):
        return "-" if value is None else f"{value:.2f}"

    def change(before, after):
        return "-" if before is None or after is None else f"{after - before:+.2f}"

    print("timing models, old against new, ps and fF:", file=out)
    for corner in CORNERS:
        old, new = old_models[corner], new_models[corner]
        clock = old["clock"]
        for label, before, after in (
                ("area (um2)", old["area"], new["area"]), ("leakage", old["leakage"], new["leakage"])):
            if before is None and after is None:
                print(f"  {corner:4} {label:12} not in either model", file=out)
            else:
                print(f"  {corner:4} {label:12} {before} | {after}", file=out)
        print(f"  {corner:4} {clock} capacitance {number(old['ports'][clock]['capacitance'])} | "
              f"{number(new['ports'].get(new['clock'], {}).get('capacitance'))}", file=out)
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            before = old["ports"][clock].get(kind)
            after = new["ports"].get(new["clock"], {}).get(kind)
            if before or after:
                pick = min if kind.startswith("min") else max
                print(f"  {corner:4} {clock} {kind.replace('_', ' ')} "
                      f"{number(before and pick(before))} | {number(after and pick(after))}", file=out)
    if old_models["slow"]["clock"] != new_models["slow"]["clock"]:
        print(f"  the clock pin is {old_models['slow']['clock']} in the old model and "
              f"{new_models['slow']['clock']} in the new", file=out)

    print(f"port timing at {POINT['related_pin_transition']:g} ps clock transition, "
          f"{POINT['constrained_pin_transition']:g} ps input transition and "
          f"{POINT['total_output_net_capacitance']:g} fF load beyond the port's own capacitance, "
          "model arcs without derate, worst bit of each bus and worst of rise and fall;", file=out)
    print("setup and hold are the largest, clock to output the earliest and latest over both arcs of a port", file=out)
    tables = {}
    for corner in CORNERS:
        tables[corner] = (port_rows(old_models[corner]), port_rows(new_models[corner]))
    keys = sorted(set().union(*(set(rows) for pair in tables.values() for rows, _ in pair)))
    header = (f"  {'ports':34} {'figure':22}" + "".join(
        f" {corner + ' old':>9} {corner + ' new':>9} {'change':>8}" for corner in CORNERS))
    print(header, file=out)
    for key in keys:
        bus, figure = key
        bits = []
        cells = ""
        for corner in CORNERS:
            (old_rows, _), (new_rows, _) = tables[corner]
            before, after = old_rows.get(key), new_rows.get(key)
            bits = (before or after)["bits"] if not bits else bits
            cells += (f" {number(before and before['point']):>9} {number(after and after['point']):>9}"
                      f" {change(before and before['point'], after and after['point']):>8}")
        print(f"  {bus_label(bus, sorted(bits, key=lambda bit: -1 if bit is None else bit)):34} {figure:22}{cells}",
              file=out)

    # ports that a model gives no arc, which are neither a zero nor a pass
    free = {}
    for corner in CORNERS:
        for label, (_, ports) in zip(("old", "new"), tables[corner]):
            for key, bits in ports.items():
                free.setdefault((key, tuple(bits)), []).append(f"{corner} {label}")
    for ((direction, bus), bits), models in sorted(free.items()):
        print(f"  {direction} {bus_label(bus, list(bits))} has no timing arc in the models: {', '.join(models)}",
              file=out)


def check_ports(path, top, pins, model):
    """The model's ports against the abstract's signal pins, with their directions."""
    signal = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    modelled = {name: port["direction"] for name, port in model["ports"].items()}
    if signal != modelled:
        missing = sorted(set(signal) - set(modelled))[:5]
        extra = sorted(set(modelled) - set(signal))[:5]
        turned = sorted(name for name in set(signal) & set(modelled) if signal[name] != modelled[name])[:5]
        raise ViewError(f"{path}: ports of the model differ from the pins of {top}.lef: missing {missing}, "
                        f"extra {extra}, other direction {turned}")


def read_views(folder, top):
    if not os.path.isdir(folder):
        raise ViewError(f"{folder}: no such folder")
    missing = [name.format(top=top) for name in VIEW_FILES if not os.path.isfile(
        os.path.join(folder, name.format(top=top)))]
    if missing:
        raise ViewError(f"{folder}: views missing: {' '.join(missing)}")
    abstract = read_lef(os.path.join(folder, f"{top}.lef"), top)
    models = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{top}_{corner}.lib")
        models[corner] = port_timing(path, top)
        check_ports(path, top, abstract[1], models[corner])
    return abstract, models


def main():
    args = arguments()
    out = sys.stdout
    top = args.top
    try:
        if top is None:
            lefs = [name for name in os.listdir(args.old) if name.endswith(".lef")] if os.path.isdir(args.old) else []
            if len(lefs) != 1:
                raise ViewError(f"{args.old}: {len(lefs)} LEF files, give the block with --top")
            top = lefs[0][:-4]
        print(f"compare_views: {top}, old {args.old}, new {args.new}", file=out)
        old_abstract, old_models = read_views(args.old, top)
        new_abstract, new_models = read_views(args.new, top)
    except (ViewError, OSError) as error:
        print(f"compare_views: ERROR, {error}", file=out)
        return 2

    summary, details, notes = compare_abstract(old_abstract, new_abstract, out)
    compare_timing(old_models, new_models, out)

    for note in notes:
        print(f"compare_views: NOTE, {note}", file=out)
    for line in summary:
        print(f"compare_views: FAIL, {line}", file=out)
    shown = 20
    for detail in details[:shown]:
        print(f"compare_views: FAIL, {detail}", file=out)
    if len(details) > shown:
        print(f"compare_views: FAIL, and {len(details) - shown} more pins as above", file=out)
    if summary:
        count = sum(1 for line in summary if not line.startswith("pins ")) + len(details)
        print(f"compare_views: FAIL, {count} {'change' if count == 1 else 'changes'} that a top "
              "level can't take in place of the old views", file=out)
        return 1
    print("compare_views: PASS, the outline and every pin are unchanged", file=out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
