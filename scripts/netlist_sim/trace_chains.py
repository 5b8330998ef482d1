#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan output back to its scan input.

The trace follows the scan data pins (SCD) of the scan flops, the D pins of
lockup latches, buffers, inverters, pads, multiplexers whose select is fixed
in shift mode and the scan ports of hard macros, whose own netlist is read
too. It fails on anything else. It writes the chains in shift order with each
element's clock and reset, checks the chain rules of the specification and
writes the bench's expected data.
"""

import argparse
import json
import re
import sys

import netlist


# Cell classes by name
def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_", cell) is not None


class Context:
    """One level of the hierarchy: a module, its path and where it sits in its parent."""

    def __init__(self, design, module, prefix, parent=None, instance=None):
        self.design = design
        self.view = design.view(module)
        self.module = module
        self.prefix = prefix
        self.parent = parent
        self.instance = instance

    def path(self, name):
        return self.prefix + name.lstrip("\\")

    def child(self, instance):
        return Context(self.design, self.view.instances[instance].cell, self.path(instance) + "/", self, instance)


class TraceError(Exception):
    pass


def describe(context, driver):
    kind, name, pin = driver
    if kind == "cell":
        return "%s %s pin %s" % (context.view.instances[name].cell, context.path(name), pin)
    return "%s %s" % (kind, context.path(name))


class Tracer:
    def __init__(self, design, top, shift_values):
        self.design = design
        self.top = Context(design, top, "")
        self.shift_values = shift_values
        self.value_cache = {}
        self.flop_contexts = {}

    # Net values in shift mode

    def value(self, context, net, depth=0):
        """0, 1 or None for a net in shift mode, from the test pins and the ties."""
        if depth > 200:
            return None
        key = (context.prefix, net)
        if key in self.value_cache:
            return self.value_cache[key]
        result = None
        driver = context.view.driver(net)
        if driver is None:
            result = None
        elif driver[0] == "constant":
            result = int(net[-1])
        elif driver[0] == "assign":
            result = self.value(context, driver[1], depth + 1)
        elif driver[0] == "port":
            if context.parent is None:
                result = self.shift_values.get(net)
            else:
                outer = context.parent.view.pins[context.instance].get(net)
                result = None if outer is None else self.value(context.parent, outer, depth + 1)
        else:
            instance = context.view.instances[driver[1]]
            pins = context.view.pins[driver[1]]
            cell = instance.cell

            def get(pin):
                return self.value(context, pins[pin], depth + 1) if pin in pins else None

            if cell == "sg13g2_tiehi":
                result = 1
            elif cell == "sg13g2_tielo":
                result = 0
            elif is_buffer(cell):
                result = get("A")
            elif is_inverter(cell):
                a = get("A")
                result = None if a is None else 1 - a
            elif cell == "sg13g2_IOPadIn":
                result = get("pad")
            elif re.match(r"sg13g2_(and|nand|or|nor)\d_", cell):
                inputs = [get(pin) for pin in ("A", "B", "C", "D") if pin in pins]
                if cell.startswith("sg13g2_and") or cell.startswith("sg13g2_nand"):
                    known = 0 if 0 in inputs else (1 if None not in inputs else None)
                else:
                    known = 1 if 1 in inputs else (0 if None not in inputs else None)
                if known is not None and (cell.startswith("sg13g2_nand") or cell.startswith("sg13g2_nor")):
                    known = 1 - known
                result = known
            elif re.match(r"sg13g2_mux2_", cell):
                select = get("S")
                result = None if select is None else get("A1" if select else "A0")
        self.value_cache[key] = result
        return result

    # Clock and reset sources

    def clock_root(self, context, net):
        """Top-level port that clocks a net in shift mode, and whether it is inverted."""
        inverted = False
        for _ in range(200):
            driver = context.view.driver(net)
            if driver is None:
                raise TraceError("clock net %s has no driver" % context.path(net))
            kind, name, pin = driver
            if kind == "assign":
                net = name
                continue
            if kind == "port":
                if context.parent is None:
                    return name, inverted
                net = context.parent.view.pins[context.instance][name]
                context = context.parent
                continue
            if kind == "constant":
                raise TraceError("clock net %s is tied" % context.path(net))
            cell = context.view.instances[name].cell
            pins = context.view.pins[name]
            if is_buffer(cell):
                net = pins["A"]
            elif is_inverter(cell):
                net = pins["A"]
                inverted = not inverted
            elif is_clock_gate(cell):
                net = pins["CLK"]
            elif cell == "sg13g2_IOPadIn":
                net = pins["pad"]
            elif re.match(r"sg13g2_mux2_", cell):
                select = self.value(context, pins["S"])
                if select is None:
                    raise TraceError("clock multiplexer %s has no fixed select in shift mode" % context.path(name))
                net = pins["A1" if select else "A0"]
            else:
                raise TraceError("clock net %s comes from %s" % (context.path(net), describe(context, driver)))
        raise TraceError("clock net %s: no root within 200 cells" % context.path(net))

    def reset_kind(self, context, net):
        """'tied' for a reset pin held inactive by a tie cell, else 'reset'."""
        value = self.value(context, net)
        if value == 1:
            return "tied"
        if value == 0:
            return "held"
        return "reset"

    # Loads of a net

    def loads(self, context, net):
        """Cell pins and ports that a net reaches through buffers, inverters and assigns."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in context.view.loads.get(net, []):
                kind, name, pin = load
                if kind == "assign":
                    pending.append(name)
                    continue
                if kind == "cell":
                    cell = context.view.instances[name].cell
                    if is_buffer(cell) or is_inverter(cell):
                        definition = self.design.definition(cell)
                        for pin_bit, output in context.view.pins[name].items():
                            if definition.direction(pin_bit) == "output":
                                pending.append(output)
                        continue
                found.append(load)
        return found

    # Chains

    def trace(self, context, net, stop_ports):
        """Elements from net back to an input port of the context, last first.

        Returns the elements and the input port bit reached."""
        elements = []
        inverted = False
        for _ in range(100000):
            driver = context.view.driver(net)
            if driver is None:
                raise TraceError("net %s has no driver" % context.path(net))
            kind, name, pin = driver
            if kind == "constant":
                raise TraceError("net %s is the constant %s" % (context.path(net), name))
            if kind == "assign":
                net = name
                continue
            if kind == "port":
                if stop_ports is not None and name not in stop_ports:
                    raise TraceError("chain reaches input port %s, not %s" % (context.path(name), " or ".join(sorted(stop_ports))))
                return elements, name, inverted
            instance = context.view.instances[name]
            cell = instance.cell
            pins = context.view.pins[name]
            definition = self.design.definition(cell)
            if "SCD" in definition.ports and "SCE" in definition.ports:
                if pin not in ("Q", "Q_N"):
                    raise TraceError("net %s comes from pin %s of scan flop %s" % (context.path(net), pin, context.path(name)))
                if pin == "Q_N":
                    inverted = not inverted
                root, clock_inverted = self.clock_root(context, pins["CLK"])
                self.flop_contexts[context.path(name)] = context
                elements.append({
                    "kind": "flop",
                    "path": context.path(name),
                    "name": name,
                    "cell": cell,
                    "clock": root,
                    "clock_inverted": clock_inverted,
                    "reset": self.reset_kind(context, pins["RESET_B"]) if "RESET_B" in pins else "none",
                    "rtl_kind": rtl_kind(name),
                    "rtl_reset_value": rtl_reset_value(name),
                    "macro": context.prefix.rstrip("/"),
                    "inverted_after": inverted,
                })
                inverted = False
                net = pins["SCD"]
            elif ("GATE_N" in definition.ports or "GATE" in definition.ports) and "D" in definition.ports \
                    and "CLK" not in definition.ports:
                gate_pin = "GATE_N" if "GATE_N" in definition.ports else "GATE"
                root, gate_inverted = self.clock_root(context, pins[gate_pin])
                elements.append({
                    "kind": "latch",
                    "path": context.path(name),
                    "name": name,
                    "cell": cell,
                    "clock": root,
                    # A latch is open while its clock is low when its gate is active low
                    "open_low": (gate_pin == "GATE_N") != gate_inverted,
                    "macro": context.prefix.rstrip("/"),
                })
                net = pins["D"]
            elif is_buffer(cell):
                net = pins["A"]
            elif is_inverter(cell):
                inverted = not inverted
                net = pins["A"]
            elif re.match(r"sg13g2_IOPadOut", cell):
                net = pins["c2p"]
            elif cell == "sg13g2_IOPadIn":
                net = pins["pad"]
            elif re.match(r"sg13g2_mux2_", cell):
                select = self.value(context, pins["S"])
                if select is None:
                    raise TraceError("multiplexer %s in the chain has no fixed select in shift mode" % context.path(name))
                net = pins["A1" if select else "A0"]
            elif cell in self.design.modules:
                inner = context.child(name)
                inner_elements, port, inner_inverted = self.trace(inner, pin, None)
                if inner_elements:
                    inner_elements[0]["inverted_after"] ^= inverted
                    inverted = inner_inverted
                else:
                    inverted ^= inner_inverted
                for element in inner_elements:
                    element.setdefault("segment", "%s to %s" % (port, pin))
                elements.extend(inner_elements)
                net = pins.get(port)
                if net is None:
                    raise TraceError("pin %s of %s is not connected" % (port, context.path(name)))
            else:
                raise TraceError("net %s comes from %s" % (context.path(net), describe(context, driver)))
        raise TraceError("chain does not end within 100,000 cells")


