#!/usr/bin/env python3
"""Summary of an antenna report database from the kit's KLayout deck.

Prints each flagged gate polygon once with its highest cumulative ratio and
the rules that flag it, and exits 1 if the database flags any gate. A
missing or unreadable database is an error.

    antenna_report.py REPORT.lyrdb
"""

import re
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    root = ET.parse(sys.argv[1]).getroot()
    if root.tag != "report-database":
        raise SystemExit(f"{sys.argv[1]}: not a report database")
    gates = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon, ratio = None, 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
            match = re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", text)
            if match:
                ratio = max(ratio, float(match.group(1)))
        if polygon is None:
            raise SystemExit(f"{sys.argv[1]}: item without a polygon in {category}")
        rules, best = gates.get(polygon, (set(), 0.0))
        rules.add(category)
        gates[polygon] = (rules, max(best, ratio))
    for polygon, (rules, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        print(f"gate {polygon[len('polygon: '):]}  ratio {ratio:.1f}  rules {', '.join(sorted(rules))}")
    print(f"ANTENNA {'FAIL' if gates else 'PASS'}: {len(gates)} gates flagged")
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    main()
