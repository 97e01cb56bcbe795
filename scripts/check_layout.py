#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

TARGET_UTILIZATION = {"ofb_lane": 58.0, "ofb_top": 52.0}
START_TOLERANCE = 2.0
PLACEMENT_GROWTH = 10.0
MAX_CHANNEL_WIDTH = 12.0
TAP_DISTANCE_LIMIT = 30.0
CHANNEL_LOGIC_SHARE = 0.01
SLVT_SHARE = 0.28
LANE_COUNT = 8
STAGING_COUNT = 4

REPEATER = re.compile(r"^(BUF|HB|INV)")
TAP = re.compile(r"^TAPCELL")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")


class ParseError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")


# settings

def parse_settings(path):
    text = read_text(path)
    settings = {}
    position = 0
    while position < len(text):
        match = re.compile(r"(\s*#[^\n]*\n?)*\s*").match(text, position)
        position = match.end()
        if position >= len(text):
            break
        match = re.compile(r"set\s+(\w+)\s+").match(text, position)
        if not match:
            line = text[position:].split("\n", 1)[0]
            raise ParseError(f"{path}: not a plain setting: {line}")
        name = match.group(1)
        position = match.end()
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ParseError(f"{path}: unbalanced braces in {name}")
            settings[name] = text[position + 1:end]
            position = end + 1
        else:
            match = re.compile(r"(\S+)").match(text, position)
            settings[name] = match.group(1)
            position = match.end()
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise ParseError(f"settings lack {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise ParseError(f"setting {name} is not a {kind.__name__}: {settings[name]}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ParseError(f"{path}: {error}")


# LEF

def parse_lef(path, macros):
    text = read_text(path)
    for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not size or not kind:
            raise ParseError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        layers = set()
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            rects = [tuple(map(float, r)) for r in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pin_layers = re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))
            layers.update(pin_layers)
            pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects,
                                  "layers": pin_layers}
        obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
        obstruction_layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                        "class": kind.group(1), "pins": pins, "pin_layers": layers,
                        "obstruction_layers": obstruction_layers}


# DEF

def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def parse_def(path):
    text = read_text(path)
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append({"x": int(x) / scale, "y": int(y) / scale,
                               "width": int(count_x) * int(step_x) / scale})
    if not design["rows"]:
        raise ParseError(f"{path}: no rows")

    count, body = def_section(text, "COMPONENTS", path)
    design["components"] = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ParseError(f"{path}: component not understood: {statement[:80]}")
        design["components"].append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None})
    if len(design["components"]) != count:
        raise ParseError(f"{path}: {count} components announced, {len(design['components'])} read")

    count, body = def_section(text, "PINS", path)
    design["pins"] = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name:
            raise ParseError(f"{path}: pin not understood: {statement[:80]}")
        use = re.search(r"\+ USE (\w+)", statement)
        pin = {"placed": bool(layer and place), "supply": bool(use) and use.group(1) in ("POWER", "GROUND")}
        if pin["placed"]:
            pin["layer"] = layer.group(1)
            pin["x"] = int(place.group(2)) / scale
            pin["y"] = int(place.group(3)) / scale
            rect = [int(value) / scale for value in layer.groups()[1:]]
            pin["rect"] = rect
        design["pins"][name.group(1).replace("\\", "")] = pin
    if len(design["pins"]) != count:
        raise ParseError(f"{path}: {count} pins announced, {len(design['pins'])} read")

    design["soft_blockages"] = []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for rect in re.finditer(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["soft_blockages"].append([int(value) / scale for value in rect.groups()])

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", special.group(1))) if special else set()

    count, body = def_section(text, "NETS", path)
    design["nets"] = {}
    design["net_of"] = {}
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", body))
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise ParseError(f"{path}: net not understood: {statement[:80]}")
        connections = [(owner.replace("\\", ""), pin) for owner, pin in
                       re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        design["nets"][name.group(1)] = connections
        for connection in connections:
            design["net_of"][connection] = name.group(1)
    if len(design["nets"]) != count:
        raise ParseError(f"{path}: {count} nets announced, {len(design['nets'])} read")
    return design


# geometry

def box(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def transform(point, orient, width, height):
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, macros):
    """Which side of the placed macro its signal pins lie on."""
    master = macros[component["master"]]
    points = []
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            points.append(transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2),
                                    component["orient"], master["width"], master["height"]))
    if not points:
        raise ParseError(f"{component['master']} has no signal pins in its LEF")
    left, bottom, right, top = box(component, macros)
    width, height = right - left, top - bottom
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if max(xs) < width / 4:
        return "west"
    if min(xs) > 3 * width / 4:
        return "east"
    if max(ys) < height / 4:
        return "south"
    if min(ys) > 3 * height / 4:
        return "north"
    return "spread"


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


