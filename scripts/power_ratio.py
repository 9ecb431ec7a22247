#!/usr/bin/env python3
# ===========================================================================
# power_ratio.py  Idle over full-load standard-cell power of umq_top
# ===========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The routed netlists with extracted parasitics take per-signal activity
# from simulation, as in "Power Analysis", sections "Where the numbers come
# from" and "Capturing a SAIF from simulation". The netlists are flattened
# within each level, so the activity of each register, clock gate and macro
# output is mapped from the RTL by name, and the tool propagates the rest.

# Bench run that gives each load, and its window label
RUNS = (("full", "sustained"), ("idle", "idle"))

SCOPE = ("umq_tb", "dut")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")

# Output pins of hand-instantiated cells, and the wrapper port that carries
# each in the RTL (the clock gate's cell is umq_icg's u_cell).
WRAPPER_OUTPUTS = {"GCLK": "gated_clk"}

# Output pins of the memory macros, whose models the RTL simulates
MACRO_OUTPUTS = ("rd_out",)

# A register output must be annotated for at least this share of registers.
REGISTER_SHARE_MIN = 95.0

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)"
                      r"(?: \(IG \d+\))?\)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
UNKNOWN_OUTPUT = re.compile(r"^\s*\w+\s*<=\s*'x\s*;\s*$")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.DOTALL)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.DOTALL)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
def split_path(name):
    """Splits a flattened name at dots outside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


def saif_name(name):
    return name.replace("[", r"\[").replace("]", r"\]")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def held_models(paths, out):
    """Copies the macro models with their read data held between reads.

    The bench's models drive X on every cycle without a read, so a read data
    bit and the registers that take it count no toggle through X. The copies
    hold the last value read, as SRAM macros commonly do.
    """
    folder = out / "models"
    folder.mkdir(exist_ok=True)
    copies = []
    for path in paths.split():
        try:
            lines = Path(path).read_text().split("\n")
        except OSError:
            raise Unreadable(f"cannot read macro model {path}")
        kept = [line for line in lines if not UNKNOWN_OUTPUT.match(line)]
        copy = folder / Path(path).name
        copy.write_text("\n".join(kept))
        copies.append(str(copy))
        print(f"model       {path}: {len(lines) - len(kept)} assignments of X left out")
    return " ".join(copies)


def run_command(template, log, **fields):
    command = template.format(**fields)
    with open(log, "w") as stream:
        stream.write(f"# {command}\n")
        stream.flush()
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def read_status(path, log):
    """Returns the word and time of the simulator's end-of-run status line."""
    try:
        lines = Path(path).read_text().split("\n")
        word, time = lines[1].split()
        return word, int(time)
    except (OSError, IndexError, ValueError):
        raise Unreadable(f"no end-of-run status in {path}, see {log}")


def bench_window(test, models, out, period_ns):
    """Runs the bench test whole, and returns its window in ns."""
    log = out / f"{test}.bench.log"
    status = out / f"{test}.bench.status"
    status.unlink(missing_ok=True)
    code = run_command(os.environ["POWER_SIM"], log, test=test, models=models, status=status)
    word, _ = read_status(status, log)
    text = log.read_text()
    if code != 0 or word != os.environ["POWER_SIM_FINISHED"] or "\nBENCH PASS" not in text:
        raise Unreadable(f"bench run {test} did not pass (exit {code}, see {log})")
    figures = {}
    for line in text.split("\n"):
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    try:
        start = float(figures[f"{test}_start_ns"])
        end = float(figures[f"{test}_end_ns"])
    except (KeyError, ValueError):
        raise Unreadable(f"bench run {test} printed no {test}_start_ns and {test}_end_ns in {log}")
    if end - start < 100 * period_ns:
        raise Unreadable(f"bench run {test}: window {start} to {end} ns is under 100 cycles")
    return start, end


def window_activity(test, window, models, out, period_ns):
    """Runs the bench test again with activity written over its window."""
    start, end = window
    start_ps = round(start * 1000)
    end_ps = round(end * 1000)
    log = out / f"{test}.window.log"
    status = out / f"{test}.window.status"
    activity = out / f"{test}.rtl.saif"
    for path in (status, activity):
        path.unlink(missing_ok=True)
    template = os.environ["POWER_SIM"] + " " + os.environ["POWER_SIM_WINDOW"]
    run_command(template, log, test=test, models=models, status=status, activity=activity,
                start_ps=start_ps, end_ps=end_ps)

    # The run is cut at the window's end, so it stops without a verdict of
    # its own. Its start figure must match the whole run's.
    word, stopped_ps = read_status(status, log)
    if word != os.environ["POWER_SIM_CUT"] or abs(stopped_ps - end_ps) > period_ns * 1000:
        raise Unreadable(f"window run {test} ended as '{word} {stopped_ps}', not at {end_ps} ps")
    if f"FIGURE {test}_start_ns {start:.1f}" not in log.read_text():
        raise Unreadable(f"window run {test} did not start its window at {start:.1f} ns")
    return activity


