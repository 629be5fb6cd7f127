#!/usr/bin/env python3
# =============================================================================
# scan_chains.py    scan chain trace of a gate-level netlist
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_COUNT = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["s_axi_aclk"]

BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
SCAN_FLOP_CELL = re.compile(r"sg13g2_sdf\w+$")

# Spare flops stay off the chains until an ECO takes one, with every input on
# a tie cell, so no clock reaches them in the base layout. A metal-only ECO
# keeps a taken flop's spare name, so a spare flop whose output some pin reads
# is taken, and is held to the rules of every other scan flop.
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("SCE", "SCD", "D", "CLK", "RESET_B")

# =============================================================================
# Netlist reader
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                pins.update(name.strip() for name in declaration.group(2).split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.read = set()
        self.outputs = outputs
        tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
        self.parse(tokens)

    # Statements

    def parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while position < len(tokens) and tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                equal = statement.index("=")
                targets = self.bits(statement[1:equal])
                sources = self.bits(statement[equal + 1:])
                for target, source in zip(targets, sources):
                    self.driver[target] = ("assign", source)
                    self.read.add(source)
            else:
                self.instance(statement)
        for name, direction in self.ports.items():
            for bit in self.expand(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.read.add(bit)

    def declare(self, statement):
        keyword = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            name = self.name(name)
            if width:
                self.ranges[name] = width
            if keyword != "wire":
                self.ports[name] = keyword

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                if value[0] in "hH":
                    digits = bin(int(value[1:], 16))[2:].zfill(int(width))
                else:
                    digits = value[1:].zfill(int(width))
                result.extend(f"const:{digit}" for digit in digits)
                index += 1
                continue
            name = self.name(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
            else:
                result.extend(self.expand(name))
                index += 1
        return result

    def instance(self, statement):
        cell = statement[0]
        name = self.name(statement[1])
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 2
                stop = start
                while True:
                    if statement[stop] == "(":
                        depth += 1
                    elif statement[stop] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    stop += 1
                pins[pin] = self.bits(statement[start + 1:stop])
                index = stop + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        outputs = self.outputs.get(cell)
        if outputs is None:
            raise SystemExit(f"error: no model for cell {cell} of instance {name}")
        for pin, nets in pins.items():
            if pin not in outputs:
                self.read.update(nets)
                continue
            for offset, net in enumerate(nets):
                self.driver[net] = ("cell", (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"))

    def pin(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        return nets[0]


# =============================================================================
# Tracing
# =============================================================================

# Driver of a net behind buffers and inverters
def through_buffers(netlist, net):
    inverted = False
    seen = set()
    while True:
        if net is None or net.startswith("const:"):
            return net, None, inverted
        if net in seen:
            raise RuntimeError(f"buffer loop through net {net}")
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, driver, inverted
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[1][0]
        cell = netlist.instances[instance][0]
        if BUFFER_CELL.match(cell):
            net = netlist.pin(instance, "A")
        elif INVERTER_CELL.match(cell):
            net = netlist.pin(instance, "A")
            inverted = not inverted
        else:
            return net, driver, inverted


def clock_root(netlist, net, cache):
    # Each net on the way is cached with its own inversion to the root.
    seen = []
    inverted = False
    while True:
        if net in cache:
            root, root_inverted = cache[net]
            inverted ^= root_inverted
            break
        seen.append((net, inverted))
        net, driver, flip = through_buffers(netlist, net)
        inverted ^= flip
        if driver is None:
            root = "unconnected"
            break
        if driver[0] == "port":
            root = net
            break
        instance, pin = driver[1]
        cell = netlist.instances[instance][0]
        if CLOCK_GATE_CELL.match(cell) and pin == "GCLK":
            net = netlist.pin(instance, "CLK")
            continue
        root = f"{cell} {instance}/{pin}"
        break
    for item, item_inverted in seen:
        cache[item] = (root, inverted ^ item_inverted)
    return ("~" if inverted else "") + root


# Chain from scan_out back through Q and SCD pins to scan_in
def trace_chain(netlist, index, errors):
    chain = []
    members = set()
    inverted = False
    net = f"scan_out[{index}]"
    while True:
        net, driver, flip = through_buffers(netlist, net)
        inverted ^= flip
        if net is not None and net.startswith("const:"):
            errors.append(f"chain {index}: tied to constant after {len(chain)} flops from scan_out")
            return None, inverted
        if driver is None:
            errors.append(f"chain {index}: net {net} has no driver after {len(chain)} flops from scan_out")
            return None, inverted
        if driver[0] == "port":
            if net != f"scan_in[{index}]":
                errors.append(f"chain {index}: reaches port {net} instead of scan_in[{index}]")
                return None, inverted
            chain.reverse()
            return chain, inverted
        instance, pin = driver[1]
        cell = netlist.instances[instance][0]
        if pin not in ("Q", "Q_N") or "SCD" not in netlist.instances[instance][1]:
            errors.append(f"chain {index}: reaches {cell} {instance}/{pin} after {len(chain)} flops from scan_out")
            return None, inverted
        if instance in members:
            errors.append(f"chain {index}: loop at {instance}")
            return None, inverted
        if pin == "Q_N":
            inverted = not inverted
        chain.append(instance)
        members.add(instance)
        net = netlist.pin(instance, "SCD")
        if net is None:
            errors.append(f"chain {index}: SCD of {instance} is unconnected ({len(chain)} flops from scan_out)")
            return None, inverted


# =============================================================================
# Checks and outputs
# =============================================================================

def check(netlist):
    errors = []
    cache = {}
    chains = []
    owner = {}
    all_spare_flops = sorted(name for name, (cell, pins) in netlist.instances.items()
                             if name.startswith(SPARE_PREFIX) and ("SCD" in pins or SCAN_FLOP_CELL.match(cell)))
    taken = [name for name in all_spare_flops if spare_taken(netlist, name)]
    spare_flops = [name for name in all_spare_flops if name not in taken]
    scan_flops = [name for name, (cell, pins) in netlist.instances.items()
                  if "SCD" in pins and not name.startswith(SPARE_PREFIX)] + taken

    for index in range(CHAIN_COUNT):
        chain, inverted = trace_chain(netlist, index, errors)
        clocks = {}
        foreign = []
        for instance in chain or []:
            if instance in owner:
                errors.append(f"chain {index}: {instance} is also on chain {owner[instance]}")
            owner[instance] = index
            root = clock_root(netlist, netlist.pin(instance, "CLK"), cache)
            clocks[root] = clocks.get(root, 0) + 1
            if root != CHAIN_CLOCKS[index]:
                foreign.append(f"{instance} on {root}")
        if foreign:
            errors.append(f"chain {index}: {len(foreign)} flops not on {CHAIN_CLOCKS[index]}, first {foreign[0]}")
        chains.append({"index": index, "length": len(chain) if chain else None,
                       "inverted": inverted, "clocks": clocks, "flops": chain or []})

    missing = [name for name in scan_flops if name not in owner]
    for name in missing[:20]:
        errors.append(f"scan flop {name} is on no chain")
    if len(missing) > 20:
        errors.append(f"{len(missing) - 20} more scan flops are on no chain")

    disabled = []
    for name in scan_flops:
        net, driver, inverted = through_buffers(netlist, netlist.pin(name, "SCE"))
        if driver is None or driver[0] != "port" or net != "scan_en" or inverted:
            disabled.append(name)
    if disabled:
        errors.append(f"SCE of {len(disabled)} scan flops does not come from scan_en, first {disabled[0]}")

    untied = []
    for name in spare_flops:
        if name in owner:
            untied.append(f"spare flop {name} is on chain {owner[name]}")
        for pin in SPARE_TIED_PINS:
            source = describe_source(netlist, netlist.pin(name, pin))
            if source is not None:
                untied.append(f"{pin} of spare flop {name} is {source}")
    for error in untied[:20]:
        errors.append(error)
    if len(untied) > 20:
        errors.append(f"{len(untied) - 20} more spare flop pins are not on a tie cell")

    macros = sorted(name for name, (cell, pins) in netlist.instances.items() if MACRO_CELL.match(cell))
    if not macros:
        errors.append("no SRAM macro in the netlist")
    return chains, scan_flops, spare_flops, taken, macros, errors


# A spare flop is taken when a pin or a port reads one of its outputs.
def spare_taken(netlist, name):
    cell, pins = netlist.instances[name]
    outputs = netlist.outputs.get(cell, set())
    return any(net in netlist.read for pin, nets in pins.items() if pin in outputs for net in nets)


# Source of a spare flop pin that is not a tie cell, or None for a tie cell
def describe_source(netlist, net):
    if net is None:
        return "open"
    if net.startswith("const:"):
        return f"the constant {net[6:]}, not a tie cell"
    driver = netlist.driver.get(net)
    if driver is None:
        return f"on undriven net {net}"
    if driver[0] == "port":
        return f"on port {net}"
    if driver[0] == "assign":
        return f"on net {net}, assigned from {driver[1]}"
    instance, pin = driver[1]
    cell = netlist.instances[instance][0]
    if TIE_CELL.match(cell):
        return None
    return f"on net {net}, driven by {cell} {instance}/{pin}"


def write_include(path, chains, macros):
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))
    lines = ["// Written by scripts/scan_chains.py from the traced netlist",
             "",
             "function automatic int chain_length(int chain);",
             "  case (chain)"]
    lines.extend(f"    {chain['index']}: return {chain['length'] or 0};" for chain in chains)
    lines.extend(["    default: return 0;",
                  "  endcase",
                  "endfunction",
                  "",
                  f"localparam logic [{CHAIN_COUNT - 1}:0] CHAIN_INVERTED = {CHAIN_COUNT}'b{inverted};",
                  f"localparam int SRAM_COUNT = {len(macros)};",
                  "",
                  "wire [SRAM_COUNT-1:0] sram_clk;",
                  "wire [SRAM_COUNT-1:0] sram_bist_clk;",
                  ""])
    for index, name in enumerate(macros):
        lines.append(f"assign sram_clk[{index}]      = dut.\\{name} .A_CLK;")
        lines.append(f"assign sram_bist_clk[{index}] = dut.\\{name} .A_BIST_CLK;")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro Verilog models")
    parser.add_argument("--report", help="chain report (text)")
    parser.add_argument("--json", help="chains with their flops in shift order")
    parser.add_argument("--include", help="SystemVerilog include for the scan testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, cell_outputs(arguments.models))
    chains, scan_flops, spare_flops, taken, macros, errors = check(netlist)

    lines = [f"netlist     {arguments.netlist}",
             f"scan flops  {len(scan_flops)}" + (f" ({len(taken)} taken spares: {', '.join(taken)})" if taken else ""),
             f"spare flops {len(spare_flops)} (off the chains)",
             f"macros      {len(macros)}",
             "",
             "chain  length  clock             inverted"]
    for chain in chains:
        clocks = " ".join(f"{root}:{count}" for root, count in sorted(chain["clocks"].items())) or "-"
        length = chain["length"] if chain["length"] is not None else "broken"
        lines.append(f"{chain['index']:<6} {length!s:<7} {clocks:<17} {int(chain['inverted'])}")
    total = sum(chain["length"] or 0 for chain in chains)
    lines.append(f"total  {total}")
    lines.append("")
    lines.extend(f"ERROR {error}" for error in errors)
    lines.append("SCAN TRACE " + ("FAIL" if errors else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"chains": chains, "macros": macros}, indent=1))
    if arguments.include:
        write_include(arguments.include, chains, macros)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
