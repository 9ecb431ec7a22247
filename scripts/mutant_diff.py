#!/usr/bin/env python3
# =============================================================================
# mutant_diff.py  Every output of the top, every cycle, with and without a mutant
# =============================================================================
"""Compare the top's outputs in every cycle of every bench run, for each
mutant of a list against the unchanged design.

Each mutant is one edit of a copy of the RTL (tests/mutants/*.toml). Where an
edit names a slice instance, the slice's modules are copied under new names
and only that instance takes the copy, so the other seven slices keep the
design's RTL. The bench is built once for the design and once for each
mutant, with tb/perf/umq_port_trace.sv bound into umq_top, and every run of
design.json's bench is repeated with +port_trace. Two traces are equal
exactly when every output agrees in every cycle, valid or not.

A mutant with expect = "same" passes when every run passes the bench and no
trace differs; one with expect = "differs" passes when some trace differs.
A build, a run or a trace that is missing fails the check.

    mutant_diff.py --design design.json --list LIST --out DIR --verilate CMD
"""
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SLICE_MODULE = re.compile(r"\b(umq_slice(?:_engine|_first|_intake|_root)?)\b")
SLICE_FILES = ("rtl/umq_slice.sv", "rtl/umq_slice_engine.sv", "rtl/umq_slice_first.sv",
               "rtl/umq_slice_intake.sv", "rtl/umq_slice_root.sv")
MONITOR = "tb/perf/umq_port_trace.sv"

# The clock gate cell, as a latch and an AND, for the RTL bench build
ICG_MODEL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""

BUILD_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main",
    "--exe", "--top-module", "umq_tb", "-o", "bench", "--x-initial", "unique",
    "--x-assign", "unique", "-Itb", "-Irtl",
]
# Two start states: all ones, as sign-off's mutant runs take, and random
STARTS = {"ones": ["+verilator+seed+1", "+verilator+rand+reset+1"],
          "random": ["+verilator+seed+2", "+verilator+rand+reset+2"]}
RUN_TIMEOUT_S = 600


def apply_edit(text, mutant):
    count = text.count(mutant["find"])
    if count != 1:
        raise SystemExit(f"mutant {mutant['number']}: the edit's text occurs {count} times "
                         f"in {mutant['file']}, not once")
    return text.replace(mutant["find"], mutant["replace"])


