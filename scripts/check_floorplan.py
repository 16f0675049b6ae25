#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 0.56
TARGET_ASPECT = 1.6
CORE_WIDTH = 251.964
CORE_HEIGHT = 157.41
CORE_MARGIN = 2.16
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_LIMIT = 320
EDGE_BY_PREFIX = [("clk", "west"), ("rst_n", "west"), ("lsu_", "west"), ("cmt_", "west"),
                  ("l2_", "north"), ("scan_", "south")]
LAYERS_BY_EDGE = {"west": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
DATA_MACRO = "fakeram7_128x64"
TAG_MACRO = "fakeram_32x46"
MASK_MACRO = "fakeregfile_128x64"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE_REACH = 10.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings():
    script = ("source flow/settings.tcl; "
              "foreach name [lsort [info vars]] { if {[array exists $name]} continue; "
              "puts \"$name\\t[set $name]\" }")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in area.groups())
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]

    components = {}
    status = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match:
            name, master, state, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
            status[name] = state
        else:
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)
            status[name] = "UNPLACED"
    design["components"] = components
    design["status"] = status

    pins = {}
    for item in statements(text, "PINS"):
        if "+ SPECIAL" in item:
            continue
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = (layer.group(1) if layer else None,
                      tuple(int(value) for value in place.groups()) if place else None)
    design["pins"] = pins

    design["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        match = re.search(r"PLACEMENT (.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            design["blockages"].append(("SOFT" in match.group(1),) + tuple(int(v) for v in match.groups()[1:]))

    nets = {}
    wires = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])
        wires[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["nets"] = nets
    design["wires"] = wires
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def lef_inputs(paths):
    inputs = {}
    for path in paths:
        with open(path) as handle:
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", handle.read(), re.S | re.M):
                inputs[name] = {pin for pin, text in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M)
                                if re.search(r"DIRECTION INPUT", text) and not re.search(r"USE (POWER|GROUND)", text)}
    return inputs


def core_box(design):
    lx = min(row[0] for row in design["rows"])
    ly = min(row[1] for row in design["rows"])
    ux = max(row[0] + row[2] * row[3] for row in design["rows"])
    uy = max(row[1] for row in design["rows"]) + 270
    return lx, ly, ux, uy


