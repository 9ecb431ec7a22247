#!/usr/bin/env python3
# ===========================================================================
# check_bus_plan.py  Routed top held to the spine bus plan
# ===========================================================================

import argparse
import glob
import json
import re
import sys
from collections import defaultdict

ZONES = ("south", "b01", "b12", "b23", "slice", "port")
PATHS = ("near", "far", "both", "--")

# ASAP7 masters, by name
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE_MASTER = re.compile(r"^ICG")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
DATA_PIN = {"D", "ENA"}

# Bound on the gates traced between two stations
TRACE_DEPTH = 48

HEADERS = {
    ("Dimension", "um"): "geometry",
    ("Quantity", "Value"): "derivation",
    ("Hop", "Hold slack without cells, ps", "Delay cells"): "derivation",
    ("Rule", "Value"): "rules",
    ("Zone", "Extent"): "zones",
    ("Station", "Zone", "Edge", "Count", "Registers or pins"): "stations",
    ("Hop", "From", "To", "Length (um)", "Repeaters", "Layers", "Long runs",
     "Feedthroughs", "Cycles", "Path"): "hops",
    ("Step", "Near path", "Far path", "Cycles"): "latency",
}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {text}", flush=True)


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Plan: simple tables of the reStructuredText document
# ---------------------------------------------------------------------------
BORDER = re.compile(r"^=+( +=+)+\s*$")


def read_tables(path):
    lines = open(path, encoding="utf-8").read().split("\n")
    tables = []
    number = 0
    while number < len(lines):
        if not BORDER.match(lines[number]):
            number += 1
            continue
        border = lines[number]
        spans = [match.span() for match in re.finditer(r"=+", border)]
        found = [number]
        cursor = number + 1
        while cursor < len(lines) and len(found) < 3:
            if lines[cursor].strip() == "":
                raise ParseError(f"{path}:{cursor + 1}: blank line inside a table")
            if BORDER.match(lines[cursor]):
                if lines[cursor].rstrip() != border.rstrip():
                    raise ParseError(f"{path}:{cursor + 1}: border differs from the table's first")
                found.append(cursor)
            cursor += 1
        if len(found) < 3:
            raise ParseError(f"{path}:{number + 1}: table without a closing border")
        header = split_row(lines[found[0] + 1:found[1]], spans, path, found[0] + 2)
        rows = []
        start = None
        for index in range(found[1] + 1, found[2]):
            text = lines[index]
            if text[:spans[0][1]].strip():
                if start is not None:
                    rows.append(split_row(lines[start:index], spans, path, start + 1))
                start = index
            elif start is None:
                raise ParseError(f"{path}:{index + 1}: continuation line without a row")
        if start is not None:
            rows.append(split_row(lines[start:found[2]], spans, path, start + 1))
        tables.append({"line": number + 1, "header": tuple(header[0]), "rows": rows})
        number = found[2] + 1
    return tables


def split_row(block, spans, path, first_line):
    cells = [""] * len(spans)
    for offset, text in enumerate(block):
        for column, (start, end) in enumerate(spans):
            if column + 1 < len(spans):
                gap = text[end:spans[column + 1][0]]
                if gap.strip():
                    raise ParseError(f"{path}:{first_line + offset}: text between columns")
                piece = text[start:end]
            else:
                piece = text[start:]
            if column == 0 and text[:start].strip():
                raise ParseError(f"{path}:{first_line + offset}: text left of the first column")
            cells[column] = (cells[column] + " " + piece.strip()).strip()
    return cells, first_line


def literals(text, where):
    names = re.findall(r"``([^`]+)``", text)
    rest = re.sub(r"``[^`]+``", "", text).strip()
    if rest or not names:
        raise ParseError(f"{where}: expected names in double back-quotes, got '{text}'")
    return names


def layer_list(text, where):
    if text == "--":
        return None
    layers = []
    for part in text.replace(",", " ").split():
        match = re.fullmatch(r"M(\d+)(?:-M(\d+))?", part)
        if not match:
            raise ParseError(f"{where}: cannot read layers '{text}'")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        if high < low:
            raise ParseError(f"{where}: layer range '{part}' runs downwards")
        layers.extend(f"M{n}" for n in range(low, high + 1))
    return set(layers)


def number_range(text, where, what, kind):
    if text == "--":
        return None
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(?:-(\d+(?:\.\d+)?))?", text)
    if not match:
        raise ParseError(f"{where}: cannot read {what} '{text}'")
    low = kind(match.group(1))
    high = kind(match.group(2) or match.group(1))
    if high < low:
        raise ParseError(f"{where}: {what} range '{text}' runs downwards")
    return (low, high)


