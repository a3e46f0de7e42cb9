#!/usr/bin/env python3
# =============================================================================
# scan_trace.py
# Scan chain trace of a structural netlist
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens_of(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        result.append((kind, match.group()))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        bits = ["1'bx"] * width
    else:
        bits = [f"1'b{bit}" for bit in format(int(digits, base), f"0{width}b")[-width:]]
    return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found {text!r}")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found {text!r}")
        return int(text)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, text = self.take()
            if text == "module":
                module = self.module()
                found[module.name] = module
            elif text in ("`timescale", "`celldefine", "`endcelldefine"):
                continue
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} outside a module")
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}: port declarations in the header are not read")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif text == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {text!r} in module {module.name}")

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def declaration(self, module):
        direction = self.take()[1]
        range_ = self.optional_range()
        while True:
            name = self.identifier()
            if range_ is not None:
                module.ranges[name] = range_
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
            module.aliases.extend(zip(left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters of {cell} are not read")
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        found = Parser(tokens_of(text, path), path).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


# Port directions of the kit's cells and the macros, from their models
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
CELL_PORTS = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def declared_names(body):
    body = re.sub(r"\[[^\]]*\]", "", body)
    body = re.sub(r"\b(reg|wire|logic)\b", "", body)
    return [name.strip() for name in body.split(",") if name.strip()]


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in CELL_MODULE.finditer(text):
            ports = {}
            direction = None
            for item in match.group(2).split(","):
                words = re.match(r"\s*(input|output|inout)\b(.*)", item, re.S)
                if words:
                    direction, item = words.group(1), words.group(2)
                if direction:
                    for name in declared_names(item):
                        ports[name.split()[-1]] = direction
            for declaration in CELL_PORTS.finditer(match.group(3)):
                for name in declared_names(declaration.group(2)):
                    ports[name] = declaration.group(1)
            directions[cell_function(match.group(1))] = ports
    return directions


# Threshold flavors share their function and pins
def cell_function(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def split_bit(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, None


# -----------------------------------------------------------------------------
# Chain elements
# -----------------------------------------------------------------------------

# Kind, data pin, output pin and whether the element inverts
def element_of(cell):
    base = cell_function(cell)
    if base.startswith("SDFH"):
        return ("flop_rise", "SI", "QN", True)
    if base.startswith("SDFL"):
        return ("flop_fall", "SI", "QN", True)
    if base.startswith("DLL"):
        return ("latch_low", "D", "Q", False)
    if base.startswith("DHL"):
        return ("latch_high", "D", "Q", False)
    if base.startswith(("BUF", "HB", "CKBUF")):
        return ("buffer", "A", "Y", False)
    if base.startswith(("INV", "CKINV")):
        return ("inverter", "A", "Y", True)
    return None


def is_flop(cell):
    return cell_function(cell).startswith(("SDF", "DFF"))


# A clock seen inverted turns a rising flop into a falling one
OPPOSITE = {"flop_rise": "flop_fall", "flop_fall": "flop_rise",
            "latch_low": "latch_high", "latch_high": "latch_low"}


# -----------------------------------------------------------------------------
# Tracer
# -----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cell_directions, scan_in, scan_enable):
        self.modules = modules
        self.cells = cell_directions
        self.scan_in = scan_in
        self.scan_enable = scan_enable
        self.views = {}
        self.sub_traces = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell_function(cell) in self.cells:
            return self.cells[cell_function(cell)].get(pin)
        raise NetlistError(f"no model or netlist of cell {cell}")

    def port_bits(self, module, port):
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]

    def view(self, name):
        """Drivers of every net of a module, with assignments joined."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)

        drivers = {}

        def add_driver(net, driver):
            net = root(net)
            if net in drivers and drivers[net] != driver:
                raise NetlistError(f"{name}: net {net} has two drivers")
            drivers[net] = driver

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in self.port_bits(module, port):
                    add_driver(bit, ("port", bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.cell, pin)
                if direction is None:
                    raise NetlistError(f"{name}: {instance.cell} has no pin {pin}")
                if direction == "output":
                    for index, bit in enumerate(bits):
                        if not bit.startswith("1'b"):
                            add_driver(bit, ("pin", instance, pin, index))
        self.views[name] = (root, drivers)
        return self.views[name]

    def pin_bit(self, instance, pin, index=0):
        bits = instance.pins.get(pin, [])
        if index >= len(bits):
            raise NetlistError(f"pin {pin} of {instance.name} is not connected")
        return bits[index]

    def source(self, module_name, net, what, through_gates=False):
        """Port bit that drives a net through buffers and inverters, and
        through clock gates when through_gates is set, with its polarity."""
        root, drivers = self.view(module_name)
        inverted = False
        for _ in range(256):
            if net.startswith("1'b"):
                raise NetlistError(f"{what} is tied to {net}")
            driver = drivers.get(root(net))
            if driver is None:
                raise NetlistError(f"{what} is undriven")
            if driver[0] == "port":
                return driver[1], inverted
            _, instance, pin, _ = driver
            element = element_of(instance.cell)
            if element is not None and element[0] in ("buffer", "inverter"):
                inverted ^= element[3]
                net = self.pin_bit(instance, element[1])
            elif through_gates and cell_function(instance.cell).startswith("ICG"):
                net = self.pin_bit(instance, "CLK")
            else:
                raise NetlistError(f"{what} comes from {instance.cell} {instance.name}")
        raise NetlistError(f"{what} passes more than 256 cells")

    def trace_back(self, module_name, net, path):
        """Walk from a net back to an input port. Returns the port bit and
        the elements met, last element first."""
        root, drivers = self.view(module_name)
        elements = []
        visited = set()
        while True:
            if net.startswith("1'b"):
                raise NetlistError(f"{path}: chain is tied to constant {net}")
            net = root(net)
            if net in visited:
                raise NetlistError(f"{path}: chain loops at net {net}")
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{path}: chain breaks at undriven net {net}")
            if driver[0] == "port":
                return driver[1], elements
            _, instance, pin, index = driver
            if instance.cell in self.modules:
                elements.append(self.block_element(module_name, instance, pin, index, path))
                net = elements[-1]["entry_net"]
                continue
            element = element_of(instance.cell)
            if element is None or element[2] != pin:
                raise NetlistError(f"{path}: chain passes through {instance.cell} {instance.name}, "
                                   f"which is not a scan element")
            kind, data_pin, _, inverts = element
            record = {"kind": kind, "instance": instance.name, "cell": instance.cell,
                      "inverts": inverts}
            if kind.startswith(("flop", "latch")):
                clock, clock_inverted = self.source(module_name, self.pin_bit(instance, "CLK"),
                                                    f"{path}: clock of {instance.name}", True)
                record["clock"] = clock
                record["clock_inverted"] = clock_inverted
            if kind.startswith("flop"):
                enable, enable_inverted = self.source(module_name, self.pin_bit(instance, "SE"),
                                                      f"{path}: SE of {instance.name}")
                if split_bit(enable)[0] != self.scan_enable or enable_inverted:
                    raise NetlistError(f"{path}: SE of {instance.name} comes from {enable}"
                                       f"{' inverted' if enable_inverted else ''}")
            elements.append(record)
            net = self.pin_bit(instance, data_pin)

    def block_element(self, module_name, instance, pin, index, path):
        block = self.modules[instance.cell]
        inner_port = self.port_bits(block, pin)[index]
        key = (instance.cell, inner_port)
        if key not in self.sub_traces:
            start, inner = self.trace_back(instance.cell, inner_port, f"{instance.cell}.{inner_port}")
            inner.reverse()
            self.sub_traces[key] = {"start": start, "end": inner_port, "elements": inner}
        trace = self.sub_traces[key]
        if split_bit(trace["start"])[0] != self.scan_in:
            raise NetlistError(f"{path}: {instance.name}.{inner_port} is reached from "
                               f"{trace['start']} inside the block, not from {self.scan_in}")
        position = self.port_bits(block, self.scan_in).index(trace["start"])
        entry_net = self.pin_bit(instance, self.scan_in, position)

        # Clocks and scan enable of the block as seen from this level
        clocks = {}
        for element in trace["elements"]:
            if "clock" in element and element["clock"] not in clocks:
                port, port_index = split_bit(element["clock"])
                bits = self.port_bits(block, port)
                net = self.pin_bit(instance, port, bits.index(element["clock"]))
                clocks[element["clock"]] = self.source(module_name, net,
                                                       f"{path}: {instance.name}.{element['clock']}", True)
        enable, enable_inverted = self.source(module_name, self.pin_bit(instance, self.scan_enable),
                                              f"{path}: {instance.name}.{self.scan_enable}")
        if split_bit(enable)[0] != self.scan_enable or enable_inverted:
            raise NetlistError(f"{path}: {instance.name}.{self.scan_enable} comes from {enable}")
        return {"kind": "block", "instance": instance.name, "cell": instance.cell,
                "from": trace["start"], "to": inner_port, "trace": trace,
                "clocks": clocks, "entry_net": entry_net}


# -----------------------------------------------------------------------------
# Chain figures
# -----------------------------------------------------------------------------

def flatten(elements, prefix="", clocks=None):
    """Elements of a chain in shift order, blocks opened, each flop and
    latch with the clock port of the top and its true sense."""
    for element in elements:
        if element["kind"] == "block":
            yield from flatten(element["trace"]["elements"], prefix + element["instance"] + "/",
                               element["clocks"])
            continue
        record = dict(element, instance=prefix + element["instance"])
        if "clock" in element:
            inverted = element["clock_inverted"]
            if clocks is not None:
                record["clock"], outer_inverted = clocks[element["clock"]]
                inverted ^= outer_inverted
            if inverted:
                record["kind"] = OPPOSITE[record["kind"]]
        yield record


def shift_length(elements):
    """Cycles from a bit entering the chain to its sampling at the output.

    Times count half cycles: rising edges are even, falling edges odd. A bit
    is driven just after the falling edge before rising edge 0 and is
    sampled at the output just before a rising edge."""
    arrival = -1
    for element in elements:
        kind = element["kind"]
        if kind == "flop_rise":
            arrival = arrival + 1 if arrival % 2 else arrival + 2
        elif kind == "flop_fall":
            arrival = arrival + 2 if arrival % 2 else arrival + 1
        elif kind == "latch_low":
            arrival = arrival if arrival % 2 else arrival + 1
        elif kind == "latch_high":
            arrival = arrival + 1 if arrival % 2 else arrival
    sample = arrival + 1 if arrival % 2 else arrival + 2
    return sample // 2


def domain_changes(flat):
    """Clock changes along the chain and whether a latch sits at each."""
    changes = []
    last_clock = None
    latch_since = False
    for element in flat:
        if element["kind"].startswith("latch"):
            latch_since = True
        if element["kind"].startswith("flop"):
            if last_clock is not None and element["clock"] != last_clock:
                changes.append((last_clock, element["clock"], latch_since))
            last_clock = element["clock"]
            latch_since = False
    return changes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, traced for the shift bench")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[], help="kit cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--block", help="hardened block that the core chains pass")
    parser.add_argument("--block-chains", type=int, default=0,
                        help="chains 0 to N-1 pass every instance of the block once")
    parser.add_argument("--end-latch", action="store_true",
                        help="every chain ends in a negative-level lockup latch")
    parser.add_argument("--exempt", action="append", default=[],
                        help="regular expression of flops kept off the chains")
    parser.add_argument("--json", required=True)
    parser.add_argument("--expect", required=True, help="chain lengths for the bench")
    args = parser.parse_args()

    faults = []
    chains = []
    coverage = {}
    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        tracer = Tracer(modules, read_cell_directions(args.cells), args.scan_in, args.scan_enable)
        top = modules[args.top]
        tracer.view(args.top)
        for port in (args.scan_in, args.scan_out):
            width = len(tracer.port_bits(top, port))
            if width != args.chains:
                raise NetlistError(f"{args.top}.{port} has {width} bits, not {args.chains}")
    except NetlistError as error:
        faults.append(str(error))
    else:
        for chain in range(args.chains):
            chains.append(trace_chain(args, tracer, chain, faults))
        coverage = check_coverage(args, tracer, top, chains, faults)

    write_outputs(args, chains, faults, coverage)
    for fault in faults:
        print(f"SCAN_TRACE ERROR {fault}")
    return 1 if faults else 0


def trace_chain(args, tracer, chain, faults):
    out_bit = f"{args.scan_out}[{chain}]"
    try:
        start, elements = tracer.trace_back(args.top, out_bit, f"chain {chain}")
        elements.reverse()
        if start != f"{args.scan_in}[{chain}]":
            raise NetlistError(f"chain {chain}: {out_bit} is reached from {start}, "
                               f"not {args.scan_in}[{chain}]")
        flat = list(flatten(elements))
        counts = {}
        for element in flat:
            counts[element["kind"]] = counts.get(element["kind"], 0) + 1
        flops = counts.get("flop_rise", 0) + counts.get("flop_fall", 0)
        if flops == 0:
            raise NetlistError(f"chain {chain}: holds no flop")
        stages = [element for element in flat if element["kind"] not in ("buffer", "inverter")]
        if args.end_latch and stages[-1]["kind"] != "latch_low":
            faults.append(f"chain {chain}: ends in {stages[-1]['kind']}, not a negative-level lockup latch")
        changes = domain_changes(flat)
        for before, after, latched in changes:
            if not latched:
                faults.append(f"chain {chain}: clock changes from {before} to {after} without a lockup latch")
        blocks = []
        for element in elements:
            if element["kind"] != "block":
                continue
            inner = list(flatten(element["trace"]["elements"]))
            stages = [item for item in inner if item["kind"] not in ("buffer", "inverter")]
            if not stages or stages[-1]["kind"] != "latch_low":
                faults.append(f"chain {chain}: {element['instance']}.{element['to']} "
                              f"does not end in a negative-level lockup latch")
            blocks.append({"instance": element["instance"], "from": element["from"],
                           "to": element["to"],
                           "flops": sum(1 for item in inner if item["kind"].startswith("flop"))})
        clocks = sorted({element["clock"] for element in flat if "clock" in element})
        return {
            "chain": chain,
            "length": shift_length(flat),
            "inverted": sum(1 for element in flat if element["inverts"]) % 2 == 1,
            "flops": flops,
            "falling_flops": counts.get("flop_fall", 0),
            "latches": counts.get("latch_low", 0) + counts.get("latch_high", 0),
            "buffers": counts.get("buffer", 0),
            "inverters": counts.get("inverter", 0),
            "clocks": clocks,
            "clock_changes": len(changes),
            "own_flops": sum(1 for element in elements if element["kind"].startswith("flop")),
            "last_stage": stages[-1]["kind"],
            "blocks": blocks,
            "members": [element["instance"] for element in elements
                        if element["kind"].startswith("flop")],
        }
    except NetlistError as error:
        faults.append(str(error))
        return {"chain": chain, "error": str(error)}


def check_coverage(args, tracer, top, chains, faults):
    exempt = [re.compile(pattern) for pattern in args.exempt]
    seen = {}
    for chain in chains:
        for member in chain.get("members", []):
            if member in seen:
                faults.append(f"flop {member} lies on chains {seen[member]} and {chain['chain']}")
            seen[member] = chain["chain"]

    flops = [instance for instance in top.instances if is_flop(instance.cell)]
    exempted = [flop.name for flop in flops if any(pattern.search(flop.name) for pattern in exempt)]
    missing = [flop.name for flop in flops if flop.name not in seen and flop.name not in exempted]
    non_scan = [flop.name for flop in flops
                if not cell_function(flop.cell).startswith("SDF") and flop.name not in exempted]
    if missing:
        faults.append(f"{len(missing)} flops of {args.top} lie on no chain, first {missing[:3]}")
    if non_scan:
        faults.append(f"{len(non_scan)} flops of {args.top} have no scan input, first {non_scan[:3]}")
    exempt_on_chains = [name for name in exempted if name in seen]
    if exempt_on_chains:
        faults.append(f"flops to be kept off the chains lie on them: {exempt_on_chains[:3]}")
    coverage = {"flops": len(flops), "on_chains": len(seen), "kept_off": len(exempted)}
    if not args.block:
        return coverage

    # Every chain of every block instance is used once, the core chains
    # pass each instance once and in one order, and the others pass none.
    block_module = tracer.modules.get(args.block)
    if block_module is None:
        faults.append(f"no netlist of the block {args.block}")
        return coverage
    instances = [instance.name for instance in top.instances if instance.cell == args.block]
    block_chains = len(tracer.port_bits(block_module, args.scan_in))
    used = {}
    orders = set()
    for chain in chains:
        if "error" in chain:
            continue
        order = tuple(block["instance"] for block in chain["blocks"])
        for block in chain["blocks"]:
            key = (block["instance"], block["to"])
            if key in used:
                faults.append(f"{block['instance']}.{block['to']} lies on chains {used[key]} and {chain['chain']}")
            used[key] = chain["chain"]
        if chain["chain"] < args.block_chains:
            if sorted(order) != sorted(instances):
                faults.append(f"chain {chain['chain']} passes {len(order)} blocks, "
                              f"not each of the {len(instances)} instances of {args.block} once")
            orders.add(order)
        elif order:
            faults.append(f"chain {chain['chain']} passes {len(order)} blocks, but must pass none")
    if len(orders) > 1:
        faults.append(f"the core chains pass the blocks in {len(orders)} different orders")
    unused = len(instances) * block_chains - len(used)
    if unused:
        faults.append(f"{unused} block chains lie on no chain of {args.top}")

    block_flops = [instance.name for instance in block_module.instances if is_flop(instance.cell)]
    block_seen = {element["instance"] for trace in tracer.sub_traces.values()
                  for element in trace["elements"] if element["kind"].startswith("flop")}
    block_missing = [name for name in block_flops if name not in block_seen]
    if block_missing:
        faults.append(f"{len(block_missing)} flops of {args.block} lie on no chain, first {block_missing[:3]}")
    coverage.update({"block": args.block, "block_instances": len(instances),
                     "block_chains": block_chains, "block_flops": len(block_flops),
                     "block_order": list(next(iter(orders))) if len(orders) == 1 else []})
    return coverage


def write_outputs(args, chains, faults, coverage):
    for chain in chains:
        chain.pop("members", None)
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps({"top": args.top, "netlists": args.netlist,
                                           "chains": chains, "coverage": coverage,
                                           "faults": faults}, indent=1) + "\n")
    with open(args.expect, "w") as handle:
        for chain in chains:
            if "error" not in chain:
                handle.write(f"{chain['chain']} {chain['length']} {int(chain['inverted'])}\n")


if __name__ == "__main__":
    sys.exit(main())
