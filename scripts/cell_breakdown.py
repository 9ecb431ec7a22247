#!/usr/bin/env python3
# ===========================================================================
# cell_breakdown.py  Cell counts of a flat netlist by structure
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Structures
# ---------------------------------------------------------------------------
# Registers, clock gates and synchronizers are placed by name, first match
# wins. Gates are placed by the structures that their outputs reach.
SLICE_RULES = [
    (r"u_engine\.u_root\.(node_valid|node_stamp|node_child|group_best|group_child)\b", "root node flops"),
    (r"u_engine\.u_root\.", "root reduction"),
    (r"u_engine\.leaf_(valid|oldest)\b", "T4 summaries"),
    (r"u_engine\.s\[", "stage registers"),
    (r"u_engine\.(context_\w+|issued_second|retry_\w+)\b", "walk contexts and locks"),
    (r"u_engine\.queue_\w+\b", "pass queue"),
    (r"u_engine\.(hold_\w+|cache_valid|taken_\w+|install_clean)\b", "held candidate and cache"),
    (r"u_engine\.(second_\w+|branch|branch_valid|two_offer|offer_\w+|promote_due|refresh_due|insert_wait)\b",
     "second offer and its hold"),
    (r"u_engine\.(level_free|header_free|live_count|header_first_last|header_any_last|level_any_last)\b",
     "free lists and occupancy"),
    (r"u_engine\.(search_\w+|best_\w+)\b", "fixed-tag search"),
    (r"u_engine\.rsp_\w+\b", "reply register"),
    (r"u_engine\.(verdict_\w+|head_decided|head_candidate|head_commit)\b", "verdict queue"),
    (r"u_engine\.(report_\w+|pending_\w+|sts_\w+|insert_count|linger)\b", "oldest stamp report"),
    (r"u_intake\.", "intake queue"),
    (r"(request_\w+|verdict_valid|verdict_commit|enable_held|wake_held|reset)\b", "port registers"),
    (r"u_gate\.", "root clock gate"),
]

TOP_RULES = [
    (r"g_reply_queue\[\d+\]\.u_reply_queue\.", "south reply queues"),
    (r"u_order_queue\.", "order queue"),
    (r"u_local_queue\.", "local result queue"),
    (r"u_station_(near|mid)\.", "stations"),
    (r"u_intake\.", "intake, stamp and steering"),
    (r"u_verdict\.", "candidate queues, reduction and verdicts"),
    (r"u_result\.", "result stage"),
    (r"u_counters\.", "counters"),
    (r"u_apb\.", "APB registers"),
    (r"(u_reset|u_load_sync)\.", "resets and synchronizers"),
]

# Members of one stage register (stage_t of the slice engine), most
# significant first, with their widths; CW is the context index width.
# The ten stages are one packed vector, so a flop's index runs over all of
# them, stage 1 lowest.
STAGES = 10
STAGE_MEMBERS = [
    ("valid", 1), ("pass", 3), ("op", 3), ("wild", 1), ("level_wild", 4), ("offer", 1),
    ("refresh", 1), ("at_successor", 1), ("successor", 8), ("any_source", 1), ("none_kind", 3),
    ("second", 1), ("last", 1), ("installed", 1), ("context_index", "CW"), ("queue_index", 4),
    ("source", 9), ("tag", 16), ("len", 16), ("stamp", 24), ("request_src", 12),
    ("request_handle", 24), ("request_len", 16), ("miss", 1), ("miss_level", 3), ("node", 24),
    ("child", 16), ("only", 4), ("on_oldest", 4), ("part_a", 232), ("part_b", 58), ("runner", 116),
    ("found", 1), ("head", 8), ("head_stamp", 24), ("refused", 1), ("new_from", 3), ("chain", 1),
    ("entry", 8), ("remove", 1), ("hold", 1), ("middle", 1), ("link1", 8), ("link1_valid", 1),
    ("link2", 8), ("link2_valid", 1), ("next_stamp", 24), ("renewed", 116), ("desc", 227),
]

STAGE_CLASSES = {
    "part_a": "runner-up", "part_b": "runner-up", "runner": "runner-up",
    "next_stamp": "removal stamps", "renewed": "removal stamps",
    "desc": "context copy",
    "request_src": "request fields", "request_handle": "request fields", "request_len": "request fields",
}

