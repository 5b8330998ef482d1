#!/usr/bin/env python3
"""Four-state Icarus Verilog run of the chip: every output known after rst_n.

Icarus 13 rejects some SystemVerilog of the RTL. When it does, the errors
are listed and the run simulates the same sources as Yosys elaborates them
with its slang front end (the one synthesis uses), written out as Verilog.
With --netlist it simulates the chip's netlist with the engines' instead.
The kit's own four-state cell models and the bench SRAM models complete it.
With --plant an X is forced on tdo after reset, which the run must report.
"""

import argparse
import json
import os
import re
import sys

import runner

TB = os.path.join(runner.ROOT, "tb")
MODELS = [os.path.join(TB, "sram_model_reset.sv"), os.path.join(TB, "engine", "survivor_sram_model.sv"),
          os.path.join(TB, "sram_1p_check_model.sv"), os.path.join(TB, "sram_1p_1024x64_model.sv"),
          os.path.join(TB, "sram_1p_512x32_model.sv")]
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

SIM_LINES = [
    ("four_state", r"^FOUR-STATE "),
    ("finish", r"\$finish called at"),
    ("blank", r"^\s*$"),
]


def kit_models():
    cells = os.path.join(runner.environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(cells, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(cells, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(cells, "sg13g2_io", "verilog", "sg13g2_io.v")]
    runner.require_files(models)
    return models


def rtl_files():
    with open(os.path.join(runner.ROOT, "designs", "erdenet_chip.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(runner.ROOT, path) for path in design["files"]]
    runner.require_files(files)
    return files


def chip_outputs():
    """Output ports of erdenet_chip as the RTL declares them."""
    text = open(os.path.join(runner.ROOT, "rtl", "chip", "erdenet_chip.sv")).read()
    header = text[text.index("module erdenet_chip"):text.index(");")]
    found = []
    for match in re.finditer(r"\boutput\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            found += ["%s[%d]" % (match.group(3), index) for index in range(low, high + 1)]
        else:
            found.append(match.group(3))
    return sorted(found)


def compile_error_lines(log):
    lines = []
    for line in open(log, errors="replace"):
        if re.search(r": (error|sorry): ", line) and "ifnone" not in line:
            lines.append(re.sub(r"^.*/", "", line.strip()))
    return lines


def elaborate(files, folder):
    """The RTL as Yosys's slang front end elaborates it, written as plain Verilog."""
    platform = os.path.join(runner.environment("FLOW_HOME"), "platforms", "ihp-sg13g2", "lib")
    sram_libraries = os.path.join(runner.environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
                 os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    libraries += [os.path.join(sram_libraries, "%s_typ_1p20V_25C.lib" % sram) for sram in SRAMS]
    runner.require_files(libraries)
    output = os.path.join(folder, "erdenet_chip_elaborated.v")
    script = "".join("read_liberty -lib %s; " % library for library in libraries)
    script += "read_slang --top erdenet_chip %s; " % " ".join(files)
    script += "hierarchy -check -top erdenet_chip; proc; bwmuxmap; write_verilog -noattr %s" % output
    runner.run(["yosys", "-m", "slang", "-q", "-p", script], os.path.join(folder, "elaborate.log"), 600)
    leftovers = sorted(set(re.findall(r"^\s+\\\$(\w+)\s", open(output).read(), re.M)))
    if leftovers:
        raise runner.CheckFailed("the elaborated RTL keeps Yosys cells that Icarus has no model of: %s" % ", ".join(leftovers))
    return output


def rtl_design(files, kit, folder, notes):
    """The RTL as written if Icarus takes it, else as Yosys elaborates it."""
    bench = os.path.join(runner.HERE, "four_state_tb.sv")
    try:
        runner.run(["iverilog", "-g2012", "-o", os.path.join(folder, "rtl_as_written.vvp"), "-s", "four_state_tb", bench]
                   + files + MODELS + kit, os.path.join(folder, "iverilog_rtl.log"), 300)
        return files, "the RTL as written"
    except runner.CheckFailed:
        errors = compile_error_lines(os.path.join(folder, "iverilog_rtl.log"))
        if not errors:
            raise
    notes.append("Icarus rejects the RTL as written with %d errors:" % len(errors))
    notes += ["  " + line for line in errors]
    return [elaborate(files, folder)], "the RTL as elaborated by Yosys (slang front end)"


def simulate(design_files, kit, folder, name, plusargs=()):
    """One compile and run; returns the problems, the summary figures and the misses."""
    bench = os.path.join(runner.HERE, "four_state_tb.sv")
    simulation = os.path.join(folder, name + ".vvp")
    runner.run(["iverilog", "-g2012", "-o", simulation, "-s", "four_state_tb", bench] + design_files + MODELS + kit,
               os.path.join(folder, name + "_iverilog.log"), 600)
    log = os.path.join(folder, name + ".log")
    runner.run(["vvp", "-n", simulation] + list(plusargs), log, 300)

    counts, unparsed = runner.classify_lines(log, SIM_LINES)
    lines = [line.rstrip() for line in open(log, errors="replace")]
    problems = []
    if unparsed:
        problems.append("%d unparsed lines in %s, first: %s" % (len(unparsed), log, unparsed[0][:160]))
    checked = sorted(re.sub(r"^FOUR-STATE output ", "", line) for line in lines if line.startswith("FOUR-STATE output "))
    declared = chip_outputs()
    if checked != declared:
        problems.append("the bench checks %s but erdenet_chip declares %s"
                        % (", ".join(sorted(set(checked) - set(declared))) or "nothing more",
                           ", ".join(sorted(set(declared) - set(checked))) or "nothing more"))
    misses = [line.replace("FOUR-STATE MISS ", "") for line in lines if line.startswith("FOUR-STATE MISS")]
    known = [line for line in lines if re.match(r"FOUR-STATE \S+ known in all \d+ samples", line)]
    window = next((line.replace("FOUR-STATE ", "") for line in lines if line.startswith("FOUR-STATE checked")), None)
    if window is None:
        problems.append("the run did not finish its window")
    if len(known) + len(misses) != len(declared):
        problems.append("%d output bits reported of %d" % (len(known) + len(misses), len(declared)))
    figures = "%d of %d output bits known from 100 ns into rst_n to 7 us after it" % (len(known), len(declared))
    if window:
        figures += " (%s)" % window
    return problems, figures, misses


def without_tdo_reset(design_files, folder):
    """A copy of the design in which the tdo register has no reset."""
    source = design_files[0]
    text = open(source).read()
    if source.endswith("_elaborated.v"):
        # always @(negedge tck, negedge tap_rst_n) if (!tap_rst_n) tdo <= 0; else tdo <= next;
        pattern = (r"always @\((negedge|posedge) (\S+ ), negedge (\S+ )\)\n(\s+)if \(!\3\) (\\u_jtag_tap\.tdo +)<= 1'h0;\n"
                   r"(\s+)else \5<= ")
        text, count = re.subn(pattern, lambda match: "always @(%s %s)\n%s%s<= " % (
            match.group(1), match.group(2), match.group(4), match.group(5)), text)
    else:
        # The flop's reset pin on a tie-high cell of our own
        pattern = r"(\\u_jtag_tap\.tdo\$_DFF_\w+ +\([^;]*?\.RESET_B\()[^)]*(\))"
        text, count = re.subn(pattern, lambda match: match.group(1) + "netlist_sim_planted_high" + match.group(2), text)
        if count == 1:
            end = text.index("endmodule", text.index("module erdenet_chip"))
            text = text[:end] + " sg13g2_tiehi netlist_sim_planted_tie (.L_HI(netlist_sim_planted_high));\n" + text[end:]
    if count != 1:
        raise runner.CheckFailed("cannot find the tdo register's reset in %s to plant on" % source)
    copy = os.path.join(folder, "planted_" + os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(text)
    return [copy] + design_files[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", action="append", help="the chip's netlist, then the engine's")
    parser.add_argument("--plant", action="store_true")
    arguments = parser.parse_args()
    name = "check-four-state%s%s" % ("-netlist" if arguments.netlist else "", "-fault" if arguments.plant else "")
    folder = arguments.build
    os.makedirs(folder, exist_ok=True)

    try:
        kit = kit_models()
        runner.require_files(MODELS)
        notes = []
        if arguments.netlist:
            runner.require_files(arguments.netlist)
            stubs, _ = runner.physical_cell_stubs(arguments.netlist, kit + MODELS, os.path.join(folder, "physical_cells.v"))
            design_files = arguments.netlist + [stubs]
            design = "the netlist " + ", ".join(arguments.netlist)
        else:
            design_files, design = rtl_design(rtl_files(), kit, folder, notes)

        if not arguments.plant:
            problems, figures, misses = simulate(design_files, kit, folder, "run")
            summary = "%s, simulating %s" % (figures, design)
            problems += misses
            if problems:
                summary += "; " + "; ".join(problems[:8])
            return runner.finish((name, summary), not problems, notes)

        # Planted faults: an X forced on tdo, and the tdo register without its reset
        faults = [("X forced on tdo after reset", design_files, ["+force_x=tdo"], r"^tdo is X .* rst_n high"),
                  ("tdo register without its reset", without_tdo_reset(design_files, folder), [], r"^tdo is X")]
        detected = 0
        for index, (description, files, plusargs, expected) in enumerate(faults):
            problems, figures, misses = simulate(files, kit, folder, "planted_%d" % index, plusargs)
            found = next((line for line in misses if re.search(expected, line)), None)
            if found and not problems:
                detected += 1
            print("fault %s: %s; the run said: %s" % ("detected" if found and not problems else "not detected",
                                                      description, " | ".join(problems + misses) or "no miss"))
        return runner.finish((name, "%d planted faults, %d detected, simulating %s" % (len(faults), detected, design)),
                             detected == len(faults))
    except runner.CheckFailed as error:
        return runner.finish((name, str(error)), False)


if __name__ == "__main__":
    sys.exit(main())
