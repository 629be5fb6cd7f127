# =============================================================================
# spare_table.py    spare cell tables of the final layout
# =============================================================================

import argparse
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from spare_check import CONTROL_CLUSTERS, KINDS, REACH_UM, SAMPLE_UM, TIE_FANOUT, SpareSet, cluster_kind, natural, read_block


def table(header, rows, align):
    """reStructuredText simple table with columns as wide as their longest entry."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def cluster_order(cluster):
    kind = cluster_kind(cluster)
    if kind == "control":
        rank = CONTROL_CLUSTERS.index(cluster)
    elif kind == "word":
        rank = cluster
    else:
        rank = int(cluster[1:])
    return (KINDS.index(kind), rank)


def count_text(counts):
    low, high = min(counts), max(counts)
    return str(low) if low == high else f"{low} to {high}"


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
parser.add_argument("--output", default="doc/spare_table.rst")
parser.add_argument("--run", required=True, help="number of the run whose database is read")
arguments = parser.parse_args()

_, block = read_block(arguments.database)
spares = SpareSet(block)
for error in spares.errors:
    print(f"FAIL {error}")
if spares.errors or not spares.spares:
    print(f"FAIL no spare table written from {arguments.database}")
    sys.exit(1)

um = spares.um
clusters = sorted(spares.clusters, key=cluster_order)
reach = spares.coverage()
distance, far_x, far_y, _ = reach
bits, revision_problems = spares.revision()
for problem in revision_problems:
    print(f"FAIL {problem}")
if revision_problems:
    sys.exit(1)
revision = sum(value << bit for bit, (value, _) in bits.items())
used = spares.used()

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

cells_by_cluster = {cluster: {} for cluster in clusters}
for entry in spares.spares:
    master = entry["inst"].getMaster().getName()
    cells_by_cluster[entry["cluster"]][master] = cells_by_cluster[entry["cluster"]].get(master, 0) + 1
masters = sorted({master for counts in cells_by_cluster.values() for master in counts})
kinds = [kind for kind in KINDS if any(cluster_kind(cluster) == kind for cluster in clusters)]
mix_rows = []
for master in masters:
    row = [master]
    for kind in kinds:
        row.append(count_text([cells_by_cluster[cluster].get(master, 0)
                               for cluster in clusters if cluster_kind(cluster) == kind]))
    mix_rows.append(row)
mix_table = table(["Cell"] + [f"{kind.capitalize()} cluster" for kind in kinds], mix_rows, "<" + ">" * len(kinds))

cluster_rows = []
for cluster in clusters:
    left, bottom = spares.clusters[cluster][:2]
    ties = sum(1 for entry in spares.input_ties if entry["cluster"] == cluster)
    cluster_rows.append([f"spare_{cluster}", cluster_kind(cluster), len(spares.members(cluster)), ties,
                         f"{um(left):.2f}", f"{um(bottom):.2f}"])
cluster_table = table(["Cluster", "Kind", "Spares", "Input ties", "x (um)", "y (um)"], cluster_rows, "<<>>>>")

revision_rows = []
for bit in sorted(bits):
    value, driver = bits[bit]
    tie, partner = spares.revision_ties[bit], spares.partners[bit]
    box = tie.getBBox()
    revision_rows.append([bit, tie.getName().replace("\\", ""), tie.getMaster().getName(), partner.getName(),
                          partner.getMaster().getName(), f"{um(box.xMin()):.2f}", f"{um(box.yMin()):.2f}", value])
revision_table = table(["Bit", "Revision tie", "Cell", "Spare partner", "Cell", "x (um)", "y (um)", "Value"],
                       revision_rows, "><<<<>>>")

entries = sorted(spares.spares + spares.input_ties,
                 key=lambda entry: (cluster_order(entry["cluster"]), natural(entry["inst"].getName())))
used_names = {entry["inst"].getName() for entry in used}
spare_rows = []
for entry in entries:
    inst = entry["inst"]
    box = inst.getBBox()
    state = "used" if inst.getName() in used_names else "input tie" if "role" not in entry else "free"
    spare_rows.append([inst.getName(), inst.getMaster().getName(), f"{um(box.xMin()):.2f}", f"{um(box.yMin()):.2f}",
                       f"spare_{entry['cluster']}", state])
spare_table = table(["Instance", "Cell", "x (um)", "y (um)", "Cluster", "State"], spare_rows, "<<>><<")

# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

counts = {kind: sum(1 for cluster in clusters if cluster_kind(cluster) == kind) for kind in kinds}
kind_text = ", ".join(f"{counts[kind]} {kind}" for kind in kinds)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76)


sections = [
    ".. Generated by make spare-table (scripts/spare_table.py) from\n"
    f"   {arguments.database} of run {arguments.run}. Do not edit.",
    ".. spare table",
    paragraph(f"""The base layers of toyon-PCR carry {len(spares.spares):,} spare cells in
        {len(clusters)} clusters ({kind_text}) for metal-only changes, and a four-bit metal
        revision in the ID register. Every spare is placed FIRM before global placement. Every
        input of a spare gate, flop or clock gate is held low by an input tie of its cluster,
        at most {TIE_FANOUT} inputs on a tie, and every spare output is open. Spare flops are
        off the scan chains, with their clock pins tied as well. ``make spare-check`` holds the
        final layout to these rules. Positions are lower-left corners in um, in the block's
        frame."""),
    title("Clusters", "-"),
    paragraph(f"""A control cluster lies at the centre of a control unit and holds the larger mix.
        A word cluster lies at the centre of a datapath unit and holds the cells of a 16-bit
        select or inversion. Lattice clusters are spread over the core, and fill clusters sit
        where the lattice leaves a row point too far from a cluster. Every standard-cell row is
        sampled each
        {SAMPLE_UM:.0f} um on its centre line, and no sample may be farther than
        {REACH_UM:.0f} um from the centre of a cluster. The farthest sample is {distance:.1f} um
        from a cluster, at ({far_x:.2f}, {far_y:.2f}) um."""),
    "Each cluster contains the spare cells below, besides its input ties.",
    mix_table,
    "The clusters are listed below.",
    cluster_table,
    title("Metal revision", "-"),
    paragraph(f"""Each bit of the metal revision comes from a tie cell in the bus registers, with a
        spare tie of the other value abutting it. A metal change moves the bit's net from one
        tie to the other. The metal revision of this layout is {revision}, read from the ties
        that drive the four nets."""),
    revision_table,
    title("Spare cells", "-"),
    paragraph(f"""Every spare cell and input tie is listed below by cluster. The layout uses
        {len(used)} of the spares."""),
    spare_table,
]
document = "\n\n".join(sections) + "\n"

Path(arguments.output).write_text(document)
print(f"written    {arguments.output} from {arguments.database}")
print(f"spares     {len(spares.spares)} (gates, flops, clock gates and free ties), "
      f"{len(spares.input_ties)} input ties")
print(f"clusters   {len(clusters)} ({kind_text})")
print(f"coverage   farthest row point {distance:.1f} um from a cluster centre, at ({far_x:.2f}, {far_y:.2f}) um")
