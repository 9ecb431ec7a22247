#!/usr/bin/env python3
# ===========================================================================
# utilization.py  Core utilization of a placed or routed DEF
# ===========================================================================

import argparse
import gzip
import re
import sys
from collections import Counter


class LayoutError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---------------------------------------------------------------------------
# LEF masters and sites
# ---------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        current = None
        kind = None
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    current, kind = words[0], "PROPERTYDEFINITIONS"
                elif words[0] in ("MACRO", "SITE") and len(words) >= 2 and current is None:
                    current, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[current] = {"class": None, "size": None, "file": path}
                elif kind == "PROPERTYDEFINITIONS" and words[:2] != ["END", current]:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == current:
                    if kind == "MACRO" and None in masters[current].values():
                        raise LayoutError(f"{path}:{number}: {current} has no CLASS or SIZE")
                    current = None
                elif current and words[0] == "CLASS" and kind == "MACRO":
                    masters[current]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif current and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise LayoutError(f"{path}:{number}: cannot read {line.strip()!r}")
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[current]["size"] = size
                    else:
                        sites[current] = size
        if current is not None:
            raise LayoutError(f"{path}: {kind} {current} has no END")
    return masters, sites


# ---------------------------------------------------------------------------
# DEF header, rows and components
# ---------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.DOTALL)
LOCATION = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    with open_text(path) as handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in POINT.findall(text)]
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if not match:
                    raise LayoutError(f"{path}:{number}: cannot read {text!r}")
                rows.append(match.groups())
            elif text.startswith("COMPONENTS"):
                declared = int(text.split()[1])
                statement = ""
                for number, line in lines:
                    text = line.strip()
                    if text.startswith("END COMPONENTS"):
                        break
                    statement += " " + text
                    if not text.endswith(";"):
                        continue
                    match = COMPONENT.match(statement.strip().rstrip(";"))
                    if not match:
                        raise LayoutError(f"{path}:{number}: cannot read {statement.strip()!r}")
                    name, master, rest = match.groups()
                    placed = LOCATION.search(rest)
                    components.append((name, master, placed.groups() if placed else None))
                    statement = ""
                else:
                    raise LayoutError(f"{path}: COMPONENTS has no END")
                if len(components) != declared:
                    raise LayoutError(f"{path}: {len(components)} components read, {declared} declared")
                break
    if units is None or not die or not rows or not components:
        missing = [label for label, value in (("UNITS", units), ("DIEAREA", die), ("ROW", rows),
                                              ("COMPONENTS", components)) if not value]
        raise LayoutError(f"{path}: no {', '.join(missing)}")
    return units, die, rows, components


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def polygon_area(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return abs(x1 - x0) * abs(y1 - y0)
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser(description="utilization of the core of a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lefs)
        units, die, rows, components = read_def(arguments.def_file)
    except (OSError, ValueError, LayoutError) as error:
        print(f"utilization: {error}", file=sys.stderr)
        print("FAIL  layout not read")
        return 2

    problems = []

    # Core from the rows
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            problems.append(f"row site {site} is in no LEF")
            continue
        width, height = (round(value * units) for value in sites[site])
        x, y, count_x, count_y = int(x), int(y), int(count_x), int(count_y)
        step_x = int(step_x) if step_x else width
        step_y = int(step_y) if step_y else height
        box = (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))

    # Instance areas by class
    area = Counter()
    count = Counter()
    macro_boxes = []
    for name, master, placement in components:
        if master not in masters:
            problems.append(f"{name}: master {master} is in no LEF")
            continue
        if placement is None:
            problems.append(f"{name}: not placed")
            continue
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("BLOCK"):
            group = "macro"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind == "CORE WELLTAP":
            group = "tap"
        elif kind.startswith("CORE"):
            group = "logic"
        else:
            problems.append(f"{name}: master {master} of class {kind}")
            continue
        area[group] += width * height
        count[group] += 1
        if group == "macro":
            _, x, y, orientation = placement
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            macro_boxes.append((x, y, x + round(width * units), y + round(height * units)))

    if problems:
        for problem in problems[:20]:
            print(f"utilization: {arguments.def_file}: {problem}", file=sys.stderr)
        print(f"FAIL  {len(problems)} items not read")
        return 2

    square = float(units * units)
    die_area = polygon_area(die) / square
    die_box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height
    macros_in_core = sum(overlap(box, core) for box in macro_boxes) / square
    free_area = core_area - macros_in_core
    cell_area = area["logic"] + area["tap"]

    # Report
    print(f"Utilization of {arguments.def_file}")
    print(f"  die       {(die_box[2] - die_box[0]) / units:9.3f} x {(die_box[3] - die_box[1]) / units:8.3f} um"
          f"  {die_area:10.1f} um2")
    print(f"  core      {core_width:9.3f} x {core_height:8.3f} um  {core_area:10.1f} um2"
          f"  at ({core[0] / units:.3f}, {core[1] / units:.3f})")
    print(f"  {'group':<16} {'count':>8} {'area um2':>12}")
    for group, label in (("logic", "logic cells"), ("tap", "tap cells"), ("macro", "macros"),
                         ("fill", "fill and decap")):
        print(f"  {label:<16} {count[group]:>8} {area[group]:>12.1f}")
    print(f"  core free of macros          {free_area:>12.1f}")
    print(f"Cells and macros over the core: {100.0 * (cell_area + area['macro']) / core_area:6.2f}%")
    print(f"Cells over the core free of macros: {100.0 * cell_area / free_area:6.2f}%")
    print("  (cells are logic and tap cells; fill and decap cells are left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