# Cells that the layout adds, by the names that it gives them
LAYOUT_NAMES = [
    (r"(clkbuf|clkload|clk_pad|clk_trunk|sram_clock_buffer)", "clock tree"),
    (r"hold\d", "hold buffers"),
    (r"(rebuffer|split|wire|max_length|max_cap|fanout|load_slew)\d", "repair buffers"),
    (r"(input|output)\d", "port buffers"),
    (r"remap\d", "remapped gates"),
]

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SLICE_OUTPUTS = re.compile(r"^(rsp_|sts_|scan_out)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
MACRO_CELL = re.compile(r"^fakeram")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.+?);", re.M)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unclosed concatenation {expression[:40]!r}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    names = []
    for part in parts:
        if not part or re.match(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$", part):
            continue
        names.append(part.replace(" ", ""))
    return names


def read_netlist(text):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:]

    ports = {}
    for direction, width, names in PORT.findall(body):
        bounds = re.match(r"\[(\d+):(\d+)\]", width.strip()) if width else None
        for name in names.split(","):
            name = name.strip()
            if bounds:
                high, low = int(bounds.group(1)), int(bounds.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "assign", "input", "output", "inout", "wire"):
            continue
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            for net in net_names(expression):
                pins.append((pin, net))
        cells.append((cell, name.lstrip("\\"), pins))
    if not cells:
        raise NetlistError("no cell instance found")

    aliases = [(left.replace(" ", ""), right.replace(" ", "")) for left, right in ASSIGN.findall(body)]
    return ports, cells, aliases


# ---------------------------------------------------------------------------
# Attribution
# ---------------------------------------------------------------------------
def stage_width(context_width):
    return sum(context_width if width == "CW" else width for _, width in STAGE_MEMBERS)


def stage_bit(name, context_width):
    match = re.match(r"u_engine\.s\[(\d+)\]$", name)
    if not match:
        raise NetlistError(f"stage register {name} is not one packed vector")
    return int(match.group(1)) % stage_width(context_width)


def stage_class(name, context_width):
    bit = stage_bit(name, context_width)
    widths = [(member, context_width if width == "CW" else width) for member, width in STAGE_MEMBERS]
    position = sum(width for _, width in widths)
    for member, width in widths:
        position -= width
        if bit >= position:
            return STAGE_CLASSES.get(member, "key, path and flags")
    raise NetlistError(f"bit {bit} lies outside the stage register")


def check_stage_layout(cells, context_width):
    # The valid bit leads the record and is read in every stage, so it is
    # never removed; a different top bit means that the record has changed.
    width = stage_width(context_width)
    bits = [int(match.group(1)) for _, name, _ in cells
            for match in [re.match(r"u_engine\.s\[(\d+)\]", re.sub(r"\$_.*$", "", name))] if match]
    if bits and max(bits) != STAGES * width - 1:
        raise NetlistError(f"stage register bits reach {max(bits)}, {STAGES} records hold {STAGES * width}")


def structure_of(name, rules, context_width):
    base = re.sub(r"\$_.*$", "", name)
    for pattern, label in rules:
        if re.match(pattern, base):
            if label == "stage registers":
                return f"stage registers: {stage_class(base, context_width)}"
            return label
    return None


def layout_kind(name):
    for pattern, kind in LAYOUT_NAMES:
        if re.match(pattern, name):
            return kind
    return None


