#!/usr/bin/env python3
# =============================================================================
# sram_observe.py    scan observation of the SRAM input pins
# =============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_chains import (BUFFER_CELL, CHAIN_COUNT, INVERTER_CELL, MACRO_CELL, Netlist,  # noqa: E402
                         cell_outputs, check, through_buffers)

OBSERVED_PINS = [("A_MEN", 1), ("A_WEN", 1), ("A_REN", 1), ("A_ADDR", 8), ("A_DIN", 32),
                 ("A_BIST_EN", 1), ("A_BIST_MEN", 1), ("A_BIST_WEN", 1), ("A_BIST_REN", 1),
                 ("A_BIST_ADDR", 8), ("A_BIST_DIN", 32)]

# A_BIST_DIN is one signal on 32 pins, which the layout splits into
# branches that one tap cannot all see. BIST writes both backgrounds through
# every branch and compares every bit, so those pins need no tap of their
# own; their signal still counts in the parity.
UNTAPPED_PINS = {"A_BIST_DIN"}
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
PATTERNS = 3
FLIP_CHANCE = 1 / 8

# Planted faults as (buffer, pin, stuck value). Buffer 0 is the north row,
# 1 the south row and 2 the side pairs.
FAULTS = [(0, "A_ADDR", 0), (0, "A_DIN", 1), (0, "A_WEN", 0),
          (1, "A_ADDR", 1), (1, "A_DIN", 0), (1, "A_REN", 1),
          (2, "A_ADDR", 0), (2, "A_DIN", 1), (2, "A_MEN", 0)]


def fail(message):
    print(f"ERROR {message}")
    print("SRAM OBSERVE SIMULATION FAIL")
    sys.exit(1)


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else "\\" + net + " "


# =============================================================================
# Netlist structure
# =============================================================================

def load_map(netlist):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = netlist.outputs[cell]
        for pin, nets in pins.items():
            if pin in outputs:
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    return loads


def is_sequential(netlist, instance):
    cell, pins = netlist.instances[instance]
    return bool(MACRO_CELL.match(cell) or SEQUENTIAL_PINS & pins.keys())


