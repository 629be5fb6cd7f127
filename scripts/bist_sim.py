#!/usr/bin/env python3
# =============================================================================
# bist_sim.py    BIST netlist run verdicts and damaged netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

STATUS_DONE = 0x04
STATUS_FAIL = 0x08

RESULT = re.compile(
    r"^RESULT order (?P<order>\d) +(?P<start>register|pin) fault (?P<fault>.+): "
    r"STATUS (?P<status>[0-9a-f]+) BIST_MAP (?P<map>[0-9a-f]+) BIST_ADDR (?P<address>[0-9a-f]{8}), "
    r"expected BIST_FAIL (?P<expect_fail>[01]) BIST_MAP (?P<expect_map>[0-9a-f]+) "
    r"BIST_ADDR (?P<expect_address>[0-9a-f]{8})$")

KNOWN = [
    re.compile(r"^SRAM FAULT \S+ in \S+: .+$"),
    re.compile(r"^fault .+, orders \d+$"),
    re.compile(r"^ERROR .+$"),
    re.compile(r"^BENCH (PASS|FAIL.*)$"),
    re.compile(r"^CYCLES order \d: bist_done \d+ clk cycles after the request$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
]


# -----------------------------------------------------------------------------
# Verdict of one run
# -----------------------------------------------------------------------------

def verdict(arguments):
    problems = []
    log = Path(arguments.log)
    status = Path(arguments.status)
    if not log.is_file():
        print(f"BIST RUN {arguments.name} FAIL: no log {log}")
        return 1
    if not status.is_file():
        problems.append(f"no exit status {status}")
    elif status.read_text().strip() != "0":
        code = status.read_text().strip()
        problems.append("timed out" if code == "124" else f"simulator exit status {code}")

    lines = log.read_text().splitlines()
    results = []
    planted = []
    passes = 0
    for line in lines:
        match = RESULT.match(line)
        if match:
            results.append(match)
        elif line.startswith("SRAM FAULT "):
            planted.append(line)
        elif line == "BENCH PASS":
            passes += 1
        elif line.startswith("ERROR ") or line.startswith("BENCH FAIL"):
            problems.append(line)
        elif not any(pattern.match(line) for pattern in KNOWN):
            problems.append(f"unparsed line '{line}'")

    if passes != 1:
        problems.append(f"{passes} BENCH PASS lines")
    if len(planted) != arguments.faults:
        problems.append(f"{len(planted)} faults planted, expected {arguments.faults}")
    for line in planted:
        if arguments.macro not in line:
            problems.append(f"fault planted outside {arguments.macro}: {line}")

    orders = [int(order) for order in arguments.orders]
    seen = [int(match["order"]) for match in results]
    if seen != orders:
        problems.append(f"results for orders {seen}, expected {orders}")
    addresses = [int(word, 16) for word in arguments.addresses.split(",")] if arguments.addresses else []

    # The expectations given here are derived by hand, apart from the bench's
    # own reference, so that a wrong reference cannot pass a broken compare.
    for index, match in enumerate(results):
        status_value = int(match["status"], 16)
        map_value = int(match["map"], 16)
        address = int(match["address"], 16)
        expect_map = int(arguments.map, 16)
        failed = expect_map != 0
        if index < len(addresses):
            expect_address = addresses[index]
        else:
            expect_address = 0
            if failed:
                problems.append(f"order {match['order']}: no expected BIST_ADDR given")
        if not status_value & STATUS_DONE:
            problems.append(f"order {match['order']}: BIST_DONE not set (STATUS {status_value:02x})")
        if bool(status_value & STATUS_FAIL) != failed:
            problems.append(f"order {match['order']}: BIST_FAIL {int(bool(status_value & STATUS_FAIL))}, "
                            f"expected {int(failed)}")
        if map_value != expect_map:
            problems.append(f"order {match['order']}: BIST_MAP {map_value:03x}, expected {expect_map:03x}")
        if address != expect_address:
            problems.append(f"order {match['order']}: BIST_ADDR {address:08x}, expected {expect_address:08x}")
        if (int(match["expect_fail"]), int(match["expect_map"], 16), int(match["expect_address"], 16)) != \
                (int(failed), expect_map, expect_address):
            problems.append(f"order {match['order']}: the bench expected {match['expect_fail']} "
                            f"{match['expect_map']} {match['expect_address']}, which differs from this check")
        print(f"BIST RUN {arguments.name} order {match['order']} {match['start']:8s} "
              f"STATUS {status_value:02x}  BIST_MAP {map_value:03x}  BIST_ADDR {address:08x}")

    for problem in problems:
        print(f"ERROR {arguments.name}: {problem}")
    print(f"BIST RUN {arguments.name} {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


# -----------------------------------------------------------------------------
# Netlist with the BIST compare disabled
# -----------------------------------------------------------------------------

# The compare enable flop of each wrapper gets a constant 0 on its D pin, so
# no wrapper ever raises bist_error.
FLOP = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*)\);", re.M)
ENABLE = re.compile(r"u_bank[./]check_q(\$|_reg|\b)")


def disable_compare(arguments):
    text = Path(arguments.netlist).read_text()
    count = 0

    def tie(match):
        nonlocal count
        name = match.group(3).strip().lstrip("\\")
        if not ENABLE.search(name) or arguments.wrapper not in name:
            return match.group(0)
        pins, changed = re.subn(r"\.D\s*\((?:[^()]|\([^()]*\))*\)", ".D(1'b0)", match.group(4), count=1)
        if changed != 1:
            sys.exit(f"error: {name} has no D pin")
        count += 1
        return match.group(0).replace(match.group(4), pins)

    text = FLOP.sub(tie, text)
    if count == 0 or (arguments.wrapper == "" and count != 12):
        sys.exit(f"error: {count} compare enable flops found, expected {'12' if arguments.wrapper == '' else 'some'}")
    Path(arguments.output).write_text(text)
    print(f"compare enable tied to 0 in {count} wrappers")
    return 0


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("verdict")
command.add_argument("name")
command.add_argument("log")
command.add_argument("status")
command.add_argument("--orders", required=True)
command.add_argument("--map", default="0")
command.add_argument("--addresses", default="")
command.add_argument("--faults", type=int, default=0)
command.add_argument("--macro", default="")
command = commands.add_parser("disable-compare")
command.add_argument("netlist")
command.add_argument("output")
command.add_argument("--wrapper", default="")
arguments = parser.parse_args()

if arguments.command == "verdict":
    sys.exit(verdict(arguments))
sys.exit(disable_compare(arguments))