# ---------------------------------------------------------------------------
# RTL activity
# ---------------------------------------------------------------------------
def read_rtl_activity(path):
    """Returns (duration, {path below the scope: (T0, T1, TX, TC)})."""
    nets = {}
    stack = []
    blocks = []
    header = {}
    try:
        stream = open(path)
    except OSError:
        raise Unreadable(f"cannot read activity file {path}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text == ")":
                if not blocks:
                    raise Unreadable(f"{path}:{number}: unbalanced parenthesis")
                if blocks.pop() == "instance":
                    stack.pop()
                continue
            if text.startswith("(INSTANCE "):
                blocks.append("instance")
                stack.append(text.split()[-1].replace("\\", ""))
                continue
            if text == "(NET" or text == "(SAIFILE":
                blocks.append("block")
                continue
            match = NET_LINE.match(text)
            if match and blocks and blocks[-1] == "block" and stack:
                if tuple(stack[:2]) == SCOPE:
                    key = "/".join(stack[2:] + [match.group(1).replace("\\", "")])
                    nets[key] = tuple(int(match.group(index)) for index in (2, 3, 4, 5))
                continue
            keyword = text[1:].split(" ", 1)[0]
            if keyword in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME",
                           "VERSION", "DIVIDER", "TIMESCALE", "DURATION") and text.endswith(")"):
                header[keyword] = text[len(keyword) + 1:-1].strip()
                continue
            raise Unreadable(f"{path}:{number}: cannot read: {text[:80]}")
    if blocks or stack:
        raise Unreadable(f"{path}: ends inside a block")
    try:
        duration = int(header["DURATION"])
        timescale = header["TIMESCALE"]
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no DURATION or TIMESCALE")
    if timescale.replace(" ", "") != "1ps":
        raise Unreadable(f"{path}: timescale {timescale}, expected 1 ps")
    if not nets:
        raise Unreadable(f"{path}: no net below {'/'.join(SCOPE)}")
    return duration, nets


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
def read_netlist(path):
    """Returns {module: {"ports": [(direction, bit name)], "instances": [(cell, name, pins)]}}."""
    try:
        text = Path(path).read_text()
    except OSError:
        raise Unreadable(f"cannot read netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = {}
    for body in text.split("endmodule"):
        if not body.strip():
            continue
        statements = body.split(";")
        head = statements[0].strip()
        match = re.match(r"^module\s+([A-Za-z_][\w$]*)", head)
        if not match:
            raise Unreadable(f"{path}: cannot read module header: {head[:80]}")
        module = {"ports": [], "instances": []}
        modules[match.group(1)] = module
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or statement.startswith(("wire ", "wire[", "assign ", "supply")):
                continue
            match = PORT_DECLARATION.match(statement)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        module["ports"].append((direction, name))
                        continue
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        module["ports"].append((direction, f"{name}[{bit}]"))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Unreadable(f"{path}: cannot read statement: {statement[:80]}")
            cell, name, connections = match.groups()
            if name.startswith("\\"):
                name = name[1:]
            module["instances"].append((cell, name, set(PIN.findall(connections))))
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
def map_module(module, prefix, rtl, entries, counts):
    """Adds (scope, instance, pin, RTL key, inverted) for one module instance."""
    base = prefix + "/" if prefix else ""
    for cell, name, pins in module["instances"]:
        outputs = [pin for pin in ("Q", "QN") if pin in pins]
        if "CLK" in pins and outputs:
            counts["registers"] += 1
            bits = rtl.get_bits(base + "/".join(split_path(name[:name.rfind("$_")])))
            if "$_" not in name or len(bits) != 1:
                counts["unmapped"].append(base + name)
                continue
            key = bits[0]
            counts["mapped"] += 1
            for pin in outputs:
                entries.append((prefix, name, pin, key, pin == "QN"))
            continue
        parts = split_path(name)
        if parts[-1] == "u_cell":
            for pin, port in WRAPPER_OUTPUTS.items():
                if pin in pins:
                    key = base + "/".join(parts[:-1] + [port])
                    if key in rtl:
                        entries.append((prefix, name, pin, key, False))
                        counts["wrapped"] += 1
                    else:
                        counts["unmapped"].append(base + name)
            continue
        scope = base + "/".join(parts) + "/"
        for pin in pins.intersection(MACRO_OUTPUTS):
            bits = rtl.get_bits(scope + pin)
            if not bits:
                counts["unmapped"].append(f"{base}{name}/{pin}")
            for key in bits:
                entries.append((prefix, name, key[len(scope):], key, False))
            counts["macro_pins"] += len(bits)


class RtlIndex(dict):
    """RTL activity with a lookup of the bits of a vector."""

    def __init__(self, nets):
        super().__init__(nets)
        self.vectors = {}
        for key in nets:
            if key.endswith("]"):
                self.vectors.setdefault(key[:key.rindex("[")], []).append(key)

    def get_bits(self, name):
        """Returns the net itself, or the bits of the vector of that name."""
        if name in self:
            return [name]
        return self.vectors.get(name, [])


def build_mapping(netlists, top, slice_module, rtl):
    top_module = netlists[top]
    slice_instances = [name for cell, name, _ in top_module["instances"] if cell == slice_module]
    if not slice_instances:
        raise Unreadable(f"{top} holds no instance of {slice_module}")
    entries = []
    counts = {"registers": 0, "mapped": 0, "wrapped": 0, "macro_pins": 0, "ports": 0, "unmapped": []}
    for direction, port in top_module["ports"]:
        if port in rtl:
            entries.append(("", None, port, port, False))
            counts["ports"] += 1
        else:
            counts["unmapped"].append(port)
    map_module(top_module, "", rtl, entries, counts)
    for instance in slice_instances:
        map_module(netlists[slice_module], instance, rtl, entries, counts)
    return entries, counts, slice_instances


def write_gate_activity(path, entries, rtl, duration, top):
    """Writes the activity of the mapped pins in the netlist's hierarchy."""
    tree = {}
    for prefix, instance, pin, key, inverted in entries:
        t0, t1, tx, tc = rtl[key]

        # The tool takes the duty over the whole duration, so time at X is
        # shared out in proportion to the known levels, or evenly.
        known = t0 + t1
        high = round(t1 * duration / known) if known else duration // 2
        low = duration - high
        if inverted:
            high, low = low, high
        node = tree.setdefault(prefix, {})
        node.setdefault(instance, []).append((pin, low, high, tc))

    def net_block(rows, indent):
        lines = [indent + "(NET"]
        for pin, low, high, toggles in rows:
            lines.append(f"{indent} ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))")
        lines.append(indent + ")")
        return lines

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{top}")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})",
             f"(INSTANCE {SCOPE[0]}", f" (INSTANCE {SCOPE[1]}"]
    for prefix in sorted(tree):
        indent = "  "
        if prefix:
            lines.append(f"  (INSTANCE {saif_name(prefix)}")
            indent = "   "
        for instance, rows in sorted(tree[prefix].items(), key=lambda item: item[0] or ""):
            if instance is None:
                lines += net_block(rows, indent)
                continue
            lines.append(f"{indent}(INSTANCE {saif_name(instance)}")
            lines += net_block(rows, indent + " ")
            lines.append(indent + ")")
        if prefix:
            lines.append("  )")
    lines += [" )", ")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Parasitics and power
# ---------------------------------------------------------------------------
def estimate_parasitics(level, def_file, out):
    """Writes a netlist and SPEF estimated from a placed DEF."""
    netlist = out / f"{level}.estimated.v"
    spef = out / f"{level}.estimated.spef"
    for path in (netlist, spef):
        path.unlink(missing_ok=True)
    log = out / f"{level}.estimate.log"
    block_lefs = os.environ.get("POWER_BLOCK_LEFS", "") if level == "top" else ""
    environment = dict(os.environ, POWER_STEP="estimate", POWER_DEF=str(def_file),
                       POWER_NETLIST_OUT=str(netlist), POWER_SPEF_OUT=str(spef),
                       POWER_BLOCK_LEFS=block_lefs)
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(os.environ["POWER_ANALYZER"]) + [str(TCL)],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    if code != 0 or not netlist.is_file() or not spef.is_file():
        raise Unreadable(f"parasitic estimate of {level} failed (exit {code}, see {log})")
    return netlist, spef


def run_power(settings, activities, out):
    log = out / "power.log"
    environment = dict(os.environ, POWER_STEP="power", POWER_REPORTS=str(out),
                       POWER_ACTIVITIES=" ".join(f"{load}={path}" for load, path in activities),
                       **settings)
    with open(log, "w") as stream:
        code = subprocess.run(shlex.split(os.environ["POWER_ANALYZER"]) + [str(TCL)],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    problems = [line for line in log.read_text().split("\n") if line.startswith("FAIL")]
    if code != 0 or problems:
        raise Unreadable("power analysis failed (exit %d, see %s)%s" %
                         (code, log, "".join("\n  " + line for line in problems[:10])))


def read_power(load, out):
    path = out / f"{load}.power.json"
    try:
        groups = json.loads(path.read_text())
        power = {group: float(groups[group]["total"]) for group in STANDARD_GROUPS + OTHER_GROUPS + ("Total",)}
        for group in STANDARD_GROUPS:
            for part in ("internal", "switching", "leakage"):
                power[f"{group}.{part}"] = float(groups[group][part])
    except (OSError, ValueError, KeyError, TypeError):
        raise Unreadable(f"cannot read the power report {path}")
    # The groups must add up to the total row. Leakage is left out of this,
    # since OpenSTA's total row weights state-dependent leakage differently
    # from its groups, which agree with the sum over instances.
    for part in ("internal", "switching"):
        listed = sum(float(groups[group][part]) for group in STANDARD_GROUPS + OTHER_GROUPS)
        total = float(groups["Total"][part])
        if abs(listed - total) > 1e-3 * max(total, 1e-12):
            raise Unreadable(f"{path}: {part} groups add to {listed:.6g} W, total row {total:.6g} W")
    power["standard"] = sum(power[group] for group in STANDARD_GROUPS)
    for part in ("internal", "switching", "leakage"):
        power[part] = sum(power[f"{group}.{part}"] for group in STANDARD_GROUPS)
    return power


def read_annotation(load, out):
    path = out / f"{load}.annotation.txt"
    try:
        values = dict(line.split() for line in path.read_text().split("\n") if line.strip())
        return {name: int(value) for name, value in values.items()}
    except (OSError, ValueError):
        raise Unreadable(f"cannot read the annotation counts {path}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
TCL = Path(__file__).with_suffix(".tcl")


def level_data(level, netlist, spef, def_file, out):
    """Returns the netlist, its SPEF, a description and whether it is extracted."""
    if spef == "none":
        if not Path(netlist).is_file():
            raise Unreadable(f"{level}: cannot read {netlist}")
        return netlist, "", f"{netlist}, without parasitics (pin loads only)", False
    if spef:
        for path in (netlist, spef):
            if not Path(path).is_file():
                raise Unreadable(f"{level}: cannot read {path}")
        return netlist, spef, f"{netlist}, extracted {spef}", True
    if def_file:
        if not Path(def_file).is_file():
            raise Unreadable(f"{level}: cannot read {def_file}")
        netlist, spef = estimate_parasitics(level, def_file, out)
        return netlist, spef, f"placed {def_file}, parasitics estimated from placement", False
    raise Unreadable(f"{level}: neither SPEF nor placed DEF given")


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="umq_top")
    parser.add_argument("--slice", default="umq_slice")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-spef")
    parser.add_argument("--slice-def")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period-ns", type=float, default=0.84)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--activity", action="append", default=[], metavar="TEST=FILE",
                        help="take this RTL activity file instead of simulating the test")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in ("POWER_SIM", "POWER_SIM_WINDOW", "POWER_SIM_FINISHED", "POWER_SIM_CUT",
                 "POWER_SIM_MODELS", "POWER_ANALYZER"):
        if not os.environ.get(name):
            raise Unreadable(f"{name} is not set")
    given = {}
    for item in args.activity:
        test, _, path = item.partition("=")
        if test not in [test for _, test in RUNS] or not path:
            raise Unreadable(f"--activity {item}: expected TEST=FILE, TEST one of the bench runs")
        given[test] = path

    models = held_models(os.environ["POWER_SIM_MODELS"], args.out)

    # Activity of each window
    windows = {}
    rtl_files = {}
    for load, test in RUNS:
        windows[load] = bench_window(test, models, args.out, args.period_ns)
        if test in given:
            rtl_files[load] = Path(given[test])
        else:
            rtl_files[load] = window_activity(test, windows[load], models, args.out, args.period_ns)
        print(f"{load:5} load  bench run {test}, window {windows[load][0]:.1f} to "
              f"{windows[load][1]:.1f} ns, activity {rtl_files[load]}")

    # Netlists and parasitics
    top_netlist, top_spef, top_source, top_extracted = level_data(
        "top", args.top_netlist, args.top_spef, args.top_def, args.out)
    slice_netlist, slice_spef, slice_source, slice_extracted = level_data(
        "slice", args.slice_netlist, args.slice_spef, args.slice_def, args.out)
    netlists = read_netlist(top_netlist)
    netlists.update(read_netlist(slice_netlist))
    for module in (args.top, args.slice):
        if module not in netlists:
            raise Unreadable(f"no module {module} in {top_netlist} or {slice_netlist}")

    # Netlist activity, one file for each window over the same pins
    activities = []
    entries = None
    for load, _ in RUNS:
        duration, nets = read_rtl_activity(rtl_files[load])
        start, end = windows[load]
        if abs(duration - (end - start) * 1000) > args.period_ns * 1000:
            raise Unreadable(f"{rtl_files[load]} covers {duration / 1000:.1f} ns, "
                             f"its window {end - start:.1f} ns")
        rtl = RtlIndex(nets)
        if entries is None:
            entries, counts, slices = build_mapping(netlists, args.top, args.slice, rtl)
        missing = [key for _, _, _, key, _ in entries if key not in rtl]
        if missing:
            raise Unreadable(f"{rtl_files[load]} lacks {len(missing)} signals, such as {missing[0]}")
        path = args.out / f"{load}.gate.saif"
        write_gate_activity(path, entries, rtl, duration, args.top)
        activities.append((load, path))

    register_share = 100.0 * counts["mapped"] / max(counts["registers"], 1)
    (args.out / "unmapped.txt").write_text("\n".join(counts["unmapped"]) + "\n")
    print(f"mapped      {counts['mapped']} of {counts['registers']} registers ({register_share:.2f}%), "
          f"{counts['wrapped']} clock gates, {counts['ports']} ports, {counts['macro_pins']} macro pins; "
          f"{len(counts['unmapped'])} unmapped in {args.out / 'unmapped.txt'}")
    if register_share < REGISTER_SHARE_MIN:
        raise Unreadable(f"only {register_share:.2f}% of registers found in the RTL activity")

    # Power of each window
    settings = {"POWER_TOP": args.top, "POWER_SLICE": args.slice,
                "POWER_TOP_NETLIST": str(top_netlist), "POWER_TOP_SPEF": str(top_spef),
                "POWER_SLICE_NETLIST": str(slice_netlist), "POWER_SLICE_SPEF": str(slice_spef),
                "POWER_SLICE_INSTANCES": " ".join(slices), "POWER_SDC": args.sdc,
                "POWER_SCOPE": "/".join(SCOPE), "POWER_PINS": str(len(entries)),
                "POWER_EXTRACTED": "1" if top_extracted and slice_extracted else "0"}
    for load, _ in activities:
        for suffix in ("power.json", "power.txt", "annotation.txt"):
            (args.out / f"{load}.{suffix}").unlink(missing_ok=True)
    run_power(settings, activities, args.out)
    power = {load: read_power(load, args.out) for load, _ in RUNS}
    annotation = {load: read_annotation(load, args.out) for load, _ in RUNS}
    if power["full"]["standard"] <= 0 or min(counted["nets"] for counted in annotation.values()) <= 0:
        raise Unreadable("no standard-cell power or no nets at full load")

    # Report
    print(f"top         {top_source}")
    print(f"slices      {len(slices)} instances of {slice_source}")
    print("corner      typical (TT); standard cells only, macros apart")
    for load, _ in RUNS:
        counted = annotation[load]
        print(f"{load:5} load  {counted['annotated']} of {counted['nets']} nets annotated from activity "
              f"({100.0 * counted['annotated'] / counted['nets']:.1f}%), the rest propagated")
    print()
    print(f"{'load':8}{'internal':>12}{'switching':>12}{'leakage':>12}{'standard':>12}{'macro':>12}"
          "   (mW)")
    for load, _ in RUNS:
        row = power[load]
        print(f"{load:8}" + "".join(f"{1000 * row[part]:12.4f}" for part in
                                    ("internal", "switching", "leakage", "standard", "Macro")))
    print(f"reports     {args.out}/full.power.txt, {args.out}/idle.power.txt")
    ratio = 100.0 * power["idle"]["standard"] / power["full"]["standard"]
    print()
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    if not (top_extracted and slice_extracted):
        print(f"idle/full   {ratio:.2f}% (limit {args.limit_pct:g}%)  ESTIMATE {verdict}: "
              "not every level is routed and extracted")
        return 3
    print(f"idle/full   {ratio:.2f}% (limit {args.limit_pct:g}%)  {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as problem:
        print(f"ERROR       {problem}")
        sys.exit(2)