# A net written under the name of an output port bit is driven by its own
# cell and by the port's assign, and the two close a loop through the port
# buffers. The chain trace would never return on such a loop.
def net_faults(netlist):
    drivers = {}
    for cell, pins in netlist.instances.values():
        for pin, nets in pins.items():
            if pin in netlist.outputs[cell]:
                for net in nets:
                    drivers[net] = drivers.get(net, 0) + 1
    for net, driver in netlist.driver.items():
        if driver[0] in ("assign", "port"):
            drivers[net] = drivers.get(net, 0) + 1
    errors = [f"net {net} has {count} drivers" for net, count in sorted(drivers.items()) if count > 1]

    finished = set()
    for start in netlist.driver:
        path = []
        net = start
        while net is not None and net not in finished and net not in path:
            path.append(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                net = None
            elif driver[0] == "assign":
                net = driver[1]
            elif BUFFER_CELL.match(netlist.instances[driver[1][0]][0]) or \
                    INVERTER_CELL.match(netlist.instances[driver[1][0]][0]):
                net = netlist.pin(driver[1][0], "A")
            else:
                net = None
        if net is not None and net in path:
            errors.append(f"buffer loop through {net}")
        finished.update(path)
    return errors


# Combinational cells behind a flop's D pin, up to flops, macros and ports
def input_cone(netlist, net):
    cells = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net is None or net.startswith("const:") or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        instance = driver[1][0]
        if is_sequential(netlist, instance):
            continue
        cells.add(instance)
        cell, pins = netlist.instances[instance]
        for pin, nets in pins.items():
            if pin not in netlist.outputs[cell]:
                stack.extend(nets)
    return cells


def macro_pins(netlist, macro, errors):
    pins = netlist.instances[macro][1]
    result = []
    for base, width in OBSERVED_PINS:
        nets = pins.get(base, [])
        if len(nets) != width:
            errors.append(f"{macro}: {base} has {len(nets)} bits connected instead of {width}")
            continue
        for offset, net in enumerate(nets):
            name = base if width == 1 else f"{base}[{width - 1 - offset}]"
            result.append((name, base, net))
    return result


# Tap found upstream of the pin net through buffers only
def tap_behind_buffers(netlist, loads, net, prefix, cone):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell":
            return False
        instance = driver[1][0]
        if not re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", netlist.instances[instance][0]):
            return False
        net = netlist.pin(instance, "A")
        if any(load.startswith(prefix) and load in cone for load, _ in loads.get(net, [])):
            return True


# Nets that carry a source net's value through buffers and inverters
# Buffers inside the parity level feed a tap from beside its pin, so the
# tree stops there.
def buffer_tree(netlist, loads, net):
    tree = []
    stack = [net]
    while stack:
        net = stack.pop()
        tree.append(net)
        for instance, pin in loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if "/u_parity/" in instance:
                continue
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                stack.extend(nets[0] for pin, nets in pins.items() if pin in netlist.outputs[cell])
    return tree


# Scan flop (chain, position, inversion) whose value a pin net carries in
# capture
def signal_source(netlist, net, position_of):
    source, driver, inverted = through_buffers(netlist, net)
    if driver is not None and driver[0] == "cell":
        instance, pin = driver[1]
        if instance in position_of and pin in ("Q", "Q_N"):
            chain, position = position_of[instance]
            return {"chain": chain, "position": position, "invert": int(inverted ^ (pin == "Q_N"))}
    return None


def chain_inversions(netlist, chain):
    flops = chain["flops"]
    links = []
    for position, flop in enumerate(flops):
        net, driver, inverted = through_buffers(netlist, netlist.pin(flop, "SCD"))
        if position > 0 and driver is not None and driver[0] == "cell" and driver[1][1] == "Q_N":
            inverted = not inverted
        links.append(inverted)
    net, driver, inverted = through_buffers(netlist, f"scan_out[{chain['index']}]")
    if driver is not None and driver[0] == "cell" and driver[1][1] == "Q_N":
        inverted = not inverted
    links.append(inverted)
    load_invert = []
    state = False
    for link in links[:-1]:
        state ^= link
        load_invert.append(int(state))
    unload_invert = []
    state = links[-1]
    for position in range(len(flops) - 1, -1, -1):
        unload_invert.append(int(state))
        state ^= links[position]
    unload_invert.reverse()
    return load_invert, unload_invert


def trace(arguments):
    netlist = Netlist(arguments.netlist, cell_outputs(arguments.models))
    broken = net_faults(netlist)
    if broken:
        print("\n".join(f"ERROR {error}" for error in broken[:20]))
        print("SRAM OBSERVE STRUCTURE FAIL")
        return 1
    chains, scan_flops, _spare_flops, _taken, macros, errors = check(netlist)
    errors = [f"scan trace: {error}" for error in errors]
    loads = load_map(netlist)

    position_of = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            position_of[flop] = (chain["index"], position)

    # Parity levels
    levels = {}
    for name in netlist.instances:
        index = name.find("/u_parity/")
        if index >= 0:
            levels.setdefault(name[:index + len("/u_parity/")], []).append(name)

    report = []
    notes = []
    macro_records = []
    for macro in macros:
        if not macro.endswith("/u_macro"):
            errors.append(f"{macro}: macro name does not end in u_macro")
            continue
        prefix = macro[:-len("u_macro")] + "u_parity/"
        wrapper = macro[:-len("/u_macro")]
        members = levels.get(prefix, [])
        flops = [name for name in members if is_sequential(netlist, name)]
        scan = [name for name in flops if "SCD" in netlist.instances[name][1]]

        # Parity flop and its input cone
        parity_flop = None
        cone = set()
        if not members:
            errors.append(f"{wrapper}: no u_parity level")
        elif len(flops) != 1 or len(scan) != 1:
            errors.append(f"{wrapper}: u_parity holds {len(flops)} flops, {len(scan)} of them scan flops, instead of one")
        else:
            parity_flop = scan[0]
            if parity_flop not in position_of:
                errors.append(f"{wrapper}: parity flop {parity_flop} is on no scan chain")
            cone = input_cone(netlist, netlist.pin(parity_flop, "D"))

        # Taps and the flops behind each pin
        pins = macro_pins(netlist, macro, errors)
        tapped = 0
        behind = []
        untapped = []
        signals = {}
        tap_pins = {}
        for name, base, net in pins:
            if net is None or net.startswith("const:"):
                untapped.append(f"{name} (undriven)")
                continue
            taps = [[load, pin] for load, pin in loads.get(net, []) if load.startswith(prefix) and load in cone]
            if base not in UNTAPPED_PINS:
                if taps:
                    tapped += 1
                    tap_pins[name] = taps
                elif tap_behind_buffers(netlist, loads, net, prefix, cone):
                    behind.append(f"{name} ({net})")
                else:
                    untapped.append(f"{name} ({net})")

            source = signal_source(netlist, net, position_of)
            if source is None:
                errors.append(f"{wrapper}: {name} is not driven by a scan flop through buffers")
            else:
                signals[json.dumps(source, sort_keys=True)] = source

        # Synthesis can read one signal in two tree cells. When only one of
        # them sits on the pin net, a stuck-at there changes one term of the
        # tree, which flips the parity for most loads but not for every one.
        # Such signals are listed without failing the check.
        pin_nets = {net for name, base, net in pins}
        stray = []
        checked = set()
        for name, base, net in pins:
            if net is None or net.startswith("const:"):
                continue
            source = through_buffers(netlist, net)[0]
            if source in checked:
                continue
            checked.add(source)
            for branch in buffer_tree(netlist, loads, source):
                if branch not in pin_nets and any(load.startswith(prefix) and load in cone
                                                   for load, _ in loads.get(branch, [])):
                    stray.append(f"{name} ({branch})")
                    break

        if behind:
            errors.append(f"{wrapper}: {len(behind)} pins have their tap behind a buffer, first {behind[0]}")
        if stray:
            notes.append(f"{wrapper}: {len(stray)} signals also have a tap off their pin nets, first {stray[0]}")
        if untapped:
            errors.append(f"{wrapper}: {len(untapped)} pins have no tap, first {untapped[0]}")
        location = position_of.get(parity_flop)
        report.append(f"{wrapper:<36} {len(pins):<5} {tapped:<7} {len(behind):<7} {len(untapped):<6} "
                      f"{len(stray):<6} {len(signals):<8} {len(cone):<5} "
                      + (f"{location[0]}:{location[1]}" if location else "-"))
        macro_records.append({"name": macro, "wrapper": wrapper, "parity_flop": parity_flop,
                              "chain": location[0] if location else None,
                              "position": location[1] if location else None,
                              "signals": list(signals.values()),
                              "pins": {name: net for name, base, net in pins}, "taps": tap_pins})

    faults = choose_faults(netlist, loads, macro_records, position_of, errors)
    write_outputs(arguments, netlist, chains, macro_records, faults)

    # Report
    lines = [f"netlist      {arguments.netlist}",
             f"scan flops   {len(scan_flops)}",
             f"macros       {len(macros)}",
             "",
             f"{'wrapper':<36} {'pins':<5} {'tapped':<7} {'behind':<7} {'none':<6} {'stray':<6} {'signals':<8} "
             f"{'cone':<5} parity flop",
             *report,
             "",
             "fault  wrapper                              pin           stuck  net after buffer  net"]
    for fault in faults:
        lines.append(f"{fault['index']:<6} {fault['wrapper']:<36} {fault['pin']:<13} {fault['stuck']:<6} "
                     f"{'yes' if fault['branch'] else 'no':<17} {fault['net']}")
    lines.append("")
    lines.extend(f"NOTE {note}" for note in notes)
    lines.extend(f"ERROR {error}" for error in errors)
    lines.append("SRAM OBSERVE STRUCTURE " + ("FAIL" if errors else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(arguments.out, "structure.txt").write_text(text)
    return 1 if errors else 0


# A net after a pin buffer carries only the macro pins and their taps, so a
# fault there is the one that no other scan flop can see. Such a pin is
# planted where the netlist has one.
def choose_faults(netlist, loads, macros, position_of, errors):
    faults = []
    for buffer, base, stuck in FAULTS:
        candidates = [macro for macro in macros if f"g_buf[{buffer}]." in macro["name"]]
        if not candidates:
            errors.append(f"no macro of buffer {buffer} for the fault on {base}")
            continue
        macro = candidates[0]
        prefix = macro["name"][:-len("u_macro")] + "u_parity/"
        choices = []
        for name, net in macro["pins"].items():
            if name.split("[")[0] != base or net is None or net.startswith("const:"):
                continue
            others = [load for load, pin in loads.get(net, [])
                      if load != macro["name"] and not load.startswith(prefix)
                      and not netlist.instances[load][0].startswith("sg13g2_antenna")]
            choices.append((bool(others), name, net))
        if not choices:
            errors.append(f"{macro['wrapper']}: no driven {base} pin to plant a fault on")
            continue
        shared, name, net = sorted(choices, key=lambda choice: (choice[0], pin_order(choice[1])))[0]
        faults.append({"index": len(faults) + 1, "macro": macro["name"], "wrapper": macro["wrapper"],
                       "pin": name, "net": net, "stuck": stuck, "branch": not shared,
                       "source": signal_source(netlist, net, position_of)})
    return faults


def pin_order(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# =============================================================================
# Bench inputs
# =============================================================================

def write_outputs(arguments, netlist, chains, macros, faults):
    out = Path(arguments.out)
    lengths = [chain["length"] or 0 for chain in chains]
    shift_cycles = max(lengths) if lengths else 0

    # A chain's stream changes in one cycle of eight on average, which halves
    # the run time of a fully random load. The second pattern is the
    # complement of the first, so every flop takes both values. The flop
    # inputs of a parity tree are even in number, so both give the same
    # parity, and the third pattern repeats the first with one input flop
    # of each tree inverted, so that every parity flop must unload both values.
    generator = random.Random(arguments.seed)
    state = [generator.getrandbits(1) for _ in range(CHAIN_COUNT)]
    first = []
    for _ in range(shift_cycles):
        state = [bit ^ (generator.random() < FLIP_CHANCE) for bit in state]
        first.append(state)
    third = [list(cycle) for cycle in first]
    for macro in macros:
        if macro["signals"]:
            source = macro["signals"][0]
            third[shift_cycles - 1 - source["position"]][source["chain"]] ^= 1
    streams = [first, [[1 - bit for bit in cycle] for cycle in first], third]
    with open(out / "patterns.mem", "w") as handle:
        for stream in streams:
            for cycle in stream:
                handle.write("".join(str(bit) for bit in reversed(cycle)) + "\n")

    chain_records = []
    for chain in chains:
        load_invert, unload_invert = chain_inversions(netlist, chain) if chain["flops"] else ([], [])
        chain_records.append({"index": chain["index"], "length": chain["length"] or 0, "flops": chain["flops"],
                              "load_invert": load_invert, "unload_invert": unload_invert})

    # Trace for the evaluation
    (out / "observe.json").write_text(json.dumps({
        "netlist": arguments.netlist, "seed": arguments.seed, "shift_cycles": shift_cycles,
        "patterns": PATTERNS, "chains": chain_records, "macros": macros, "faults": faults}, indent=1))

    # Bench include and run list
    lines = ["// Written by scripts/sram_observe.py from the traced netlist",
             "",
             f"localparam int SHIFT_CYCLES = {shift_cycles};",
             f"localparam int PATTERNS     = {PATTERNS};",
             f"localparam int FAULTS       = {len(faults)};",
             "",
             "task automatic plant_fault(int fault);",
             "  case (fault)"]
    for fault in faults:
        lines.append(f"    {fault['index']}: force dut.{verilog_name(fault['net'])} = 1'b{fault['stuck']};")
    lines += ["    default: ;",
              "  endcase",
              "endtask",
              "",
              "task automatic clear_fault(int fault);",
              "  case (fault)"]
    for fault in faults:
        lines.append(f"    {fault['index']}: release dut.{verilog_name(fault['net'])};")
    lines += ["    default: ;",
              "  endcase",
              "endtask"]
    (out / "sram_observe.svh").write_text("\n".join(lines) + "\n")
    (out / "runs.txt").write_text("".join(f"{index}\n" for index in range(len(faults) + 1)))


# =============================================================================
# Unload evaluation
# =============================================================================

UNLOAD_LINE = re.compile(r"UNLOAD (\d+) (\d+) ([01xz]+)$")


def read_run(path, fault, patterns, shift_cycles):
    if not path.exists():
        return None, [f"run {fault}: log {path} is missing"]
    unloads = {}
    errors = []
    ended = False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("UNLOAD"):
            match = UNLOAD_LINE.match(line)
            if match is None or len(match.group(3)) != shift_cycles:
                errors.append(f"run {fault}: unparsed unload line: {line[:80]}")
                continue
            unloads[(int(match.group(1)), int(match.group(2)))] = match.group(3)
        elif line == f"OBSERVE RUN END fault {fault}":
            ended = True
        elif re.match(r"(ERROR|FATAL)|.*\b(fatal|error)\b", line, flags=re.I):
            errors.append(f"run {fault}: {line[:120]}")
    if not ended:
        errors.append(f"run {fault}: no end line, the simulation crashed or timed out")
    missing = [(pattern, chain) for pattern in range(patterns) for chain in range(CHAIN_COUNT)
               if (pattern, chain) not in unloads]
    if missing:
        errors.append(f"run {fault}: {len(missing)} unload lines missing")
    return (unloads if not errors else None), errors


def evaluate(arguments):
    out = Path(arguments.out)
    for name in ("observe.json", "patterns.mem", "runs.txt"):
        if not (out / name).exists():
            fail(f"{out / name} is missing")
    data = json.loads((out / "observe.json").read_text())
    shift_cycles = data["shift_cycles"]
    patterns = data["patterns"]
    chains = data["chains"]
    lines = [line.strip() for line in (out / "patterns.mem").read_text().splitlines() if line.strip()]
    if len(lines) != patterns * shift_cycles or any(not re.fullmatch(r"[01]{%d}" % CHAIN_COUNT, line) for line in lines):
        fail("pattern file does not match the trace")
    streams = [[[int(line[CHAIN_COUNT - 1 - chain]) for chain in range(CHAIN_COUNT)]
                for line in lines[pattern * shift_cycles:(pattern + 1) * shift_cycles]]
               for pattern in range(patterns)]

    def loaded(pattern, chain, position):
        return streams[pattern][shift_cycles - 1 - position][chain] ^ chains[chain]["load_invert"][position]

    def value(pattern, source):
        return loaded(pattern, source["chain"], source["position"]) ^ source["invert"]

    def unloaded(unloads, pattern, chain, position):
        bit = unloads[(pattern, chain)][chains[chain]["length"] - 1 - position]
        return int(bit) ^ chains[chain]["unload_invert"][position] if bit in "01" else None

    # Run logs
    errors = []
    runs = [int(line) for line in (out / "runs.txt").read_text().split()]
    results = {}
    for fault in runs:
        unloads, run_errors = read_run(out / f"run_{fault}.log", fault, patterns, shift_cycles)
        errors.extend(run_errors)
        results[fault] = unloads
    good = results.get(0)
    if good is None:
        errors.append("no usable unload of the good netlist")
        return report(errors, [])

    # Good netlist against the parity of the loaded values
    expected = {}
    text = ["wrapper                              parity flop    expected  seen"]
    for macro in data["macros"]:
        if macro["chain"] is None:
            errors.append(f"{macro['wrapper']}: no parity flop on a chain to check")
            continue
        bits = [0] * patterns
        for pattern in range(patterns):
            for source in macro["signals"]:
                bits[pattern] ^= value(pattern, source)
        expected[macro["name"]] = bits
        seen = [unloaded(good, pattern, macro["chain"], macro["position"]) for pattern in range(patterns)]
        text.append(f"{macro['wrapper']:<36} {macro['chain']}:{macro['position']:<12} "
                    f"{''.join(map(str, bits)):<9} {''.join('x' if bit is None else str(bit) for bit in seen)}")
        if seen != bits:
            errors.append(f"{macro['wrapper']}: parity unloaded as {seen}, the loaded values give {bits}")
    unknown = sum(unloads.count("x") + unloads.count("z") for unloads in good.values())
    text.append(f"unknown bits in the good unload: {unknown} of {patterns * sum(chain['length'] for chain in chains)}")
    text.append("")

    # Planted faults against the good netlist
    text.append("fault  wrapper                              pin           stuck  excited  parity expected  seen  changed bits")
    for fault in data["faults"]:
        index = fault["index"]
        unloads = results.get(index)
        if unloads is None:
            continue
        changed = []
        for pattern in range(patterns):
            count = 0
            for chain in chains:
                for position in range(chain["length"]):
                    before = unloaded(good, pattern, chain["index"], position)
                    after = unloaded(unloads, pattern, chain["index"], position)
                    if before is not None and before != after:
                        count += 1
            changed.append(count)
        excited = [value(pattern, fault["source"]) != fault["stuck"] if fault["source"] else None
                   for pattern in range(patterns)]
        own = expected.get(fault["macro"])
        macro = next(item for item in data["macros"] if item["name"] == fault["macro"])
        if own is not None and None not in excited:
            want = [bit ^ flip for bit, flip in zip(own, excited)]
            seen = [unloaded(unloads, pattern, macro["chain"], macro["position"]) for pattern in range(patterns)]
        else:
            want = seen = None
        text.append(f"{index:<6} {fault['wrapper']:<36} {fault['pin']:<13} {fault['stuck']:<6} "
                    f"{''.join('-' if flip is None else str(int(flip)) for flip in excited):<8} "
                    f"{''.join(map(str, want)) if want else '-':<16} "
                    f"{''.join('x' if bit is None else str(bit) for bit in seen) if seen else '-':<5} "
                    f"{' '.join(map(str, changed))}")
        if sum(changed) == 0:
            errors.append(f"fault {index} ({fault['wrapper']} {fault['pin']} stuck at {fault['stuck']}): "
                          "unload equals the good netlist's")
        if want is None:
            errors.append(f"fault {index}: no parity expectation")
        elif seen != want:
            errors.append(f"fault {index}: parity unloaded as {seen} instead of {want}")
        for other in data["macros"]:
            if other["name"] == fault["macro"] or other["chain"] is None:
                continue
            for pattern in range(patterns):
                if unloaded(unloads, pattern, other["chain"], other["position"]) != \
                        unloaded(good, pattern, other["chain"], other["position"]):
                    errors.append(f"fault {index}: parity of {other['wrapper']} changed as well")
                    break
    return report(errors, text)


def report(errors, text):
    lines = text + [f"ERROR {error}" for error in errors]
    lines.append("SRAM OBSERVE SIMULATION " + ("FAIL" if errors else "PASS"))
    print("\n".join(lines))
    return 1 if errors else 0


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan observation of the SRAM input pins.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="structural check and bench inputs")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--models", nargs="+", required=True, help="cell and macro Verilog models")
    trace_parser.add_argument("--seed", type=int, default=1)
    trace_parser.add_argument("--out", required=True, help="folder for the report and bench inputs")
    evaluate_parser = commands.add_parser("evaluate", help="unloads of the good and faulty runs")
    evaluate_parser.add_argument("--out", required=True, help="folder of the trace and the run logs")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        return trace(arguments)
    return evaluate(arguments)


if __name__ == "__main__":
    sys.exit(main())