def read_plan(path):
    plan = {"rules": {}, "zones": [], "stations": {}, "hops": {}, "latency": [], "total": None}
    for table in read_tables(path):
        kind = HEADERS.get(table["header"])
        if kind is None:
            raise ParseError(f"{path}:{table['line']}: table with unknown header {table['header']}")
        for cells, line in table["rows"]:
            where = f"{path}:{line}"
            if kind in ("geometry", "derivation"):
                continue
            if kind == "rules":
                plan["rules"][cells[0]] = cells[1]
            elif kind == "zones":
                plan["zones"].append(cells[0].strip("`"))
            elif kind == "stations":
                name = cells[0].strip("`")
                if name in plan["stations"]:
                    raise ParseError(f"{where}: station {name} listed twice")
                if cells[1] not in ZONES:
                    raise ParseError(f"{where}: unknown zone '{cells[1]}'")
                edge = None if cells[2] == "--" else int_field(cells[2], where, "edge")
                plan["stations"][name] = {
                    "zone": cells[1], "edge": edge,
                    "count": int_field(cells[3], where, "count"),
                    "names": literals(cells[4], where), "line": line}
            elif kind == "hops":
                name = cells[0]
                if not re.fullmatch(r"[A-Z]+\.\d+", name):
                    raise ParseError(f"{where}: hop name '{name}' is not BUS.N")
                if name in plan["hops"]:
                    raise ParseError(f"{where}: hop {name} listed twice")
                if cells[9] not in PATHS:
                    raise ParseError(f"{where}: path '{cells[9]}' is none of {', '.join(PATHS)}")
                plan["hops"][name] = {
                    "from": [s.strip("`") for s in cells[1].split()],
                    "to": [s.strip("`") for s in cells[2].split()],
                    "length": number_range(cells[3], where, "length", float),
                    "repeaters": number_range(cells[4], where, "repeaters", int),
                    "layers": layer_list(cells[5], where),
                    "long": layer_list(cells[6], where),
                    "feedthroughs": cells[7],
                    "cycles": None if cells[8] == "--" else int_field(cells[8], where, "cycles"),
                    "path": cells[9], "line": line}
            elif kind == "latency":
                cycles = int_field(cells[3], where, "cycles")
                if cells[0].lower() == "total":
                    plan["total"] = (cycles, line)
                else:
                    plan["latency"].append({"step": cells[0], "near": cells[1].split(),
                                            "far": cells[2].split(), "cycles": cycles, "line": line})
    for key in ("long run", "over a slice", "pin reach", "pin layer"):
        if key not in plan["rules"]:
            raise ParseError(f"{path}: rule '{key}' missing")
    for name, hop in plan["hops"].items():
        for station in hop["from"] + hop["to"]:
            if station not in plan["stations"]:
                raise ParseError(f"{path}:{hop['line']}: hop {name} names unknown station {station}")
    if plan["total"] is None:
        raise ParseError(f"{path}: latency table has no total row")
    return plan


def int_field(text, where, kind):
    if not re.fullmatch(r"-?\d+", text):
        raise ParseError(f"{where}: cannot read {kind} '{text}'")
    return int(text)


def rule_length(plan, key):
    match = re.fullmatch(r"(\d+(?:\.\d+)?) um", plan["rules"][key])
    if not match:
        raise ParseError(f"rule '{key}': expected a length in um, got '{plan['rules'][key]}'")
    return float(match.group(1))


# ---------------------------------------------------------------------------
# Name patterns: {a,b} and {m..n} braces, * wildcard, brackets literal
# ---------------------------------------------------------------------------
def expand(pattern):
    match = re.search(r"\{([^{}]*)\}", pattern)
    if not match:
        return [pattern]
    body = match.group(1)
    run = re.fullmatch(r"(\d+)\.\.(\d+)", body)
    choices = [str(n) for n in range(int(run.group(1)), int(run.group(2)) + 1)] if run else body.split(",")
    result = []
    for choice in choices:
        result.extend(expand(pattern[:match.start()] + choice + pattern[match.end():]))
    return result


def compile_pattern(pattern):
    return re.compile("|".join("(?:" + re.escape(p).replace(r"\*", ".*") + ")" for p in expand(pattern)))


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return plain(name).split("$", 1)[0]


# ---------------------------------------------------------------------------
# LEF: routing layers, vias, macro pins
# ---------------------------------------------------------------------------
def read_lefs(paths):
    lef = {"routing": [], "vias": {}, "macros": {}}
    for path in paths:
        block = None
        name = None
        inner = None
        for raw in open(path, encoding="utf-8", errors="replace"):
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name = words[0], words[1]
                    if block == "MACRO":
                        lef["macros"][name] = {"class": None, "size": None, "pins": {}}
                    elif block == "VIA":
                        lef["vias"][name] = []
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block, name = words[0], words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == name and inner is None:
                block = name = None
                continue
            if block == "LAYER":
                if words[0] == "TYPE" and words[1] == "ROUTING":
                    lef["routing"].append(name)
            elif block == "VIA":
                if words[0] == "LAYER":
                    lef["vias"][name].append(words[1])
            elif block == "MACRO":
                macro = lef["macros"][name]
                if inner == "OBS":
                    if words == ["END"]:
                        inner = None
                elif inner is not None:
                    if words[0] == "END" and len(words) >= 2 and words[1] == inner:
                        inner = None
                    elif words[0] == "DIRECTION":
                        macro["pins"][inner] = words[1]
                elif words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    inner = words[1]
                    macro["pins"].setdefault(inner, "INPUT")
                elif words[0] == "OBS":
                    inner = "OBS"
        if block is not None:
            raise ParseError(f"{path}: file ends inside {block} {name}")
    return lef


