#!/usr/bin/env python3
# ===========================================================================
# handoff_gds.py  Read a hand-off GDS back against its LEF
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb


class Problems(list):
    def add(self, text):
        self.append(text)
        print(f"problem: {text}")


def lef_size(path, macro, problems):
    """SIZE and ORIGIN of one macro in a LEF, in um."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.MULTILINE | re.DOTALL)
    if not block:
        problems.add(f"no macro {macro} in {os.path.basename(path)}")
        return None
    size = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1), re.MULTILINE)
    origin = re.findall(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", block.group(1), re.MULTILINE)
    if len(size) != 1 or len(origin) > 1:
        problems.add(f"{len(size)} SIZE and {len(origin)} ORIGIN lines for {macro}")
        return None
    width, height = (float(value) for value in size[0])
    left, bottom = (-float(value) for value in origin[0]) if origin else (0.0, 0.0)
    return left, bottom, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True, help="top cell, named as the LEF's macro")
    parser.add_argument("--child", action="append", default=[], metavar="CELL=COUNT",
                        help="a cell placed COUNT times in the top, with shapes of its own")
    parser.add_argument("--empty", action="append", default=[], metavar="PATTERN",
                        help="cells that may hold no shapes")
    args = parser.parse_args()

    problems = Problems()
    label = f"{args.top}  gds  {os.path.basename(args.gds)}"

    expected = lef_size(args.lef, args.top, problems) if os.path.isfile(args.lef) else None
    if not os.path.isfile(args.lef):
        problems.add(f"cannot read {args.lef}")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # the reader's own message is the finding
        problems.add(f"cannot read {args.gds}: {error}")
        layout = None

    summary = ""
    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.cell(args.top)
        if top is None:
            problems.add(f"no cell {args.top}")
        else:
            if tops != [args.top]:
                problems.add(f"top cells {tops}, expected {args.top} alone")
            box = top.dbbox()
            if expected is not None:
                left, bottom, width, height = expected
                found = (box.left, box.bottom, box.width(), box.height())
                if any(abs(a - b) > layout.dbu for a, b in zip(found, expected)):
                    problems.add("bounding box ({:.3f}, {:.3f}) {:.3f} x {:.3f} um against LEF "
                                 "({:.3f}, {:.3f}) {:.3f} x {:.3f} um".format(*found, *expected))

            # Cells without shapes: a GDS merge that missed a view leaves one
            empty = sorted(layout.cell(index).name for index in range(layout.cells())
                           if layout.cell(index).bbox().empty())
            allowed = [name for name in empty
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty)]
            for name in empty:
                if name not in allowed:
                    problems.add(f"cell {name} holds no shapes")

            counts = []
            for entry in args.child:
                name, _, count = entry.partition("=")
                child = layout.cell(name)
                if child is None:
                    problems.add(f"no cell {name}")
                    continue
                placed = sum(instance.size() for instance in top.each_inst()
                             if instance.cell_index == child.cell_index())
                if placed != int(count):
                    problems.add(f"{name} placed {placed} times, expected {count}")
                if child.bbox().empty():
                    problems.add(f"{name} holds no shapes")
                counts.append(f"{placed} x {name}")

            summary = "top {}, ({:.3f}, {:.3f}) {:.3f} x {:.3f} um as in the LEF, {} cells".format(
                args.top, box.left, box.bottom, box.width(), box.height(), layout.cells())
            if counts:
                summary += ", " + ", ".join(counts)
            if allowed:
                summary += ", empty: " + " ".join(allowed)

    if problems:
        print(f"FAIL  {label}  {problems[0]}")
        if len(problems) > 1:
            print(f"      and {len(problems) - 1} more problems, listed above")
        return 1
    print(f"PASS  {label}  {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
