#!/usr/bin/env python3
# =============================================================================
# break_netlist.py    faulty netlist copies for the scan shift check
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def text_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def statement_span(text, instance):
    match = re.search(r"\s" + re.escape(text_name(instance)) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"error: instance {instance} not found")
    return match.start(), text.index(";", match.end())


def pin_span(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.compile(r"\." + pin + r"\s*\(").search(text, start, end)
    if match is None:
        raise SystemExit(f"error: {instance} has no pin {pin}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def connection(text, instance, pin):
    start, end = pin_span(text, instance, pin)
    return text[start:end]


def connect(text, instance, pin, net):
    start, end = pin_span(text, instance, pin)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain JSON from scripts/scan_chains.py for this netlist")
    parser.add_argument("fault", choices=["swap", "break", "sram", "bypass"])
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    traced = json.loads(Path(arguments.chains).read_text())
    chains = [chain["flops"] for chain in traced["chains"]]

    # A clk flop and an s_axi_aclk flop change places between chains 0 and 8.
    if arguments.fault == "swap":
        core = chains[0][len(chains[0]) // 2]
        core_next = chains[0][len(chains[0]) // 2 + 1]
        bus = chains[8][len(chains[8]) // 2]
        bus_next = chains[8][len(chains[8]) // 2 + 1]
        core_scd = connection(text, core, "SCD")
        bus_scd = connection(text, bus, "SCD")
        core_next_scd = connection(text, core_next, "SCD")
        bus_next_scd = connection(text, bus_next, "SCD")
        text = connect(text, core, "SCD", bus_scd)
        text = connect(text, bus, "SCD", core_scd)
        text = connect(text, core_next, "SCD", bus_next_scd)
        text = connect(text, bus_next, "SCD", core_next_scd)
        summary = f"{core} (chain 0) and {bus} (chain 8) swapped"

    # The middle flop of chain 3 loses its scan data input.
    elif arguments.fault == "break":
        flop = chains[3][len(chains[3]) // 2]
        text = connect(text, flop, "SCD", "")
        summary = f"SCD of {flop} (chain 3) unconnected"

    # A spare flop that an ECO took is left out of its chain again: the flop
    # after it reads the taken flop's own scan input.
    elif arguments.fault == "bypass":
        spliced = [(index, position) for index, chain in enumerate(chains)
                   for position, flop in enumerate(chain) if flop.startswith("spare_")]
        if not spliced:
            raise SystemExit("error: no taken spare flop on a chain")
        index, position = spliced[0]
        if position + 1 == len(chains[index]):
            raise SystemExit(f"error: {chains[index][position]} ends chain {index}")
        flop, following = chains[index][position], chains[index][position + 1]
        text = connect(text, following, "SCD", connection(text, flop, "SCD"))
        summary = f"{flop} (chain {index}) bypassed, {following} reads its SCD"

    # One macro is clocked straight from the clock port, past its gate.
    else:
        macro = traced["macros"][0]
        text = connect(text, macro, "A_CLK", "clk")
        summary = f"A_CLK of {macro} on the clk port"

    Path(arguments.output).write_text(text)
    print(f"{arguments.output}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