def rtl_kind(name):
    """Reset of a flop as its synthesized name gives it: 'async', 'none' or 'unknown'."""
    match = re.search(r"\$_(DFFE|DFF|SDFFE|SDFFCE|SDFF|DFFSRE|DFFSR|ALDFFE|ALDFF)_([A-Z0-9]+)_$", name)
    if not match:
        return "unknown"
    kind, code = match.groups()
    if kind in ("DFF",):
        return "async" if len(code) == 3 else "none"
    if kind in ("DFFE",):
        return "async" if len(code) == 4 else "none"
    if kind.startswith("DFFSR") or kind.startswith("ALDFF"):
        return "async"
    return "none"


def rtl_reset_value(name):
    """1 for a flop that synthesis gave a reset value of 1, which it builds as a
    reset-to-0 flop between inverters, so the flop holds the inverse of the RTL
    register; else 0."""
    match = re.search(r"\$_(DFFE|DFF)_[PN][PN]([01])[PN]?_$", name)
    return int(match.group(2)) if match else 0


def all_storage(tracer, context):
    """Every scan flop, other flop and latch below a context, by path."""
    scan, plain, latches = [], [], []
    for name, instance in context.view.instances.items():
        cell = instance.cell
        if cell in tracer.design.modules:
            inner = all_storage(tracer, context.child(name))
            scan += inner[0]
            plain += inner[1]
            latches += inner[2]
            continue
        definition = tracer.design.definition(cell)
        ports = definition.ports
        if "SCD" in ports and "SCE" in ports:
            scan.append(context.path(name))
        elif "CLK" in ports and ("Q" in ports or "Q_N" in ports):
            plain.append(context.path(name))
        elif ("GATE" in ports or "GATE_N" in ports) and "D" in ports and "GCLK" not in ports:
            latches.append(context.path(name))
    return scan, plain, latches