def check_settings(values):
    for key, frozen in (("core_width", CORE_WIDTH), ("core_height", CORE_HEIGHT), ("core_margin", CORE_MARGIN)):
        if abs(float(values[key]) - frozen) > 1e-6:
            fail(f"settings: {key} {values[key]}, the outline of RTL freeze has {frozen}")
    for key in ("signal_layers", "clock_layers"):
        low, high = values[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fail(f"settings: {key} {values[key]} leaves M2 to M7")
    if values["signal_layers"] != "M2-M7":
        fail(f"settings: signal_layers {values['signal_layers']}, signals use M2 to M7")
    for key in ("west_layers", "north_layers"):
        for layer in values[key].split():
            if layer not in SIGNAL_LAYERS:
                fail(f"settings: pin layer {layer} in {key} is not a signal layer")
    if int(values["chain_limit"]) > CHAIN_LIMIT:
        fail(f"settings: chain_limit {values['chain_limit']} exceeds {CHAIN_LIMIT}")


def check_outline(design, floorplan, sizes, values):
    units = design["units"]
    lx, ly, ux, uy = core_box(design)
    aspect = (ux - lx) / (uy - ly)
    if abs(aspect - TARGET_ASPECT) > 0.01 * TARGET_ASPECT:
        fail(f"outline: core width to height {aspect:.3f}, the target is {TARGET_ASPECT}")
    core = (ux - lx) * (uy - ly) / units ** 2
    used = 0.0
    for master, *_ in floorplan["components"].values():
        if master.startswith("TAPCELL"):
            continue
        # counted as synthesized, before the scan flops came in
        master = re.sub(r"^SDF([HL])x(\d)_", r"DFF\1QNx\2_", master)
        if master not in sizes:
            fail(f"outline: no LEF size for {master}")
            return
        used += sizes[master][0] * sizes[master][1]
    utilization = used / core
    print(f"outline: core {(ux - lx) / units:.3f} x {(uy - ly) / units:.2f} um, start utilization {utilization:.3f}")
    if abs((ux - lx) / units - CORE_WIDTH) > 0.001 or abs((uy - ly) / units - CORE_HEIGHT) > 0.001:
        fail(f"outline: core {(ux - lx) / units:.3f} x {(uy - ly) / units:.2f} um, "
             f"the outline of RTL freeze is {CORE_WIDTH} x {CORE_HEIGHT} um")
    if abs(utilization - TARGET_UTILIZATION) > 0.01:
        fail(f"outline: start utilization {utilization:.3f}, more than one point from {TARGET_UTILIZATION}")


def check_macros(design, sizes, values):
    units = design["units"]
    lx, ly, ux, uy = core_box(design)
    data, tags, masks = [], [], []
    for name, (master, x, y, orient) in design["components"].items():
        if master == DATA_MACRO:
            data.append((name, x, y, orient))
        elif master == TAG_MACRO:
            tags.append((name, x, y, orient))
        elif master == MASK_MACRO:
            masks.append((name, x, y, orient))
    if (len(data), len(tags), len(masks)) != (32, 8, 1):
        fail(f"macros: {len(data)} data, {len(tags)} tag and {len(masks)} mask macros")
        return
    width = round(sizes[DATA_MACRO][0] * units)
    height = round(sizes[DATA_MACRO][1] * units)
    pitch = height + round(float(values["data_row_gap"]) * units)

    columns = {}
    for name, x, y, orient in data:
        match = re.search(r"way(\d+)_bank(\d+)(?:_half(\d+))?", name)
        if not match:
            fail(f"macros: no way and bank in {name}")
            continue
        way, bank, half = match.groups()
        column = int(way) if half is None else 2 * int(way) + int(half)
        expected = "FN" if column % 2 == 0 else "N"
        if orient != expected:
            fail(f"macros: {name} is {orient}, column {column} must be {expected} to face its channel")
        if y != ly + int(bank) * pitch:
            fail(f"macros: {name} at y {y / units:.3f}, bank {bank} belongs in bank row {bank} from the south edge")
        columns.setdefault(column, set()).add(x)
    if any(len(xs) != 1 for xs in columns.values()):
        fail("macros: a way's data macros are not in one column")
        return
    xs = [columns[column].pop() for column in sorted(columns)]
    for pair in range(4):
        channel = (xs[2 * pair + 1] - xs[2 * pair] - width) / units
        if abs(channel - float(values["data_channel"])) > 0.5:
            fail(f"macros: channel of pair {pair} is {channel:.2f} um wide")
        if pair < 3 and xs[2 * pair + 2] != xs[2 * pair + 1] + width:
            fail(f"macros: pairs {pair} and {pair + 1} do not abut")
    east = (ux - (xs[-1] + width)) / units
    if abs(east - float(values["east_channel"])) > 0.5:
        fail(f"macros: the array leaves {east:.2f} um to the east core edge")

    tag_xs = {x for _, x, _, _ in tags}
    tag_width = round(sizes[TAG_MACRO][0] * units)
    if len(tag_xs) != 1 or tag_xs.pop() + tag_width > xs[0]:
        fail("macros: the tag macros are not one column west of the data array")
    for name, x, y, orient in tags:
        if orient != "N":
            fail(f"macros: {name} is {orient}, its pins must face west (N)")

    name, x, y, orient = masks[0]
    mask_width = round(sizes[MASK_MACRO][0] * units)
    mask_height = round(sizes[MASK_MACRO][1] * units)
    if orient != "N":
        fail(f"macros: {name} is {orient}, its pins must face west (N)")
    if x + mask_width != ux or uy - (y + mask_height) > 0.05 * units:
        fail(f"macros: {name} is not in the north-east corner")

    # keep-outs
    mouths = [(xs[2 * pair] + width, xs[2 * pair + 1]) for pair in range(4)]
    array_top = ly + 4 * pitch
    soft = [box for box in design["blockages"] if box[0]]
    for left, right in mouths:
        if not any(b[1] <= left and b[3] >= right and b[2] <= array_top < b[4] for b in soft):
            fail(f"keep-outs: no soft blockage at the channel mouth {left / units:.2f} to {right / units:.2f} um")
    array_ux = xs[-1] + width
    if not any(b[1] <= array_ux and b[3] >= ux and b[2] <= ly and b[4] >= array_top for b in soft):
        fail("keep-outs: no soft blockage over the east channel")
    crowded = [name for name, (master, x, y, _) in design["components"].items()
               if x is not None and not master.startswith("TAPCELL")
               and master not in (DATA_MACRO, TAG_MACRO, MASK_MACRO) and x >= array_ux and y < array_top]
    print(f"keep-outs: {len(crowded)} cells in the east channel")
    if len(crowded) > 0.005 * len(design["components"]):
        fail(f"keep-outs: {len(crowded)} cells in the east channel, such as {crowded[0]}")
    return xs[0] - tag_width


def check_pins(design, array_west, values):
    units = design["units"]
    die_lx, die_ly, die_ux, die_uy = design["die"]
    middle = (die_ly + die_uy) / 2
    span = float(values["middle_span"]) * units / 2
    for name, (layer, place) in sorted(design["pins"].items()):
        base = name.split("[")[0]
        edge = next((side for prefix, side in EDGE_BY_PREFIX if base == prefix or
                     (prefix.endswith("_") and base.startswith(prefix))), None)
        if edge is None:
            fail(f"pins: {name} has no edge by its prefix")
            continue
        if place is None:
            fail(f"pins: {name} is not placed")
            continue
        x, y = place
        distance, actual = min((x - die_lx, "west"), (die_ux - x, "east"), (y - die_ly, "south"), (die_uy - y, "north"))
        if distance > units:
            actual = "inside"
        if actual != edge:
            fail(f"pins: {name} is on the {actual} edge, its prefix belongs on the {edge}")
        if layer not in LAYERS_BY_EDGE[edge]:
            fail(f"pins: {name} is on {layer}, the {edge} edge takes {sorted(LAYERS_BY_EDGE[edge])}")
        if base in ("clk", "rst_n") and abs(y - middle) > span:
            fail(f"pins: {name} is {abs(y - middle) / units:.1f} um from the middle of the west edge")
        if edge == "north" and x < die_lx + (die_ux - die_lx) / 3:
            fail(f"pins: {name} lies in the west third of the north edge")
        if edge == "south" and array_west is not None and x > array_west:
            fail(f"pins: {name} lies under the macro array")


def check_chains(design):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                port_net[pin] = net

    flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    inputs = sorted((p for p in design["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    if not inputs:
        fail("chains: no scan_in ports")
        return
    def next_stage(net):
        # follow buffers and inverters that repair put into the chain to the next scan input or port
        found, ports, pending, visited = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            ports += [pin for instance, pin in design["nets"][current] if instance == "PIN"]
            for instance, pin in loads.get(current, []):
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif pin == "A" and PASS_THROUGH.match(components[instance][0]):
                    pending.append(drivers.get((instance, "Y")))
        return found, ports

    seen = set()
    lengths = []
    for port in inputs:
        index = port[8:-1]
        net = port_net.get(port)
        length = 0
        ended = False
        while net is not None and length <= len(flops):
            found, ports = next_stage(net)
            if f"scan_out[{index}]" in ports:
                ended = True
                break
            if len(found) != 1:
                break
            instance = found[0]
            if instance in seen:
                fail(f"chains: {instance} is on two chains")
                break
            seen.add(instance)
            length += 1
            net = drivers.get((instance, "QN"))
        if not ended:
            fail(f"chains: {port} does not reach scan_out[{index}]")
        lengths.append(length)
        if length > CHAIN_LIMIT:
            fail(f"chains: {port} holds {length} flops, more than {CHAIN_LIMIT}")
    print(f"chains: {len(inputs)} chains, {len(flops)} scan flops, longest {max(lengths)}, shortest {min(lengths)}")
    if seen != flops:
        fail(f"chains: {len(flops - seen)} scan flops are on no chain")
    plain = [name for name, (master, *_) in components.items()
             if re.match(r"DFF[HL]", master) and not name.startswith("spare_")]
    if plain:
        fail(f"chains: {len(plain)} flops without scan, such as {plain[0]}")


def check_spares(design, values, inputs):
    units = design["units"]
    components = design["components"]
    kinds = values["spare_cells"].split()[0::2] + ["tie"]
    groups = int(values["spare_groups"])
    terminal_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            terminal_net[term] = net
    clock_net = terminal_net.get(("PIN", "clk"))
    cells = sum(1 for master, *_ in components.values()
                if not master.startswith("TAPCELL") and master not in (DATA_MACRO, TAG_MACRO, MASK_MACRO))

    spares = {name for name in components if name.startswith("spare_")}
    claimed = set()
    for unit in values["spare_units"].split():
        short = unit[2:] if unit.startswith("u_") else unit
        members = {}
        for name in spares:
            match = re.fullmatch(rf"spare_{short}_(\d+)_(\w+)", name)
            if match:
                members[name] = (int(match.group(1)), match.group(2))
        claimed |= set(members)
        if not members:
            fail(f"spares: {unit} has none")
            continue

        # the region is the area of the unit's own cells: every spare within reach of one of them
        points = [(x, y) for name, (master, x, y, _) in components.items()
                  if x is not None and name.replace("\\", "").startswith(unit + ".")]
        if not points:
            fail(f"spares: no placed cells of {unit}")
            continue
        present = {}
        farthest = 0.0
        for name, (group, kind) in members.items():
            present.setdefault(group, set()).add(kind)
            master, x, y, _ = components[name]
            if x is None:
                fail(f"spares: {name} is not placed")
                continue
            distance = min(math.hypot(x - px, y - py) for px, py in points) / units
            farthest = max(farthest, distance)
            if distance > SPARE_REACH:
                fail(f"spares: {name} lies {distance:.1f} um from the nearest cell of {unit}")
        xs = [components[name][1] / units for name in members if components[name][1] is not None]
        ys = [components[name][2] / units for name in members if components[name][2] is not None]
        print(f"spares: {unit}: {len(members)} cells in {len(present)} groups over x {min(xs):.1f} to {max(xs):.1f} um "
              f"and y {min(ys):.1f} to {max(ys):.1f} um, at most {farthest:.1f} um from a cell of the unit")
        if len(present) != groups:
            fail(f"spares: {unit} has {len(present)} groups, the settings give {groups}")
        for group, found in sorted(present.items()):
            if set(kinds) - found:
                fail(f"spares: group {group} of {unit} lacks {', '.join(sorted(set(kinds) - found))}")

    for name in sorted(spares - claimed):
        fail(f"spares: {name} belongs to no spare unit")
    for name in sorted(spares):
        master = components[name][0]
        if design["status"][name] != "FIXED":
            fail(f"spares: {name} is {design['status'][name]}, not FIXED")
        if master.startswith("SDF"):
            fail(f"spares: {name} is a scan flop")
        if not inputs.get(master) and not master.startswith("TIE"):
            fail(f"spares: no input pins in the LEF of {master}")
            continue
        for pin in sorted(inputs.get(master, set())):
            net = terminal_net.get((name, pin))
            if pin == "CLK":
                if net is None or net != clock_net:
                    fail(f"spares: {name}/CLK is " + (f"on {net}" if net else "open") + ", not on the net of the clk port")
                continue
            ties = [] if net is None else [instance for instance, term in design["nets"][net]
                                           if instance in components and components[instance][0].startswith("TIE")
                                           and term in ("H", "L")]
            if not ties:
                fail(f"spares: {name}/{pin} is not tied, " + (f"it is on {net}" if net else "it is open"))
    print(f"spares: {len(spares)} cells, {100 * len(spares) / max(cells, 1):.2f}% of {cells} cells")


def check_layers(design):
    for layer, _ in design["pins"].values():
        if layer is not None and layer not in SIGNAL_LAYERS:
            fail(f"layers: a pin on {layer}")
            break
    for net, layers in design["wires"].items():
        if layers - set(SIGNAL_LAYERS):
            fail(f"layers: net {net} is routed on {sorted(layers - set(SIGNAL_LAYERS))}")
            break


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed DEF")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for the start utilization (default: 2_floorplan.def beside it)")
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("FAIL FLOW_HOME is not set")
    values = settings()
    sizes = lef_sizes(values["lefs"].split())

    design = read_def(arguments.placed)
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.placed), "2_floorplan.def")
    floorplan = read_def(floorplan_path)

    check_settings(values)
    check_outline(design, floorplan, sizes, values)
    array_west = check_macros(design, sizes, values)
    check_pins(design, array_west, values)
    check_chains(design)
    check_spares(design, values, lef_inputs(values["lefs"].split()))
    check_layers(design)

    if failures:
        print(f"floorplan check: {len(failures)} failed")
        sys.exit(1)
    print("floorplan check: passed")


if __name__ == "__main__":
    main()