def prepare(design, mutant, folder):
    """Write the RTL copy of one build and return its file list."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    (folder / "cells.sv").write_text(ICG_MODEL)
    files = [str(folder / "cells.sv")] + sorted(str(p) for p in Path("tb/models").glob("*.sv"))
    for name in design["files"]:
        text = Path(name).read_text()
        if mutant and not mutant["instance"] and name == mutant["file"]:
            text = apply_edit(text, mutant)
        if mutant and mutant["instance"] and name == "rtl/umq_top.sv":
            pattern = re.compile(r"\bumq_slice(\s+" + re.escape(mutant["instance"]) + r"\s*\()")
            text, count = pattern.subn(r"umq_slice_mut\1", text)
            if count != 1:
                raise SystemExit(f"mutant {mutant['number']}: instance {mutant['instance']} "
                                 f"found {count} times in umq_top")
        copy = rtl / Path(name).name
        copy.write_text(text)
        files.append(str(copy))
    if mutant and mutant["instance"]:
        if mutant["file"] not in SLICE_FILES:
            raise SystemExit(f"mutant {mutant['number']}: {mutant['file']} is not a slice file")
        for name in SLICE_FILES:
            text = Path(name).read_text()
            if name == mutant["file"]:
                text = apply_edit(text, mutant)
            copy = rtl / (Path(name).stem + "_mut.sv")
            copy.write_text(SLICE_MODULE.sub(r"\1_mut", text))
            files.append(str(copy))
    files += ["tb/umq_tb.sv", MONITOR]
    return files


def build(verilate, files, folder, log):
    command = shlex.split(verilate) + BUILD_OPTIONS + ["--Mdir", str(folder / "obj")] + files
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        if status == 0:
            status = subprocess.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vumq_tb.mk",
                                     "-j", "4", "OPT_FAST=-O1"],
                                    stdout=out, stderr=subprocess.STDOUT).returncode
    return status


def run_name(plusargs):
    return ",".join(a.lstrip("+") for a in plusargs.split())


def run_bench(folder, start, plusargs, period_ns, trace, log):
    command = [str(folder / "obj" / "bench")] + start + plusargs.split() + \
              [f"+period_ns={period_ns}", f"+port_trace={trace}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    # The simulator's own closing report lines start with '- '.
    lines = [line for line in Path(log).read_text(errors="replace").strip().splitlines()
             if not line.startswith("- ")]
    passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and \
        not any("BENCH FAIL" in line for line in lines)
    return passed, status


def first_difference(reference, other):
    """Line number and both lines of the first difference, or None."""
    ref_lines = reference.read_text().splitlines()
    other_lines = other.read_text().splitlines()
    for number, (a, b) in enumerate(zip(ref_lines, other_lines), 1):
        if a != b:
            return number, a, b
    if len(ref_lines) != len(other_lines):
        number = min(len(ref_lines), len(other_lines)) + 1
        return number, (ref_lines[number - 1] if number <= len(ref_lines) else "(end)"), \
            (other_lines[number - 1] if number <= len(other_lines) else "(end)")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilate", required=True, help="simulator build command")
    parser.add_argument("--only", type=int, action="append", default=[],
                        help="mutant number to take (repeatable); default all")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    mutants = tomllib.loads(Path(args.list).read_text())["mutant"]
    if args.only:
        mutants = [m for m in mutants if m["number"] in args.only]
    runs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    builds = [("design", None)] + [(f"mutant_{m['number']}", m) for m in mutants]
    failures = []
    results = {}
    for name, mutant in builds:
        folder = out / name
        start = time.time()
        files = prepare(design, mutant, folder)
        status = build(args.verilate, files, folder, folder / "build.log")
        if status != 0:
            failures.append(f"{name}: build failed (status {status}), see {folder / 'build.log'}")
            results[name] = None
            continue
        results[name] = {}
        for start_name, start_args in STARTS.items():
            for plusargs in runs:
                run = f"{run_name(plusargs)},start={start_name}"
                trace = folder / f"{run}.trace"
                trace.unlink(missing_ok=True)
                passed, status = run_bench(folder, start_args, plusargs, period_ns, trace,
                                           folder / f"{run}.log")
                results[name][run] = (passed, status, trace)
        print(f"{name}: built and ran {len(results[name])} runs in {time.time() - start:.0f} s",
              flush=True)

    report = []
    reference = results.get("design")
    if reference is None:
        failures.append("design: no build, so nothing can be compared")
    else:
        for run, (passed, status, trace) in reference.items():
            if not passed:
                failures.append(f"design: run {run} did not pass the bench (status {status})")
            if not trace.is_file():
                failures.append(f"design: run {run} wrote no trace")
        for name, mutant in builds[1:]:
            if results[name] is None:
                continue
            differing = []
            bench_failed = []
            for run, (passed, status, trace) in results[name].items():
                if not passed:
                    bench_failed.append(run)
                ref_trace = reference[run][2]
                if not trace.is_file() or not ref_trace.is_file():
                    failures.append(f"{name}: run {run} has no trace to compare")
                    continue
                difference = first_difference(ref_trace, trace)
                if difference:
                    differing.append((run, difference))
            verdict = "differs" if differing else "same"
            line = f"{name} ({mutant['change']}): outputs differ in " \
                   f"{len(differing)} of {len(results[name])} runs; the bench failed in " \
                   f"{len(bench_failed)} ({', '.join(bench_failed) or 'none'})"
            report.append(line)
            for run, (number, a, b) in differing[:3]:
                report.append(f"  {run}, trace line {number}:")
                report.append(f"    design {a}")
                report.append(f"    mutant {b}")
            if verdict != mutant["expect"]:
                failures.append(f"{name}: outputs {verdict}, expected {mutant['expect']}")
            if mutant["expect"] == "same" and bench_failed:
                failures.append(f"{name}: the bench failed in {', '.join(bench_failed)}")

    text = "\n".join(report + [f"FAIL {f}" for f in failures] +
                     ["MUTANT DIFF " + ("FAIL" if failures else "PASS")]) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
