#!/usr/bin/env python3
# =============================================================================
# eco_nets.py    nets whose wiring a metal-only ECO changed
# =============================================================================
#
# Compares the NETS and SPECIALNETS sections of the base's final DEF and the
# ECO's final DEF. A metal-only ECO may route again only the nets that its
# stage touched (listed after "nets routed again:" in its report); every
# other net, and every special net, must keep its wiring and its pins. The
# check fails on a missing file or section, on a net that the ECO removed,
# and on each untouched net whose wiring or pins differ.

import argparse
import re
import sys
from pathlib import Path

SHOWN = 60


def plain(name):
    """Net name without DEF or Tcl escapes, so that both spellings meet."""
    return name.replace("\\", "").strip("{}")


def section(path, title):
    """Statements of one DEF section by net name (text of the whole statement)."""
    nets = {}
    found = False
    current, lines = None, []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if re.match(rf"^{title}\s+\d+\s*;", line):
                    inside = found = True
                continue
            if line.startswith(f"END {title}"):
                break
            stripped = line.strip()
            if current is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise SystemExit(f"error: {path}: unparsed line in {title}: {stripped[:80]}")
                current, lines = plain(stripped.split()[1]), []
            lines.append(stripped)
            if stripped.endswith(";"):
                nets[current] = lines
                current = None
        else:
            if inside:
                raise SystemExit(f"error: {path}: {title} has no end")
    if not found:
        raise SystemExit(f"error: {path}: no {title} section")
    return nets


def split(lines):
    """Pins and wiring of one net statement."""
    text = " ".join(lines)
    start = min([index for index in (text.find("+ ROUTED"), text.find("+ FIXED"), text.find("+ COVER"))
                 if index >= 0], default=len(text))
    return text[:start], text[start:]


def touched_nets(report):
    text = Path(report).read_text()
    match = re.search(r"^nets routed again: (\d+)\n(.*)", text, flags=re.S | re.M)
    if match is None:
        raise SystemExit(f"error: {report}: no list of nets routed again")
    names = [plain(line) for line in match.group(2).splitlines() if line.strip()]
    if len(names) != int(match.group(1)):
        raise SystemExit(f"error: {report}: {len(names)} names for {match.group(1)} nets")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring a metal-only ECO changed.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("report", help="the ECO stage's report (reports/eco_metal.rpt)")
    arguments = parser.parse_args()
    for path in (arguments.base_def, arguments.eco_def, arguments.report):
        if not Path(path).is_file():
            print(f"FAIL no file {path}")
            print("ECO NETS FAIL")
            return 1

    touched = touched_nets(arguments.report)
    errors = []
    lines = []
    for title in ("NETS", "SPECIALNETS"):
        base = section(arguments.base_def, title)
        eco = section(arguments.eco_def, title)
        removed = sorted(set(base) - set(eco))
        added = sorted(set(eco) - set(base))
        allowed = touched if title == "NETS" else set()
        new_untouched = [name for name in added if name not in allowed]
        rerouted, repinned = [], []
        for name in sorted(set(base) & set(eco)):
            if name in allowed or base[name] == eco[name]:
                continue
            base_pins, base_wires = split(base[name])
            eco_pins, eco_wires = split(eco[name])
            if base_pins != eco_pins:
                repinned.append(name)
            else:
                rerouted.append(name)
        changed_touched = sum(1 for name in set(base) & set(eco) & allowed if base[name] != eco[name])
        lines.append(f"{title:<12} base {len(base)}, ECO {len(eco)}, added {len(added)}, removed {len(removed)}, "
                     f"touched and changed {changed_touched}, untouched and changed {len(rerouted) + len(repinned)}")
        for name in removed:
            errors.append(f"{title}: {name} is in the base and not in the ECO")
        for name in new_untouched:
            errors.append(f"{title}: {name} is new and not among the touched nets")
        for name in repinned:
            errors.append(f"{title}: {name} is not touched, and its pins differ")
        for name in rerouted:
            errors.append(f"{title}: {name} is not touched, and its wiring differs")

    print(f"base       {arguments.base_def}")
    print(f"ECO        {arguments.eco_def}")
    print(f"touched    {len(touched)} nets ({arguments.report})")
    print("\n".join(lines))
    print()
    for error in errors[:SHOWN]:
        print(f"ERROR {error}")
    if len(errors) > SHOWN:
        print(f"ERROR {len(errors) - SHOWN} more")
    print("ECO NETS " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
