#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan targets of the placed tile and top
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 1.0   # snapping the core to whole rows and sites
ASPECT = 4.0 / 3.0                # die width over height
ASPECT_TOLERANCE = 0.01           # relative
CLOCK_TOLERANCE = 0.01            # of the die height, from mid-height
LINK_LAYER = "M5"
INNER_LAYERS = {"M4", "M6"}
OUTER_LAYERS = {"M4", "M6"}
MIN_LAYER = "M2"
MAX_LAYER = "M6"
SCAN_CHAINS = 16
LOCKUP_CELL = "DLLx1_ASAP7_75t_R"
LOCKUP_FAMILY = re.compile(r"DLLx\d+_ASAP7_75t_")   # repair may resize the latch

NORTH_PORTS = ("north_out", "north_in")
SOUTH_PORTS = ("south_out", "south_in")
INNER_PORTS = ("inner_out", "inner_in", "corner_north_in", "corner_south_in")
CLOCK_PORT = "clk"
SUPPLY_NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+([A-Z_0-9]+)\s+([^\s{}\[\]$]+)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Cell sizes and pin directions, and the layer order, of the kit."""
    sizes, directions, layers, sites = {}, defaultdict(dict), [], {}
    for path in paths:
        macro = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2 and site is None:
                    if re.fullmatch(r"M\d+", words[1]) and words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "SIZE" and len(words) >= 4:
                    if macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif site:
                        sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == site:
                        site = None
    if not sizes or not layers:
        raise CheckError("no cells or layers in the LEF files")
    return sizes, directions, layers, sites


def netlist_area(path, sizes):
    area = 0.0
    cells = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
                cells += 1
    if cells == 0:
        raise CheckError(f"no cells of the kit in {path}")
    return area, cells


def unescape(name):
    return name.replace("\\", "")


def transform(rect, origin, orient):
    """Places a pin shape given relative to its origin."""
    (x1, y1, x2, y2), (ox, oy) = rect, origin
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    corners = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [ox + x for x, _ in corners]
    ys = [oy + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": defaultdict(list), "special": [], "nets": {},
              "rows": [], "routes": set()}

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise CheckError(f"{path} has no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError(f"{path} has no DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(step_x) / dbu))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for record in section("COMPONENTS").split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            design["components"][unescape(words[1])] = words[2]

    for record in section("PINS").split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        shapes = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        place = re.search(r"(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if not place:
            design["pins"][name].append(None)
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *corners in shapes:
            box = transform(tuple(int(value) for value in corners), origin, place.group(3))
            design["pins"][name].append((layer, tuple(value / dbu for value in box)))

    for record in section("SPECIALNETS").split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", record, re.S):
            layer, width, rest = segment.group(1), int(segment.group(2)) / dbu, segment.group(3)
            design["routes"].add(layer)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
            if len(points) < 2 or width == 0:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / dbu for value in (x1, y1, x2, y2))
            half = width / 2.0
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design["special"].append((net, layer, box))

    for record in section("NETS").split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
        design["nets"][unescape(words[1])] = [(unescape(owner), pin) for owner, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record):
            design["routes"].add(layer)
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def failed(self):
        return {name for name, passed, _ in self.results if not passed}

    def show(self):
        for name, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_edge(box, die):
    left, bottom, right, top = die
    epsilon = 0.0015
    if abs(box[3] - top) < epsilon:
        return "north"
    if abs(box[1] - bottom) < epsilon:
        return "south"
    if abs(box[2] - right) < epsilon:
        return "east"
    if abs(box[0] - left) < epsilon:
        return "west"
    return "inside"


def core_box(design, sites):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    left = min(row[1] for row in design["rows"])
    bottom = min(row[2] for row in design["rows"])
    right = max(row[1] + row[3] * row[4] for row in design["rows"])
    top = max(row[2] + sites.get(row[0], (0.0, 0.0))[1] for row in design["rows"])
    return (left, bottom, right, top)


def check_settings(settings, report):
    expected = {
        "CORE_UTILIZATION": UTILIZATION_PCT,
        "CORE_ASPECT_RATIO": 1.0 / ASPECT,
        "MIN_ROUTING_LAYER": MIN_LAYER,
        "MAX_ROUTING_LAYER": MAX_LAYER,
        "LINK_PIN_LAYER": LINK_LAYER,
        "SCAN_CHAINS": SCAN_CHAINS,
        "LOCKUP_CELL": LOCKUP_CELL,
    }
    wrong = []
    for key, value in expected.items():
        if key not in settings:
            wrong.append(f"{key} missing")
        elif isinstance(value, float):
            if abs(float(settings[key]) - value) > 1e-3:
                wrong.append(f"{key} = {settings[key]}, not {value:g}")
        elif str(settings[key]) != str(value):
            wrong.append(f"{key} = {settings[key]}, not {value}")
    for key in ("INNER_OUT_LAYER", "INNER_IN_LAYER"):
        if settings.get(key) not in INNER_LAYERS:
            wrong.append(f"{key} = {settings.get(key)}, not M4 or M6")
    report.record("settings", not wrong, "; ".join(wrong) or "stage values match the targets")


def check_outline(design, core, cell_area, report):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    aspect = width / height
    report.record("aspect", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die {width:.3f} x {height:.3f} um, width over height {aspect:.4f}, "
                  f"target {ASPECT:.4f} within {100 * ASPECT_TOLERANCE:.0f}%")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    report.record("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"netlist cells {cell_area:.1f} um2 over core {core_area:.1f} um2 is {utilization:.1f}%, "
                  f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f} points")


def check_pins(design, core, settings, layers, report):
    die = design["die"]
    columns = int(settings.get("TILE_COLUMNS", 8))
    rows = int(settings["TILE_ROWS"])
    word = int(settings.get("LINK_W", 18))
    column_width = (core[2] - core[0]) / columns
    row_height = (core[3] - core[1]) / rows

    sides, words, facing, clock = [], [], [], []
    positions = {}
    counts = defaultdict(int)
    for name, shapes in design["pins"].items():
        if name in SUPPLY_NETS:
            continue
        base, index = split_bus(name)
        if None in shapes or not shapes:
            sides.append(f"{name} unplaced")
            continue
        layer, box = shapes[0]
        edge = pin_edge(box, die)
        positions[name] = box
        counts[base] += 1
        if base in NORTH_PORTS:
            want_edge, want_layers = "north", {LINK_LAYER}
        elif base in SOUTH_PORTS:
            want_edge, want_layers = "south", {LINK_LAYER}
        elif base in INNER_PORTS or name == CLOCK_PORT:
            want_edge, want_layers = "east", INNER_LAYERS
        else:
            want_edge, want_layers = "west", OUTER_LAYERS
        if edge != want_edge or layer not in want_layers:
            sides.append(f"{name} on the {edge} edge on {layer}")
            continue

        center_x = (box[0] + box[2]) / 2.0
        center_y = (box[1] + box[3]) / 2.0
        if base in NORTH_PORTS + SOUTH_PORTS and index is not None:
            column = index // word
            low = core[0] + column * column_width
            if not low - 1e-6 <= center_x <= low + column_width + 1e-6:
                words.append(f"{name} at x {center_x:.3f} outside column {column}")
        if base in ("inner_out", "inner_in") and index is not None:
            row = index // word
            high = core[3] - row * row_height
            if not high - row_height - 1e-6 <= center_y <= high + 1e-6:
                words.append(f"{name} at y {center_y:.3f} outside row {row}")
        if name == CLOCK_PORT:
            middle = (die[1] + die[3]) / 2.0
            offset = abs(center_y - middle)
            clock.append(offset <= CLOCK_TOLERANCE * (die[3] - die[1]))
            clock.append(f"clk at y {center_y:.3f}, {offset:.3f} um from mid-height")

    for out_port, in_port in (("north_out", "south_in"), ("north_in", "south_out")):
        for index in range(columns * word):
            first, second = f"{out_port}[{index}]", f"{in_port}[{index}]"
            if first in positions and second in positions:
                x_first = (positions[first][0] + positions[first][2]) / 2.0
                x_second = (positions[second][0] + positions[second][2]) / 2.0
                if abs(x_first - x_second) > 0.0015:
                    facing.append(f"{first} at x {x_first:.3f}, {second} at x {x_second:.3f}")

    expected_counts = {"north_out": columns * word, "north_in": columns * word,
                       "south_out": columns * word, "south_in": columns * word,
                       "inner_out": rows * word, "inner_in": rows * word}
    for base, count in expected_counts.items():
        if counts[base] != count:
            words.append(f"{counts[base]} {base} pins, not {count}")

    report.record("pin_sides", not sides,
                  "; ".join(sides[:8]) or f"{len(positions)} pins on their edges and layers")
    report.record("link_words", not words,
                  "; ".join(words[:8]) or "every link word beside its column or row")
    report.record("link_facing", not facing,
                  "; ".join(facing[:8]) or "north pins at the x of the matching south pins")
    if not clock:
        report.record("clock_pin", False, "no clk pin on the inner edge")
    else:
        report.record("clock_pin", clock[0], clock[1])

    # Straps and pins on the same layer: a vertical strap blocks the pin's
    # x span, a horizontal one its y span.
    under = []
    for name, box in positions.items():
        layer = design["pins"][name][0][0]
        for net, strap_layer, strap in design["special"]:
            if strap_layer != layer:
                continue
            vertical = (strap[3] - strap[1]) > (strap[2] - strap[0])
            if vertical and box[0] < strap[2] and strap[0] < box[2]:
                under.append(f"{name} under {net} at x {strap[0]:.3f}")
            if not vertical and box[1] < strap[3] and strap[1] < box[3]:
                under.append(f"{name} under {net} at y {strap[1]:.3f}")
    straps = sum(1 for _, layer, _ in design["special"] if layer in (LINK_LAYER, "M6"))
    report.record("strap_clearance", not under and straps > 0,
                  "; ".join(under[:8]) if under else
                  (f"no pin under any of {straps} M5 and M6 straps" if straps else "no M5 or M6 straps"))

    low, high = layers.index(MIN_LAYER), layers.index(MAX_LAYER)
    outside = []
    for name in positions:
        layer = design["pins"][name][0][0]
        if layer not in layers or not low <= layers.index(layer) <= high:
            outside.append(f"pin {name} on {layer}")
    for layer in sorted(design["routes"]):
        if layer in layers and layers.index(layer) > high:
            outside.append(f"wires on {layer}")
    settings_layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if settings_layers != (MIN_LAYER, MAX_LAYER):
        outside.append(f"settings route {settings_layers[0]} to {settings_layers[1]}")
    report.record("routing_layers", not outside,
                  "; ".join(outside[:8]) or f"pins and wires within {MIN_LAYER} to {MAX_LAYER}")


def check_scan(design, directions, stitched, report):
    components = design["components"]
    plain = sorted(name for name, master in components.items() if master.startswith("DFF"))
    scan = {name for name, master in components.items() if master.startswith("SDF")}
    report.record("scan_swap", not plain and bool(scan),
                  f"{len(plain)} flops without scan, such as {plain[:3]}" if plain else
                  (f"{len(scan)} scan flops, none left without scan" if scan else "no scan flops"))

    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            master = components.get(owner)
            if owner == "PIN" or master is None:
                continue
            if directions.get(master, {}).get(pin) == "INPUT":
                loads[net].append((owner, pin))
    output_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            master = components.get(owner)
            if master is not None and directions.get(master, {}).get(pin) == "OUTPUT":
                output_net[owner] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net

    def next_in_chain(net):
        """The SI pin or lockup latch behind a net, through buffers and inverters."""
        seen, frontier, found = set(), [net], []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                master = components[owner]
                if pin == "SI" and owner in scan:
                    found.append(owner)
                elif LOCKUP_FAMILY.match(master) and pin == "D":
                    found.append(owner)
                elif re.match(r"(BUF|INV|HB)", master) and owner in output_net:
                    frontier.append(output_net[owner])
        return found

    def reaches_port(net, port):
        seen, frontier = set(), [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if port_net.get(port) == current:
                return True
            for owner, pin in loads.get(current, []):
                if re.match(r"(BUF|INV|HB)", components[owner]) and owner in output_net:
                    frontier.append(output_net[owner])
        return False

    first_links = [next_in_chain(port_net[f"scan_in[{c}]"]) if f"scan_in[{c}]" in port_net else []
                   for c in range(SCAN_CHAINS)]
    if not any(first_links):
        report.record("scan_chains", not stitched, "chains not stitched yet")
        return

    problems, lengths, covered = [], [], set()
    for chain in range(SCAN_CHAINS):
        links = first_links[chain]
        length = 0
        while True:
            if len(links) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            owner = links[0]
            if LOCKUP_FAMILY.match(components[owner]):
                if not reaches_port(output_net.get(owner), f"scan_out[{chain}]"):
                    problems.append(f"chain {chain} lockup {owner} does not drive scan_out[{chain}]")
                break
            if owner in covered:
                problems.append(f"chain {chain} meets {owner} twice")
                break
            covered.add(owner)
            length += 1
            links = next_in_chain(output_net.get(owner, ""))
        lengths.append(length)
    missing = len(scan - covered)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    report.record("scan_chains", not problems,
                  "; ".join(problems[:8]) or
                  f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, each ended by a negative-level latch")


def read_segments(path):
    """Top flops of each core chain ahead of its lockup latch, as stitched"""
    segments = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"chain (\d+)", line.strip())
            if match:
                chain = int(match.group(1))
                segments[chain] = []
                continue
            name = line.strip()
            if not name or chain is None:
                continue
            if name.endswith("(lockup)"):
                chain = None
                continue
            segments[chain].append(name)
    return segments


def read_order(path):
    """Rows of the tree stage's scan order report, by chain in order"""
    chains = defaultdict(list)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} holds no flop")
    for row in rows:
        match = re.fullmatch(r"scan_lockup_(\d+)", row["chain"])
        if not match:
            raise CheckError(f"{path}: chain {row['chain']} is no lockup latch")
        chains[int(match.group(1))].append(
            (int(row["position"]), row["flop"], row["leaf"], row["branch"],
             float(row["leaf_arrival_ps"]), float(row["branch_arrival_ps"])))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            raise CheckError(f"{path}: chain {chain} has gaps in its positions")
    return chains


