# =============================================================================
# check_views.py    hand-off views against each other and the RTL
# =============================================================================

import re
import struct
import sys
from pathlib import Path

TOP = "toyon_pcr"
CLOCKS = {"clk": "clk", "s_axi_aclk": "s_axi_aclk"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
CORNER_SUPPLY = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "scan_shift", "scan_capture", "bist"]
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}

# Commands that write_sdc gives for this block. Any other line fails.
SDC_COMMANDS = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_driving_cell",
    "set_load", "set_max_fanout", "set_max_delay", "set_false_path", "set_timing_derate",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def compare(what, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    for name in missing:
        fail(f"{what}: no port {name}")
    for name in extra:
        fail(f"{what}: port {name} is not in the RTL")
    for name in wrong:
        fail(f"{what}: {name} is {found[name]}, the RTL has {expected[name]}")
    if not (missing or extra or wrong):
        note(f"{what}: {len(found)} ports, as in the RTL")


def same_top(what, name):
    if name != TOP:
        fail(f"{what}: top cell {name}, expected {TOP}")
    else:
        note(f"{what}: top cell {name}")


def readable(path):
    file = Path(path)
    if not file.is_file():
        fail(f"missing input {path}")
        return False
    if file.stat().st_size == 0:
        fail(f"empty file {path}")
        return False
    return True


def named_list(value, names, what):
    entries = dict(entry.split(":", 1) for entry in value.split(","))
    if sorted(entries) != sorted(names):
        fail(f"{what}: views for {sorted(entries)}, expected {names}")
    return {name: entries[name] for name in names if name in entries}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def rtl_ports(path):
    text = Path(path).read_text()
    header = re.search(rf"module\s+{TOP}\b.*?\)\s*;", text, re.S)
    if not header:
        sys.exit(f"FAIL no module {TOP} in {path}")
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(0)):
        for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
            ports[bit] = direction
    return ports


def netlist_ports(path):
    text = Path(path).read_text()
    tops = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return tops, None
    ports = {}
    pattern = r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, module.group(1), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    return tops, ports


def lef_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    macro = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.S | re.M)
    if not macro:
        return macros, None, None
    body = macro.group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER\s+(\S+)", pin)),
        }
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return macros, pins, obstructed


def liberty_cell(path):
    text = Path(path).read_text()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    cell = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)', text)
    if not cell:
        return cells, None
    header = text[:cell.start()]
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", header)
    body = text[cell.end():]
    supplies = dict(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)', body))
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body)]
    pins = {}
    delays = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(body)
        group = body[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", group)
        pins[name] = direction.group(1) if direction else ""
        # First clock-to-output value, at the smallest load
        arc = re.search(r'timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\(\w+\)\s*\{.*?values\s*\(\s*"([-\d.]+)', group, re.S)
        if arc:
            delays[name] = float(arc.group(1))
    corner = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
    return cells, (pins, supplies, delays, corner)


def spef_view(path):
    text = Path(path).read_text()
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text[:text.find("*PORTS")], re.M)) if "*PORTS" in text else {}
    ports = {}
    section = re.search(r"^\*PORTS\s*$(.*?)^\s*$", text, re.S | re.M)
    for line in (section.group(1).strip().splitlines() if section else []):
        fields = line.split()
        if len(fields) < 2 or fields[1] not in SPEF_DIRECTIONS:
            fail(f"SPEF {path}: unparsed port line '{line}'")
            continue
        name = names.get(fields[0], fields[0]).replace("\\", "")
        ports[name] = SPEF_DIRECTIONS[fields[1]]
    totals = [float(value) for value in re.findall(r"^\*D_NET\s+\S+\s+(\S+)", text, re.M)]
    return (design.group(1) if design else None), ports, totals


def sdc_view(path, ports):
    """Top design, clocks and the ports that each kind of command names."""
    commands = []
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        start = number if not pending else start
        pending += line.rstrip("\\") + " "
        if not line.endswith("\\"):
            commands.append((start, pending.strip()))
            pending = ""
    if pending:
        fail(f"SDC {path}: line {start} continues past the end of the file")
    design = None
    clocks = {}
    named = {"input": set(), "output": set(), "case": set(), "other": set()}
    for number, line in commands:
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            fail(f"SDC {path}: line {number} not understood: {line[:80]}")
            continue
        references = []
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
            references.extend(group.strip("{}").replace("\\", "").split())
        unknown = [name for name in references if name not in ports]
        for name in unknown:
            fail(f"SDC {path}: line {number} names port {name}, which the block does not have")
        if command == "current_design":
            design = line.split()[1]
        elif command == "create_clock":
            clock = re.search(r"-name\s+(\S+)", line)
            clocks[clock.group(1) if clock else ""] = references
        elif command == "set_input_delay":
            named["input"].update(references)
        elif command == "set_output_delay":
            named["output"].update(references)
        elif command == "set_case_analysis":
            named["case"].update(references)
        else:
            named["other"].update(references)
    return design, clocks, named