# ---------------------------------------------------------------------------
# DEF: die, components, pins, vias, nets with their routing
# ---------------------------------------------------------------------------
def statements(handle, end):
    buffer = []
    for raw in handle:
        line = raw.strip()
        if line.startswith(end):
            if buffer:
                raise ParseError(f"unterminated statement before {end}: {' '.join(buffer)[:120]}")
            return
        if not line:
            continue
        buffer.append(line)
        if line.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise ParseError(f"file ends inside a section, before {end}")


POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "vias": {},
              "nets": {}, "routed": 0}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("VIAS "):
                for text in statements(handle, "END VIAS"):
                    words = text.split()
                    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
                    if layers:
                        design["vias"][words[1]] = [layers.group(1), layers.group(2)]
                    else:
                        design["vias"][words[1]] = re.findall(r"\+ RECT (\S+)", text)
            elif line.startswith("COMPONENTS "):
                for text in statements(handle, "END COMPONENTS"):
                    words = text.split()
                    if words[0] != "-":
                        raise ParseError(f"{path}: cannot read component '{text[:80]}'")
                    place = re.search(r"\+ (PLACED|FIXED|COVER) " + POINT + r"\s+(\S+)", text)
                    design["components"][plain(words[1])] = {
                        "master": words[2],
                        "at": (int(place.group(2)), int(place.group(3))) if place else None,
                        "orient": place.group(4) if place else None}
            elif line.startswith("PINS "):
                for text in statements(handle, "END PINS"):
                    words = text.split()
                    if words[0] != "-":
                        raise ParseError(f"{path}: cannot read pin '{text[:80]}'")
                    place = re.search(r"\+ (PLACED|FIXED|COVER) " + POINT, text)
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    net = re.search(r"\+ NET (\S+)", text)
                    design["pins"][plain(words[1])] = {
                        "net": plain(net.group(1)) if net else None,
                        "direction": direction.group(1) if direction else None,
                        "at": (int(place.group(2)), int(place.group(3))) if place else None,
                        "special": "+ SPECIAL" in text}
            elif line.startswith("NETS "):
                for text in statements(handle, "END NETS"):
                    name, net = read_net(text, path)
                    design["nets"][name] = net
                    if net["wires"] or net["vias"]:
                        design["routed"] += 1
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


def read_net(text, path):
    body = text.rstrip(";").split()
    if body[0] != "-":
        raise ParseError(f"{path}: cannot read net '{text[:80]}'")
    name = plain(body[1])
    net = {"connections": [], "wires": [], "patches": [], "vias": []}
    index = 2
    while index < len(body) and body[index] == "(":
        if index + 3 >= len(body) or body[index + 3] != ")":
            raise ParseError(f"{path}: net {name}: cannot read connection")
        net["connections"].append((plain(body[index + 1]), plain(body[index + 2])))
        index += 4
    while index < len(body):
        word = body[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index = read_segment(body, index + 1, net, name, path)
        else:
            index += 1
    return name, net


def read_segment(body, index, net, name, path):
    layer = body[index]
    index += 1
    last = None
    via_seen = False
    while index < len(body):
        word = body[index]
        if word in ("NEW", "+"):
            return index
        if word == "(":
            # The router ends a segment at its via, and a point after one is not read
            if via_seen:
                raise ParseError(f"{path}: net {name}: wire continues after a via")
            end = body.index(")", index)
            values = body[index + 1:end]
            if len(values) < 2:
                raise ParseError(f"{path}: net {name}: cannot read point")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                net["wires"].append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            values = [int(v) for v in body[index + 2:index + 6]]
            if last is None or len(values) != 4:
                raise ParseError(f"{path}: net {name}: cannot read patch")
            net["patches"].append((layer, last[0] + values[0], last[1] + values[1],
                                   last[0] + values[2], last[1] + values[3]))
            index += 7
        elif word == "VIRTUAL":
            end = body.index(")", index)
            values = body[index + 2:end]
            last = (last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1]))
            index = end + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            if last is None:
                raise ParseError(f"{path}: net {name}: via {word} without a point")
            net["vias"].append((word, last[0], last[1], layer))
            via_seen = True
            index += 1
    return index


