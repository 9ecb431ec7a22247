#!/usr/bin/env python3
# =============================================================================
# throughput_draws.py  Sustained-mix draws and their rate table
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "scripts"))

from gen_cases import Case, spread_sources  # noqa: E402
from four_state import icg_model  # noqa: E402

WINDOW_EVENTS = 10000
WINDOWS = ("window_1", "window_2")
TARGET = 0.9


# -----------------------------------------------------------------------------
# Warm-up schemes
# -----------------------------------------------------------------------------

# empty: 2,000 mixed events from an empty block, sources 0 to 255
def warm_empty(case):
    sources = list(range(256))
    tags = list(range(16))
    case.mixed(2000, sources, tags)
    return sources, tags


# sustained: as the sustained case, so seed 101 repeats its first 11,600 events
def warm_sustained(case):
    sources = spread_sources(case.rng, 256)
    tags = list(range(16))
    for _ in range(600):
        case.insert(case.rng.choice(sources), case.rng.choice(tags))
    case.mixed(1000, sources, tags)
    return sources, tags


SCHEMES = {"empty": warm_empty, "sustained": warm_sustained}


# -----------------------------------------------------------------------------
# Case of one draw
# -----------------------------------------------------------------------------

# Both windows run back to back in one event stream. The gap between the last
# capture of the first window and the first of the second is counted in
# neither, which is at most one event's stall.
def draw_case(scheme, seed):
    case = Case(f"{scheme}_{seed}", seed)
    case.gaps(0)
    case.ready(0)
    case.section("warm-up")
    sources, tags = SCHEMES[scheme](case)
    for window in WINDOWS:
        case.section(window)
        case.measure(window, WINDOW_EVENTS, 0)
        case.mixed(WINDOW_EVENTS, sources, tags)
    case.mixed(200, sources, tags)
    case.check_counters()
    return case


def write_case(case, folder, scheme, seed):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{case.name}.txt"
    header = [f"# scripts/throughput_draws.py generates this file "
              f"(scheme {scheme}, seed {seed}); do not edit",
              f"# {len(WINDOWS)} measured windows of {WINDOW_EVENTS} events after the warm-up"]
    path.write_text("\n".join(header + case.lines) + "\n")
    return path


def command_cases(args):
    folder = Path(args.out)
    for seed in args.seeds:
        case = draw_case(args.scheme, seed)
        path = write_case(case, folder, args.scheme, seed)
        print(f"{path}: {case.events} events")


# -----------------------------------------------------------------------------
# Source list of the bench
# -----------------------------------------------------------------------------

def command_files(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    model = out / "icg_model.v"
    model.write_text(icg_model(args.kit))
    files = [str(model)] + args.ram_models + design["files"] + design["bench"]["files"]
    (out / "files.f").write_text("\n".join(files) + "\n")


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

FIGURE = re.compile(r"^FIGURE (\S+) ([0-9.]+)", re.M)


def read_draw(folder):
    log_path = folder / "sim.log"
    status_path = folder / "sim.status"
    log = log_path.read_text(errors="replace") if log_path.is_file() else ""
    status = status_path.read_text().split()[0] if status_path.is_file() else "missing"
    figures = dict(FIGURE.findall(log))
    problems = []
    if status != "0":
        problems.append(f"exit status {status}")
    if "BENCH PASS" not in log:
        problems.append("no BENCH PASS")
    rates = []
    for window in WINDOWS:
        if window in figures:
            rates.append(float(figures[window]))
        else:
            problems.append(f"no figure {window}")
    return rates, problems


def command_table(args):
    runs = Path(args.runs)
    rows = []
    failures = []
    for name in args.draws:
        scheme, seed = name.rsplit("_", 1)
        rates, problems = read_draw(runs / name)
        rows.append((scheme, seed, rates))
        failures += [f"{name}: {text}" for text in problems]

    print(f"{'Scheme':<10} {'Seed':>5} {'Window 1':>9} {'Window 2':>9}")
    for scheme, seed, rates in rows:
        cells = "".join(f" {rate:9.3f}" for rate in rates) + " " * 10 * (len(WINDOWS) - len(rates))
        print(f"{scheme:<10} {seed:>5}{cells}")

    for scheme in dict.fromkeys(row[0] for row in rows):
        rates = [rate for row in rows if row[0] == scheme for rate in row[2]]
        if not rates:
            continue
        below = sum(1 for row in rows if row[0] == scheme and min(row[2], default=1) < TARGET)
        draws = sum(1 for row in rows if row[0] == scheme)
        print(f"{scheme:<10} min {min(rates):.3f} max {max(rates):.3f}, "
              f"{below} of {draws} draws below {TARGET} in a window")

    # Only the specification's warm-up is held to the target; the other
    # scheme is reported.
    judged = [(seed, rates) for scheme, seed, rates in rows if scheme == args.judge]
    if not judged:
        failures.append(f"no draw of the judged warm-up {args.judge}")
    for seed, rates in judged:
        for window, rate in zip(WINDOWS, rates):
            if rate < TARGET:
                failures.append(f"{args.judge}_{seed}: {window} {rate:.3f} below {TARGET}")

    for text in failures:
        print(f"FAIL  {text}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    cases = steps.add_parser("cases")
    cases.add_argument("--scheme", choices=sorted(SCHEMES), required=True)
    cases.add_argument("--seeds", type=int, nargs="+", required=True)
    cases.add_argument("--out", required=True)

    files = steps.add_parser("files")
    files.add_argument("--design", required=True)
    files.add_argument("--kit", required=True)
    files.add_argument("--ram-models", nargs="+", required=True)
    files.add_argument("--out", required=True)

    table = steps.add_parser("table")
    table.add_argument("--runs", required=True)
    table.add_argument("--draws", nargs="+", required=True)
    table.add_argument("--judge", choices=sorted(SCHEMES), required=True)

    args = parser.parse_args()
    if args.step == "cases":
        command_cases(args)
        return 0
    if args.step == "files":
        command_files(args)
        return 0
    return command_table(args)


if __name__ == "__main__":
    sys.exit(main())