def gds_top_cells(path):
    """Cells that no other cell places, read from the stream's records."""
    data = Path(path).read_bytes()
    defined, placed = [], set()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"FAIL GDS {path}: stream ends inside a record header at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit(f"FAIL GDS {path}: record of {length} bytes at byte {position}")
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
            (defined.append if record == 0x06 else placed.add)(name)
        elif record == 0x04:
            break
        position += length
    else:
        sys.exit(f"FAIL GDS {path}: no end of library record")
    return [name for name in defined if name not in placed], len(defined)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_netlists(arguments, expected):
    with_supplies = dict(expected, **{name: "inout" for name in SUPPLIES})
    for key, ports_expected in (("netlist", expected), ("netlist_pg", with_supplies)):
        path = arguments[key]
        if not readable(path):
            continue
        tops, ports = netlist_ports(path)
        if ports is None:
            fail(f"netlist {path}: no module {TOP} (modules {', '.join(tops[:4])})")
            continue
        if len(tops) != 1:
            fail(f"netlist {path}: {len(tops)} modules, expected {TOP} alone")
        else:
            same_top(f"netlist {path}", tops[0])
        compare(f"netlist {path}", ports, ports_expected)


def check_lef(path, expected):
    if not readable(path):
        return
    macros, pins, obstructed = lef_macro(path)
    if pins is None:
        fail(f"LEF {path}: no macro {TOP} (macros {', '.join(macros[:4])})")
        return
    if len(macros) != 1:
        fail(f"LEF {path}: macros {', '.join(macros)}, expected {TOP} alone")
    else:
        same_top(f"LEF {path}", macros[0])
    signals = {name: pin["direction"] for name, pin in pins.items() if name not in SUPPLIES}
    compare(f"LEF {path}", signals, expected)
    for name, use in SUPPLIES.items():
        if name not in pins:
            fail(f"LEF: no supply pin {name}")
        elif pins[name]["use"] != use or pins[name]["layers"] != {SUPPLY_LAYER}:
            fail(f"LEF: {name} is USE {pins[name]['use']} on {sorted(pins[name]['layers'])}, "
                 f"expected {use} on {SUPPLY_LAYER}")
        else:
            note(f"LEF: {name} {use} on {SUPPLY_LAYER}")
    for layer in SIGNAL_LAYERS:
        if layer not in obstructed:
            fail(f"LEF: no obstruction on {layer}")
    note(f"LEF: obstructions on {', '.join(sorted(obstructed))}")
    for name, pin in pins.items():
        if "TopMetal2" in pin["layers"]:
            fail(f"LEF: pin {name} on TopMetal2, which belongs to the chip")
    if "TopMetal2" in obstructed:
        fail("LEF: obstruction on TopMetal2, which belongs to the chip")


def check_liberty(files, expected):
    corner_delays = {}
    for corner, path in files.items():
        if not readable(path):
            continue
        cells, cell = liberty_cell(path)
        if cell is None:
            fail(f"Liberty {path}: no cell {TOP} (cells {', '.join(cells[:4])})")
            continue
        if len(cells) != 1:
            fail(f"Liberty {path}: cells {', '.join(cells)}, expected {TOP} alone")
        else:
            same_top(f"Liberty {path}", cells[0])
        liberty_pins, supplies, delays, (voltage, temperature) = cell
        compare(f"Liberty {path}", liberty_pins, expected)
        if supplies != SUPPLY_TYPES:
            fail(f"Liberty {path}: supply pins {supplies}, expected {SUPPLY_TYPES}")
        if (voltage, temperature) != CORNER_SUPPLY[corner]:
            fail(f"Liberty {path}: {voltage} V, {temperature} C, expected {CORNER_SUPPLY[corner]} for {corner}")
        outputs = [name for name, direction in expected.items() if direction == "output"]
        untimed = [name for name in outputs if name not in delays]
        if untimed:
            note(f"Liberty {path}: {len(untimed)} outputs without a clock arc ({', '.join(untimed[:4])})")
        corner_delays[corner] = delays

    # A fast view written with the slow corner loaded has slow clock-to-output.
    order = [corner for corner in CORNERS if corner in corner_delays]
    for slower, faster in zip(order, order[1:]):
        common = set(corner_delays[slower]) & set(corner_delays[faster])
        not_faster = sorted(name for name in common if corner_delays[faster][name] >= corner_delays[slower][name])
        if not common:
            fail(f"Liberty: no clock-to-output arcs to compare between {slower} and {faster}")
        elif not_faster:
            fail(f"Liberty: {len(not_faster)} outputs no faster at {faster} than at {slower} ({', '.join(not_faster[:4])})")
        else:
            ratio = sum(corner_delays[faster][name] / corner_delays[slower][name] for name in common) / len(common)
            note(f"Liberty: clock to output at {faster} is {ratio:.2f} of {slower} over {len(common)} outputs")