# checks

def utilization(level, design, macros, lanes):
    rows = design["rows"]
    if level == "ofb_top":
        lane_top = max(box(lane, macros)[3] for lane in lanes)
        rows = [row for row in rows if row["y"] >= lane_top]
    row_area = sum(row["width"] * 0.27 for row in rows)
    if row_area <= 0:
        raise ParseError("no row area")
    cell_area = 0.0
    for component in design["components"]:
        master = macros[component["master"]]
        if master["class"] == "CORE" and not TAP.match(component["master"]):
            cell_area += master["width"] * master["height"]
    return 100 * cell_area / row_area, row_area


def check_utilization(report, level, start, design, macros, settings, lanes):
    target = TARGET_UTILIZATION[level]
    report.item("settings/utilization", setting(settings, "target_utilization", float) == target,
                f"target_utilization {settings.get('target_utilization')}, specification {target:g}")
    where = " above the lanes" if level == "ofb_top" else ""
    start_share, row_area = utilization(level, start, macros, lanes)
    report.item("utilization/start", abs(start_share - target) <= START_TOLERANCE,
                f"{start_share:.1f}% of {row_area:.0f} um2 of rows{where} before placement, "
                f"target {target:g} +- {START_TOLERANCE:g}")
    placed_share, row_area = utilization(level, design, macros, lanes)
    report.item("utilization/placed", placed_share <= target + PLACEMENT_GROWTH,
                f"{placed_share:.1f}% placed, at most {target + PLACEMENT_GROWTH:g}")


def check_flavours(report, design, macros):
    cells = [c["master"] for c in design["components"]
             if macros[c["master"]]["class"] == "CORE" and not TAP.match(c["master"])]
    slvt = sum(master.endswith("_SL") for master in cells)
    share = slvt / len(cells) if cells else 0.0
    report.item("cells/slvt", share <= SLVT_SHARE,
                f"{100 * share:.1f}% of {len(cells)} cells are SLVT, at most {100 * SLVT_SHARE:g}%")


def check_keepouts(report, design, macros, settings, blocks):
    halo = setting(settings, "macro_halo", float)
    intruders = []
    halos = [(block["name"], (lambda b: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))(box(block, macros)))
             for block in blocks]
    for component in design["components"]:
        if macros[component["master"]]["class"] != "CORE" or TAP.match(component["master"]):
            continue
        cell = box(component, macros)
        for name, keepout in halos:
            if overlaps(cell, keepout):
                intruders.append(f"{component['name']} in {name}")
    report.item("keepouts/halo", not intruders,
                f"{len(intruders)} cells within {halo:g} um of a block" + (f", such as {intruders[0]}" if intruders else ""))
    for block in blocks:
        left, bottom, right, top = box(block, macros)
        die = design["die"]
        inside = (left >= die[0] - 0.001 and bottom >= die[1] - 0.001
                  and right <= die[2] + 0.001 and top <= die[3] + 0.001)
        if not inside:
            report.item("keepouts/die", False, f"{block['name']} leaves the die")


