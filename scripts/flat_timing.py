#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat setup and hold of the mesh across its tiles
# ============================================================================

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

SLOW, FAST = "SS", "FF"
CORNERS = (SLOW, FAST)

# Constant nets (tie cells, unused scan inputs) carry no parasitics. A share
# above this means that a level's parasitics were not read where they belong.
UNANNOTATED_LIMIT = 0.05

FIGURES = (
    "tile_instances", "clocks",
    "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
    "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints",
    "setup_into_tiles_ps", "setup_out_of_tiles_ps", "setup_tile_to_tile_ps",
    "hold_into_tiles_ps", "hold_out_of_tiles_ps", "hold_tile_to_tile_ps",
    "setup_link_hop_ps", "hold_link_hop_ps",
    "unclocked_register_pins", "unannotated_drivers", "nets",
)


class CheckError(Exception):
    pass


def pairs(values, what):
    """NAME=VALUE arguments as a dictionary."""
    found = {}
    for value in values:
        name, sep, rest = value.partition("=")
        if not sep or not name or not rest:
            raise CheckError(f"{what} '{value}' is not NAME=VALUE")
        found[name] = rest
    return found


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CheckError(f"{what} {path} cannot be read")
    return path


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(args, mode, sdc, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    figures_path = os.path.join(folder, "figures.tsv")
    if os.path.exists(figures_path):
        os.remove(figures_path)

    env = dict(os.environ)
    env.update({
        "FLAT_TOP": args.top,
        "FLAT_TILE_CELL": args.tile_cell,
        "FLAT_TILE_COUNT": str(args.tile_count),
        "FLAT_CLOCKS": args.clocks,
        "FLAT_OUT": folder,
        "FLAT_LIBERTY": args.liberty[corner],
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TILE_NETLIST": args.tile_netlist,
        "FLAT_TOP_SPEF": args.top_spef[corner],
        "FLAT_TILE_SPEF": args.tile_spef[corner],
        "FLAT_SDC": sdc,
        "FLAT_LINK_PINS": args.link_pins,
    })
    command = shlex.split(args.timer) + [args.session]
    log_path = os.path.join(folder, "session.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start

    if status != 0:
        return mode, corner, None, f"session ended with {status} after {seconds:.0f} s, see {log_path}", seconds
    figures = {}
    try:
        with open(figures_path) as handle:
            for line in handle:
                name, sep, value = line.rstrip("\n").partition("\t")
                if not sep:
                    return mode, corner, None, f"line not understood in {figures_path}: {line!r}", seconds
                figures[name] = value
    except OSError as error:
        return mode, corner, None, f"no figures: {error}", seconds
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return mode, corner, None, f"figures missing from {figures_path}: {', '.join(missing)}", seconds
    return mode, corner, figures, "", seconds


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def number(figures, name):
    value = figures[name]
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"figure {name} is '{value}', not a number")


def judge(mode, corner, figures):
    """Misses of one session, as text."""
    misses = []
    if corner == SLOW and number(figures, "setup_wns_ps") < 0:
        misses.append(f"{mode} {corner} setup WNS {figures['setup_wns_ps']} ps")
    if number(figures, "hold_wns_ps") < 0:
        misses.append(f"{mode} {corner} hold WNS {figures['hold_wns_ps']} ps")
    if number(figures, "unclocked_register_pins") > 0:
        misses.append(f"{mode} {corner} has {figures['unclocked_register_pins']} unclocked register pins")
    share = number(figures, "unannotated_drivers") / max(1.0, number(figures, "nets"))
    if share > UNANNOTATED_LIMIT:
        misses.append(f"{mode} {corner} has {figures['unannotated_drivers']} drivers without parasitics "
                      f"({100 * share:.1f}% of nets)")
    return misses


def row(cells, widths):
    return "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths)))


def write_report(args, results, errors, misses, seconds):
    lines = ["Flat timing of the mesh", ""]
    lines += [
        f"top netlist     {args.top_netlist}",
        f"tile netlist    {args.tile_netlist}",
    ]
    for corner in CORNERS:
        lines.append(f"top {corner} SPEF    {args.top_spef.get(corner, 'not given')}")
        lines.append(f"tile {corner} SPEF   {args.tile_spef.get(corner, 'not given')}")
    for mode, sdc in args.mode.items():
        lines.append(f"{mode} constraints  {sdc}")
    lines += [f"clocks          {args.clocks}", f"wall time       {seconds:.0f} s", ""]

    widths = (6, 6, 10, 12, 8, 10, 12, 8)
    lines.append("Whole design:")
    lines.append("")
    lines.append(row(("mode", "corner", "setup WNS", "setup TNS", "failing",
                      "hold WNS", "hold TNS", "failing"), widths))
    lines.append(row(("", "", "(ps)", "(ps)", "", "(ps)", "(ps)", ""), widths))
    for (mode, corner), figures in sorted(results.items()):
        lines.append(row((mode, corner, figures["setup_wns_ps"], figures["setup_tns_ps"],
                          figures["setup_failing_endpoints"], figures["hold_wns_ps"],
                          figures["hold_tns_ps"], figures["hold_failing_endpoints"]), widths))
    lines += ["", "Worst slack of the paths across a tile's edge, setup and hold (ps):", ""]
    widths = (6, 6, 16, 16, 16, 16)
    lines.append(row(("mode", "corner", "into a tile", "out of a tile", "tile to tile", "link hop"), widths))
    for (mode, corner), figures in sorted(results.items()):
        cells = [f"{figures['setup_' + name]} / {figures['hold_' + name]}"
                 for name in ("into_tiles_ps", "out_of_tiles_ps", "tile_to_tile_ps", "link_hop_ps")]
        lines.append(row((mode, corner, *cells), widths))
    lines += ["", "Limits: setup WNS >= 0 at SS, hold WNS >= 0 at SS and FF, in every mode.",
              "Setup at FF is listed and not judged. Paths and logs of each session stand in",
              f"{args.out}/MODE_CORNER.", ""]
    for error in sorted(errors):
        lines.append(f"ERROR {error}")
    for miss in sorted(misses):
        lines.append(f"MISS  {miss}")
    verdict = "FAIL" if errors or misses else "PASS"
    lines.append(f"flat_timing: {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict == "PASS"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_inputs(args):
    if not args.mode:
        raise CheckError("no mode given")
    readable(args.session, "session script")
    readable(args.top_netlist, "top netlist")
    readable(args.tile_netlist, "tile netlist")
    for corner in CORNERS:
        for table, what in ((args.top_spef, "top SPEF"), (args.tile_spef, "tile SPEF")):
            if corner not in table:
                raise CheckError(f"no {what} for {corner}")
            readable(table[corner], f"{what} of {corner}")
        if not args.liberty.get(corner, "").split():
            raise CheckError(f"no Liberty files for {corner}")
        for path in args.liberty[corner].split():
            readable(path, f"Liberty file of {corner}")
    for sdc in args.mode.values():
        readable(sdc, "constraints")


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of the mesh across its tiles")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl session script")
    parser.add_argument("--session", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-cell", required=True)
    parser.add_argument("--tile-count", type=int, required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--tile-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER='FILES'")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--link-pins", required=True, help="tile output ports of the root hop, as patterns")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        args.top_spef = pairs(args.top_spef, "--top-spef")
        args.tile_spef = pairs(args.tile_spef, "--tile-spef")
        args.liberty = pairs(args.liberty, "--liberty")
        args.mode = pairs(args.mode, "--mode")
    except CheckError as error:
        print(f"flat_timing: FAIL, {error}")
        return 1

    start = time.time()
    errors, misses, results = [], [], {}
    try:
        check_inputs(args)
    except CheckError as error:
        errors.append(str(error))
        write_report(args, results, errors, misses, time.time() - start)
        return 1

    jobs = [(mode, sdc, corner) for mode, sdc in args.mode.items() for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_session, args, *job) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, figures, error, seconds = future.result()
            print(f"session {mode} {corner}: {seconds:.0f} s{', ' + error if error else ''}", flush=True)
            if error:
                errors.append(f"{mode} {corner}: {error}")
                continue
            results[(mode, corner)] = figures
            try:
                misses.extend(judge(mode, corner, figures))
            except CheckError as problem:
                errors.append(f"{mode} {corner}: {problem}")

    return 0 if write_report(args, results, errors, misses, time.time() - start) else 1


if __name__ == "__main__":
    sys.exit(main())