def check_spef(files, expected):
    totals = {}
    for corner, path in files.items():
        if not readable(path):
            continue
        design, ports, nets = spef_view(path)
        same_top(f"SPEF {path}", design)
        compare(f"SPEF {path}", ports, expected)
        if not nets:
            fail(f"SPEF {path}: no net with parasitics")
            continue
        totals[corner] = (len(nets), sum(nets))
        note(f"SPEF {path}: {len(nets)} nets, {sum(nets):.1f} pF")

    order = [corner for corner in CORNERS if corner in totals]
    if "typ" in totals:
        ratios = ", ".join(f"{totals[corner][1] / totals['typ'][1]:.3f} at {corner}" for corner in order)
        note(f"SPEF: wire capacitance against typ is {ratios}")

    # A corner's file copied for another has the same capacitance.
    for larger, smaller in zip(order, order[1:]):
        if totals[larger][0] != totals[smaller][0]:
            fail(f"SPEF: {totals[larger][0]} nets at {larger}, {totals[smaller][0]} at {smaller}")
        if not totals[smaller][1] < totals[larger][1]:
            fail(f"SPEF: {totals[smaller][1]:.1f} pF at {smaller} is not below {totals[larger][1]:.1f} pF at {larger}")


def check_sdc(files, expected):
    inputs = {name for name, direction in expected.items() if direction == "input"}
    outputs = {name for name, direction in expected.items() if direction == "output"}
    for mode, path in files.items():
        if not readable(path):
            continue
        design, clocks, named = sdc_view(path, expected)
        same_top(f"SDC {path}", design)
        for clock, port in CLOCKS.items():
            if clocks.get(clock) != [port]:
                fail(f"SDC {path}: clock {clock} is on {clocks.get(clock)}, expected port {port}")
        for name in sorted((named["input"] & set(expected)) - inputs):
            fail(f"SDC {path}: input delay on {name}, which is an {expected[name]}")
        for name in sorted((named["output"] & set(expected)) - outputs):
            fail(f"SDC {path}: output delay on {name}, which is an {expected[name]}")
        unbudgeted = sorted(inputs - set(CLOCKS.values()) - named["input"] - named["case"])
        for name in unbudgeted:
            fail(f"SDC {path}: input {name} has no input delay and no case analysis")
        for name in sorted(outputs - named["output"]):
            fail(f"SDC {path}: output {name} has no output delay")
        unnamed = set(expected) - set().union(*named.values(), *clocks.values())
        if unnamed:
            fail(f"SDC {path}: {len(unnamed)} ports never named ({', '.join(sorted(unnamed)[:4])})")
        else:
            note(f"SDC {path}: every one of the {len(expected)} ports named")


def check_gds(path):
    if not readable(path):
        return
    tops, count = gds_top_cells(path)
    if len(tops) != 1:
        fail(f"GDS {path}: top cells {', '.join(tops) or 'none'}, expected {TOP} alone")
        return
    same_top(f"GDS {path}", tops[0])
    note(f"GDS {path}: {count} cells")


def main():
    keys = ("rtl", "gds", "lef", "netlist", "netlist_pg", "liberty", "spef", "sdc")
    arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
    if sorted(arguments) != sorted(keys):
        sys.exit("usage: check_views.py rtl=SV gds=GDS lef=LEF netlist=V netlist_pg=V "
                 "liberty=CORNER:LIB,... spef=CORNER:SPEF,... sdc=MODE:SDC,...")
    if not Path(arguments["rtl"]).is_file():
        sys.exit(f"FAIL missing input {arguments['rtl']}")

    expected = rtl_ports(arguments["rtl"])
    print(f"RTL {arguments['rtl']}: {len(expected)} port bits")

    check_gds(arguments["gds"])
    check_lef(arguments["lef"], expected)
    check_netlists(arguments, expected)
    check_liberty(named_list(arguments["liberty"], CORNERS, "Liberty"), expected)
    check_spef(named_list(arguments["spef"], CORNERS, "SPEF"), expected)
    check_sdc(named_list(arguments["sdc"], MODES, "SDC"), expected)

    if failures:
        print(f"VIEWS FAIL, {len(failures)} items")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
