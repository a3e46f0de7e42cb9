#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Starting utilization of the tile and the flat top
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys


class CheckError(Exception):
    pass


def measure(args, database, name):
    """Figures of one database from a session of the timer."""
    if not os.path.isfile(database):
        raise CheckError(f"database {database} cannot be read")
    os.makedirs(args.out, exist_ok=True)
    figures_path = os.path.join(args.out, f"{name}.tsv")
    log_path = os.path.join(args.out, f"{name}.log")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    env = dict(os.environ, UTIL_DB=database, UTIL_FIGURES=figures_path, UTIL_LEFS=args.lefs)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(args.timer) + [args.session], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"session on {database} timed out, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"session on {database} ended with {result.returncode}, see {log_path}")

    figures = {"blocks": {}}
    with open(figures_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "block" and len(fields) == 4:
                    figures["blocks"][fields[1]] = (int(fields[2]), float(fields[3]))
                elif fields[0] == "design" and len(fields) == 2:
                    figures["design"] = fields[1]
                elif len(fields) == 2:
                    figures[fields[0]] = float(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"line not understood in {figures_path}: {line!r}")
    for key in ("design", "core_area_um2", "cell_area_um2", "cells", "physical_area_um2"):
        if key not in figures:
            raise CheckError(f"{figures_path} lacks {key}")
    return figures


def within(value, target, tolerance):
    return abs(value - target) <= tolerance


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of the tile and the flat top")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--session", required=True)
    parser.add_argument("--lefs", default="", help="LEF files for a database given as DEF")
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-count", type=int, required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-count", type=int, required=True)
    parser.add_argument("--tile-target-pct", type=float, required=True)
    parser.add_argument("--top-target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Starting utilization", "", f"tile database  {args.tile_db}", f"top database   {args.top_db}", ""]
    errors, misses = [], []
    try:
        tile = measure(args, args.tile_db, "tile")
        top = measure(args, args.top_db, "top")
        if tile["design"] != args.tile:
            raise CheckError(f"{args.tile_db} holds {tile['design']}, not {args.tile}")
        tiles, tile_outline_area = top["blocks"].get(args.tile, (0, 0.0))
        srams, sram_area = top["blocks"].get(args.sram, (0, 0.0))
        if tiles != args.tile_count:
            raise CheckError(f"{args.top_db} holds {tiles} instances of {args.tile}, not {args.tile_count}")
        if srams != args.sram_count:
            raise CheckError(f"{args.top_db} holds {srams} instances of {args.sram}, not {args.sram_count}")

        tile_pct = 100.0 * tile["cell_area_um2"] / tile["core_area_um2"]
        flat_cells = top["cell_area_um2"] + tiles * tile["cell_area_um2"]
        top_pct = 100.0 * (flat_cells + sram_area) / top["core_area_um2"]

        lines.append("Standard cells exclude taps, end caps, fill and decap. The flat count of the")
        lines.append("top takes its own cells, each tile's cells from the tile's database and the")
        lines.append("SRAMs, over the top's core.")
        lines.append("")
        lines.append(f"{'item':<40}{'cells':>10}{'area (um2)':>14}")
        lines.append(f"{'tile cells':<40}{int(tile['cells']):>10}{tile['cell_area_um2']:>14.1f}")
        lines.append(f"{'tile core':<40}{'':>10}{tile['core_area_um2']:>14.1f}")
        lines.append(f"{'top cells':<40}{int(top['cells']):>10}{top['cell_area_um2']:>14.1f}")
        lines.append(f"{f'tile cells, {tiles} x':<40}{tiles * int(tile['cells']):>10}"
                     f"{tiles * tile['cell_area_um2']:>14.1f}")
        lines.append(f"{f'SRAMs, {srams}':<40}{'':>10}{sram_area:>14.1f}")
        lines.append(f"{'top core':<40}{'':>10}{top['core_area_um2']:>14.1f}")
        lines.append("")
        lines.append(f"tile_utilization_pct {tile_pct:.2f} (target {args.tile_target_pct:.0f} "
                     f"+/- {args.tolerance_pct:.0f})")
        lines.append(f"top_flat_utilization_pct {top_pct:.2f} (target {args.top_target_pct:.0f} "
                     f"+/- {args.tolerance_pct:.0f})")
        if not within(tile_pct, args.tile_target_pct, args.tolerance_pct):
            misses.append(f"tile utilization {tile_pct:.2f}% against {args.tile_target_pct:.0f}%")
        if not within(top_pct, args.top_target_pct, args.tolerance_pct):
            misses.append(f"top flat utilization {top_pct:.2f}% against {args.top_target_pct:.0f}%")
    except (CheckError, OSError) as error:
        errors.append(str(error))

    for error in errors:
        lines.append(f"ERROR {error}")
    for miss in misses:
        lines.append(f"MISS  {miss}")
    verdict = "FAIL" if errors or misses else "PASS"
    lines.append(f"utilization: {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