def check_rows_and_taps(report, design, macros, channels):
    taps_by_row = {}
    for component in design["components"]:
        if TAP.match(component["master"]):
            taps_by_row.setdefault(round(component["y"], 3), []).append(
                (component["x"], component["x"] + macros[component["master"]]["width"]))
    bare = []
    channel_rows = 0
    channel_rows_tapped = 0
    for row in design["rows"]:
        start, end = row["x"], row["x"] + row["width"]
        taps = sorted(tap for tap in taps_by_row.get(round(row["y"], 3), []) if start <= tap[0] < end)
        if taps:
            gaps = [(second[0] - first[1]) / 2 for first, second in zip(taps, taps[1:])]
            worst = max([taps[0][0] - start, end - taps[-1][1]] + gaps)
        else:
            worst = row["width"]
        in_channel = any(channel[0] <= start and end <= channel[2] and row["y"] < channel[3] for channel in channels)
        if in_channel:
            channel_rows += 1
            channel_rows_tapped += bool(taps)
        if worst > TAP_DISTANCE_LIMIT:
            bare.append(f"row at ({start:g}, {row['y']:g}) {worst:.1f} um")
    report.item("taps/rows", not bare,
                f"{len(bare)} of {len(design['rows'])} rows have a cell further than {TAP_DISTANCE_LIMIT:g} um from a tap"
                + (f", such as {bare[0]}" if bare else ""))
    if channels:
        report.item("taps/channels", channel_rows > 0 and channel_rows_tapped == channel_rows,
                    f"{channel_rows_tapped} of {channel_rows} channel rows hold a tap")


def check_scan(report, design, settings):
    plain = [c for c in design["components"] if PLAIN_FLOP.match(c["master"])]
    scan = [c for c in design["components"] if SCAN_FLOP.match(c["master"])]
    report.item("scan/swapped", not plain and scan,
                f"{len(scan)} scan flops, {len(plain)} plain" + (f", such as {plain[0]['name']}" if plain else ""))
    enable_port = setting(settings, "scan_enable_port")
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN" and pin == enable_port:
                drivers[net] = "port"
            elif pin == "Y":
                drivers[net] = owner
    masters = {c["name"]: c["master"] for c in design["components"]}
    unreached = []
    floating = []
    for flop in scan:
        net = design["net_of"].get((flop["name"], "SE"))
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver in (None, "port"):
                break
            master = masters.get(driver, "")
            if not REPEATER.match(master):
                driver = None
                break
            inversions += master.startswith("INV")
            net = design["net_of"].get((driver, "A"))
        if drivers.get(net) != "port" or inversions % 2:
            unreached.append(flop["name"])
        if (flop["name"], "SI") not in design["net_of"]:
            floating.append(flop["name"])
    report.item("scan/enable", not unreached,
                f"{len(scan) - len(unreached)} of {len(scan)} scan enables reach {enable_port} through buffers"
                + (f", not {unreached[0]}" if unreached else ""))
    report.item("scan/input", not floating,
                f"{len(floating)} scan inputs unconnected (chains may be unstitched)")


