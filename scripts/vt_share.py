#!/usr/bin/env python3
# ===========================================================================
# vt_share.py  Threshold flavour share of a final netlist
# ===========================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")

# Fill, tap and decap cells carry a flavour but no logic. They are left out
# of the count and reported, which leaves the share no lower than with them.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:#=~&|^+\-*/<>!?'"])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------
def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------
class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise NetlistError(f"line {line}: netlist ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    def balanced(self):
        # From an opening parenthesis to its partner, nested brackets included
        pairs = {"(": ")", "[": "]", "{": "}"}
        stack = [pairs[self.take("(")[1]]]
        while stack:
            kind, value, line = self.take()
            if value in pairs:
                stack.append(pairs[value])
            elif value in (")", "]", "}"):
                if value != stack.pop():
                    raise NetlistError(f"line {line}: unbalanced {value!r}")
            elif value == ";":
                raise NetlistError(f"line {line}: ';' inside parentheses")

    def until_semicolon(self, allowed):
        while True:
            kind, value, line = self.take()
            if value == ";":
                return
            if kind not in allowed and value not in ("[", "]", ":", ",", "{", "}"):
                raise NetlistError(f"line {line}: unexpected {value!r} in a declaration")


def parse(text):
    """Return {module: Counter of instantiated cell or module names}."""
    reader = Reader(tokenize(text))
    modules = {}
    current = None
    while reader.peek()[0] is not None:
        kind, value, line = reader.peek()
        if value == "module":
            reader.take()
            current = reader.identifier()
            if current in modules:
                raise NetlistError(f"line {line}: module {current} defined twice")
            modules[current] = Counter()
            if reader.peek()[1] == "(":
                reader.balanced()
            reader.take(";")
        elif current is None:
            raise NetlistError(f"line {line}: {value!r} outside a module")
        elif value == "endmodule":
            reader.take()
            current = None
        elif value in DECLARATIONS:
            reader.take()
            reader.until_semicolon({"name", "escaped", "number"})
        elif value == "assign":
            reader.take()
            reader.until_semicolon({"name", "escaped", "number", "symbol"})
        elif kind in ("name", "escaped"):
            cell = reader.identifier()
            if reader.peek()[1] == "#":
                reader.take()
                reader.balanced()
            reader.identifier()
            if reader.peek()[1] == "[":
                raise NetlistError(f"line {line}: instance array of {cell}")
            reader.balanced()
            reader.take(";")
            modules[current][cell] += 1
        else:
            raise NetlistError(f"line {line}: unexpected {value!r}")
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------
def flatten(modules, top, macros):
    """Leaf cells below top, through modules of the file but not macros."""
    cells = Counter()

    def walk(name, copies, path):
        for cell, count in modules[name].items():
            if cell in macros or cell not in modules:
                cells[cell] += copies * count
            elif cell in path:
                raise NetlistError(f"module {cell} instantiates itself")
            else:
                walk(cell, copies * count, path | {cell})

    walk(top, 1, {top})
    return cells


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"module {requested} is not in the netlist")
        return requested
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {', '.join(sorted(tops)) or 'no module'}; name it with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, if the netlist holds several tops")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro or hardened partition, counted apart and never entered")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            modules = parse(handle.read())
        top = find_top(modules, arguments.top)
        cells = flatten(modules, top, set(arguments.macro))
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"vt_share: {arguments.netlist}: {error}", file=sys.stderr)
        print("FAIL  netlist not read")
        return 2

    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for cell, count in cells.items():
        match = CELL_NAME.match(cell)
        if cell in arguments.macro:
            macros[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical[cell] += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            unknown[cell] += count

    if unknown:
        names = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
        print(f"vt_share: {arguments.netlist}: cells of no known flavour: {names}", file=sys.stderr)
        print("FAIL  netlist not read")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: {arguments.netlist}: no standard cell in {top}", file=sys.stderr)
        print("FAIL  netlist not read")
        return 2

    # Report
    print(f"Threshold flavours of {top} in {arguments.netlist}")
    print(f"  {'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavour in flavours or flavour != "SRAM":
            print(f"  {flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>7.2f}%")
    print(f"  {'total':<8} {total:>8}")
    print(f"  fill, tap and decap cells left out: {sum(physical.values())}")
    for cell, count in sorted(macros.items()):
        print(f"  macro {cell}: {count}, left out")

    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  SLVT {share:.2f}% of {total} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