# ---------------------------------------------------------------------------
# Verilog netlist: instances and their cells
# ---------------------------------------------------------------------------
def read_netlist(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    ports = set()
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", text):
        width = match.group(2)
        for port in match.group(3).split(","):
            port = port.strip()
            if width:
                high, low = (int(v) for v in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{port}[{bit}]")
            else:
                ports.add(port)
    cell = re.compile(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*\.", re.M)
    for match in cell.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain(match.group(2))] = match.group(1)
    if not instances:
        raise ParseError(f"{path}: no cell instances found")
    return instances, ports


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Graph:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.pin_net = {}
        self.unknown = set()
        for net_name, net in design["nets"].items():
            for inst, pin in net["connections"]:
                self.pin_net[(inst, pin)] = net_name
                direction = self.direction(inst, pin)
                if direction is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net_name].append((inst, pin))
                    self.outputs[inst].append(net_name)
                else:
                    self.sinks[net_name].append((inst, pin))
                    self.inputs[inst].append((pin, net_name))

    def master(self, inst):
        return self.design["components"][inst]["master"] if inst in self.design["components"] else None

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin)
            if port is None:
                self.unknown.add(f"port {pin}")
                return None
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        master = self.master(inst)
        macro = self.lef["macros"].get(master)
        if macro is None or pin not in macro["pins"]:
            self.unknown.add(f"{master}/{pin}")
            return None
        return "OUTPUT" if macro["pins"][pin] == "OUTPUT" else "INPUT"

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.master(inst)
        macro = self.lef["macros"].get(master, {})
        if (macro.get("class") or "").startswith("BLOCK"):
            return "block"
        if SEQUENTIAL_MASTER.match(master or ""):
            return "sequential"
        return "logic"

    def forward(self, start_nets):
        seen = set(start_nets)
        frontier = list(start_nets)
        for _ in range(TRACE_DEPTH):
            following = []
            for net in frontier:
                for inst, _pin in self.sinks[net]:
                    if self.kind(inst) != "logic":
                        continue
                    for out in self.outputs[inst]:
                        if out not in seen:
                            seen.add(out)
                            following.append(out)
            frontier = following
            if not frontier:
                break
        return seen

    def backward(self, start_nets):
        seen = set(start_nets)
        frontier = list(start_nets)
        for _ in range(TRACE_DEPTH):
            following = []
            for net in frontier:
                for inst, _pin in self.drivers[net]:
                    if self.kind(inst) != "logic":
                        continue
                    for _pin, net_in in self.inputs[inst]:
                        if net_in not in seen:
                            seen.add(net_in)
                            following.append(net_in)
            frontier = following
            if not frontier:
                break
        return seen

    def has_source(self, net, memo, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = False
        found = False
        for inst, _pin in self.drivers[net]:
            if self.kind(inst) != "logic":
                found = True
            elif depth < TRACE_DEPTH:
                found = any(self.has_source(n, memo, depth + 1) for _p, n in self.inputs[inst])
            if found:
                break
        memo[net] = found
        return found

    def repeaters(self, net, launch_nets, inside, memo, depth=0):
        """Fewest and most repeaters on the paths from a launch net to this net."""
        if net in memo:
            return memo[net]
        memo[net] = None
        result = None
        if net in launch_nets:
            result = (0, 0)
        elif depth < TRACE_DEPTH:
            for inst, _pin in self.drivers[net]:
                if self.kind(inst) != "logic":
                    continue
                step = 1 if REPEATER_MASTER.match(self.master(inst)) else 0
                for _p, net_in in self.inputs[inst]:
                    if net_in not in inside:
                        continue
                    found = self.repeaters(net_in, launch_nets, inside, memo, depth + 1)
                    if found is None:
                        continue
                    low, high = found[0] + step, found[1] + step
                    result = (low, high) if result is None else (min(result[0], low), max(result[1], high))
        memo[net] = result
        return result


# ---------------------------------------------------------------------------
# Stations
# ---------------------------------------------------------------------------
def resolve_station(station, design, lef, netlist):
    found = []
    problems = []
    zone = station["zone"]
    for pattern in station["names"]:
        if zone == "port":
            regex = compile_pattern(pattern)
            hits = sorted(p for p, pin in design["pins"].items() if not pin["special"] and regex.fullmatch(p))
            found.extend(("port", p) for p in hits)
        elif zone == "slice" and "/" in pattern:
            inst_part, pin_part = pattern.split("/", 1)
            inst_regex = compile_pattern(inst_part)
            pin_regex = compile_pattern(pin_part)
            for inst in sorted(i for i in design["components"] if inst_regex.fullmatch(i)):
                master = design["components"][inst]["master"]
                pins = lef["macros"].get(master, {}).get("pins", {})
                found.extend(("pin", (inst, p)) for p in sorted(pins) if pin_regex.fullmatch(p))
        elif zone == "slice":
            regex = compile_pattern(pattern)
            found.extend(("block", i) for i in sorted(design["components"]) if regex.fullmatch(i))
        else:
            # Tie cells that replace a constant register take its name too
            regex = compile_pattern(pattern)
            hits = sorted(i for i in netlist if regex.fullmatch(register_key(i))
                          and SEQUENTIAL_MASTER.match(netlist[i]))
            found.extend(("register", i) for i in hits)
    if len(set(found)) != len(found):
        problems.append("an object matches two of the station's names")
    return found, problems


def station_nets(objects, graph, design, lef, role):
    """Nets that launch from, or are captured by, each object."""
    nets = {}
    for kind, obj in objects:
        if kind == "port":
            net = design["pins"][obj]["net"]
            direction = design["pins"][obj]["direction"]
            if (role == "launch") == (direction == "INPUT"):
                nets[("port", obj)] = [net] if net in design["nets"] else []
        elif kind == "pin":
            inst, pin = obj
            direction = lef["macros"][design["components"][inst]["master"]]["pins"][pin]
            if (role == "launch") == (direction == "OUTPUT"):
                net = graph.pin_net.get((inst, pin))
                nets[("pin", obj)] = [net] if net else []
        elif kind == "register":
            master = graph.master(obj)
            pins = lef["macros"].get(master, {}).get("pins", {})
            if role == "launch":
                chosen = [p for p, d in pins.items() if d == "OUTPUT"]
            else:
                chosen = [p for p in pins if p in DATA_PIN]
            nets[("register", obj)] = [graph.pin_net[(obj, p)] for p in chosen if (obj, p) in graph.pin_net]
    return nets


def zone_of(x, y, geometry):
    spine = geometry["spine"][0] <= x <= geometry["spine"][1]
    mids = geometry["mids"]
    if y < mids[0]:
        if spine or y < geometry["pair_low"][0]:
            return "south"
        return None
    if not spine:
        return None
    for index, name in enumerate(("b01", "b12", "b23")):
        if mids[index] <= y < mids[index + 1]:
            return name
    return "north"


def slice_geometry(design, lef, report):
    boxes = {}
    for name, comp in design["components"].items():
        macro = lef["macros"].get(comp["master"])
        if macro and macro["class"] and macro["class"].startswith("BLOCK") and comp["at"]:
            width, height = (v * design["units"] for v in macro["size"])
            if comp["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = comp["at"]
            boxes[name] = (x, y, x + width, y + height, comp["orient"])
    names = [f"u_slice_{k}" for k in range(8)]
    missing = [n for n in names if n not in boxes]
    if missing:
        report.item(False, "slices", f"not placed as blocks in the DEF: {' '.join(missing)}")
        return None
    problems = []
    for k, name in enumerate(names):
        box = boxes[name]
        partner = boxes[names[k ^ 1]]
        west = k % 2 == 0
        if west and box[2] > partner[0]:
            problems.append(f"{name} is not west of its partner")
        if west != (box[4] in ("FN", "MY")):
            problems.append(f"{name} has orientation {box[4]}")
        if k >= 2 and box[1] <= boxes[names[k - 2]][1]:
            problems.append(f"{name} is not north of {names[k - 2]}")
    pair_low = [min(boxes[names[2 * p]][1], boxes[names[2 * p + 1]][1]) for p in range(4)]
    pair_high = [max(boxes[names[2 * p]][3], boxes[names[2 * p + 1]][3]) for p in range(4)]
    spine = (max(boxes[n][2] for n in names[0::2]), min(boxes[n][0] for n in names[1::2]))
    report.item(not problems, "slices",
                "; ".join(problems) if problems else
                f"eight slices in four pairs, west copies mirrored, spine {(spine[1] - spine[0]) / design['units']:.2f} um")
    return {"boxes": boxes, "spine": spine, "pair_low": pair_low,
            "mids": [(pair_low[p] + pair_high[p]) / 2 for p in range(4)]}


def check_station(name, station, objects, problems, design, lef, netlist, ports, geometry, report):
    label = f"station {name}"
    count = len(objects)
    kinds = {kind for kind, _ in objects}
    if station["zone"] not in ("port", "slice"):
        not_sequential = [o for k, o in objects if not (FLOP_MASTER.match(netlist[o]) or GATE_MASTER.match(netlist[o]))]
        not_in_def = [o for k, o in objects if o not in design["components"]
                      or design["components"][o]["master"] != netlist[o]]
        gates = sum(1 for k, o in objects if GATE_MASTER.match(netlist[o]))
        noun = "clock gates" if gates == count and count else "flops"
        ok = count == station["count"] and not not_sequential and not not_in_def and not problems
        text = f"{count} {noun} in the netlist, {station['count']} planned"
        if not_sequential:
            text += f"; not flops: {' '.join(not_sequential[:3])}"
        if not_in_def:
            text += f"; missing from the DEF or of another master: {' '.join(not_in_def[:3])}"
        report.item(ok, label, text + ("; " + "; ".join(problems) if problems else ""))
        if geometry is None:
            report.item(False, label, "placement not checked: no slice geometry")
            return
        outside = []
        for _kind, inst in objects:
            comp = design["components"].get(inst)
            if comp is None or comp["at"] is None:
                outside.append((inst, "unplaced"))
                continue
            macro = lef["macros"].get(comp["master"])
            width, height = (v * design["units"] / 2 for v in macro["size"]) if macro and macro["size"] else (0, 0)
            x, y = comp["at"][0] + width, comp["at"][1] + height
            where = zone_of(x, y, geometry)
            if where != station["zone"]:
                outside.append((inst, f"{where or 'outside the spine'} at "
                                      f"({x / design['units']:.1f}, {y / design['units']:.1f})"))
        text = f"{count - len(outside)} of {count} in {station['zone']}"
        if outside:
            text += "; " + "; ".join(f"{i} {w}" for i, w in outside[:3])
        report.item(not outside and count > 0, label, text)
    elif station["zone"] == "port":
        absent = [o for k, o in objects if o not in ports]
        off_edge = [o for k, o in objects if design["pins"][o]["at"] is None
                    or design["pins"][o]["at"][1] - design["die"][1] > design["units"]]
        ok = count == station["count"] and not off_edge and not absent and not problems
        text = f"{count} ports, {station['count']} planned"
        if absent:
            text += f"; not in the netlist: {' '.join(absent[:3])}"
        if off_edge:
            text += f"; not on the south edge: {' '.join(off_edge[:3])}"
        report.item(ok, label, text)
    else:
        ok = count == station["count"] and not problems and kinds <= {"pin", "block"}
        noun = "slice pins" if kinds == {"pin"} else "slices"
        report.item(ok, label, f"{count} {noun}, {station['count']} planned")


# ---------------------------------------------------------------------------
# Hops
# ---------------------------------------------------------------------------
def check_hop(name, hop, plan, resolved, design, lef, graph, geometry, rules, report):
    label = name
    stations = plan["stations"]

    # Cycles against the stations' edges
    edges_from = [stations[s]["edge"] for s in hop["from"] if stations[s]["edge"] is not None]
    edge_to = [stations[s]["edge"] for s in hop["to"]]
    if hop["cycles"] is not None and edges_from and None not in edge_to:
        spent = max(edge_to) - max(edges_from)
        ok = spent == hop["cycles"] and len(set(edge_to)) == 1
        report.item(ok, f"{label} cycles",
                    f"{hop['cycles']} planned, edge {max(edges_from)} to edge {max(edge_to)}")
    elif hop["cycles"] is not None and (hop["path"] != "--"):
        report.item(False, f"{label} cycles", "on the latency path but a station has no edge")

    if hop["feedthroughs"] != "none":
        report.item(False, f"{label} feedthroughs",
                    f"plan lists '{hop['feedthroughs']}', but a hard slice cannot carry one")
        return

    # A hop between the two sides of the slices is internal to them
    if hop["layers"] is None:
        inside = all(stations[s]["zone"] == "slice" for s in hop["from"] + hop["to"])
        report.item(inside, f"{label} route", "inside the slices, not traced in the top"
                    if inside else "no layers planned for a hop through the top")
        return

    if design is None:
        report.item(False, f"{label} route", "no DEF, nothing traced")
        return

    launch = {}
    capture = {}
    for station in hop["from"]:
        launch.update(station_nets(resolved[station], graph, design, lef, "launch"))
    for station in hop["to"]:
        capture.update(station_nets(resolved[station], graph, design, lef, "capture"))
    launch_nets = {n for nets in launch.values() for n in nets}
    if not launch_nets or not capture:
        report.item(False, f"{label} connection",
                    f"{len(launch_nets)} launch nets and {len(capture)} capture points found")
        return

    # Connection: every capture point reached from a launch, or tied off
    ahead = graph.forward(launch_nets)
    memo = {}
    reached = {point: [n for n in nets if n in ahead] for point, nets in capture.items()}
    unreached = [p for p, nets in reached.items() if not nets]
    tied = [p for p in unreached if capture[p] and not any(graph.has_source(n, memo) for n in capture[p])]
    missing = [p for p in unreached if p not in tied]
    text = f"{len(capture) - len(unreached)} of {len(capture)} capture points reached"
    if tied:
        text += f", {len(tied)} tied to a constant"
    if missing:
        text += "; not reached: " + " ".join(describe(p) for p in missing[:3])
    report.item(not missing, f"{label} connection", text)

    capture_nets = {n for nets in reached.values() for n in nets}
    behind = graph.backward(capture_nets)
    hop_nets = ahead & behind
    if not hop_nets:
        report.item(False, f"{label} route", "no net joins the launching and capturing stations")
        return

    # Repeaters on each path
    if hop["repeaters"] is not None:
        memo = {}
        counts = {}
        for point, nets in reached.items():
            for net in nets:
                found = graph.repeaters(net, launch_nets, hop_nets, memo)
                if found is not None:
                    counts[point] = found
        if not counts:
            report.item(False, f"{label} repeaters", "no path traced")
        else:
            low = min(c[0] for c in counts.values())
            high = max(c[1] for c in counts.values())
            worst = max(counts, key=lambda p: counts[p][1])
            planned = hop["repeaters"]
            ok = planned[0] <= low and high <= planned[1]
            report.item(ok, f"{label} repeaters", f"{low} to {high} per path, {planned[0]} to {planned[1]} planned"
                        + ("" if ok else f"; most before {describe(worst)}"))

    # Slice pins on the hop's nets other than its own ends
    own = {obj for kind, obj in list(launch) + list(capture) if kind == "pin"}
    stray = set()
    for net in hop_nets:
        for inst, pin in design["nets"][net]["connections"]:
            if graph.kind(inst) == "block" and (inst, pin) not in own:
                stray.add(f"{inst}/{pin}")
    report.item(not stray, f"{label} feedthroughs",
                "none" if not stray else "slice pins off the plan: " + " ".join(sorted(stray)[:4]))

    check_routing(label, hop, hop_nets, design, lef, geometry, rules, report)


def describe(point):
    kind, obj = point
    return "/".join(obj) if kind == "pin" else obj


def via_layers(name, design, lef):
    if name in design["vias"]:
        return [layer for layer in design["vias"][name] if layer in lef["routing"]]
    if name in lef["vias"]:
        return [layer for layer in lef["vias"][name] if layer in lef["routing"]]
    return None


def check_routing(label, hop, nets, design, lef, geometry, rules, report):
    units = design["units"]
    unrouted = [n for n in nets if not design["nets"][n]["wires"] and not design["nets"][n]["vias"]]
    if unrouted:
        report.item(False, f"{label} layers", f"{len(unrouted)} of {len(nets)} nets carry no routing "
                                              f"(first {unrouted[0]})")
        return

    planned = hop["layers"]
    allowed_vias = planned | rules["pin layer"]
    long_run = rules["long run"] * units
    reach = rules["pin reach"] * units
    over = rules["over a slice"]
    boxes = [b for b in geometry["boxes"].values()] if geometry else []

    off_layer = defaultdict(int)
    short_layer = {}
    over_slice = []
    unknown_vias = set()
    used = defaultdict(float)
    for net_name in nets:
        net = design["nets"][net_name]
        for layer, x1, y1, x2, y2 in net["wires"]:
            length = abs(x2 - x1) + abs(y2 - y1)
            used[layer] += length
            if layer not in planned:
                off_layer[layer] += 1
            if hop["long"] is not None and length >= long_run and layer not in hop["long"]:
                runs, longest = short_layer.get(layer, (0, 0))
                short_layer[layer] = (runs + 1, max(longest, length))
            if layer not in over and crosses(boxes, x1, y1, x2, y2, reach):
                over_slice.append(f"{net_name} {layer}")
        for layer, x1, y1, x2, y2 in net["patches"]:
            if layer not in planned:
                off_layer[layer] += 1
            if layer not in over and crosses(boxes, x1, y1, x2, y2, reach):
                over_slice.append(f"{net_name} {layer}")
        for via, x, y, _layer in net["vias"]:
            layers = via_layers(via, design, lef)
            if layers is None:
                unknown_vias.add(via)
                continue
            if not set(layers) <= allowed_vias:
                off_layer["/".join(layers)] += 1
            if any(l not in over for l in layers) and crosses(boxes, x, y, x, y, reach):
                over_slice.append(f"{net_name} {via}")

    share = ", ".join(f"{layer} {used[layer] / units:.0f}" for layer in sorted(used, key=layer_index))
    text = f"{len(nets)} nets, um by layer: {share}"
    if off_layer:
        text += "; off the plan: " + ", ".join(f"{k} x{v}" for k, v in sorted(off_layer.items()))
    if unknown_vias:
        text += "; unknown vias: " + " ".join(sorted(unknown_vias)[:3])
    report.item(not off_layer and not unknown_vias, f"{label} layers", text)

    if hop["long"] is not None:
        text = "every run of " + f"{rules['long run']:g} um or more on " + layer_names(hop["long"])
        if short_layer:
            text = "off the planned layers: " + ", ".join(
                f"{runs} on {layer} (longest {longest / units:.0f} um)"
                for layer, (runs, longest) in sorted(short_layer.items()))
        report.item(not short_layer, f"{label} long runs", text)

    if geometry is None:
        report.item(False, f"{label} over slices", "no slice geometry")
    else:
        report.item(not over_slice, f"{label} over slices",
                    "nothing below " + min(over, key=layer_index) + " over a slice" if not over_slice
                    else f"{len(over_slice)} shapes, first {over_slice[0]}")


def crosses(boxes, x1, y1, x2, y2, reach):
    low_x, high_x = min(x1, x2), max(x1, x2)
    low_y, high_y = min(y1, y2), max(y1, y2)
    for box in boxes:
        if high_x > box[0] + reach and low_x < box[2] - reach and high_y > box[1] + reach and low_y < box[3] - reach:
            return True
    return False


def layer_index(layer):
    match = re.search(r"\d+", layer)
    return int(match.group()) if match else 0


def layer_names(layers):
    return " ".join(sorted(layers, key=layer_index))


# ---------------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------------
def bench_figure(path):
    if path.endswith(".json"):
        data = json.load(open(path, encoding="utf-8"))
        figures = data.get("figures", {})
        if "bench_uncontended_latency_cycles" in figures:
            return float(figures["bench_uncontended_latency_cycles"])
        bench = data.get("checks", {}).get("bench", {}).get("figures", {})
        entry = bench.get("bench_uncontended_latency_cycles")
        if isinstance(entry, dict) and "value" in entry:
            return float(entry["value"])
        return None
    found = None
    for line in open(path, encoding="utf-8", errors="replace"):
        match = re.match(r"\s*FIGURE uncontended_latency_cycles\s+(\S+)\s*$", line)
        if match:
            found = float(match.group(1))
    return found


def check_latency(plan, figure_path, report):
    hops = plan["hops"]
    sums = {}
    for side in ("near", "far"):
        on_path = {n for n, h in hops.items() if h["path"] in (side, "both")}
        listed = [n for row in plan["latency"] for n in row[side]]
        unknown = [n for n in listed if n not in hops]
        no_cycles = [n for n in on_path if hops[n]["cycles"] is None]
        ok = set(listed) == on_path and len(listed) == len(set(listed)) and not unknown and not no_cycles
        sums[side] = sum(hops[n]["cycles"] or 0 for n in on_path)
        text = f"{sums[side]} cycles over {len(on_path)} hops"
        if set(listed) != on_path:
            text += "; latency table and hop tables differ: " + " ".join(sorted(set(listed) ^ on_path))
        if no_cycles:
            text += "; hops without cycles: " + " ".join(sorted(no_cycles))
        report.item(ok, f"latency {side} path", text)

    rows_ok = True
    for row in plan["latency"]:
        near = sum(hops[n]["cycles"] or 0 for n in row["near"] if n in hops)
        far = sum(hops[n]["cycles"] or 0 for n in row["far"] if n in hops)
        if not (near == far == row["cycles"]):
            rows_ok = False
            report.item(False, "latency step", f"'{row['step']}': {row['cycles']} listed, near {near}, far {far}")
    total, _line = plan["total"]
    steps = sum(row["cycles"] for row in plan["latency"])
    report.item(rows_ok and steps == total == sums["near"] == sums["far"], "latency total",
                f"{total} listed, steps add to {steps}, near {sums['near']}, far {sums['far']}")

    if figure_path is None:
        report.item(False, "latency bench", "no bench figure given")
        return
    try:
        figure = bench_figure(figure_path)
    except (OSError, ValueError) as error:
        report.item(False, "latency bench", f"cannot read {figure_path}: {error}")
        return
    if figure is None:
        report.item(False, "latency bench", f"no uncontended_latency_cycles figure in {figure_path}")
        return
    report.item(figure == total, "latency bench", f"bench measured {figure:g}, plan {total}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the routed top against the bus plan.")
    parser.add_argument("--plan", required=True, help="bus plan document (reStructuredText)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the top")
    parser.add_argument("--lef", action="extend", nargs="+", default=[], help="LEF files or globs, cells and slice")
    parser.add_argument("--figure", help="signoff report.json or bench log with the latency figure")
    args = parser.parse_args()
    report = Report()

    try:
        plan = read_plan(args.plan)
        rules = {"long run": rule_length(plan, "long run"),
                 "pin reach": rule_length(plan, "pin reach"),
                 "over a slice": layer_list(plan["rules"]["over a slice"], "rule 'over a slice'"),
                 "pin layer": layer_list(plan["rules"]["pin layer"], "rule 'pin layer'")}
    except (OSError, ParseError) as error:
        report.item(False, "plan", str(error))
        return finish(report)
    report.item(set(plan["zones"]) == set(ZONES), "plan",
                f"{len(plan['stations'])} stations, {len(plan['hops'])} hops; zones "
                + ("as the check defines them" if set(plan["zones"]) == set(ZONES)
                   else f"differ: plan {sorted(plan['zones'])}, check {sorted(ZONES)}"))

    check_latency(plan, args.figure, report)

    design = netlist = ports = lef = graph = geometry = None
    try:
        unmatched = [pattern for pattern in args.lef if not glob.glob(pattern)]
        if unmatched or not args.lef:
            raise ParseError("no LEF file at " + (" ".join(unmatched) or "any path given"))
        lef_files = sorted({f for pattern in args.lef for f in glob.glob(pattern)})
        lef = read_lefs(lef_files)
        design = read_def(args.def_file)
        netlist, ports = read_netlist(args.netlist)
    except (OSError, ParseError, ValueError, IndexError) as error:
        report.item(False, "inputs", str(error))
        design = None
    if design is not None:
        report.item(design["routed"] > 0, "inputs",
                    f"{len(design['components'])} components, {len(design['nets'])} nets, "
                    f"{design['routed']} routed, {len(netlist)} netlist instances, {len(lef_files)} LEF files")
        graph = Graph(design, lef)
        if graph.unknown:
            report.item(False, "inputs", "pins without a LEF direction: " + " ".join(sorted(graph.unknown)[:5]))
        geometry = slice_geometry(design, lef, report)

    resolved = {}
    for name, station in plan["stations"].items():
        if design is None:
            report.item(False, f"station {name}", "no DEF or netlist read")
            continue
        objects, problems = resolve_station(station, design, lef, netlist)
        resolved[name] = objects
        check_station(name, station, objects, problems, design, lef, netlist, ports, geometry, report)

    for name, hop in plan["hops"].items():
        check_hop(name, hop, plan, resolved, design, lef, graph, geometry, rules, report)

    return finish(report)


def finish(report):
    print(f"bus plan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
