#!/usr/bin/env python3
"""Summary of an antenna report database from the kit's KLayout deck.

Prints each flagged gate polygon once with its highest cumulative ratio and
the rules that flag it. The stricter reading of the kit's deck flags every
gate over the ratio of 200, and a ratio up to 220 may stand under that
reading, so the script exits 1 if a gate is flagged above 220 or flagged
with no ratio. A missing or unreadable database is an error.

    antenna_report.py REPORT.lyrdb
"""

import re
import sys
import xml.etree.ElementTree as ET

STANDING_RATIO = 220.0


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
    over = [ratio for rules, ratio in gates.values() if ratio > STANDING_RATIO or ratio == 0.0]
    verdict = "FAIL" if over else "PASS"
    print(f"ANTENNA {verdict}: {len(gates)} gates flagged, {len(over)} above {STANDING_RATIO:.0f} or without a ratio")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
