#!/usr/bin/env python3
"""Copy of a netlist with a chain of delay cells in front of one flop's pin, a planted fault for flat timing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("planted")
    parser.add_argument("--instance", required=True, help="flop instance, as named in the netlist")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--count", type=int, default=8)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Instance header and its pin connection
    name = re.escape(arguments.instance)
    header = re.search(r"^\s*\S+\s+\\?" + name + r"\s+\(", text, re.MULTILINE)
    if header is None:
        sys.exit(f"plant_delay: no instance {arguments.instance} in {arguments.netlist}")
    end = text.index(");", header.end())
    connection = re.compile(r"\." + arguments.pin + r"\(([^()]*)\)")
    found = connection.search(text, header.end(), end)
    if found is None:
        sys.exit(f"plant_delay: {arguments.instance} has no pin {arguments.pin}")
    source = found.group(1).strip()

    # Chain from the old net to the pin
    nets = [source] + [f"planted_delay_net_{index}" for index in range(arguments.count)]
    lines = [f" wire {net};" for net in nets[1:]]
    for index in range(arguments.count):
        lines.append(f" {arguments.cell} planted_delay_{index} (.A({nets[index]} ), .X({nets[index + 1]} ));")
    text = text[:found.start(1)] + nets[-1] + " " + text[found.end(1):]

    module_end = text.index("endmodule", header.end())
    text = text[:module_end] + "\n".join(lines) + "\n" + text[module_end:]
    open(arguments.planted, "w").write(text)
    print(f"plant_delay: {arguments.count} x {arguments.cell} in front of {arguments.instance}/{arguments.pin}, was on {source}")


if __name__ == "__main__":
    main()
