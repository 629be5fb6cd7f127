#!/usr/bin/env python3
# =============================================================================
# c4_parity_cut.py    deliberate test bug: one SRAM parity register cut
# =============================================================================

# The parity register of one north macro loads a constant in place of its
# tree, so the pin nets of that macro are observed by no scan flop again
# (design review C4). The final netlist is rewritten in place.

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "tb" / "scan"))

from break_netlist import connect  # noqa: E402

NETLIST = Path("build/flow/6_final.v")

text = NETLIST.read_text()
match = re.search(r"\\(u_banks/g_buf\[0\]\.g_bank\[0\]\.u_bank/u_parity/\S*parity\S*)\s+\(", text)
if match is None:
    sys.exit("error: no parity register of g_buf[0].g_bank[0] in the netlist")
NETLIST.write_text(connect(text, match.group(1), "D", "1'b0"))
print(f"D of {match.group(1)} tied low")
