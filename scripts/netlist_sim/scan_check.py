#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist.

The chains are traced in the netlist, then a Verilator bench shifts a flush
pattern through every chain, loads all ones and unloads them, loads them
again, pulses rst_n in test mode and unloads the reset values. On the chip
it then loads a capture pattern and gives one clk pulse with scan_en low,
which the output port registers at the chains' ends must take. With
--plant it instead breaks copies of the netlist and passes only if every
copy fails.
"""

import argparse
import json
import os
import re
import sys

import netlist
import runner

TB = os.path.join(runner.ROOT, "tb")

LEVELS = {
    "viterbi_engine": {
        "bench": "scan_engine_tb",
        "scan_in": "scan_in[{i}]",
        "scan_out": "scan_out[{i}]",
        "models": [os.path.join(TB, "sram_model_reset.sv"), os.path.join(TB, "engine", "survivor_sram_model.sv"),
                   os.path.join(TB, "engine", "survivor_reset_probe.sv")],
        "capture_sources": [],
    },
    "erdenet_chip": {
        "bench": "scan_chip_tb",
        "scan_in": "link_data[{i}]",
        "scan_out": "out_data[{i}]",
        "models": [os.path.join(TB, "sram_model_reset.sv"), os.path.join(TB, "engine", "survivor_sram_model.sv"),
                   os.path.join(TB, "engine", "survivor_reset_probe.sv"), os.path.join(TB, "sram_1p_check_model.sv"),
                   os.path.join(TB, "sram_1p_1024x64_model.sv"), os.path.join(TB, "sram_1p_512x32_model.sv")],
        # The output stream's next byte and flags, which the port registers take
        "capture_sources": [r"u_output_stream\.(next_data\[\d+\]|next_valid|next_start)\$_"],
        "capture_ends": r"u_output_stream\.out_data\[\d+\]\$_",
    },
}

SIM_LINES = [
    ("scan", r"^SCAN "),
    ("sram_rule", r"^BENCH FAIL: .*(memory enable high in the cycle|reads word \d+ in the cycle it is written)"),
    ("sram_assertion", r"^\[\d+\] %Error: .*Assertion failed in .*u_macro"),
    ("stop_ignored", r"^-Info: .*Verilog \$stop, ignored due to \+verilator\+error\+limit"),
    ("report", r"^- "),
    ("blank", r"^\s*$"),
]


def trace(level, netlists, models, folder):
    config = LEVELS[level]
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, "-B", os.path.join(runner.HERE, "trace_chains.py"), "--top", level,
               "--scan-in", config["scan_in"], "--scan-out", config["scan_out"],
               "--shift", "test_mode=1", "--shift", "scan_en=1", "--output", folder]
    for path in netlists:
        command += ["--netlist", path]
    for path in models:
        command += ["--cells", path]
    for pattern in config["capture_sources"]:
        command += ["--capture-source", pattern]
    log = os.path.join(folder, "trace.log")
    try:
        runner.run(command, log, 600)
    except runner.CheckFailed:
        errors = [line.strip() for line in open(log) if line.startswith("TRACE ERROR") or line.startswith("TRACE FAIL")]
        raise runner.CheckFailed("chain trace failed: " + ("; ".join(errors[:6]) if errors else "see %s" % log))
    with open(os.path.join(folder, "chains.json")) as handle:
        return json.load(handle), [line.rstrip() for line in open(log) if line.startswith("chain ")]


def check(level, netlists, folder):
    """The whole check on one set of netlists; returns (passed, summary, details)."""
    config = LEVELS[level]
    runner.require_files(netlists + config["models"])
    models = runner.kit_cell_models(os.path.join(os.path.dirname(folder.rstrip("/")), "cells"))
    os.makedirs(folder, exist_ok=True)
    stubs, stubbed = runner.physical_cell_stubs(netlists, models + config["models"], os.path.join(folder, "physical_cells.v"))
    models = models + [stubs]

    chains, chain_lines = trace(level, netlists, models + config["models"], os.path.join(folder, "trace"))

    sources = [os.path.join(runner.HERE, config["bench"] + ".sv")] + netlists + models + config["models"]
    binary, _ = runner.verilator_build(config["bench"], sources, [runner.HERE], folder,
                                           [os.path.join(runner.HERE, "scan_shift.svh")])
    log = os.path.join(folder, "run.log")
    runner.run([binary, "+data=" + os.path.join(folder, "trace"), "+verilator+error+limit+10000000"], log, 600)

    counts, unparsed = runner.classify_lines(log, SIM_LINES)
    lines = [line.rstrip() for line in open(log, errors="replace")]
    details = list(chain_lines)
    problems = []
    if unparsed:
        problems.append("%d unparsed lines in %s, first: %s" % (len(unparsed), log, unparsed[0][:120]))

    # Misses mapped back to flops
    flops_by_chain = {}
    for chain in chains["chains"]:
        flops_by_chain[chain["index"]] = [element for element in chain["elements"] if element["kind"] == "flop"]
    for line in lines:
        match = re.match(r"SCAN MISS (\w+) chain (\d+) sample (\d+) expected (\d) seen (\d)", line)
        if not match:
            continue
        test, chain, sample = match.group(1), int(match.group(2)), int(match.group(3))
        if test == "flush":
            details.append("flush miss: chain %d, bit shifted in at cycle %d" % (chain, sample - len(flops_by_chain[chain])))
        else:
            flop = flops_by_chain[chain][len(flops_by_chain[chain]) - 1 - sample]
            details.append("%s miss: chain %d, flop %s, expected %s, seen %s"
                           % (test, chain, flop["path"], match.group(4), match.group(5)))

    details += ["capture miss: " + line[len("SCAN CAPTURE MISS "):] for line in lines
                if line.startswith("SCAN CAPTURE MISS ")]

    # The capture pattern needs every source flop on a chain and a port register at each chain's end
    tests = ["flush", "ones", "logical", "reset"]
    if config["capture_sources"]:
        tests.append("capture")
        flops = [element for chain in chains["chains"] for element in chain["elements"] if element["kind"] == "flop"]
        sources = [element["path"] for element in flops
                   if any(re.search(pattern, element["path"]) for pattern in config["capture_sources"])]
        if len(sources) != 10:
            problems.append("capture: %d source flops on the chains, not the 10 of the output stream's next byte "
                            "and flags" % len(sources))
        for index, chain_flops in sorted(flops_by_chain.items()):
            if not chain_flops or not re.search(config["capture_ends"], chain_flops[-1]["path"]):
                problems.append("capture: chain %d ends on %s, not on an output port register"
                                % (index, chain_flops[-1]["path"] if chain_flops else "nothing"))

    results = {}
    for test in tests:
        results[test] = any(re.match(r"SCAN %s .*pass$" % test, line) for line in lines)
        if not results[test]:
            problems.append("%s test %s" % (test, "failed" if any(line.startswith("SCAN %s" % test) for line in lines)
                                            else "did not run"))
    if "SCAN PASS" not in lines:
        problems.append("the bench did not end with SCAN PASS")

    flops = [element for chain in chains["chains"] for element in chain["elements"] if element["kind"] == "flop"]
    latches = [element for chain in chains["chains"] for element in chain["elements"] if element["kind"] == "latch"]
    resettable = sum(1 for element in flops if element["reset"] == "reset")
    lengths = chains["lengths"]
    inverted = sum(1 for element in flops if element["rtl_reset_value"] == 1)
    summary = ("%d chains of %s flops (%d in all, %d to %d), %d lockup latches, flush %s, ones %s, "
               "logical ones %s (%d flops with reset value 1 loaded with 0), "
               "reset %s (%d flops reset, %d without a reset kept 1), %s%d flops outside the chains, "
               "%d SRAM datasheet-rule messages while shifting"
               % (len(lengths), "/".join(str(length) for length in lengths), sum(lengths), min(lengths), max(lengths),
                  len(latches), verdict(results["flush"]), verdict(results["ones"]), verdict(results["logical"]),
                  inverted, verdict(results["reset"]), resettable, len(flops) - resettable,
                  ("capture %s, " % verdict(results["capture"])) if "capture" in results else "",
                  len(chains["plain_flops"]), counts["sram_rule"]))
    # The flops that DR-8 is about, at 1 in the ones and logical-ones loads
    requests = [element["path"] for element in flops if re.search(r"(_reset|_hold)(\[\d+\])?\$_\w+$", element["path"])]
    synchronizers = [element for element in flops if re.search(r"\.(first_stage|second_stage|data_out)\$_", element["path"])]
    details.append("reset and hold requests on the chains: %s" % (", ".join(requests) or "none"))
    details.append("synchronizer stages on the chains: %d" % len(synchronizers))
    if stubbed:
        details.append("cells without a logic model, left empty: %s" % ", ".join(stubbed))
    if problems:
        summary += "; " + "; ".join(problems)
    return not problems, summary, details


def verdict(passed):
    return "pass" if passed else "FAIL"


# Planted faults

def instance_statement(text, cell, name):
    match = re.search(r"(^|\s)%s\s+%s\s*\(" % (re.escape(cell), re.escape(name)), text)
    if not match:
        raise runner.CheckFailed("cannot find instance %s in the netlist copy" % name)
    end = text.index(";", match.end())
    return match.start(), end


def net_text(net):
    return net + " " if net.startswith("\\") else net


def set_pin(text, cell, name, pin, net):
    start, end = instance_statement(text, cell, name)
    statement = text[start:end]
    replacement = ".%s(%s)" % (pin, net_text(net))
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin), lambda match: replacement, statement)
    if count != 1:
        raise runner.CheckFailed("instance %s has no pin %s to plant on" % (name, pin))
    return text[:start] + changed + text[end:]


def plant_faults(level, netlists, folder):
    """Copies of the level's netlist with faults, each with the text its failure must show."""
    good_folder = os.path.join(folder, "good")
    config = LEVELS[level]
    models = runner.kit_cell_models(os.path.join(os.path.dirname(folder.rstrip("/")), "cells"))
    os.makedirs(good_folder, exist_ok=True)
    stubs, _ = runner.physical_cell_stubs(netlists, models + config["models"], os.path.join(good_folder, "physical_cells.v"))
    chains, _ = trace(level, netlists, models + [stubs] + config["models"], good_folder)
    module = netlist.read_modules([netlists[0]])[level]
    instances = {instance.name: instance for instance in module.instances}

    def own_flops(index):
        chain = chains["chains"][index]
        return [element for element in chain["elements"] if element["kind"] == "flop" and not element["macro"]]

    def elements_of(index):
        return [element for element in chains["chains"][index]["elements"] if not element["macro"]]

    def data_pin(element):
        return "SCD" if element["kind"] == "flop" else "D"

    def pin_net(element, pin):
        return instances[element["name"]].connections[pin][0]

    # A tie-low cell of our own to plant with, since a level may have none
    text = open(netlists[0]).read()
    tie_low = "netlist_sim_planted_low"
    start = re.search(r"^module\s+%s\b" % re.escape(level), text, re.M)
    if start is None:
        raise runner.CheckFailed("no module %s in %s" % (level, netlists[0]))
    header_end = text.index(";", start.end()) + 1
    end = text.index("endmodule", header_end)
    text = (text[:header_end] + "\n wire %s;" % tie_low + text[header_end:end]
            + " sg13g2_tielo netlist_sim_planted_tie (.L_LO(%s));\n" % tie_low + text[end:])
    faults = []

    # Chain structure
    if level == "viterbi_engine":
        victim = own_flops(3)[100]
        broken = set_pin(text, victim["cell"], victim["name"], "SCD", tie_low)
        faults.append(("chain 3 broken at %s, its scan input tied low" % victim["path"], broken,
                       [r"chain 3 \(scan_in\[3\] to scan_out\[3\]\) is broken"]))
    else:
        # The last link_clk flop of chain 0 moved behind the first clk flop
        elements = elements_of(0)
        position = next(index for index, element in enumerate(elements) if element["kind"] == "latch")
        moved, latch, first, after = elements[position - 1], elements[position], elements[position + 1], elements[position + 2]
        if moved["clock"] != "link_clk" or first["kind"] != "flop" or after["kind"] != "flop":
            raise runner.CheckFailed("chain 0 does not start with link_clk flops and a lockup latch")
        net_before = pin_net(moved, "SCD")
        net_moved = pin_net(latch, "D")
        net_first = pin_net(after, data_pin(after))
        reordered = set_pin(text, latch["cell"], latch["name"], "D", net_before)
        reordered = set_pin(reordered, moved["cell"], moved["name"], "SCD", net_first)
        reordered = set_pin(reordered, after["cell"], after["name"], data_pin(after), net_moved)
        faults.append(("chain 0 reordered, %s moved behind %s" % (moved["path"], first["path"]), reordered,
                       [r"chain 0: no lockup latch between %s and %s" % (re.escape(first["path"]), re.escape(moved["path"]))]))

        # A synchronizer's first stage moved to the end of a link_clk share,
        # where it feeds the lockup latch as well as its second stage
        for chain_index in range(len(chains["chains"])):
            elements = elements_of(chain_index)
            position = next((place for place, element in enumerate(elements) if element["kind"] == "latch"), 0)
            stages = [place for place in range(position - 1) if "first_stage" in elements[place]["path"]]
            if stages:
                break
        else:
            raise runner.CheckFailed("no chain has a synchronizer's first stage inside its link_clk flops")
        stage, successor, latch = elements[stages[0]], elements[stages[0] + 1], elements[position]
        net_into_stage = pin_net(stage, "SCD")
        net_out_of_stage = pin_net(successor, "SCD")
        net_into_latch = pin_net(latch, "D")
        moved_stage = set_pin(text, successor["cell"], successor["name"], "SCD", net_into_stage)
        moved_stage = set_pin(moved_stage, stage["cell"], stage["name"], "SCD", net_into_latch)
        moved_stage = set_pin(moved_stage, latch["cell"], latch["name"], "D", net_out_of_stage)
        faults.append(("chain %d: synchronizer first stage %s moved to the end of the link_clk flops, before %s"
                       % (chain_index, stage["path"], latch["path"]), moved_stage,
                       [r"chain %d: synchronizer first stage %s feeds latch %s pin D"
                        % (chain_index, re.escape(stage["path"]), re.escape(latch["path"]))]))

    # The output stream's clock mux selected by scan_en, as before it took
    # test_mode alone: the port registers then miss the capture pulse
    if level == "erdenet_chip":
        mux = next((instance for instance in module.instances
                    if re.search(r"u_output_stream\.u_clock_mux\.u_cell$", instance.name)), None)
        pad = instances.get("u_pad_south_scan_en")
        if mux is None or pad is None or "p2c" not in pad.connections:
            raise runner.CheckFailed("cannot find the output stream's clock mux or the scan_en pad to plant on")
        selected = set_pin(text, mux.cell, mux.name, "S", pad.connections["p2c"][0])
        faults.append(("the output stream's clock mux %s selected by scan_en" % mux.name, selected,
                       [r"capture miss: out_data\[0\] expected 1", r"capture miss: out_clk rose 0 times"]))

    # Shift enable and reset, seen only by simulation
    shifted = own_flops(2)[len(own_flops(2)) // 3]
    planted = set_pin(text, shifted["cell"], shifted["name"], "SCE", tie_low)
    target = next(element for element in own_flops(5)[10:] if element["reset"] == "reset")
    source = next(element for index in range(8) if index != 5 for element in own_flops(index) if element["reset"] == "tied")
    planted = set_pin(planted, target["cell"], target["name"], "RESET_B", pin_net(source, "Q"))
    faults.append(("%s shifts no data (SCE tied low) and %s is reset by %s instead of rst_n"
                   % (shifted["path"], target["path"], source["path"]), planted,
                   [r"flush miss: chain 2", r"reset miss: chain 5, flop %s," % re.escape(target["path"])]))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then those of its hard macros")
    parser.add_argument("--build", required=True)
    parser.add_argument("--plant", action="store_true")
    arguments = parser.parse_args()
    name = "check-scan-%s%s" % (arguments.level, "-fault" if arguments.plant else "")

    try:
        if not arguments.plant:
            passed, summary, details = check(arguments.level, arguments.netlist, arguments.build)
            return runner.finish((name, summary), passed, details)

        runner.require_files(arguments.netlist)
        faults = plant_faults(arguments.level, arguments.netlist, arguments.build)
        undetected = 0
        for index, (description, text, expected) in enumerate(faults):
            folder = os.path.join(arguments.build, "fault_%d" % index)
            os.makedirs(folder, exist_ok=True)
            copy = os.path.join(folder, os.path.basename(arguments.netlist[0]))
            with open(copy, "w") as handle:
                handle.write(text)
            try:
                passed, summary, details = check(arguments.level, [copy] + arguments.netlist[1:], folder)
                output = [summary] + details
            except runner.CheckFailed as error:
                passed, output = False, [str(error)]
            found = [next((line for line in output if re.search(pattern, line)), None) for pattern in expected]
            if passed or None in found:
                undetected += 1
                print("fault not detected: %s; the check said: %s" % (description, output[0][:300]))
            else:
                print("fault detected: %s; the check failed with: %s" % (description, " | ".join(line[:200] for line in found)))
        return runner.finish((name, "%d planted faults, %d detected" % (len(faults), len(faults) - undetected)),
                             undetected == 0)
    except (runner.CheckFailed, netlist.NetlistError) as error:
        return runner.finish((name, str(error)), False)


if __name__ == "__main__":
    sys.exit(main())