def breakdown(ports, cells, aliases, level, context_width):
    rules = SLICE_RULES if level == "slice" else TOP_RULES
    if level == "slice":
        check_stage_layout(cells, context_width)
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    loads = defaultdict(list)
    kinds = {}
    structure = {}
    for index, (cell, name, pins) in enumerate(cells):
        if PHYSICAL_ONLY.match(cell):
            kinds[index] = "physical"
            continue
        # Spare islands serve no structure until an ECO uses them.
        if name.startswith("spare_"):
            kinds[index] = "spare"
            continue
        if cell == "umq_slice":
            kinds[index] = "slice"
        elif MACRO_CELL.match(cell):
            kinds[index] = "macro"
        elif REGISTER_CELL.match(cell) or cell.startswith("ICG"):
            kinds[index] = "state"
            structure[index] = structure_of(name, rules, context_width) or "other registers"
        else:
            kinds[index] = "gate"
        outputs = 0
        for pin, net in pins:
            net = find(net)
            is_output = pin in OUTPUT_PINS or (cell == "umq_slice" and SLICE_OUTPUTS.match(pin))
            if is_output:
                outputs += 1
            else:
                loads[net].append((index, pin))
        if outputs == 0 and kinds[index] != "slice":
            raise NetlistError(f"cell {name} ({cell}) has no output pin")

    # What a load pin stands for, where it ends a cone
    def sink(index, pin):
        cell, name, _ = cells[index]
        kind = kinds[index]
        if kind == "state":
            if pin in ("CLK",):
                return "clock tree"
            if pin in ("SI", "SE"):
                return "scan"
            return structure[index]
        if kind == "macro":
            if pin == "clk":
                return "clock tree"
            return "SRAM write data" if pin == "wd_in" else "SRAM address and enables"
        if kind == "slice":
            if pin == "clk":
                return "clock tree"
            if pin.startswith("scan"):
                return "scan"
            return "slice inputs"
        return None

    port_nets = {}
    for port, direction in ports.items():
        if direction == "output":
            port_nets.setdefault(find(port), []).append(port)

    def port_structure(port):
        if port.startswith("scan_out"):
            return "scan"
        return "output ports"

    # Sets of structures reached by each gate's output, as bit masks
    labels = []
    label_bit = {}

    def bit_of(label):
        if label not in label_bit:
            label_bit[label] = 1 << len(labels)
            labels.append(label)
        return label_bit[label]

    gate_outputs = defaultdict(list)
    for index, (cell, name, pins) in enumerate(cells):
        if kinds.get(index) == "gate":
            for pin, net in pins:
                if pin in OUTPUT_PINS:
                    gate_outputs[index].append(find(net))

    reach = {}
    for start in gate_outputs:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reach:
                continue
            following = [load for net in gate_outputs[index] for load, _ in loads.get(net, [])
                         if kinds.get(load) == "gate"]
            if not expanded:
                stack.append((index, True))
                stack.extend((load, False) for load in following if load not in reach)
                continue
            mask = 0
            for net in gate_outputs[index]:
                for load, pin in loads.get(net, []):
                    if kinds.get(load) == "gate":
                        mask |= reach.get(load, 0)
                    else:
                        mask |= bit_of(sink(load, pin))
                for port in port_nets.get(net, []):
                    mask |= bit_of(port_structure(port))
            reach[index] = mask

    # Gates by the module path that hierarchical synthesis gave their names
    modules = defaultdict(int)
    for index, (cell, name, pins) in enumerate(cells):
        if kinds[index] == "gate" and re.match(r"^(.*\.)?_\d+_$", name):
            modules[re.sub(r"\[\d+\]", "[k]", name.rpartition(".")[0]) or "(top)"] += 1

    # Counting
    table = defaultdict(lambda: {"state": 0, "gates": 0.0, "shared": 0.0, "layout": 0.0})
    added = defaultdict(int)
    placed = defaultdict(float)
    totals = defaultdict(int)
    for index, (cell, name, pins) in enumerate(cells):
        kind = kinds[index]
        totals[kind] += 1
        if kind == "state":
            table[structure[index]]["state"] += 1
            continue
        if kind != "gate":
            continue
        layout = layout_kind(name)
        if layout:
            added[layout] += 1
        mask = reach.get(index, 0)
        reached = [labels[bit] for bit in range(len(labels)) if mask >> bit & 1]
        if not reached:
            reached = ["unloaded"]
        for label in reached:
            table[label]["gates"] += 1.0 / len(reached)
            if layout and layout != "remapped gates":
                table[label]["layout"] += 1.0 / len(reached)
                placed[(label, layout)] += 1.0 / len(reached)
            if len(reached) > 1:
                table[label]["shared"] += 1.0 / len(reached)
    return table, added, placed, totals, modules


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def report(table, added, placed, totals, modules, title):
    width = max(len(label) for label in table) + 2
    lines = [f"# {title}",
             f"{'structure':<{width}}{'state':>8}{'gates':>10}{'of them shared':>16}{'cells':>10}"
             f"{'added in layout':>17}"]
    state_sum = 0
    gate_sum = 0.0
    for label in sorted(table, key=lambda item: -(table[item]["state"] + table[item]["gates"])):
        row = table[label]
        state_sum += row["state"]
        gate_sum += row["gates"]
        lines.append(f"{label:<{width}}{row['state']:>8}{row['gates']:>10.0f}{row['shared']:>16.0f}"
                     f"{row['state'] + row['gates']:>10.0f}{row['layout']:>17.0f}")
    lines.append(f"{'standard cells':<{width}}{state_sum:>8}{gate_sum:>10.0f}{'':>16}{state_sum + gate_sum:>10.0f}")
    for kind in ("macro", "slice", "physical", "spare"):
        if totals.get(kind):
            lines.append(f"{kind + ' instances, apart':<{width}}{totals[kind]:>44}")
    if added:
        lines.append("# cells named by the layout, among the gates above")
        for kind in sorted(added):
            lines.append(f"{kind:<{width}}{added[kind]:>44}")
    if placed:
        kinds = sorted({kind for _, kind in placed})
        lines.append("# cells added in layout, by structure and kind")
        lines.append(f"{'structure':<{width}}" + "".join(f"{kind:>16}" for kind in kinds))
        for label in sorted({label for label, _ in placed}, key=lambda item: -table[item]["layout"]):
            lines.append(f"{label:<{width}}" + "".join(f"{placed.get((label, kind), 0):>16.0f}" for kind in kinds))
    if len(modules) > 1:
        lines.append("# gates by module, as the hierarchical run grouped them")
        for module in sorted(modules, key=lambda item: -modules[item]):
            lines.append(f"{module:<{width}}{modules[module]:>44}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="cell counts of a flat netlist by structure")
    parser.add_argument("netlist")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--walks", type=int, default=12, help="WALKS of the slice netlist")
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()

    context_width = max(1, (arguments.walks - 1).bit_length())
    try:
        with open(arguments.netlist) as handle:
            ports, cells, aliases = read_netlist(handle.read())
        table, added, placed, totals, modules = breakdown(ports, cells, aliases, arguments.level, context_width)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"cell_breakdown: {arguments.netlist}: {error}", file=sys.stderr)
        print("FAIL  netlist not read")
        return 2

    print(report(table, added, placed, totals, modules, arguments.title or arguments.netlist))
    if "other registers" in table:
        print("FAIL  registers outside every structure")
        return 1
    print("PASS  every register placed in a structure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