def runs(values):
    """Values in their order, each run of equal neighbours once"""
    return [value for index, value in enumerate(values) if index == 0 or values[index - 1] != value]


def check_scan_order(order, segments, chains, report):
    # Chains, their lengths and their flops
    problems = []
    if sorted(order) != list(range(chains)):
        problems.append(f"chains {sorted(order)} where {chains} are stitched")
    for chain in range(chains):
        stitched = len(segments.get(chain, []))
        ordered = len(order.get(chain, []))
        if ordered != stitched:
            problems.append(f"chain {chain} holds {ordered} flops where {stitched} were stitched")
    ordered = [flop[1] for flops in order.values() for flop in flops]
    stitched = [flop for chain in range(chains) for flop in segments.get(chain, [])]
    if len(set(ordered)) != len(ordered):
        problems.append("a flop stands on two segments or twice on one")
    if set(ordered) != set(stitched):
        problems.append(f"{len(set(ordered) ^ set(stitched))} flops differ from the stitched segments")
    lengths = [len(flops) for flops in order.values()]
    report.record("scan_order_chains", not problems,
                  "; ".join(problems[:3]) if problems else
                  f"{len(order)} segments of {min(lengths)} to {max(lengths)} flops, "
                  "the stitched flops and lengths")

    # Branches and leaves in one run each
    problems = []
    crossings = 0
    for chain, flops in sorted(order.items()):
        branches = runs([flop[3] for flop in flops])
        leaves = runs([flop[2] for flop in flops])
        crossings += len(branches) - 1
        if len(branches) != len(set(branches)):
            problems.append(f"chain {chain} returns to a branch ({len(branches)} runs of {len(set(branches))})")
        if len(leaves) != len(set(leaves)):
            problems.append(f"chain {chain} returns to a leaf")
    report.record("scan_order_branches", not problems,
                  "; ".join(problems[:3]) if problems else
                  f"{crossings} links between branches, the fewest that the segments allow")

    # Latest clock first
    problems = []
    for chain, flops in sorted(order.items()):
        for previous, flop in zip(flops, flops[1:]):
            if flop[3] != previous[3] and flop[5] > previous[5]:
                problems.append(f"chain {chain} goes from {previous[3]} at {previous[5]:.1f} ps "
                                f"to the later {flop[3]} at {flop[5]:.1f} ps")
            elif flop[3] == previous[3] and flop[2] != previous[2] and flop[4] > previous[4]:
                problems.append(f"chain {chain} goes from {previous[2]} at {previous[4]:.1f} ps "
                                f"to the later {flop[2]} at {flop[4]:.1f} ps")
    report.record("scan_order_arrivals", not problems,
                  "; ".join(problems[:3]) if problems else
                  "every link between leaves or branches runs to an earlier estimated late arrival")

    # Balance
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.record("scan_order_balance", balanced,
                  f"segments of {min(lengths)} to {max(lengths)} flops" if lengths else "no segment")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin and scan targets of the placed tile and top")
    parser.add_argument("--def", dest="def_file", help="placed tile")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting area")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--stitched", action="store_true", help="the chains must be stitched")
    parser.add_argument("--scan-order", help="the top's scan order report of the tree stage")
    parser.add_argument("--scan-chains", help="the top's chains as stitched")
    parser.add_argument("--chains", type=int, default=SCAN_CHAINS, help="core chains of the top")
    parser.add_argument("--expect-fail", help="file of checks that must fail")
    parser.add_argument("--pending", help="pending list whose floorplan_ITEM rows name misses that may stand")
    args = parser.parse_args()

    report = Report()
    try:
        if args.scan_order:
            if not args.scan_chains:
                raise CheckError("--scan-order needs --scan-chains")
            check_scan_order(read_order(args.scan_order), read_segments(args.scan_chains), args.chains, report)
        else:
            if not (args.def_file and args.netlist and args.settings and args.lef):
                raise CheckError("the tile's checks need --def, --netlist, --settings and --lef")
            settings = read_settings(args.settings)
            sizes, directions, layers, sites = read_lefs(args.lef)
            design = read_def(args.def_file)
            cell_area, _ = netlist_area(args.netlist, sizes)
            core = core_box(design, sites)
            check_settings(settings, report)
            check_outline(design, core, cell_area, report)
            check_pins(design, core, settings, layers, report)
            check_scan(design, directions, args.stitched, report)
    except (OSError, CheckError, ValueError, KeyError, IndexError) as error:
        report.show()
        print(f"ERROR the check could not run: {error}")
        return 2
    report.show()

    if args.expect_fail:
        with open(args.expect_fail) as handle:
            expected = {line.split("#")[0].strip() for line in handle} - {""}
        missed = sorted(expected - report.failed())
        if missed:
            print(f"FAIL the bad case passed checks that must refuse it: {', '.join(missed)}")
            return 1
        print(f"the bad case was refused by {', '.join(sorted(expected))}, as it must be")
        return 0

    # A listed miss still prints as FAIL, and a row under which nothing
    # fails is itself a failure, so the list cannot outlive its miss.
    if args.pending:
        listed = set()
        with open(args.pending) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0].startswith("floorplan_"):
                    listed.add(fields[0][len("floorplan_"):])
        checked = {name for name, _, _ in report.results}
        stale = sorted(listed & checked - report.failed())
        unlisted = sorted(report.failed() - listed)
        for name in sorted(listed & report.failed()):
            print(f"PENDING {name}: listed as floorplan_{name} in {args.pending}")
        for name in stale:
            print(f"FAIL {name}: listed as pending but passed, so the row must be removed")
        return 1 if stale or unlisted else 0
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
