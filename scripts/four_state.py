#!/usr/bin/env python3
# =============================================================================
# four_state.py  Unknowns after reset, prepared and judged
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from sim_run import read_run

ICG_CELL = "ICGx1_ASAP7_75t_R"


# -----------------------------------------------------------------------------
# Clock gate model
# -----------------------------------------------------------------------------
# The kit's model runs its inputs through the delayed copies that only its
# timing checks drive. The copy keeps the function and drops the checks.

def icg_model(kit):
    text = (Path(kit) / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    module = re.search(rf"^module\s+{ICG_CELL}\b.*?^endmodule", text, re.M | re.S)
    if module is None:
        raise SystemExit(f"FAIL  no {ICG_CELL} in the kit's models")
    body = module.group(0)
    used = set(re.findall(r"^\s*(altos_\w+)\s*\(", body, re.M))
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        if match.group(1) in used:
            primitives.setdefault(match.group(1), match.group(0))
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.M | re.S)
    body = re.sub(r"^\s*//\s*Timing.*?(?=^endmodule)", "", body, flags=re.M | re.S)
    body = re.sub(r"^\s*wire delayed_\w+(, delayed_\w+)*;\s*$", "", body, flags=re.M)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
    return "`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n\n" + body + "\n"


# -----------------------------------------------------------------------------
# Prepare
# -----------------------------------------------------------------------------

def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "sim.status", "setup.json"):
        (out / stale).unlink(missing_ok=True)

    design = json.loads(Path(args.design).read_text())
    sources = list(design["files"])
    replaced = {}
    for entry in args.replace:
        original, copy = entry.split("=", 1)
        if original not in sources:
            raise SystemExit(f"FAIL  {original} is not a source of {args.design}")
        sources[sources.index(original)] = copy
        replaced[original] = copy
    for path in sources + args.ram_models + [args.testbench]:
        if not Path(path).is_file():
            raise SystemExit(f"FAIL  no file {path}")

    model = out / "icg_model.v"
    model.write_text(icg_model(args.kit))
    files = [str(model)] + args.ram_models + sources + [args.testbench]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "setup.json").write_text(json.dumps({"top": design["top"], "replaced": replaced},
                                               indent=1) + "\n")

    print(f"{design['top']}: {len(sources)} sources from {args.design}")
    for original, copy in replaced.items():
        print(f"  {original} replaced by {copy}")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

SIGNAL = re.compile(r"^RESET signal (\S+) value (\S*) unknown (\d+) first (-?\d+)", re.M)


def check(args):
    out = Path(args.out)
    failures = []
    setup_path = out / "setup.json"
    if not setup_path.is_file():
        print(f"FAIL  no setup in {out}")
        return 1
    setup = json.loads(setup_path.read_text())

    seconds, log = read_run(out, "RESET END", failures)
    signals = SIGNAL.findall(log)
    if not signals and "RESET END" in log:
        failures.append("no signal was checked")

    print(f"\nFour-state reset of {setup['top']}")
    for original, copy in setup["replaced"].items():
        print(f"  with {copy} in place of {original}")
    for line in re.findall(r"^RESET (?:rst_n|presetn|checks) .*$", log, re.M):
        print(f"  {line[6:]}")
    print(f"\n{'signal':<34}  {'last value':>18}  {'unknown':>7}  result")
    for name, value, unknown, first in signals:
        bad = int(unknown) > 0
        note = f"  (first at {int(first)} ps)" if bad else ""
        print(f"{name:<34}  {value:>18}  {unknown:>7}  {'FAIL' if bad else 'pass'}{note}")
        if bad:
            failures.append(f"{name} unknown in {unknown} samples")

    print(f"\n{len(signals)} signals checked, simulated in {seconds} s")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("FOUR-STATE " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--design", required=True)
    step.add_argument("--kit", required=True)
    step.add_argument("--ram-models", nargs="+", default=[])
    step.add_argument("--testbench", required=True)
    step.add_argument("--replace", action="append", default=[])
    step.add_argument("--out", required=True)

    step = steps.add_parser("check")
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