def check_layers(report, design, macros, settings, limits, lane_master, lane_limits):
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise ParseError("limits lack [routing] top_layer or top_supply_layer")
    top = layer_number(routing["top_layer"])
    supply_top = layer_number(routing["top_supply_layer"])
    low = layer_number(setting(settings, "min_routing_layer"))
    high = layer_number(setting(settings, "max_routing_layer"))
    report.item("layers/settings", low is not None and high == top and 1 <= low <= high,
                f"routing {settings['min_routing_layer']} to {settings['max_routing_layer']}, limit {routing['top_layer']}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["placed"] and not pin["supply"]}
    supply_pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["placed"] and pin["supply"]}
    report.item("layers/pins", all(layer_number(layer) and layer_number(layer) <= top for layer in pin_layers),
                f"signal ports on {', '.join(sorted(pin_layers))}")
    design["supply_layers"] |= supply_pin_layers
    report.item("layers/wires", all(layer_number(layer) and layer_number(layer) <= top for layer in design["wire_layers"]),
                f"signal wiring on {', '.join(sorted(design['wire_layers'])) or 'no layer yet'}")
    supply_layers = [layer_number(layer) for layer in design["supply_layers"] if layer_number(layer)]
    report.item("layers/supply", bool(supply_layers) and max(supply_layers) <= supply_top,
                f"supply wiring up to M{max(supply_layers, default=0)}, limit {routing['top_supply_layer']}")
    if lane_master:
        lane_top = layer_number(lane_limits.get("routing", {}).get("top_supply_layer", ""))
        if lane_top is None:
            raise ParseError("lane limits lack [routing] top_supply_layer")
        lane = macros[lane_master]
        used = {layer for layer in lane["pin_layers"] | set(lane["obstruction_layers"]) if layer_number(layer)}
        report.item("layers/lane", used and max(map(layer_number, used)) <= lane_top,
                    f"lane abstract uses {', '.join(sorted(used))}, limit M{lane_top}")


def check_lane_pins(report, design, settings):
    die = design["die"]
    width = die[2] - die[0]
    half = width / 2
    span = setting(settings, "center_pin_span", float)
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        if not pin["placed"]:
            misplaced.append(f"{name} unplaced")
            continue
        south = pin["rect"][1] + pin["y"] <= die[1] + 0.01
        north = pin["rect"][3] + pin["y"] >= die[3] - 0.01
        x = pin["x"]
        if re.match(r"(tx_|clk_tx$|rst_tx_n$)", name):
            good = south and x <= half
        elif re.match(r"(rx_|clk_rx$|rst_rx_n$)", name):
            good = south and x >= half
        elif name == "clk_core":
            good = north and abs(x - half) <= span
        else:
            good = north
        if not good:
            misplaced.append(f"{name} at ({x:g}, {pin['y']:g})")
    report.item("pins/sides", not misplaced,
                f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} ports on their side"
                + (f", not {misplaced[0]}" if misplaced else ""))