def check_rules(chain_index, elements, errors):
    """The chain rules: lockup latches at clock changes and after a macro, a flop at each end."""
    flops = [element for element in elements if element["kind"] == "flop"]
    if not flops:
        errors.append("chain %d has no flops" % chain_index)
        return
    if elements[-1]["kind"] != "flop":
        errors.append("chain %d ends on latch %s, not on a flop" % (chain_index, elements[-1]["path"]))
    if elements[-1].get("macro"):
        errors.append("chain %d ends inside %s, not on a flop of its own level" % (chain_index, elements[-1]["macro"]))
    if elements[-1].get("clock_inverted"):
        errors.append("chain %d ends on %s, which takes the falling edge" % (chain_index, elements[-1]["path"]))

    previous = None
    latches_since = []
    for element in elements:
        if element["kind"] == "latch":
            latches_since.append(element)
            continue
        if previous is not None:
            clock_change = (previous["clock"], previous["clock_inverted"]) != (element["clock"], element["clock_inverted"])
            leaves_macro = previous["macro"] != "" and previous["macro"] != element["macro"] and element["macro"] == ""
            if (clock_change or leaves_macro) and not latches_since:
                what = "from %s to %s" % (previous["clock"], element["clock"]) if clock_change else "out of %s" % previous["macro"]
                errors.append("chain %d: no lockup latch between %s and %s (%s)"
                              % (chain_index, previous["path"], element["path"], what))
            for latch in latches_since:
                if latch["clock"] != previous["clock"] or not latch["open_low"]:
                    errors.append("chain %d: lockup latch %s is not open while %s, the clock of %s, is low"
                                  % (chain_index, latch["path"], previous["clock"], previous["path"]))
        previous = element
        latches_since = []


