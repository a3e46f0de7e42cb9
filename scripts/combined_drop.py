#!/usr/bin/env python3
# ============================================================================
# combined_drop.py
# Static drop of the top and a tile together
# ============================================================================

import argparse
import csv
import os
import re
import sys

COLUMNS = ("Instance", "X location", "Y location", "Voltage")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_voltages(path):
    """Rows of a voltage file as (instance, x, y, volts)."""
    if not os.path.isfile(path):
        raise CheckError(f"voltage file {path} cannot be read")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(line for line in handle if not line.startswith("#"))
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise CheckError(f"{path} lacks the columns {', '.join(missing)}; its header is {header}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            try:
                rows.append((fields[index["Instance"]].strip(),
                             float(fields[index["X location"]]),
                             float(fields[index["Y location"]]),
                             float(fields[index["Voltage"]])))
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number} not understood: {fields}")
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def read_macro_size(path, macro):
    if not os.path.isfile(path):
        raise CheckError(f"LEF {path} cannot be read")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise CheckError(f"{path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def read_placements(path, macro):
    """Placed instances of a macro in a DEF, as name: (x, y, orient) in um."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} cannot be read")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise CheckError(f"{path} has no UNITS")
    dbu = float(match.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS")
    placements = {}
    pattern = (rf"-\s+(\S+)\s+{re.escape(macro)}\s.*?\+\s+(?:PLACED|FIXED)\s+"
               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for item in section.group(1).split(";"):
        found = re.search(pattern, item, re.S)
        if found:
            name = found.group(1).replace("\\", "")
            placements[name] = (int(found.group(2)) / dbu, int(found.group(3)) / dbu, found.group(4))
    return placements


# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

def drops(rows, rail, supply):
    """Drop in volts of each row: below the supply on a power rail, above 0 on a ground rail."""
    if rail == "power":
        return [(name, x, y, supply - volts) for name, x, y, volts in rows]
    return [(name, x, y, volts) for name, x, y, volts in rows]


def combine(net, rail, args, tiles, size):
    """Worst combined drop of one net, and the lines that show it."""
    top = drops(read_voltages(os.path.join(args.top_ir, f"{net}.voltage.csv")), rail, args.supply_v)
    # A mirrored tile is fed at landings of its own, analysed in a run of
    # its own where one is given.
    tile_worst = {}
    for side, folder in (("placed", args.tile_ir), ("mirrored", args.tile_ir_mirrored or args.tile_ir)):
        tile = drops(read_voltages(os.path.join(folder, f"{net}.voltage.csv")), rail, args.supply_v)
        tile_worst[side] = max(tile, key=lambda row: row[3])
    side_of = {name: "mirrored" if orient in ("FN", "MY", "FS", "MX") else "placed"
               for name, (left, bottom, orient) in tiles.items()}

    # The top's analysis gives one node for each tile instance, which must lie
    # within the tile's outline. The grid over the rest of the outline is not
    # reported, so the top's own rows within the band around the outline
    # stand in for it, and the worse of the two is taken.
    at_pins = {name: [] for name in tiles}
    around = {name: [] for name in tiles}
    boxes = {}
    for name, (left, bottom, orient) in tiles.items():
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        boxes[name] = (left, bottom, left + width, bottom + height)
    own = []
    for name, x, y, drop in top:
        if name in at_pins:
            left, bottom, right, upper = boxes[name]
            slack = args.pin_reach_um
            if not (left - slack <= x <= right + slack and bottom - slack <= y <= upper + slack):
                raise CheckError(f"{net}: the top's row of {name} at ({x}, {y}) lies outside the tile's outline")
            at_pins[name].append(drop)
            continue
        own.append((name, drop))
        band = args.band_um
        for tile_name, (left, bottom, right, upper) in boxes.items():
            if left - band <= x <= right + band and bottom - band <= y <= upper + band:
                around[tile_name].append(drop)
    missing = [name for name, values in at_pins.items() if not values]
    if missing:
        raise CheckError(f"{net}: the top's voltage file has no row of {', '.join(sorted(missing))}")
    empty = [name for name, values in around.items() if not values]
    if empty:
        raise CheckError(f"{net}: no row of the top lies within {args.band_um} um of {', '.join(sorted(empty))}")

    scale = args.load_factor
    percent = 100.0 / args.supply_v
    lines = [f"{net} ({rail} rail)", ""]
    lines.append(f"  {'tile instance':<16}{'node':>8}{'band rows':>11}{'band':>8}{'tile':>8}{'combined':>10}{'x ' + str(scale):>9}")
    lines.append(f"  {'':<16}{'(mV)':>8}{'':>11}{'(mV)':>8}{'(mV)':>8}{'(mV)':>10}{'(%)':>9}")
    worst = (0.0, "")
    for name in sorted(at_pins):
        node_drop = max(at_pins[name])
        band_drop = max(around[name])
        own_drop = tile_worst[side_of[name]][3]
        combined = max(node_drop, band_drop) + own_drop
        lines.append(f"  {name:<16}{1e3 * node_drop:>8.2f}{len(around[name]):>11}{1e3 * band_drop:>8.2f}"
                     f"{1e3 * own_drop:>8.2f}{1e3 * combined:>10.2f}{scale * combined * percent:>9.3f}")
        if combined > worst[0]:
            worst = (combined, f"a cell of {name}")
    top_worst = max(own, key=lambda row: row[1])
    if top_worst[1] > worst[0]:
        worst = (top_worst[1], f"{top_worst[0]} of the top")
    lines.append("")
    lines.append(f"  {'level':<16}{'at peak':>9}{'':>8}{'x ' + str(scale):>10}{'':>8}  worst instance")
    lines.append(f"  {'':<16}{'(mV)':>9}{'(%)':>8}{'(mV)':>10}{'(%)':>8}")
    levels = {}
    worst_points = [("tile", (tile_worst["placed"][0], tile_worst["placed"][3]))]
    if args.tile_ir_mirrored:
        worst_points.append(("mirrored_tile", (tile_worst["mirrored"][0], tile_worst["mirrored"][3])))
    for level, (where, drop) in worst_points + [("top", top_worst)]:
        levels[level] = scale * drop * percent
        lines.append(f"  {level:<16}{1e3 * drop:>9.2f}{drop * percent:>8.3f}"
                     f"{1e3 * scale * drop:>10.2f}{scale * drop * percent:>8.3f}  {where}")
    lines.append(f"  worst combined at {scale} x  {1e3 * scale * worst[0]:8.2f} mV, "
                 f"{scale * worst[0] * percent:.3f}% at {worst[1]}")
    lines.append("")
    return scale * worst[0] * percent, levels, lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop of the top and a tile together")
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv")
    parser.add_argument("--tile-ir", required=True, help="folder of the tile's NET.voltage.csv")
    parser.add_argument("--tile-ir-mirrored", help="the same, fed at the landings of a mirrored tile")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile", required=True, help="master of the tile")
    parser.add_argument("--tile-count", type=int, required=True)
    parser.add_argument("--power-net", action="append", default=[])
    parser.add_argument("--ground-net", action="append", default=[])
    parser.add_argument("--supply-v", type=float, required=True)
    parser.add_argument("--load-factor", type=float, required=True)
    parser.add_argument("--pin-reach-um", type=float, default=1.0)
    parser.add_argument("--band-um", type=float, required=True,
                        help="width of the band around a tile whose top rows stand in for its grid")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Combined static drop of the top and the tiles", "",
             f"top drop       {args.top_ir}", f"tile drop      {args.tile_ir}",
             f"mirrored tile  {args.tile_ir_mirrored or 'as above'}",
             f"top placement  {args.top_def}", f"tile outline   {args.tile_lef}", "",
             f"Both levels are analysed at peak-load power and fed at nominal supply",
             f"({args.supply_v} V) at their own pins, so the drops add. Static drop is",
             f"linear in current, so both are scaled by {args.load_factor} for the stated load.",
             f"A tile's cells see the top's drop at that tile plus the tile's own worst",
             f"drop, from the run with its own feed points where the tile is mirrored.",
             f"The top's drop at a tile is the worse of its node in the top's analysis",
             f"and the top's cells within {args.band_um} um of its outline. The top's own",
             f"cells and SRAMs see the top's drop. The SRAMs count at their stated",
             f"power in the top's analysis and are scaled with the rest, so the figures",
             f"bound the stated load from above.", ""]
    errors, misses, figures, level_figures = [], [], {}, {}
    try:
        if not args.power_net or not args.ground_net:
            raise CheckError("no power or ground net given")
        size = read_macro_size(args.tile_lef, args.tile)
        tiles = read_placements(args.top_def, args.tile)
        if len(tiles) != args.tile_count:
            raise CheckError(f"{args.top_def} places {len(tiles)} instances of {args.tile}, not {args.tile_count}")
        for rail, nets in (("power", args.power_net), ("ground", args.ground_net)):
            for net in nets:
                figure, levels, text = combine(net, rail, args, tiles, size)
                figures[net] = figure
                level_figures[net] = levels
                lines.extend(text)
                if figure > args.limit_pct:
                    misses.append(f"{net} combined drop {figure:.3f}% is over {args.limit_pct:.1f}%")
    except CheckError as error:
        errors.append(str(error))

    for net, levels in level_figures.items():
        for level, figure in levels.items():
            lines.append(f"{level}_drop_{net}_pct {figure:.3f} at {args.load_factor} x")
    for net, figure in figures.items():
        lines.append(f"combined_drop_{net}_pct {figure:.3f} (limit {args.limit_pct:.1f})")
    for error in errors:
        lines.append(f"ERROR {error}")
    for miss in misses:
        lines.append(f"MISS  {miss}")
    verdict = "FAIL" if errors or misses else "PASS"
    lines.append(f"combined_drop: {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
