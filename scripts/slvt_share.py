#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the cells of the whole mesh
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>[A-Z]+)$")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}

# Taps, fill and decap carry no logic and are left out of the count. A
# routed netlist written without them and one written with them then give
# the same share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)


class CheckError(Exception):
    pass


def read_netlist(path, module):
    """Masters of the instances in one module of a netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} cannot be read")
    masters = Counter()
    found = False
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0]
            words = text.split()
            if not words:
                continue
            if words[0] == "module":
                name = words[1].split("(")[0] if len(words) > 1 else ""
                inside = name == module
                found = found or inside
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if not inside or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(text)
            if match:
                masters[match.group("master")] += 1
    if not found:
        raise CheckError(f"{path} has no module {module}")
    if not masters:
        raise CheckError(f"module {module} in {path} has no instances")
    return masters


def classify(masters, allowed_blocks):
    """Counts by flavor, physical cells and blocks; an unknown master is an error."""
    flavors, physical, blocks = Counter(), Counter(), Counter()
    for master, count in masters.items():
        match = KIT_CELL.match(master)
        if match and PHYSICAL.match(match.group("base")):
            physical[master] += count
        elif match:
            flavors[match.group("flavor")] += count
        elif master in allowed_blocks:
            blocks[master] += count
        else:
            raise CheckError(f"instance master {master} is neither a kit cell nor a known block")
    return flavors, physical, blocks


def share(flavors, flavor):
    total = sum(flavors.values())
    return 100.0 * flavors[flavor] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of the whole mesh")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-count", type=int, required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a hard macro")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["SLVT share of the mesh", "",
             f"top netlist   {args.top_netlist}", f"tile netlist  {args.tile_netlist}", ""]
    errors = []
    try:
        top_flavors, top_physical, top_blocks = classify(read_netlist(args.top_netlist, args.top),
                                                         set(args.macro) | {args.tile})
        tile_flavors, tile_physical, tile_blocks = classify(read_netlist(args.tile_netlist, args.tile),
                                                            set(args.macro))
        if top_blocks[args.tile] != args.tile_count:
            raise CheckError(f"the top holds {top_blocks[args.tile]} instances of {args.tile}, "
                             f"not {args.tile_count}")
        if not tile_flavors["SL"] and not tile_flavors["R"] and not tile_flavors["L"]:
            raise CheckError(f"no kit cells of a known flavor in {args.tile_netlist}")
    except (CheckError, OSError) as error:
        errors.append(str(error))

    if not errors:
        whole = Counter()
        for flavor, count in top_flavors.items():
            whole[flavor] += count
        for flavor, count in tile_flavors.items():
            whole[flavor] += args.tile_count * count
        names = sorted(set(whole) | {"L", "R", "SL"})

        lines.append("Cells by threshold flavor, taps, fill and decap left out:")
        lines.append("")
        header = f"{'level':<20}" + "".join(f"{name + 'VT':>10}" for name in names) + f"{'cells':>10}{'SLVT':>9}"
        lines.append(header)
        for label, flavors in ((args.top, top_flavors), (args.tile, tile_flavors),
                               (f"{args.top} flat", whole)):
            lines.append(f"{label:<20}" + "".join(f"{flavors[name]:>10}" for name in names)
                         + f"{sum(flavors.values()):>10}{share(flavors, 'SL'):>8.1f}%")
        lines.append("")
        lines.append(f"The flat count takes the top's own cells and {args.tile_count} times the tile's.")
        lines.append(f"Taps, fill and decap left out: {sum(top_physical.values())} in the top, "
                     f"{sum(tile_physical.values())} in the tile.")
        macros = ", ".join(f"{count} {name}" for name, count in sorted((top_blocks + tile_blocks).items()))
        lines.append(f"Blocks left out: {macros or 'none'}.")
        lines.append("")
        figure = share(whole, "SL")
        lines.append(f"slvt_share_pct {figure:.2f} (limit {args.limit_pct:.0f})")
        verdict = "PASS" if figure <= args.limit_pct else "FAIL"
        if verdict == "FAIL":
            lines.append(f"MISS  SLVT share {figure:.2f}% is over {args.limit_pct:.0f}%")
    else:
        verdict = "FAIL"
        for error in errors:
            lines.append(f"ERROR {error}")
    lines.append(f"slvt_share: {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
