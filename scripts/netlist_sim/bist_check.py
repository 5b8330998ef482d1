#!/usr/bin/env python3
"""Memory BIST of the chip's netlist, started and polled over the TAP, with the
engines' own netlists inside. It counts the core cycles from Update-DR of the
start to the MBIST_STATUS read that first shows done, as the chip bench does.
With --plant it runs again against a lowered limit, which must fail."""

import argparse
import os
import re
import sys

import runner

TB = os.path.join(runner.ROOT, "tb")
MODELS = [os.path.join(TB, "sram_model_reset.sv"), os.path.join(TB, "engine", "survivor_sram_model.sv"),
          os.path.join(TB, "engine", "survivor_reset_probe.sv"),
          os.path.join(TB, "sram_1p_check_model.sv"), os.path.join(TB, "sram_1p_1024x64_model.sv"),
          os.path.join(TB, "sram_1p_512x32_model.sv")]

SIM_LINES = [
    ("bist", r"^BIST "),
    ("report", r"^- "),
    ("blank", r"^\s*$"),
]


def check(netlists, folder, limit):
    runner.require_files(netlists + MODELS + [os.path.join(TB, "tap_driver.svh")])
    models = runner.kit_cell_models(os.path.join(os.path.dirname(folder.rstrip("/")), "cells"))
    os.makedirs(folder, exist_ok=True)
    stubs, _ = runner.physical_cell_stubs(netlists, models + MODELS, os.path.join(folder, "physical_cells.v"))
    sources = [os.path.join(runner.HERE, "bist_chip_tb.sv")] + netlists + models + [stubs] + MODELS
    binary, _ = runner.verilator_build("bist_chip_tb", sources, [runner.HERE, TB], folder,
                                       [os.path.join(TB, "tap_driver.svh")])
    log = os.path.join(folder, "run_limit_%d.log" % limit)
    try:
        runner.run([binary, "+mbist_limit=%d" % limit], log, 600)
    except runner.CheckFailed as error:
        first = [line.strip() for line in open(log, errors="replace") if "BENCH FAIL" in line or "%Error" in line]
        raise runner.CheckFailed("%s%s" % (error, (": " + first[0]) if first else ""))

    counts, unparsed = runner.classify_lines(log, SIM_LINES)
    lines = [line.rstrip() for line in open(log, errors="replace")]
    problems = [line for line in lines if line.startswith("BIST MISS") or line.startswith("BIST FAIL")]
    if unparsed:
        problems.append("%d unparsed lines in %s, first: %s" % (len(unparsed), log, unparsed[0][:160]))
    figure = next((re.match(r"BIST cycles (\d+) limit (\d+) status 0x([0-9a-f]+)", line) for line in lines
                   if line.startswith("BIST cycles")), None)
    if figure is None:
        problems.append("no BIST cycles line in %s" % log)
    if "BIST PASS" not in lines:
        problems.append("the bench did not end with BIST PASS")
    if figure:
        summary = ("memory BIST done within %s core cycles of the %s allowed, MBIST_STATUS 0x%s, on %s"
                   % (figure.group(1), figure.group(2), figure.group(3), ", ".join(netlists)))
    else:
        summary = "no figure"
    if problems:
        summary += "; " + "; ".join(problem[:200] for problem in problems[:6])
    return not problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the chip's netlist, then the engine's")
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit", type=int, required=True, help="core cycles allowed from start to done")
    parser.add_argument("--plant", type=int, help="a lowered limit that the run must miss")
    arguments = parser.parse_args()

    try:
        if arguments.plant is None:
            passed, summary = check(arguments.netlist, arguments.build, arguments.limit)
            return runner.finish(("check-bist-cycles", summary), passed)
        passed, summary = check(arguments.netlist, arguments.build, arguments.plant)
        detected = not passed and re.search(r"over %d" % arguments.plant, summary) is not None
        print("fault %s: limit lowered to %d; the check said: %s"
              % ("detected" if detected else "not detected", arguments.plant, summary))
        return runner.finish(("check-bist-cycles-fault", "1 planted fault, %d detected" % int(detected)), detected)
    except runner.CheckFailed as error:
        return runner.finish(("check-bist-cycles%s" % ("" if arguments.plant is None else "-fault"), str(error)), False)


if __name__ == "__main__":
    sys.exit(main())
