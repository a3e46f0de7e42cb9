#!/usr/bin/env python3
# =============================================================================
# four_state_report.py
# Report of the four-state reset simulations
# =============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

SIGNAL_LINE = re.compile(r"^FOUR_STATE SIGNAL (.+?) (clk|ring_clk) +samples (\d+) unknown (\d+)"
                         r"(?: first ([\d.]+) ns)?$")
FLOPS_LINE = re.compile(r"^FOUR_STATE FLOPS (\S+) reset (\d+) unknown (\d+) other (\d+) unknown (\d+)$")
FLOP_LINE = re.compile(r"^FOUR_STATE FLOP (\S+) (.+) unknown$")
GROUP_LINE = re.compile(r"^FOUR_STATE GROUP (\S+) (.+) unknown (\d+) of (\d+)$")


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    except OSError:
        return "missing"


def read_run(name, log, status, faults):
    signals = []
    notes = []
    census = []
    verdict = None
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        faults.append(f"{name}: no log ({error})")
        return signals, notes, census
    for line in lines:
        line = line.strip()
        match = SIGNAL_LINE.match(line)
        if match:
            signals.append(match.groups())
            if match.group(4) != "0":
                faults.append(f"{name}: {match.group(1)} unknown in {match.group(4)} of "
                              f"{match.group(3)} samples, first at {match.group(5)} ns")
        elif FLOPS_LINE.match(line):
            phase, reset, reset_unknown, other, other_unknown = FLOPS_LINE.match(line).groups()
            census.append(f"flops after {phase}: {reset_unknown} of {reset} with a reset unknown, "
                          f"{other_unknown} of {other} without a reset unknown")
            if reset_unknown != "0":
                faults.append(f"{name}: {reset_unknown} flops with a reset unknown after {phase}")
            if reset == "0":
                faults.append(f"{name}: the census found no flop named with a reset")
        elif line.startswith("FOUR_STATE FLOPS") and line.endswith(" none"):
            if not census:
                census.append("no flop census: the RTL holds no list of its flops")
        elif FLOP_LINE.match(line):
            phase, flop = FLOP_LINE.match(line).groups()
            census.append(f"  unknown after {phase}: {flop}")
        elif GROUP_LINE.match(line):
            phase, group, unknown, total = GROUP_LINE.match(line).groups()
            if phase == "power-up":
                census.append(f"  without reset, unknown after {phase}: {group} ({unknown} of {total})")
        elif line.startswith("FOUR_STATE NOTE") or line.startswith("FOUR_STATE PHASE"):
            notes.append(line.split(" ", 2)[2])
        elif line.startswith("FOUR_STATE ERROR"):
            faults.append(f"{name}: {line[len('FOUR_STATE ERROR '):]}")
        elif line.startswith("FOUR_STATE PASS"):
            verdict = "PASS"
        elif line.startswith("FOUR_STATE FAIL"):
            verdict = "FAIL"
    if not signals:
        faults.append(f"{name}: no signal was reported")
    if verdict is None:
        faults.append(f"{name}: the simulation ended without a verdict (exit {status})")
    elif verdict == "PASS" and status != "0":
        faults.append(f"{name}: the bench passed but the simulator exited with {status}")
    if not census:
        faults.append(f"{name}: no flop census was reported")
    return signals, notes, census


def main():
    parser = argparse.ArgumentParser(description="Report of the four-state reset simulations")
    parser.add_argument("--check", default="four_state")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME:LOG:STATUS of one simulation")
    parser.add_argument("--source", action="append", default=[],
                        help="NAME:FILE:COPY of a netlist that a run read from its copy")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--seconds", type=int, default=-1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", help="faults that the bad input must show")
    args = parser.parse_args()

    faults = []
    lines = [args.check, f"run time  {args.seconds} s"]
    for source in args.source:
        name, path, copy = source.split(":", 2)
        lines.append(f"{name:<8}  {path} (sha256 {digest(copy)})")
    for note in args.note:
        lines.append(f"note      {note}")
    for run in args.run:
        name, log, status = run.split(":", 2)
        signals, notes, census = read_run(name, log, status, faults)
        lines.append("")
        lines.append(f"run {name} ({log}, exit {status})")
        for note in notes:
            lines.append(f"  {note}")
        lines.append(f"  {'signal group':<20}  {'clock':<8}  {'samples':>7}  {'unknown':>7}")
        for signal, clock, samples, unknown, _ in signals:
            lines.append(f"  {signal:<20}  {clock:<8}  {samples:>7}  {unknown:>7}")
        for line in census:
            lines.append(f"  {line}")
    lines.append("")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    lines.append(f"{args.check} {'PASS' if not faults else f'FAIL ({len(faults)} faults)'}")

    missed = []
    if args.expect_fail:
        expected = [line.split("#")[0].strip() for line in Path(args.expect_fail).read_text().splitlines()]
        expected = [line for line in expected if line]
        missed = [line for line in expected if not any(line in fault for fault in faults)]
        lines.append("")
        for line in expected:
            lines.append(f"expected fault {'MISSED' if line in missed else 'seen'}: {line}")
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
