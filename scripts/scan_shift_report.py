#!/usr/bin/env python3
# =============================================================================
# scan_shift_report.py
# Report of the scan trace and shift simulation
# =============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^SCAN_SHIFT CHAIN (\d+) traced (-?\d+) (inverted|true) measured (-?\d+) "
                        r"checked (\d+) mismatched (\d+) unknown (\d+) (PASS|FAIL)$")


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    except OSError:
        return "missing"


def read_trace(path, faults):
    try:
        trace = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        faults.append(f"trace: no readable trace ({error})")
        return {"chains": [], "coverage": {}, "faults": []}
    for fault in trace["faults"]:
        faults.append(f"trace: {fault}")
    return trace


def read_shift(path, status, chains, faults):
    results = {}
    verdict = None
    if status == "none":
        faults.append("shift: not run, because no chain was traced")
        return results
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        faults.append(f"shift: no log ({error})")
        return results
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if match:
            results[int(match.group(1))] = match
        elif line.startswith("SCAN_SHIFT PASS"):
            verdict = "PASS"
        elif line.startswith("SCAN_SHIFT FAIL"):
            verdict = "FAIL"
        elif line.startswith("SCAN_SHIFT ERROR"):
            faults.append(f"shift: {line[len('SCAN_SHIFT ERROR '):]}")
    for chain in range(chains):
        match = results.get(chain)
        if match is None:
            faults.append(f"shift: chain {chain} has no result")
        elif match.group(8) != "PASS":
            faults.append(f"shift: chain {chain} failed (measured {match.group(4)}, "
                          f"mismatched {match.group(6)}, unknown {match.group(7)})")
    if verdict is None:
        faults.append(f"shift: the simulation ended without a verdict (exit {status})")
    elif verdict == "PASS" and status != "0":
        faults.append(f"shift: the bench passed but the simulator exited with {status}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Report of the scan trace and shift simulation")
    parser.add_argument("--check", required=True, help="name of the check in the report")
    parser.add_argument("--netlist", action="append", default=[],
                        help="SOURCE:COPY of a netlist, the copy being what was checked")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sim-status", required=True, help="exit status, or none when not run")
    parser.add_argument("--seconds", type=int, default=-1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", help="faults that the bad input must show")
    args = parser.parse_args()

    faults = []
    trace = read_trace(args.trace, faults)
    shift = read_shift(args.log, args.sim_status, args.chains, faults)
    traced = {chain["chain"]: chain for chain in trace["chains"]}

    lines = [f"{args.check}"]
    for netlist in args.netlist:
        source, copy = netlist.split(":", 1)
        lines.append(f"netlist   {source} (sha256 {digest(copy)})")
    lines.append(f"run time  {args.seconds} s")
    lines.append("")
    lines.append(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'length':>6}  {'polarity':<8}  "
                 f"{'blocks':>6}  {'clocks':<14}  {'measured':>8}  {'checked':>7}  result")
    for chain in range(args.chains):
        entry = traced.get(chain, {})
        match = shift.get(chain)
        if "length" not in entry:
            lines.append(f"{chain:>5}  {'trace failed':<40}  {entry.get('error', 'no trace')}")
            continue
        measured = match.group(4) if match else "-"
        checked = match.group(5) if match else "-"
        result = match.group(8) if match else "FAIL"
        lines.append(f"{chain:>5}  {entry['flops']:>6}  {entry['latches']:>7}  {entry['length']:>6}  "
                     f"{'inverted' if entry['inverted'] else 'true':<8}  {len(entry['blocks']):>6}  "
                     f"{','.join(entry['clocks']):<14}  {measured:>8}  {checked:>7}  {result}")
    traced_chains = [chain for chain in traced.values() if "length" in chain]
    if traced_chains:
        lines.append("")
        extra = [chain["chain"] for chain in traced_chains if chain["length"] != chain["flops"]]
        latches = sum(chain["latches"] for chain in traced_chains)
        if not extra:
            lines.append(f"The {latches} lockup latches add no cycle: every chain shifts in as many "
                         f"cycles as it has flops.")
        else:
            lines.append(f"Chains {extra} shift in a number of cycles other than their flop count.")
    coverage = trace.get("coverage", {})
    if coverage:
        lines.append("")
        lines.append(f"flops of the top level: {coverage.get('flops')}, on chains "
                     f"{coverage.get('on_chains')}, kept off {coverage.get('kept_off')}")
        if "block" in coverage:
            lines.append(f"blocks: {coverage['block_instances']} of {coverage['block']} with "
                         f"{coverage['block_chains']} chains and {coverage['block_flops']} flops each")
            lines.append(f"block order: {' '.join(coverage['block_order'])}")
    lines.append("")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    verdict = "PASS" if not faults else f"FAIL ({len(faults)} faults)"
    lines.append(f"{args.check} {verdict}")

    missed = []
    if args.expect_fail:
        expected = [line.split("#")[0].strip() for line in Path(args.expect_fail).read_text().splitlines()]
        expected = [line for line in expected if line]
        missed = [line for line in expected if not any(line in fault for fault in faults)]
        lines.append("")
        for line in expected:
            lines.append(f"expected fault {'seen' if line not in missed else 'MISSED'}: {line}")
        if faults and not missed:
            lines.append(f"{args.check} refused the bad input, as it must")
        else:
            lines.append(f"{args.check} did not refuse the bad input as expected")

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    if args.expect_fail:
        return 0 if faults and not missed else 1
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