def check_first_stages(tracer, chain_index, scan_in, elements, errors):
    """A synchronizer's first stage may feed only its second stage and the next flop's SCD pin.

    So it may neither start nor end the chain or an engine's segment, nor sit
    next to a lockup latch."""
    for position, element in enumerate(elements):
        if element["kind"] != "flop" or "first_stage" not in element["path"]:
            continue
        before = elements[position - 1] if position > 0 else None
        after = elements[position + 1] if position + 1 < len(elements) else None

        # Scan data in
        source = None
        if before is None:
            source = "the chain's scan input %s" % scan_in
        elif before["kind"] == "latch":
            source = "latch %s" % before["path"]
        elif before["macro"] != element["macro"]:
            if element["macro"]:
                source = "%s of %s" % (element["segment"].split(" to ")[0], element["macro"])
            else:
                source = "%s of %s" % (before["segment"].split(" to ")[1], before["macro"])
        if source is not None:
            errors.append("chain %d: synchronizer first stage %s is the first flop after %s"
                          % (chain_index, element["path"], source))

        # Scan data out, to the next flop of the same level only
        context = tracer.flop_contexts[element["path"]]
        pins = context.view.pins[element["name"]]
        next_flop = None
        if after is not None and after["kind"] == "flop" and after["macro"] == element["macro"]:
            next_flop = after["path"]
        clock = (element["clock"], element["clock_inverted"])
        data_loads = []
        wrong = []
        for pin in ("Q", "Q_N"):
            if pin not in pins:
                continue
            for kind, name, load_pin in tracer.loads(context, pins[pin]):
                if kind == "port":
                    owner = context.prefix.rstrip("/")
                    wrong.append("%s of %s" % (name, owner) if owner else "output port %s" % name)
                    continue
                load_path = context.path(name)
                cell = context.view.instances[name].cell
                ports = tracer.design.definition(cell).ports
                if load_pin == "SCD" and load_path == next_flop:
                    continue

                # Antenna diodes
                # A cell with no output, such as the ECO's sg13g2_antennanp,
                # only loads the wire and passes nothing on.
                if cell not in tracer.design.modules \
                        and not any(direction == "output" for direction, _, _ in ports.values()):
                    continue
                if load_pin == "D" and "CLK" in ports \
                        and tracer.clock_root(context, context.view.pins[name]["CLK"]) == clock:
                    data_loads.append(load_path)
                    continue
                if ("GATE" in ports or "GATE_N" in ports) and "CLK" not in ports:
                    wrong.append("latch %s pin %s" % (load_path, load_pin))
                elif cell in tracer.design.modules:
                    wrong.append("%s of %s" % (load_pin, load_path))
                else:
                    wrong.append("%s %s pin %s" % (cell, load_path, load_pin))

        # Two data loads on its own clock leave no single second stage
        if len(data_loads) > 1:
            wrong += ["flop %s pin D" % load_path for load_path in data_loads]
        if wrong:
            errors.append("chain %d: synchronizer first stage %s feeds %s%s, but may feed only its second stage "
                          "and the next flop's SCD" % (chain_index, element["path"], ", ".join(wrong),
                                                       " at the chain's end" if after is None else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", required=True, help="input port of chain {i}, such as scan_in[{i}]")
    parser.add_argument("--scan-out", required=True, help="output port of chain {i}")
    parser.add_argument("--shift", action="append", default=[], help="PORT=VALUE held in shift mode")
    parser.add_argument("--balance-percent", type=float, default=1.0)
    parser.add_argument("--output", required=True, help="folder for chains.json, chains.txt and the bench data")
    parser.add_argument("--capture-source", action="append", default=[],
                        help="pattern of the flops loaded with 1 before the capture test, all others 0")
    arguments = parser.parse_args()

    errors = []
    try:
        design = netlist.Design(arguments.netlist, arguments.cells)
        if arguments.top not in design.modules:
            raise netlist.NetlistError("no module %s in the netlists" % arguments.top)
        shift_values = {}
        for item in arguments.shift:
            port, value = item.split("=")
            shift_values[port] = int(value)
        tracer = Tracer(design, arguments.top, shift_values)
    except (netlist.NetlistError, OSError) as error:
        print("TRACE FAIL: %s" % error)
        return 1

    chains = []
    for index in range(arguments.chains):
        scan_in = arguments.scan_in.format(i=index)
        scan_out = arguments.scan_out.format(i=index)
        try:
            if scan_out not in tracer.top.view.loads:
                raise TraceError("no output port %s" % scan_out)
            elements, port, inverted = tracer.trace(tracer.top, scan_out, {scan_in})
        except (TraceError, netlist.NetlistError, KeyError) as error:
            errors.append("chain %d (%s to %s) is broken: %s" % (index, scan_in, scan_out, error))
            chains.append(None)
            continue
        elements.reverse()
        # Inversions from the scan input to each element, and from each to the output
        elements_inverted_in = inverted
        check_rules(index, elements, errors)
        try:
            check_first_stages(tracer, index, scan_in, elements, errors)
        except (TraceError, netlist.NetlistError, KeyError) as error:
            errors.append("chain %d: cannot follow the loads of its synchronizer first stages: %s" % (index, error))
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "elements": elements,
                       "inverted_at_input": elements_inverted_in})

    # Every scan flop on exactly one chain
    scan, plain, latches = all_storage(tracer, tracer.top)
    on_chains = {}
    for chain in chains:
        if chain is None:
            continue
        for element in chain["elements"]:
            if element["kind"] == "flop":
                on_chains.setdefault(element["path"], []).append(chain["index"])
    for path, indices in on_chains.items():
        if len(indices) > 1:
            errors.append("scan flop %s is on chains %s" % (path, indices))
    missing = sorted(set(scan) - set(on_chains))
    for path in missing[:20]:
        errors.append("scan flop %s is on no chain" % path)
    if len(missing) > 20:
        errors.append("%d more scan flops are on no chain" % (len(missing) - 20))

    # Reset pins against the synthesized flop names
    for chain in chains:
        if chain is None:
            continue
        for element in chain["elements"]:
            if element["kind"] != "flop":
                continue
            if element["reset"] == "held":
                errors.append("flop %s is held in reset in shift mode" % element["path"])
            elif element["rtl_kind"] == "async" and element["reset"] == "tied":
                errors.append("flop %s has an asynchronous reset in the RTL, but its RESET_B is tied off" % element["path"])
            elif element["rtl_kind"] == "none" and element["reset"] == "reset":
                errors.append("flop %s has no asynchronous reset in the RTL, but its RESET_B is driven" % element["path"])

    # Report
    lines = []
    lengths = []
    for chain in chains:
        if chain is None:
            continue
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latch_list = [element for element in chain["elements"] if element["kind"] == "latch"]
        own = sum(1 for element in flops if not element["macro"])
        by_macro = {}
        for element in flops:
            if element["macro"]:
                count, segment = by_macro.get(element["macro"], (0, element["segment"]))
                by_macro[element["macro"]] = (count + 1, segment)
        clocks = []
        for element in flops:
            if not clocks or clocks[-1] != element["clock"]:
                clocks.append(element["clock"])
        chain["length"] = len(flops)
        lengths.append(len(flops))
        segments = ", ".join("%d in %s %s" % (count, macro, segment) for macro, (count, segment) in by_macro.items())
        lines.append("chain %d: %s to %s, %d flops (%d of this level%s), %d lockup latches%s, clocks %s, %d resettable"
                     % (chain["index"], chain["scan_in"], chain["scan_out"], len(flops), own,
                        (", " + segments) if segments else "", len(latch_list),
                        (" (" + ", ".join(latch["path"] for latch in latch_list) + ")") if latch_list else "",
                        " > ".join(clocks), sum(1 for element in flops if element["reset"] == "reset")))
    spread = None
    if lengths and len(lengths) == arguments.chains:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > arguments.balance_percent:
            errors.append("chain lengths %d to %d differ by %.2f%%, over %.1f%%"
                          % (min(lengths), max(lengths), spread, arguments.balance_percent))
    lines.append("scan flops %d, on chains %d, other flops %d (not scanned), latches %d"
                 % (len(scan), len(on_chains), len(plain), len(latches)))
    if spread is not None:
        lines.append("chain lengths %d to %d, spread %.2f%% of the longest" % (min(lengths), max(lengths), spread))

    with open("%s/chains.txt" % arguments.output, "w") as handle:
        handle.write("\n".join(lines + ["ERROR: " + error for error in errors]) + "\n")
    with open("%s/chains.json" % arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains, "errors": errors,
                   "plain_flops": plain, "lengths": lengths}, handle, indent=1)
    if not errors:
        write_bench_data(chains, arguments.output, arguments.capture_source)

    for line in lines:
        print(line)
    for error in errors:
        print("TRACE ERROR: %s" % error)
    if errors:
        print("TRACE FAIL: %d errors" % len(errors))
        return 1
    print("TRACE PASS: %d chains, lengths %s, %d lockup latches"
          % (len(chains), " ".join(str(length) for length in lengths),
             sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "latch")))
    return 0


