# =============================================================================
# gating_share.py    share of flip-flops behind clock gates
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
SHARE_MIN_PCT = 90.0

# A spare flop keeps its clock pin on a tie cell until an ECO takes it. It
# counts as a flop without a clock gate, so spares can only lower the share.
SPARE_PREFIX = "spare_"
TIED = "(tie cell)"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*[^;\n{}\s])\s*;?
  | (?P<call>\w+)\s*\([^)]*\)\s*;
  | (?P<comment>/\*.*?\*/)
  | (?P<skip>\\\n|\s+|.)
""", re.S | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.gate_clock = None
        self.gate_output = None
        self.sequential = False
        self.capacitance = {}

    def kind(self):
        if self.gate_clock and self.gate_output:
            return "gate"
        if self.sequential:
            return "flop" if self.clock_pins else "latch"
        inputs = [pin for pin, way in self.direction.items() if way == "input"]
        outputs = [pin for pin, way in self.direction.items() if way == "output"]
        if not inputs and len(outputs) == 1 and self.function.get(outputs[0], "").strip() in ("0", "1"):
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.function.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
                return "inverter"
        return "logic"


def read_liberty(path, cells):
    text = Path(path).read_text()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("open")
            name = match.group("args").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif group == "pin" and len(stack) == 3 and cell:
                pin = name
            elif group in ("ff", "latch", "statetable") and len(stack) == 3 and cell:
                cell.sequential = True
        elif match.group("close"):
            group = stack.pop() if stack else None
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
        elif match.group("key") and cell and pin and len(stack) == 3:
            key = match.group("key")
            value = match.group("value").strip('"')
            if key == "direction":
                cell.direction[pin] = value
            elif key == "function":
                cell.function[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gate_clock_pin" and value == "true":
                cell.gate_clock = pin
            elif key == "clock_gate_out_pin" and value == "true":
                cell.gate_output = pin
            elif key == "capacitance":
                cell.capacitance[pin] = float(value)
    if stack:
        fail(f"{path}: unbalanced groups")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|\d+'[bh][0-9a-fA-F]+)?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(.+)$", re.S)


def net_name(text):
    return text.lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    inputs = set()
    aliases = {}
    for statement in body.split(";"):
        if not statement.strip() or re.match(r"^\s*(wire|reg|supply[01])\b", statement):
            continue
        port = PORT.match(statement)
        if port:
            direction, width, names = port.groups()
            for name in (item.strip() for item in names.split(",")):
                if direction != "input":
                    continue
                if width:
                    high, low = (int(bit) for bit in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{net_name(name)}[{bit}]")
                else:
                    inputs.add(net_name(name))
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: cannot read statement '{statement.strip()[:80]}'")
        master, name, pins = instance.groups()
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[net_name(name)] = (master, connections)
    return instances, inputs, aliases


# -----------------------------------------------------------------------------
# Clock trace
# -----------------------------------------------------------------------------

def unit_of(instance):
    return re.split(r"[./]", instance, maxsplit=1)[0] if re.search(r"[./]", instance) else "(top)"


def connect(instances, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        if cell is None:
            if connections:
                fail(f"cell {master} of {name} is in no Liberty file")
            continue
        for pin, net in connections.items():
            if cell.direction.get(pin) == "output":
                drivers[net] = (name, pin)
            elif cell.direction.get(pin) == "input":
                loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(instances, inputs, aliases, cells):
    drivers, _ = connect(instances, cells)

    traces = {}

    # Each net resolves to (root port, gates from the root, cells passed, end).
    def trace(net, seen=()):
        if net in traces:
            return traces[net]
        if net in seen:
            return (None, (), (), f"loop at {net}")
        if net in aliases:
            result = trace(aliases[net], seen + (net,))
        elif net in inputs:
            result = (net, (), (), None)
        elif not net:
            result = (None, (), (), "open clock pin")
        elif net not in drivers:
            result = (None, (), (), f"undriven net {net}")
        else:
            name, pin = drivers[net]
            master, connections = instances[name]
            cell = cells[master]
            kind = cell.kind()
            if kind == "tie":
                result = (TIED, (), (), None)
            elif kind == "gate":
                root, gates, passed, end = trace(connections.get(cell.gate_clock, ""), seen + (net,))
                result = (root, gates + (name,), passed, end)
            elif kind in ("buffer", "inverter"):
                source = next(pin for pin, way in cell.direction.items() if way == "input")
                root, gates, passed, end = trace(connections.get(source, ""), seen + (net,))
                result = (root, gates, passed + (master,), end)
            else:
                result = (None, (), (), f"{kind} cell {name} ({master})")
        traces[net] = result
        return result

    flops = []
    for name, (master, connections) in sorted(instances.items()):
        cell = cells.get(master)
        if cell is None or cell.kind() != "flop":
            continue
        clock_pin = sorted(cell.clock_pins)[0]
        flops.append((name, master) + trace(connections.get(clock_pin, "")))
    return flops


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=None)
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        fail(f"no netlist {arguments.netlist}")
    cells = {}
    for path in arguments.liberty or LIBERTY:
        read_liberty(path, cells)
    instances, inputs, aliases = read_netlist(arguments.netlist)
    flops = trace_clocks(instances, inputs, aliases, cells)
    if not flops:
        fail("no flip-flops found")

    spares = [flop for flop in flops if flop[0].startswith(SPARE_PREFIX) and flop[2] == TIED and not flop[3]]
    unresolved = [flop for flop in flops if (flop[2] is None or flop[2] == TIED) and flop not in spares]
    for name, master, root, gates, passed, end in unresolved[:20]:
        print(f"FAIL clock of {name} does not reach a port: {end or 'tie cell'}")
    if unresolved:
        fail(f"{len(unresolved)} flip-flops with a clock that cannot be traced to a port")

    print(f"netlist {arguments.netlist}")
    print(f"cells   {len(instances)}, flip-flops {len(flops)}, "
          f"clock gates {sum(1 for master, _ in instances.values() if master in cells and cells[master].kind() == 'gate')}")
    print()

    units = defaultdict(lambda: [0, 0, Counter()])
    for name, master, root, gates, passed, end in flops:
        unit = units["(spare)" if root == TIED else unit_of(name)]
        unit[0] += 1
        unit[1] += 1 if gates else 0
        unit[2][len(gates)] += 1

    depths = sorted({depth for unit in units.values() for depth in unit[2]})
    print(f"{'unit':<16} {'flops':>7} {'gated':>7} {'share':>8}  " +
          "  ".join(f"{str(depth) + ' gates':>8}" for depth in depths))
    for unit_name in sorted(units):
        total, gated, counts = units[unit_name]
        print(f"{unit_name:<16} {total:>7} {gated:>7} {100.0 * gated / total:>7.1f}%  " +
              "  ".join(f"{counts[depth]:>8}" for depth in depths))
    gated_total = sum(1 for flop in flops if flop[3])
    share = 100.0 * gated_total / len(flops)
    print(f"{'total':<16} {len(flops):>7} {gated_total:>7} {share:>7.1f}%")
    print(f"spare flip-flops {len(spares)}, clock pin on a tie cell, counted without a clock gate")
    print()

    groups = Counter((root, gates) for name, master, root, gates, passed, end in flops)
    passed_cells = Counter(cell for flop in flops for cell in set(flop[4]))
    print(f"{'clock':<12} {'gates':>5} {'flops':>7}  chain from the root")
    for (root, gates), count in sorted(groups.items(), key=lambda item: (item[0][0], len(item[0][1]), item[0][1])):
        chain = " > ".join(gates) if gates else "ungated"
        print(f"{root:<12} {len(gates):>5} {count:>7}  {chain}")
    print()
    if passed_cells:
        print("cells passed on clock paths: " + ", ".join(f"{cell} ({count} flops)" for cell, count in sorted(passed_cells.items())))

    print(f"FIGURE clock_gating_share_pct {share:.2f}")
    if share < SHARE_MIN_PCT:
        fail(f"{share:.1f}% of flip-flops behind a clock gate, below {SHARE_MIN_PCT:.0f}%")
    print(f"PASS {share:.1f}% of flip-flops behind a clock gate (at least {SHARE_MIN_PCT:.0f}%)")


if __name__ == "__main__":
    main()
