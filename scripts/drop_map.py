#!/usr/bin/env python3
# ============================================================================
# drop_map.py
# Static drop map of one level from sign-off voltages
# ============================================================================

import argparse
import csv
import os
import re
import sys

import matplotlib
import matplotlib.patches as patches
import matplotlib.pyplot as plt
import numpy as np

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
NETS = ("VDD", "VSS")


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_voltages(path):
    """Node positions and voltages of one net as three arrays and the names."""
    if not os.path.isfile(path):
        raise MapError(f"voltage file {path} cannot be read")
    names = []
    values = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise MapError(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise MapError(f"{path} lacks the columns {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            try:
                instance, x, y, volts = (fields[i] for i in index)
                values.append((float(x), float(y), float(volts)))
            except (IndexError, ValueError):
                raise MapError(f"{path} line {number} cannot be read: {','.join(fields)}")
            names.append(instance)
    if not values:
        raise MapError(f"{path} holds no nodes")
    table = np.array(values)
    return table[:, 0], table[:, 1], table[:, 2], names


def read_limit(path):
    """The level's drop limit in percent, from its limits file."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*ir_drop_pct\s*=\s*([0-9.]+)", text, re.MULTILINE)
    if match is None:
        raise MapError(f"{path} gives no ir_drop_pct")
    return float(match.group(1))


def read_macro_sizes(paths):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError(f"LEF file {path} cannot be read")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size is None:
                raise MapError(f"macro {name} in {path} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(path, sizes):
    """Die outline and the boxes of the macros whose size is known."""
    if not os.path.isfile(path):
        raise MapError(f"DEF file {path} cannot be read")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if units is None or die is None:
        raise MapError(f"{path} gives no units or die area")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]

    boxes = []
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise MapError(f"{path} has no components")
    names = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) ", text[start:end], re.MULTILINE)}
    pattern = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.MULTILINE)
    for name, master, x, y, orient in pattern.findall(text[start:end]):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name.replace("\\", ""), int(x) / scale, int(y) / scale, width, height))
    if sizes and not boxes:
        raise MapError(f"{path} places none of {', '.join(sorted(sizes))}")
    return outline, boxes, names


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def bin_worst(x, y, drop, outline, step):
    """Worst drop in each square bin of the die, NaN where no node lies."""
    left, bottom, right, top = outline
    columns = int(np.ceil((right - left) / step))
    rows = int(np.ceil((top - bottom) / step))
    column = np.clip(((x - left) / step).astype(int), 0, columns - 1)
    row = np.clip(((y - bottom) / step).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drop)
    grid = grid.reshape(rows, columns)

    # A bin that misses every node between two rails takes its neighbours'
    # worst, so that the rows of one net do not print as stripes.
    padded = np.pad(grid, 1, constant_values=-np.inf)
    around = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = np.where(np.isinf(grid), around, grid)
    grid[np.isinf(grid)] = np.nan
    return grid


def draw(args):
    plt.switch_backend("Agg")
    limit = read_limit(args.limits)
    sizes = read_macro_sizes(args.lef)
    outline, boxes, components = read_layout(args.def_file, sizes)
    left, bottom, right, top = outline

    # Voltages of another build of the level would still fit the outline,
    # so every node must name a component of this DEF.
    nets = {}
    for net in NETS:
        path = os.path.join(args.run, "ir", f"{net}.voltage.csv")
        x, y, volts, names = read_voltages(path)
        strangers = [name for name in names if name.replace("\\", "") not in components]
        if strangers:
            raise MapError(f"{len(strangers)} nodes of {path} are not in {args.def_file}, such as {strangers[0]}")
        drop = (args.supply - volts) if net == "VDD" else volts
        nets[net] = (x, y, 100.0 * drop / args.supply, names)

    # Colours run from no drop to the level's limit at peak load
    colours = plt.get_cmap("inferno_r").copy()
    colours.set_bad("#dddddd")
    norm = matplotlib.colors.Normalize(vmin=0.0, vmax=limit)
    aspect = (top - bottom) / (right - left)
    figure, axes = plt.subplots(1, 2, figsize=(8, 3.6 * max(aspect, 0.75) + 0.6), constrained_layout=True)

    for axis, net in zip(axes, NETS):
        x, y, percent, names = nets[net]
        grid = bin_worst(x, y, percent, outline, args.bin)
        axis.imshow(grid, origin="lower", extent=(left, right, bottom, top), cmap=colours, norm=norm,
                    interpolation="nearest")

        # A macro is one node of the analysis, so its box takes that node's colour
        index = {name: position for position, name in enumerate(names)}
        for name, box_x, box_y, width, height in boxes:
            colour = colours(norm(percent[index[name]])) if name in index else "none"
            axis.add_patch(patches.Rectangle((box_x, box_y), width, height, facecolor=colour,
                                             edgecolor="#4060a0", linewidth=0.6))

        worst = int(np.argmax(percent))
        axis.plot(x[worst], y[worst], marker="o", markersize=9, markerfacecolor="none",
                  markeredgecolor="#00a0ff", markeredgewidth=1.5)
        axis.set_title(f"{args.name} {net}: worst {percent[worst]:.3f}% at ({x[worst]:.1f}, {y[worst]:.1f})",
                       fontsize=10)
        axis.set_xlim(left, right)
        axis.set_ylim(bottom, top)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.set_aspect("equal")

    bar = figure.colorbar(matplotlib.cm.ScalarMappable(norm=norm, cmap=colours), ax=axes, shrink=0.85)
    bar.set_label(f"drop at peak load, % of {args.supply:.2f} V, limit {limit:g}%")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".writing.png"
    figure.savefig(partial, dpi=args.dpi, bbox_inches="tight", pad_inches=0.1,
                   metadata={"Software": "scripts/drop_map.py"})
    plt.close(figure)
    os.replace(partial, args.out)
    print(f"{args.name}: drop map in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Static drop map of one level")
    parser.add_argument("--name", required=True, help="level name for the titles")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro to outline")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis")
    parser.add_argument("--bin", type=float, default=0.54, help="bin size in microns")
    parser.add_argument("--dpi", type=int, default=150)
    parser.add_argument("--out", required=True, help="PNG file to write")
    args = parser.parse_args()
    try:
        draw(args)
    except MapError as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