def check_top(report, design, macros, settings, lanes):
    die = design["die"]
    lane_width = macros[lanes[0]["master"]]["width"]
    lanes = sorted(lanes, key=lambda lane: lane["x"])
    report.item("lanes/count", len(lanes) == LANE_COUNT, f"{len(lanes)} lanes")
    flush = all(abs(lane["y"] - die[1]) < 0.001 and lane["orient"] == "N" for lane in lanes)
    report.item("lanes/south", flush, "every lane upright and flush with the south edge" if flush
                else "a lane is off the south edge or turned")
    channels = []
    widths = []
    for west, east in zip(lanes, lanes[1:]):
        west_box, east_box = box(west, macros), box(east, macros)
        widths.append(east_box[0] - west_box[2])
        channels.append((west_box[2], die[1], east_box[0], min(west_box[3], east_box[3])))
    channel_setting = setting(settings, "channel_width", float)
    report.item("channels/width", widths and all(0 < w <= MAX_CHANNEL_WIDTH for w in widths)
                and channel_setting <= MAX_CHANNEL_WIDTH,
                f"channels {min(widths):g} to {max(widths):g} um, setting {channel_setting:g}, limit {MAX_CHANNEL_WIDTH:g}")
    covered = all(any(b[0] <= c[0] + 0.001 and b[2] >= c[2] - 0.001 and b[3] >= c[3] - 0.001 for b in design["soft_blockages"])
                  for c in channels)
    report.item("keepouts/channels", covered, "a soft blockage covers every channel" if covered
                else "a channel has no soft blockage")
    top_cells = [c for c in design["components"]
                 if macros[c["master"]]["class"] == "CORE" and not TAP.match(c["master"])]
    channel_logic = [c for c in top_cells if not REPEATER.match(c["master"])
                     and any(overlaps(box(c, macros), channel) for channel in channels)]
    allowed = CHANNEL_LOGIC_SHARE * len(top_cells)
    report.item("keepouts/channel_logic", len(channel_logic) <= allowed,
                f"{len(channel_logic)} cells other than repeaters and taps in the channels, at most {allowed:.0f}")

    lane_x = [lane["x"] for lane in lanes]
    center = (die[0] + die[2]) / 2
    span = setting(settings, "center_pin_span", float)
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        if not pin["placed"]:
            misplaced.append(f"{name} unplaced")
            continue
        south = pin["rect"][1] + pin["y"] <= die[1] + 0.01
        north = pin["rect"][3] + pin["y"] >= die[3] - 0.01
        x = pin["x"]
        index = re.search(r"_(\d+)(\[\d+\])?$", name)
        index = int(index.group(1)) if index else None
        if re.match(r"(tx_\w+|clk_tx|rst_tx_n)_\d+", name):
            good = south and lane_x[index] <= x <= lane_x[index] + lane_width / 2
        elif re.match(r"(rx_\w+|clk_rx|rst_rx_n)_\d+", name):
            good = south and lane_x[index] + lane_width / 2 <= x <= lane_x[index] + lane_width
        elif re.match(r"(src|col)_\w+_\d+", name):
            good = north and lane_x[index] <= x <= lane_x[index] + lane_width
        elif re.match(r"(wake_\w+|clk_core)", name):
            good = north and abs(x - center) <= span
        else:
            good = north
        if not good:
            misplaced.append(f"{name} at ({x:g}, {pin['y']:g})")
    report.item("pins/sides", not misplaced,
                f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} ports on their side"
                + (f", not {misplaced[0]}" if misplaced else ""))

    lane_by_name = {lane["name"]: lane for lane in lanes}
    detached = []
    for name, pin in design["pins"].items():
        if pin["supply"] or not re.match(r"(tx_\w+|rx_\w+|clk_tx|clk_rx|rst_tx_n|rst_rx_n)_\d+", name):
            continue
        lane_pins = [(owner, terminal) for owner, terminal in design["nets"].get(design["net_of"].get(("PIN", name)), [])
                     if owner in lane_by_name]
        if len(lane_pins) != 1:
            detached.append(f"{name} reaches no lane pin directly")
            continue
        owner, terminal = lane_pins[0]
        rect = macros[lanes[0]["master"]]["pins"][terminal]["rects"][0]
        x = lane_by_name[owner]["x"] + (rect[0] + rect[2]) / 2
        if abs(x - pin["x"]) > 0.001 or rect[1] > 0.001:
            detached.append(f"{name} at {pin['x']:g}, its lane pin at {x:g}")
    report.item("pins/lanes", not detached,
                "every PHY port sits on its lane pin, with nothing between them" if not detached
                else f"{len(detached)} PHY ports apart from their lane pins, such as {detached[0]}")

    replay_master = setting(settings, "replay_master")
    staging_master = setting(settings, "staging_master")
    faults = []
    pairs = {}
    for component in design["components"]:
        if component["master"] == replay_master:
            match = re.search(r"replay_(\d+)\W.*u_(low|high)", component["name"])
            if not match:
                faults.append(f"{component['name']} has no lane index")
                continue
            index, half = int(match.group(1)), match.group(2)
            pairs.setdefault(index, {})[half] = component
            left, bottom, right, top = box(component, macros)
            if not (lane_x[index] <= left and right <= lane_x[index] + lane_width):
                faults.append(f"{component['name']} outside the column of lane {index}")
            if die[3] - top > 0.5:
                faults.append(f"{component['name']} off the north edge")
            wanted = {"low": ("FN", "east"), "high": ("N", "west")}[half]
            if component["orient"] != wanted[0] or pin_side(component, macros) != wanted[1]:
                faults.append(f"{component['name']} turned {component['orient']}, pins {pin_side(component, macros)}")
    for index in range(LANE_COUNT):
        pair = pairs.get(index, {})
        if set(pair) != {"low", "high"}:
            faults.append(f"lane {index} has no replay pair")
        elif pair["low"]["x"] >= pair["high"]["x"]:
            faults.append(f"replay pair of lane {index} faces away")
    staging = [c for c in design["components"] if c["master"] == staging_master]
    if len(staging) != STAGING_COUNT:
        faults.append(f"{len(staging)} staging memories")
    channels_of_pairs = [int(word) for word in setting(settings, "staging_channels").split()]
    channel = setting(settings, "channel_width", float)
    lanes_top = die[1] + macros[lanes[0]["master"]]["height"]
    for component in staging:
        left, bottom, right, top = box(component, macros)
        side = pin_side(component, macros)
        if component["orient"] not in ("N", "FS"):
            faults.append(f"{component['name']} not upright")
        if top > lanes_top + 0.001 or lanes_top - top > 0.5:
            faults.append(f"{component['name']} not under the strip with its top at the lanes' north edge")
        if side != "west":
            faults.append(f"{component['name']} pins {side}, not west")
        match = re.search(r"staging_(\d+)", component["name"])
        if not match or int(match.group(1)) >= len(channels_of_pairs):
            faults.append(f"{component['name']} has no channel in the settings")
            continue
        east_lane = channels_of_pairs[int(match.group(1))]
        if not (lane_x[east_lane] - channel <= left and right <= lane_x[east_lane]):
            faults.append(f"{component['name']} not in the channel west of lane {east_lane}")
    report.item("macros/placement", not faults,
                f"{len(pairs)} replay pairs and {len(staging)} staging memories"
                + (f", but {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else "") if faults else " in place"))
    return channels


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGET_UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lane-lef")
    parser.add_argument("--lane-limits")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = parse_settings(arguments.settings)
        limits = read_toml(arguments.limits)
        lane_limits = read_toml(arguments.lane_limits) if arguments.lane_limits else {}
        macros = {}
        lef_folder = os.path.join(arguments.platform, "lef")
        for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef", "fakeregfile_128x64.lef"):
            parse_lef(os.path.join(lef_folder, name), macros)
        lane_master = None
        if arguments.level == "ofb_top":
            if not arguments.lane_lef or not arguments.lane_limits:
                raise ParseError("the top needs --lane-lef and --lane-limits")
            lane_master = setting(settings, "lane_master")
            parse_lef(arguments.lane_lef, macros)
            if lane_master not in macros:
                raise ParseError(f"{arguments.lane_lef} has no {lane_master}")
        design = parse_def(arguments.def_file)
        start = parse_def(arguments.start_def)
        unknown = sorted({c["master"] for c in design["components"] + start["components"]} - set(macros))
        if unknown:
            raise ParseError(f"masters without a LEF: {', '.join(unknown[:5])}")
        unplaced = [c["name"] for c in design["components"] if not c["placed"]]
        report.item("placement", not unplaced, f"{len(design['components']) - len(unplaced)} of "
                    f"{len(design['components'])} instances placed")
        if unplaced:
            raise ParseError("unplaced instances leave the geometry undefined")

        blocks = [c for c in design["components"] if macros[c["master"]]["class"] == "BLOCK"]
        if arguments.level == "ofb_top":
            lanes = [c for c in blocks if c["master"] == lane_master]
            if not lanes:
                raise ParseError("no lanes in the top")
            channels = check_top(report, design, macros, settings, lanes)
        else:
            lanes = []
            channels = []
            check_lane_pins(report, design, settings)
            report.item("macros/none", not blocks, f"{len(blocks)} blocks in the lane")
        check_utilization(report, arguments.level, start, design, macros, settings, lanes)
        check_flavours(report, design, macros)
        check_keepouts(report, design, macros, settings, blocks)
        check_rows_and_taps(report, design, macros, channels)
        check_scan(report, design, settings)
        check_layers(report, design, macros, settings, limits, lane_master, lane_limits)
    except ParseError as error:
        report.item("input", False, str(error))
    print(f"{arguments.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
