#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan chains traced, simulated and judged
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from sim_run import read_run

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    def __init__(self, message, flops=()):
        super().__init__(message)
        self.flops = list(flops)


def tokens_of(text):
    out = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            out.append(("name", value[1:]))
        else:
            out.append((kind, value))
    return out


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(32))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        value = int(digits)
        width = int(size) if size else 32
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    for digit in digits:
        if digit in "xz?":
            bits.extend([f"1'b{'x' if digit == 'x' else 'z'}"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(f"1'b{(value >> i) & 1}" for i in reversed(range(per_digit)))
    width = int(size) if size else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.source}: text ends early")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.source}: '{value}' expected, '{token[1]}' found "
                               f"near token {self.position}")
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.source}: number expected, '{value}' found")
        return int(value)

    def span(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in DIRECTIONS and value not in ("wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DIRECTIONS or value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                self.assignment(module)
            elif kind == "name":
                self.instance(module, value)
            elif value == ";":
                continue
            else:
                raise NetlistError(f"{self.source}: unexpected '{value}' in {module.name}")

    def declaration(self, module, keyword):
        span = None
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        if self.peek()[1] == "[":
            span = self.span()
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    second = self.number()
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{i}]" for i in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        raise NetlistError(f"{self.source}: unexpected '{value}' in an expression")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        modules.update(Parser(tokens_of(text), path).modules())
    return modules


def bit_index(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit's behavioural models exist for the RVT flavor only, and the other
# flavors share their function, so each is a renamed copy.

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_directions(kit):
    directions = {}
    for path in sorted(Path(kit).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            name, body = match.groups()
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[FLAVOR.sub("", name)] = pins
    return directions


def delay_sequential_outputs(text):
    # Sequential outputs get 10 ps, so that flops behind a zero-delay clock
    # tree never take the data that their neighbours launch on the same edge.
    def patch(match):
        body = match.group(0)
        if re.match(r"module\s+(SDF|DFF|DHL|DLL)", body):
            body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", body)
        return body
    return re.sub(r"^module\s.*?^endmodule", patch, text, flags=re.M | re.S)


def write_models(kit, used_cells, folder):
    folder.mkdir(parents=True, exist_ok=True)
    flavors = sorted({FLAVOR.search(cell).group(1) for cell in used_cells if FLAVOR.search(cell)})
    files = []

    primitives = {}
    cells = []
    for path in sorted(Path(kit).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            if primitives.setdefault(match.group(1), match.group(0)) != match.group(0):
                raise NetlistError(f"{path} gives {match.group(1)} a second table")
        text = re.sub(r"^primitive\s.*?^endprimitive\s*", "", text, flags=re.M | re.S)
        cells.append(delay_sequential_outputs(text))

    primitive_file = folder / "primitives.v"
    primitive_file.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    files.append(primitive_file)

    empty = (Path(kit) / "empty.v").read_text()
    for flavor in flavors:
        path = folder / f"cells_{flavor}.v"
        text = "\n".join(cells) + "\n" + empty
        if flavor != "R":
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
        path.write_text(text)
        files.append(path)
    return files


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
# A chain is followed backwards from its scan output to a scan input. Each
# stage is a scan flop (SI to its output), a buffer or an inverter; a chain
# that passes anything else, or ends anywhere but a scan input, is broken.

STAGES = [
    (re.compile(r"^SDF[HL]x"), "SI", {"QN": 1, "Q": 0}),
    (re.compile(r"^(INV|CKINV)"), "A", {"Y": 1}),
    (re.compile(r"^(BUF|HB\d|CKBUF)"), "A", {"Y": 0}),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class Design:
    def __init__(self, modules, kit_pins):
        self.modules = modules
        self.kit_pins = kit_pins
        self.views = {}
        self.traces = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin, "input")
        pins = self.kit_pins.get(FLAVOR.sub("", cell))
        if pins is not None:
            return pins.get(pin, "input")
        return "output" if pin in ("rd_out", "Q", "QN", "Y") else "input"

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        alias = {}
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                alias[target] = source
        drivers = {}
        for index, (cell, instance, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                pin_bits = self.pin_bits(cell, pin, len(bits))
                for pin_bit, bit in zip(pin_bits, bits):
                    drivers[bit] = (index, pin_bit)
        view = (module, alias, drivers)
        self.views[name] = view
        return view

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in reversed(range(width))]

    def connection(self, pins, cell, pin_bit):
        pin, _ = bit_index(pin_bit)
        if pin not in pins:
            pin = pin_bit
        bits = pins.get(pin, [])
        names = self.pin_bits(cell, pin, len(bits))
        for name, bit in zip(names, bits):
            if name == pin_bit:
                return bit
        return None

    def trace(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key in self.traces:
            return self.traces[key]
        module, alias, drivers = self.view(module_name)
        net = output_bit
        flops = []
        inversions = 0
        seen = set()
        while True:
            while net in alias:
                net = alias[net]
            if net is None or net.startswith("1'b"):
                raise NetlistError(f"{module_name}: chain of {output_bit} meets "
                                   f"{'an open pin' if net is None else 'constant ' + net} "
                                   f"after {len(flops)} flops", flops)
            if net in seen:
                raise NetlistError(f"{module_name}: chain of {output_bit} loops at {net}", flops)
            seen.add(net)
            base, _ = bit_index(net)
            if module.directions.get(base) == "input":
                result = (net, flops, inversions)
                self.traces[key] = result
                return result
            if net not in drivers:
                raise NetlistError(f"{module_name}: chain of {output_bit} meets undriven "
                                   f"net {net} after {len(flops)} flops", flops)
            index, pin_bit = drivers[net]
            cell, instance, pins = module.instances[index]
            if cell in self.modules:
                try:
                    port, inner, inner_inversions = self.trace(cell, pin_bit)
                except NetlistError as error:
                    raise NetlistError(f"{instance}: {error}",
                                       flops + [f"{instance}/{flop}" for flop in error.flops])
                flops.extend(f"{instance}/{flop}" for flop in inner)
                inversions += inner_inversions
                net = self.connection(pins, cell, port)
                continue
            for pattern, input_pin, outputs in STAGES:
                if pattern.match(cell) and pin_bit in outputs:
                    if SCAN_FLOP.match(cell):
                        flops.append(instance)
                    inversions += outputs[pin_bit]
                    net = self.connection(pins, cell, input_pin)
                    break
            else:
                raise NetlistError(f"{module_name}: chain of {output_bit} passes {cell} "
                                   f"{instance} ({pin_bit}) after {len(flops)} flops", flops)

    def scan_flops(self, module_name, prefix=""):
        found = []
        for cell, instance, _ in self.modules[module_name].instances:
            if cell in self.modules:
                found.extend(self.scan_flops(cell, f"{prefix}{instance}/"))
            elif SCAN_FLOP.match(cell):
                found.append(prefix + instance)
        return found

    def used_cells(self, module_name, found=None):
        found = set() if found is None else found
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                if cell not in found:
                    found.add(cell)
                    self.used_cells(cell, found)
            else:
                found.add(cell)
        return found


# -----------------------------------------------------------------------------
# Prepare
# -----------------------------------------------------------------------------

def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "sim.log", "sim.status"):
        (out / stale).unlink(missing_ok=True)

    for path in args.netlist:
        if not Path(path).is_file():
            raise NetlistError(f"no netlist {path}")
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
    design = Design(modules, kit_directions(args.kit))
    top = modules[args.top]

    scan_in = top.bits("scan_in")
    scan_out = top.bits("scan_out")
    chains = len(scan_out)
    if len(scan_in) != chains:
        raise NetlistError(f"{chains} scan outputs against {len(scan_in)} scan inputs")

    all_flops = design.scan_flops(args.top)
    records = []
    for chain in range(chains):
        record = {"chain": chain, "flops": 0, "inversions": 0, "fault": ""}
        try:
            port, flops, inversions = design.trace(args.top, f"scan_out[{chain}]")
            record.update(flops=len(flops), inversions=inversions, members=flops)
            if port != f"scan_in[{chain}]":
                record["fault"] = f"starts at {port}, not scan_in[{chain}]"
        except NetlistError as error:
            record.update(flops=len(error.flops), members=error.flops, fault=str(error))
        records.append(record)

    on_chains = {}
    for record in records:
        for flop in record.pop("members", []):
            on_chains.setdefault(flop, []).append(record["chain"])
    repeated = sorted(flop for flop, owners in on_chains.items() if len(owners) > 1)
    missing = sorted(set(all_flops) - set(on_chains))

    # Bound on any chain's length, for the simulation's time-outs
    bound = len(all_flops) + 64
    invert = "".join(str(records[k]["inversions"] % 2) for k in reversed(range(chains)))

    used = design.used_cells(args.top)
    model_files = write_models(args.kit, used, out / "models")
    unknown = sorted(cell for cell in used
                     if cell not in modules and FLAVOR.sub("", cell) not in design.kit_pins
                     and not EMPTY_CELLS.match(cell)
                     and not any(Path(path).stem == cell for path in args.ram_models))

    clocks = [port for port in args.clocks.split(",") if port in top.directions]
    connections = [f".{clock}(clk)" for clock in clocks]
    connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    wrapper = out / "scan_dut.sv"
    wrapper.write_text(
        "// Generated by scan_shift.py from " + " ".join(args.netlist) + "\n"
        "`timescale 1ns/10ps\n"
        "package scan_setup;\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int BOUND = {bound};\n"
        f"  localparam logic [CHAINS-1:0] INVERT = {chains}'b{invert};\n"
        f"  localparam int unsigned SEED = {args.seed};\n"
        "endpackage\n\n"
        "module scan_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        ");\n"
        "  // Every other input is left open, so shifting must not depend on it.\n"
        f"  {args.top} dut ({', '.join(connections)});\n"
        "endmodule\n")

    files = [str(path) for path in model_files]
    files += [str(Path(path)) for path in args.ram_models]
    files += [str(Path(path)) for path in args.netlist]
    files += [str(wrapper), args.testbench]
    (out / "files.f").write_text("\n".join(files) + "\n")

    summary = {
        "top": args.top,
        "netlists": args.netlist,
        "scan_flops": len(all_flops),
        "repeated": repeated[:20],
        "repeated_count": len(repeated),
        "missing": missing[:20],
        "missing_count": len(missing),
        "unknown_cells": unknown,
        "chains": records,
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"{args.top}: {len(all_flops)} scan flops, {chains} chains traced in "
          f"{' '.join(args.netlist)}")
    for record in records:
        note = f"  {record['fault']}" if record["fault"] else ""
        print(f"  chain {record['chain']:2d}  {record['flops']:6d} flops  "
              f"{record['inversions']:6d} inversions{note}")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

RESULT = re.compile(r"SCAN chain (\d+) length (-?\d+) flushed (\S+) checked (\d+) "
                    r"mismatches (\d+) unknown (\d+)")


def check(args):
    out = Path(args.out)
    failures = []
    summary_path = out / "chains.json"
    if not summary_path.is_file():
        print(f"FAIL  no chain summary in {out}")
        return 1
    summary = json.loads(summary_path.read_text())

    seconds, log = read_run(out, "SCAN END", failures)
    simulated = {int(m.group(1)): m.groups() for m in RESULT.finditer(log)}

    if summary["missing_count"]:
        failures.append(f"{summary['missing_count']} scan flops on no chain, such as "
                        f"{', '.join(summary['missing'][:5])}")
    if summary["repeated_count"]:
        failures.append(f"{summary['repeated_count']} scan flops on two chains")
    if summary["unknown_cells"]:
        failures.append(f"no model for {', '.join(summary['unknown_cells'])}")

    print(f"\nScan shift of {summary['top']} ({', '.join(summary['netlists'])})")
    print(f"{'chain':>5}  {'length':>7}  {'netlist':>7}  {'inversions':>10}  "
          f"{'flushed':>7}  {'bits':>6}  {'wrong':>5}  {'unknown':>7}  result")
    total = 0
    for record in summary["chains"]:
        chain = record["chain"]
        faults = []
        if record["fault"]:
            faults.append(record["fault"])
        parity = record["inversions"] % 2
        length, flushed, checked, wrong, unknown = "-", "-", 0, 0, 0
        if chain not in simulated:
            faults.append("no simulation result")
        else:
            _, length_text, flushed, checked_text, wrong_text, unknown_text = simulated[chain]
            length, checked = int(length_text), int(checked_text)
            wrong, unknown = int(wrong_text), int(unknown_text)
            if flushed not in ("0", "1"):
                faults.append("scan output still unknown after flushing")
            elif length <= 0:
                faults.append("marker never left the chain")
            elif not record["fault"] and length != record["flops"]:
                faults.append(f"simulated length {length}, traced {record['flops']}")
            if not record["fault"] and flushed != str(parity):
                faults.append(f"a flushed chain gives {flushed}, the netlist's "
                              f"{record['inversions']} inversions give {parity}")
            if length > 0 and checked != 2 * length:
                faults.append(f"{checked} bits checked, not {2 * length}")
            if wrong or unknown:
                faults.append(f"{wrong} wrong and {unknown} unknown bits")
            if length > 0:
                total += length
        result = "PASS" if not faults else "FAIL"
        traced = ("-", "-") if record["fault"] else (record["flops"], record["inversions"])
        print(f"{chain:5d}  {length!s:>7}  {traced[0]!s:>7}  {traced[1]!s:>10}  "
              f"{flushed:>7}  {checked:6d}  {wrong:5d}  {unknown:7d}  {result}")
        for fault in faults:
            failures.append(f"chain {chain}: {fault}")

    print(f"\n{total} flops on the chains, {summary['scan_flops']} scan flops in the netlist, "
          f"simulated in {seconds} s")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SCAN SHIFT " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", action="append", required=True)
    step.add_argument("--kit", required=True)
    step.add_argument("--ram-models", nargs="+", default=[])
    step.add_argument("--clocks", default="clk")
    step.add_argument("--testbench", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)

    step = steps.add_parser("check")
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.step == "prepare":
        try:
            prepare(args)
        except NetlistError as error:
            print(f"FAIL  {error}")
            return 1
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
