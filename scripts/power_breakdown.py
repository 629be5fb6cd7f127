# =============================================================================
# power_breakdown.py    power by group, unit and idle switching
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from gating_share import LIBERTY, connect, read_liberty, read_netlist, trace_clocks

RUNS = ("workload", "halfload", "idle")
BIST_RUN = "bist_idle"
MACRO_PREFIX = "RM_IHPSG13"
SPARE_PREFIX = "spare_"
SUM_TOLERANCE = 0.002
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
ACTIVITY = re.compile(r"^set_power_activity -pins \[get_pins \{(\S+)/(\w+)\}\] -density (\S+) -duty (\S+)$")

FFT_PARTS = [("u_cmul", "complex multiplier"),
             ("u_butterfly", "butterfly, without the multiplier"),
             ("u_twiddle", "twiddle table"),
             ("u_agu", "address generator")]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# A report holds the group table of load_power.tcl, one row for every cell,
# and one row for every flip-flop with its clock pin alone active.
def read_report(path):
    if not Path(path).is_file():
        fail(f"no breakdown report {path}")
    total = None
    sections = {}
    section = None
    expected = {}
    for line in Path(path).read_text().splitlines():
        marker = re.match(r"^BREAKDOWN (\w+)(?: (\d+))?$", line)
        if marker:
            if marker.group(1) == "end":
                if section is None:
                    fail(f"{path}: section end without a start")
                section = None
            else:
                section = marker.group(1)
                sections[section] = {}
                expected[section] = int(marker.group(2))
            continue
        found = re.match(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
        if found and total is None:
            total = tuple(float(value) for value in found.groups())
        if section is None:
            continue
        pin_row = re.match(rf"^(\S+)/(\w+) ({NUMBER}) ({NUMBER}) (\w+)$", line)
        row = ROW.match(line)
        if section == "clock_pins":
            if not pin_row:
                fail(f"{path}: cannot read clock pin line '{line.strip()[:80]}'")
            name = pin_row.group(1).replace("\\", "")
            sections[section][(name, pin_row.group(2))] = float(pin_row.group(3))
        elif row:
            name = row.group(5).replace("\\", "")
            sections[section][name] = tuple(float(value) for value in row.groups()[:4])
        elif line.strip() and not re.match(r"^\s*(Internal|Power|-+)\s", line.strip() + " "):
            fail(f"{path}: cannot read '{line.strip()[:80]}'")
    if section is not None:
        fail(f"{path}: section {section} not closed")
    if total is None:
        fail(f"{path}: no Total row")
    for name in ("cells", "clock_pins", "clock_only"):
        if name not in sections:
            fail(f"{path}: no {name} section")
        if len(sections[name]) != expected[name]:
            fail(f"{path}: {len(sections[name])} rows in {name}, {expected[name]} cells reported")
    return total, sections["cells"], sections["clock_pins"], sections["clock_only"]


# The most toggles that any pin of each cell makes over the window.
def read_toggles(path):
    if not Path(path).is_file():
        fail(f"no activity file {path}")
    text = Path(path).read_text()
    window = re.match(r"^# activity over ([\d.]+) ns", text)
    if not window:
        fail(f"{path}: no window length")
    window_ns = float(window.group(1))
    toggles = defaultdict(int)
    for line in text.splitlines():
        found = ACTIVITY.match(line)
        if found:
            count = round(float(found.group(3)) * window_ns)
            toggles[found.group(1)] = max(toggles[found.group(1)], count)
    if not toggles:
        fail(f"{path}: no pin activity")
    return toggles


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances, self.inputs, self.aliases = read_netlist(netlist)
        self.drivers, self.loads = connect(self.instances, cells)
        self.trace()

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith(MACRO_PREFIX):
            return "macro"
        return self.cells[master].kind()

    def output_net(self, name):
        master, connections = self.instances[name]
        pins = [pin for pin, way in self.cells[master].direction.items() if way == "output"]
        return connections.get(pins[0]) if pins else None

    # Walks from the clock ports through buffers, inverters and clock gates.
    # Every cell passed is a tree cell with its root and the gates above it.
    def trace(self):
        self.tree = {}
        self.sinks = {}
        self.clock_pins = set()
        self.other_loads = []
        flops = trace_clocks(self.instances, self.inputs, self.aliases, self.cells)
        self.roots = sorted({flop[2] for flop in flops if flop[2] in self.inputs})
        pending = [(root, root, ()) for root in self.roots]
        while pending:
            net, root, gates = pending.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                cell = self.cells[self.instances[name][0]]
                if kind in ("buffer", "inverter") or (kind == "gate" and pin == cell.gate_clock):
                    if name in self.tree:
                        continue
                    self.tree[name] = (root, gates)
                    below = gates + (name,) if kind == "gate" else gates
                    output = self.output_net(name)
                    if output:
                        pending.append((output, root, below))
                elif pin in cell.clock_pins:
                    self.sinks[name] = (root, gates)
                    self.clock_pins.add((name, pin))
                elif self.output_net(name) is not None or any(
                        way == "output" for way in cell.direction.values()):
                    self.other_loads.append((name, pin))

    # Set of labels of the sinks that a net reaches through the tree.
    def reach(self, net, label, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        for name, pin in self.loads.get(net, []):
            if name in self.tree:
                output = self.output_net(name)
                found |= self.reach(output, label, memo) if output else set()
            elif name in self.sinks:
                found.add(label(name))
        memo[net] = found
        return found

    def tree_labels(self, label):
        memo = {}
        labels = {}
        for name in self.tree:
            output = self.output_net(name)
            reached = self.reach(output, label, memo) if output else set()
            if not reached:
                master, connections = self.instances[name]
                source = next(pin for pin, way in self.cells[master].direction.items()
                              if way == "input" and pin in connections)
                reached = self.reach(connections[source], label, memo)
            labels[name] = reached
        return labels


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def rtl_unit(name):
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    if re.match(r"^_\d+_$", name):
        return "top level"
    found = re.match(r"^(u_\w+?)(?:[./]|$)", name)
    return found.group(1) if found else None


def fft_part(name):
    for key, part in FFT_PARTS:
        if f"{key}/" in name or f"{key}." in name:
            return part
    return "FFT control and registers"


def unit_table(design):
    def sink_unit(name):
        if design.kind(name) == "macro":
            return "u_banks"
        return rtl_unit(name) or "top level"

    labels = design.tree_labels(sink_unit)
    units = {}
    for name in design.tree:
        reached = labels[name]
        units[name] = f"clock tree of {next(iter(reached))}" if len(reached) == 1 else "clock tree, shared"

    # Repair and port buffers at the top level take the unit of the cell that
    # drives them, followed through chains of such buffers.
    def driven_unit(name, depth=0):
        if name in units:
            return units[name]
        unit = rtl_unit(name)
        if unit is None and depth < 50:
            master, connections = design.instances[name]
            cell = design.cells[master]
            inputs = [connections[pin] for pin, way in cell.direction.items()
                      if way == "input" and pin in connections]
            driver = design.drivers.get(inputs[0]) if inputs else None
            if inputs and inputs[0] in design.inputs:
                unit = "port buffers"
            elif driver:
                unit = driven_unit(driver[0], depth + 1)
        return unit or "top level"

    for name, (master, _) in design.instances.items():
        if master.startswith("sg13g2_fill") or name in units:
            continue
        units[name] = "SRAM macros" if master.startswith(MACRO_PREFIX) else driven_unit(name)
    return units


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

GROUPS = ["clock network", "clock pins of flops and macros", "flop internals",
          "combinational logic", "SRAM macros", "leakage, standard cells", "leakage, SRAM macros"]


def group_powers(design, rows, clock_only, densities, voltage):
    groups = defaultdict(float)
    pin_power = {}
    for (name, pin), density in densities.items():
        net = design.instances[name][1][pin]
        driver = design.drivers.get(net)
        if driver and driver[0] in design.tree:
            capacitance = design.cells[design.instances[name][0]].capacitance.get(pin)
            if capacitance is None:
                fail(f"no capacitance for {design.instances[name][0]}/{pin}")
            pin_power[(name, pin)] = 0.5 * capacitance * 1e-12 * voltage ** 2 * density
    groups["clock pins of flops and macros"] += sum(pin_power.values())
    for name, (internal, switching, leakage, total) in rows.items():
        if name not in design.instances:
            fail(f"reported cell {name} is not in the netlist")
        kind = design.kind(name)
        dynamic = internal + switching
        if kind == "macro":
            groups["SRAM macros"] += dynamic
            groups["leakage, SRAM macros"] += leakage
            continue
        groups["leakage, standard cells"] += leakage
        if name in design.tree:
            groups["clock network"] += dynamic
        elif kind == "flop":
            clock_part = clock_only[name][0]
            groups["clock pins of flops and macros"] += clock_part
            groups["flop internals"] += dynamic - clock_part
        else:
            groups["combinational logic"] += dynamic
    groups["clock network"] -= sum(pin_power.values())
    return groups


# -----------------------------------------------------------------------------
# Clock network by role
# -----------------------------------------------------------------------------

# Cells that the flow's own clock stages insert carry these names. Names of
# the tree builder are clkload (dummy loads) and delaybuf (balance delays).
NAMED_ROLES = [("sram_lead", "SRAM lead delay"), ("sram_leaf", "SRAM leaf buffers"),
               ("sram_trim", "SRAM lead trim"), ("bus_balance", "bus clock balance"),
               ("clock_split", "clock split buffers"), ("delaybuf", "tree balance delays"),
               ("clkload", "dummy loads")]
ROLE_ORDER = ["clock gates", "leaf buffers", "inner buffers"] + [role for _, role in NAMED_ROLES]


def tree_role(design, name):
    for key, role in NAMED_ROLES:
        if key in name:
            return role
    if design.kind(name) == "gate":
        return "clock gates"
    output = design.output_net(name)
    loads = design.loads.get(output, []) if output else []
    return "leaf buffers" if any(load in design.sinks for load, _ in loads) else "inner buffers"


def role_table(design, results):
    table = defaultdict(lambda: [0, defaultdict(int), defaultdict(float)])
    for name in design.tree:
        entry = table[tree_role(design, name)]
        entry[0] += 1
        entry[1][design.instances[name][0].replace("sg13g2_", "")] += 1
        for run in results:
            internal, switching = results[run][4][name][:2]
            entry[2][run] += internal + switching
    return table


# -----------------------------------------------------------------------------
# Idle
# -----------------------------------------------------------------------------

# The trace gives many pins one toggle at the start of the window, so a cell
# counts as switching only above that. A pin on an ungated clock takes the
# clock's activity in the power report, whatever its trace says.
STARTUP_TOGGLES = 2
IDLE_ORDER = ["core tree above the block gate, shared trunk", "pixel port register, skid register and beat counter",
              "sequencer idle detection", "reset synchronizers", "bus domain", "clock gates, closed",
              "branch to a closed gate", "below a closed gate", "combinational logic", "start of the window only",
              "leakage, standard cells"]


def idle_table(design, rows, toggles):
    def category(name):
        root, gates = design.sinks[name]
        unit = rtl_unit(name) or "top level"
        if root != "clk":
            return "bus domain"
        if gates:
            return "below a closed gate"
        if unit.startswith("u_sync"):
            return "reset synchronizers"
        if unit == "u_window":
            return "pixel port register, skid register and beat counter"
        if unit == "u_seq":
            return "sequencer idle detection"
        return f"free-running, {unit}"

    labels = design.tree_labels(category)
    table = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (internal, switching, leakage, total) in rows.items():
        if design.kind(name) == "macro":
            continue
        table["leakage, standard cells"][1] += leakage
        dynamic = internal + switching
        if dynamic <= 0.0:
            continue
        free_running = (name in design.tree and not design.tree[name][1]) or \
            (name in design.sinks and not design.sinks[name][1])
        if not free_running and toggles.get(name, 0) <= STARTUP_TOGGLES:
            label = "start of the window only"
        elif name in design.tree:
            root, gates = design.tree[name]
            if design.kind(name) == "gate":
                label = "bus domain" if root != "clk" else "clock gates, closed"
            elif gates:
                label = "below a closed gate" if root == "clk" else "bus domain"
            elif len(labels[name]) == 1:
                label = next(iter(labels[name]))
                if label == "below a closed gate":
                    label = "branch to a closed gate"
            else:
                label = "bus domain" if root != "clk" else "core tree above the block gate, shared trunk"
        elif name in design.sinks:
            label = category(name)
        elif (rtl_unit(name) or "") in ("u_regs", "u_sync_bus"):
            label = "bus domain"
        else:
            label = "combinational logic"
        table[label][0] += 1
        table[label][1] += dynamic
        if name in design.tree:
            table[label][2] += 1
            table[label][3] += dynamic
    return table


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def rst_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for row in body:
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{1e3 * value:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--report", action="append", required=True, help="RUN=power report")
parser.add_argument("--activity", action="append", required=True, help="RUN=activity file")
arguments = parser.parse_args()

reports = dict(item.split("=", 1) for item in arguments.report)
activities = dict(item.split("=", 1) for item in arguments.activity)
for run in RUNS:
    if run not in reports or run not in activities:
        fail(f"no report or activity for the {run} run")
if not Path(arguments.netlist).is_file():
    fail(f"no netlist {arguments.netlist}")
shown = RUNS + ((BIST_RUN,) if BIST_RUN in reports else ())
if BIST_RUN in reports and BIST_RUN not in activities:
    fail(f"no activity for the {BIST_RUN} run")
run_columns = ["Full load, mW", "Half load, mW", "Idle, mW"] + (["BIST, mW"] if BIST_RUN in reports else [])

cells = {}
for path in LIBERTY:
    read_liberty(path, cells)
voltage_match = re.search(r"nom_voltage\s*:\s*([\d.]+)", Path(LIBERTY[0]).read_text())
if not voltage_match:
    fail(f"{LIBERTY[0]}: no nominal voltage")
voltage = float(voltage_match.group(1))
design = Design(arguments.netlist, cells)
if design.other_loads:
    fail(f"{len(design.other_loads)} clock net loads are neither tree cells nor clock pins, "
         f"first {design.other_loads[0]}")
print(f"netlist {arguments.netlist}: {len(design.tree)} tree cells, {len(design.sinks)} clock sinks, "
      f"roots {', '.join(design.roots)}")

listed = {name for name, (master, _) in design.instances.items() if not master.startswith("sg13g2_fill")}
units = unit_table(design)
results = {}
for run in shown:
    total, rows, densities, clock_only = read_report(reports[run])
    if set(rows) != listed:
        fail(f"{reports[run]}: {len(listed - set(rows))} cells without a row, {len(set(rows) - listed)} unknown rows")
    if design.clock_pins - set(densities):
        fail(f"{reports[run]}: {len(design.clock_pins - set(densities))} traced clock pins without activity")
    densities = {pin: density for pin, density in densities.items() if pin in design.clock_pins}
    toggles = read_toggles(activities[run])
    groups = group_powers(design, rows, clock_only, densities, voltage)
    summed = sum(groups.values())
    if abs(summed - total[3]) > SUM_TOLERANCE * total[3]:
        fail(f"{run}: groups add to {1e3 * summed:.4f} mW, report total {1e3 * total[3]:.4f} mW")
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_part = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, values in rows.items():
        if design.kind(name) == "macro":
            continue
        column = 1 if design.kind(name) == "flop" else 2
        by_unit[units[name]][0] += values[3]
        by_unit[units[name]][column] += values[3]
        if units[name] == "u_fft":
            by_part[fft_part(name)][0] += values[3]
            by_part[fft_part(name)][column] += values[3]
    results[run] = (total[3], groups, by_unit, by_part, rows, toggles)
    cells_power = total[3] - groups["SRAM macros"] - groups["leakage, SRAM macros"]
    print(f"{run}: total {1e3 * total[3]:.3f} mW, standard cells {1e3 * cells_power:.3f} mW, groups add to "
          f"{1e3 * summed:.3f} mW")

full_cells = sum(value for key, value in results["workload"][1].items() if "SRAM" not in key)
text = []

header = ["Group"] + run_columns + ["Share of full load"]
body = []
for group in GROUPS:
    values = [results[run][1][group] for run in shown]
    share = f"{100 * values[0] / full_cells:.1f}%" if "SRAM" not in group else "(macros)"
    body.append([group] + [milliwatts(value) for value in values] + [share])
body.append(["total"] + [milliwatts(results[run][0]) for run in shown] + [""])
text += ["Power by group", "", rst_table(header, body), ""]

def unit_rows(key):
    names = sorted(results["workload"][key], key=lambda unit: -results["workload"][key][unit][0])
    body = []
    for unit in names:
        full = results["workload"][key][unit]
        split = [milliwatts(full[1]), milliwatts(full[2])] if not unit.startswith("clock tree") else ["", ""]
        body.append([unit, milliwatts(full[0])] + split +
                    [milliwatts(results[run][key][unit][0]) for run in shown[1:]] +
                    [f"{100 * full[0] / full_cells:.1f}%"])
    return body


header = ["Unit", "Full load, mW", "Flops, mW", "Other cells, mW"] + run_columns[1:] + ["Share of full load"]
text += ["Standard-cell power by unit", "", rst_table(header, unit_rows(2)), ""]
text += ["FFT engine by part", "", rst_table(["Part"] + header[1:], unit_rows(3)), ""]

idle = idle_table(design, results["idle"][4], results["idle"][5])
idle_cells = sum(value for key, value in results["idle"][1].items() if "SRAM" not in key)
order = IDLE_ORDER + sorted(label for label in idle if label not in IDLE_ORDER)
body = [[label, str(idle[label][0]) if label != "leakage, standard cells" else "",
         str(idle[label][2]) if label != "leakage, standard cells" else "",
         milliwatts(idle[label][1]), milliwatts(idle[label][3]), f"{100 * idle[label][1] / idle_cells:.1f}%"]
        for label in order if label in idle]
idle_sum = sum(entry[1] for entry in idle.values())
if abs(idle_sum - idle_cells) > SUM_TOLERANCE * idle_cells:
    fail(f"idle rows add to {1e3 * idle_sum:.4f} mW, standard cells {1e3 * idle_cells:.4f} mW")
text += ["Idle switching", "", rst_table(["What switches", "Cells", "Tree cells", "Idle, mW", "Tree cells, mW",
                                         "Share of idle"], body), ""]

roles = role_table(design, results)
body = [[role, str(roles[role][0]), ", ".join(f"{count} {master}" for master, count in
                                               sorted(roles[role][1].items(), key=lambda item: -item[1]))] +
        [milliwatts(roles[role][2][run]) for run in shown] for role in ROLE_ORDER if role in roles]
text += ["Clock network by role", "", rst_table(["Role", "Cells", "Cell types"] + run_columns, body), ""]

fanouts = defaultdict(int)
for name in design.tree:
    if tree_role(design, name) == "leaf buffers":
        fanouts[sum(1 for load, _ in design.loads.get(design.output_net(name), []) if load in design.sinks)] += 1
text += ["Leaf buffers by sinks driven: " + ", ".join(f"{count} drive {sinks}" for sinks, count in sorted(fanouts.items())), ""]

Path(arguments.output).write_text("\n".join(text) + "\n")
print("\n".join(text))
for run in shown:
    print(f"FIGURE power_{run}_cells_mw {1e3 * (results[run][0] - results[run][1]['SRAM macros'] - results[run][1]['leakage, SRAM macros']):.3f}")
print(f"PASS breakdown of {len(listed)} cells in {len(shown)} runs adds to each report's total")