def write_bench_data(chains, folder, capture_sources=()):
    """Chain lengths, inversions, loads and the expected unloads, for the bench.

    Line n of an expectation file holds one hex digit for each of chains 7 to
    0, the bit seen at its scan output before the n-th shift edge of an
    unload, or 2 beyond the chain's end. Line n of a load file holds the
    bits shifted in at the n-th edge of a load. The capture load, written
    when capture sources are named, puts 1 into those flops and 0 into all
    others, as RTL values."""
    longest = max(chain["length"] for chain in chains)
    count = len(chains)
    tables = {name: [["2"] * count for _ in range(longest)]
              for name in ("expect_ones", "expect_logical", "expect_reset")}
    load = [["0"] * count for _ in range(longest)]
    capture_load = [["0"] * count for _ in range(longest)]
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]

        # Inversions from the scan input to each flop, and from each flop to the output
        inverted_in = []
        state = int(chain["inverted_at_input"])
        for element in flops:
            inverted_in.append(state)
            state ^= int(element["inverted_after"])
        chain["inverted_total"] = state
        inverted_out = []
        later = 0
        for element in reversed(flops):
            later ^= int(element["inverted_after"])
            inverted_out.append(later)
        inverted_out.reverse()

        length = len(flops)
        column = chain["index"]
        for position, element in enumerate(flops):
            sample = length - 1 - position
            ones = 1 ^ inverted_in[position]
            logical = 1 ^ element["rtl_reset_value"]
            after_reset = 0 if element["reset"] == "reset" else ones
            tables["expect_ones"][sample][column] = str(ones ^ inverted_out[position])
            tables["expect_logical"][sample][column] = str(logical ^ inverted_out[position])
            tables["expect_reset"][sample][column] = str(after_reset ^ inverted_out[position])
            load[longest - 1 - position][column] = str(logical ^ inverted_in[position])
            source = int(any(re.search(pattern, element["path"]) for pattern in capture_sources))
            capture_load[longest - 1 - position][column] = str(source ^ element["rtl_reset_value"] ^ inverted_in[position])

    with open("%s/lengths.mem" % folder, "w") as handle:
        for chain in chains:
            handle.write("%x\n" % chain["length"])
    with open("%s/inverted.mem" % folder, "w") as handle:
        for chain in chains:
            handle.write("%x\n" % chain["inverted_total"])
    tables["load_logical"] = load
    if capture_sources:
        tables["load_capture"] = capture_load
    for name, table in tables.items():
        with open("%s/%s.mem" % (folder, name), "w") as handle:
            for row in table:
                handle.write("".join(reversed(row)) + "\n")


if __name__ == "__main__":
    sys.exit(main())
