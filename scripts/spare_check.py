# =============================================================================
# spare_check.py    spare cells and revision ties of a layout
# =============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import odb

SPARE_MIN = 400
CLUSTER_MIN = 24
REACH_UM = 150.0
WORD_UNITS = ("fft", "xpower", "refine")
WORD_BITS = 16
SAMPLE_UM = 10.0
TIE_FANOUT = 8
CONTROL_CLUSTERS = ("regs", "bist", "seq", "result", "peak", "pixel")
KINDS = ("control", "word", "lattice", "fill", "unknown")

CLUSTER = r"(?P<cluster>word_[a-z]+|[lf]\d+|[a-z]+)"
PARTNER_NAME = re.compile(r"spare_metal_revision_(?P<bit>\d+)_(?P<cell>tiehi|tielo)$")
REVISION_NAME = re.compile(r"u_regs/g_metal_revision\\?\[(?P<bit>\d+)\\?\]\.u_tie\.g_(?P<value>low|high)\.u_cell$")
INPUT_TIE_NAME = re.compile(rf"spare_{CLUSTER}_input_tie_(?P<index>\d+)$")
SPARE_NAME = re.compile(rf"spare_{CLUSTER}_(?P<cell>[a-z0-9_]+?)_(?P<index>\d+)$")
TIE_NET_NAME = re.compile(rf"spare_{CLUSTER}_tie_net_(?P<index>\d+)$")


# -----------------------------------------------------------------------------
# Spare set of a database
# -----------------------------------------------------------------------------

def read_block(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL {path} holds no block")
    return database, chip.getBlock()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cluster_kind(cluster):
    if cluster in CONTROL_CLUSTERS:
        return "control"
    if re.fullmatch(r"word_[a-z]+", cluster):
        return "word"
    if re.fullmatch(r"l\d+", cluster):
        return "lattice"
    if re.fullmatch(r"f\d+", cluster):
        return "fill"
    return "unknown"


def role_of(master):
    name = master.getName()
    if master.findMTerm("GCLK") is not None:
        return "clock gate"
    if master.findMTerm("SCD") is not None:
        return "flop"
    if re.fullmatch(r"sg13g2_tie(hi|lo)", name):
        return "tie"
    return "gate"


def signal_terms(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and iterm.getMTerm().getIoType() == direction]


def drives_load(inst):
    """True when an output of the instance is on a net that another pin or a port reads."""
    for iterm in signal_terms(inst, "OUTPUT"):
        net = iterm.getNet()
        if net is None:
            continue
        if any(other.getInst().getName() != inst.getName() for other in net.getITerms()) or len(net.getBTerms()):
            return True
    return False


class SpareSet:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.spares = []
        self.input_ties = []
        self.partners = {}
        self.revision_ties = {}
        self.errors = []
        for inst in block.getInsts():
            name = inst.getName()
            revision = REVISION_NAME.search(name)
            if revision and inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
                self.revision_ties[int(revision["bit"])] = inst
                continue
            if not name.startswith("spare_"):
                continue
            master = inst.getMaster().getName()
            partner = PARTNER_NAME.match(name)
            input_tie = INPUT_TIE_NAME.match(name)
            spare = SPARE_NAME.match(name)
            if partner:
                self.partners[int(partner["bit"])] = inst
                expected = "sg13g2_" + partner["cell"]
            elif input_tie:
                self.input_ties.append({"inst": inst, "cluster": input_tie["cluster"]})
                expected = "sg13g2_tielo"
            elif spare:
                self.spares.append({"inst": inst, "cluster": spare["cluster"], "role": role_of(inst.getMaster())})
                expected = "sg13g2_" + spare["cell"]
            else:
                self.errors.append(f"{name} does not follow the spare naming")
                continue
            if master != expected:
                self.errors.append(f"{name} is {master}, its name says {expected}")

        self.spares.sort(key=lambda entry: natural(entry["inst"].getName()))
        self.input_ties.sort(key=lambda entry: natural(entry["inst"].getName()))

        self.clusters = {}
        for entry in self.spares + self.input_ties:
            box = entry["inst"].getBBox()
            bounds = self.clusters.setdefault(entry["cluster"], [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            bounds[0] = min(bounds[0], box.xMin())
            bounds[1] = min(bounds[1], box.yMin())
            bounds[2] = max(bounds[2], box.xMax())
            bounds[3] = max(bounds[3], box.yMax())
        for cluster in self.clusters:
            if cluster_kind(cluster) == "unknown":
                self.errors.append(f"cluster spare_{cluster} is of no known kind")

    def um(self, value):
        return value / self.dbu

    def members(self, cluster):
        return [entry for entry in self.spares if entry["cluster"] == cluster]

    def centres(self):
        return {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in self.clusters.items()}

    def every_instance(self):
        instances = [entry["inst"] for entry in self.spares + self.input_ties]
        instances += list(self.partners.values()) + list(self.revision_ties.values())
        return instances

    # -------------------------------------------------------------------------
    # Connections
    # -------------------------------------------------------------------------

    def tie_of(self, net):
        """Input tie that alone drives a spare tie net, or None."""
        if net is None or not TIE_NET_NAME.match(net.getName()) or len(net.getBTerms()) > 0:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not INPUT_TIE_NAME.match(inst.getName()) or inst.getMaster().getName() != "sg13g2_tielo":
            return None
        return inst

    def usage(self, entry):
        """Output nets of a spare, and its inputs that are open or on a tie net."""
        inst = entry["inst"]
        outputs = [iterm.getNet() for iterm in signal_terms(inst, "OUTPUT") if iterm.getNet() is not None]
        tied, open_pins, driven = [], [], []
        for iterm in signal_terms(inst, "INPUT"):
            pin = iterm.getMTerm().getName()
            if iterm.getNet() is None:
                open_pins.append(pin)
            elif self.tie_of(iterm.getNet()) is not None:
                tied.append(pin)
            else:
                driven.append((pin, iterm.getNet().getName()))
        return outputs, tied, open_pins, driven

    def used(self):
        return [entry for entry in self.spares if self.usage(entry)[0]]

    # -------------------------------------------------------------------------
    # Rules
    # -------------------------------------------------------------------------

    def rule_count(self):
        problems = []
        if len(self.spares) < SPARE_MIN:
            problems.append(f"{len(self.spares)} spare cells, at least {SPARE_MIN} required")
        if len(self.clusters) < CLUSTER_MIN:
            problems.append(f"{len(self.clusters)} clusters, at least {CLUSTER_MIN} required")
        return problems

    def rule_firm(self):
        return [f"{inst.getName()} is {inst.getPlacementStatus()}"
                for inst in self.every_instance() if inst.getPlacementStatus() != "FIRM"]

    def rule_places(self, reference):
        """Every spare and revision tie where the reference database put it."""
        problems = []
        here = {inst.getName(): inst for inst in self.every_instance()}
        there = {inst.getName(): inst for inst in reference.every_instance()}
        for name in sorted(there):
            inst = here.get(name)
            if inst is None:
                problems.append(f"{name} is missing")
                continue
            old, new = there[name], inst
            if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
                problems.append(f"{name} moved from ({self.um(old.getLocation()[0]):.2f}, {self.um(old.getLocation()[1]):.2f}) "
                                f"{old.getOrient()} to ({self.um(new.getLocation()[0]):.2f}, "
                                f"{self.um(new.getLocation()[1]):.2f}) {new.getOrient()}")
            if old.getMaster().getName() != new.getMaster().getName():
                problems.append(f"{name} changed from {old.getMaster().getName()} to {new.getMaster().getName()}")
        for name in sorted(set(here) - set(there)):
            problems.append(f"{name} is not in the reference database")
        return problems

    def rule_free_inputs(self):
        """Every input of a free spare on a tie net, clock pins aside."""
        problems = []
        for entry in self.spares:
            outputs, tied, open_pins, driven = self.usage(entry)
            if outputs:
                continue
            name = entry["inst"].getName()
            if entry["role"] in ("flop", "clock gate"):
                open_pins = [pin for pin in open_pins if pin != "CLK"]
                driven = [(pin, net) for pin, net in driven if pin != "CLK"]
            for pin in open_pins:
                problems.append(f"{name}/{pin} is open")
            for pin, net in driven:
                problems.append(f"{name}/{pin} is on {net}, not on a spare tie net")
        return problems

    def rule_outputs(self):
        """A spare may drive a net only when it is used, with loads and a live input."""
        problems = []
        for entry in self.spares:
            outputs, tied, open_pins, driven = self.usage(entry)
            name = entry["inst"].getName()
            for net in outputs:
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())
                if not loads:
                    problems.append(f"{name} drives {net.getName()}, which has no load")
            if not outputs:
                continue
            if open_pins:
                problems.append(f"{name} drives {outputs[0].getName()} with {', '.join(open_pins)} open")
            elif tied and not driven:
                problems.append(f"{name} drives {outputs[0].getName()} with every input still tied low")

            # A taken flop with its clock or reset still on a tie never changes state.
            stuck = [pin for pin in tied if pin in ("CLK", "RESET_B")]
            if entry["role"] in ("flop", "clock gate") and stuck:
                problems.append(f"{name} drives {outputs[0].getName()} with {', '.join(stuck)} still tied low")
        return problems

    def rule_tie_nets(self):
        problems = []
        spare_names = {entry["inst"].getName() for entry in self.spares}
        for entry in self.input_ties:
            inst = entry["inst"]
            net = inst.findITerm("L_LO").getNet()
            if net is None:
                continue
            if self.tie_of(net) is None:
                problems.append(f"{inst.getName()} drives {net.getName()}, which is not a spare tie net of its own")
                continue
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) > TIE_FANOUT:
                problems.append(f"{net.getName()} has {len(loads)} loads, at most {TIE_FANOUT}")
            for iterm in loads:
                if iterm.getInst().getName() not in spare_names:
                    problems.append(f"{net.getName()} reaches {iterm.getInst().getName()}/{iterm.getMTerm().getName()}, "
                                    f"which is no spare")
        return problems

    def rule_clocks(self):
        """Free spare flops and clock gates keep their clock pin on a tie net."""
        problems = []
        for entry in self.spares:
            if entry["role"] not in ("flop", "clock gate") or self.usage(entry)[0]:
                continue
            iterm = entry["inst"].findITerm("CLK")
            net = iterm.getNet() if iterm is not None else None
            if net is None:
                problems.append(f"{entry['inst'].getName()}/CLK is open")
            elif self.tie_of(net) is None:
                problems.append(f"{entry['inst'].getName()}/CLK is on {net.getName()} ({net.getSigType()})")
        return problems

    def rule_dont_touch(self):
        problems = []
        free = [entry for entry in self.spares if entry["role"] in ("gate", "tie") and not self.usage(entry)[0]]
        for entry in free + self.input_ties:
            if not entry["inst"].isDoNotTouch():
                problems.append(f"{entry['inst'].getName()} has lost dont_touch")
        return problems

    def revision(self):
        """Revision bits with the tie that drives each, and any fault of a pair."""
        bits, problems = {}, []
        for bit in sorted(set(self.revision_ties) | set(self.partners)):
            tie, partner = self.revision_ties.get(bit), self.partners.get(bit)
            if tie is None or partner is None:
                problems.append(f"revision bit {bit} has {'no tie' if tie is None else 'no spare partner'}")
                continue
            if tie.getMaster().getName() == partner.getMaster().getName():
                problems.append(f"revision bit {bit}: tie and partner are both {tie.getMaster().getName()}")
            tie_box, partner_box = tie.getBBox(), partner.getBBox()
            if tie_box.yMin() != partner_box.yMin() or tie_box.xMax() != partner_box.xMin():
                problems.append(f"revision bit {bit}: {partner.getName()} does not abut {tie.getName()}")
            # A metal change that moves a bit may leave the old tie on a net
            # of its own, which drives nothing.
            driving = [inst for inst in (tie, partner) if drives_load(inst)]
            if len(driving) != 1:
                problems.append(f"revision bit {bit} is driven by {len(driving)} ties")
                continue
            bits[bit] = (1 if driving[0].getMaster().getName() == "sg13g2_tiehi" else 0, driving[0])
        if len(self.revision_ties) != 4:
            problems.append(f"{len(self.revision_ties)} metal revision ties, 4 expected")
        return bits, problems

    # -------------------------------------------------------------------------
    # Coverage
    # -------------------------------------------------------------------------

    def rule_words(self):
        """Free mux2 and xor2 spares within reach of each word cluster's unit centre."""
        problems = []
        centres = self.centres()
        used = {id(entry) for entry in self.used()}
        for unit in WORD_UNITS:
            cluster = f"word_{unit}"
            if cluster not in centres:
                problems.append(f"no word cluster spare_{cluster}")
                continue
            cx, cy = centres[cluster]
            for master in ("sg13g2_mux2_1", "sg13g2_xor2_1"):
                near = 0
                for entry in self.spares:
                    inst = entry["inst"]
                    if inst.getMaster().getName() != master or id(entry) in used:
                        continue
                    box = inst.getBBox()
                    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
                    if math.hypot(x - cx, y - cy) <= REACH_UM * self.dbu:
                        near += 1
                if near < WORD_BITS:
                    problems.append(f"{near} free {master} within {REACH_UM:.0f} um of spare_{cluster}, "
                                    f"{WORD_BITS} needed")
        return problems

    def coverage(self):
        """Farthest sample on the centre line of every row from the nearest cluster centre."""
        centres = list(self.centres().values())
        if not centres:
            return None
        step = int(round(SAMPLE_UM * self.dbu))
        worst = (0.0, 0, 0)
        over = 0
        for row in self.block.getRows():
            box = row.getBBox()
            y = (box.yMin() + box.yMax()) / 2
            samples = list(range(box.xMin(), box.xMax(), step)) + [box.xMax()]
            for x in samples:
                nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centres)
                if nearest > REACH_UM * self.dbu:
                    over += 1
                if nearest > worst[0]:
                    worst = (nearest, x, y)
        return self.um(worst[0]), self.um(worst[1]), self.um(worst[2]), over


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def verdict(title, problems, detail):
    print(f"{'PASS' if not problems else 'FAIL'} {title:<26} {detail}")
    for problem in problems:
        print(f"     {problem}")
    return [f"{title} ({len(problems)})"] if problems else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
    parser.add_argument("--reference", help="database of the spare stage (2_4_spares.odb beside the database)")
    arguments = parser.parse_args()
    reference_path = arguments.reference or str(Path(arguments.database).parent / "2_4_spares.odb")
    for path in (arguments.database, reference_path):
        if not Path(path).is_file():
            print(f"FAIL no database {path}")
            print("SPARE CHECK FAIL")
            return 1

    _, block = read_block(arguments.database)
    _, reference_block = read_block(reference_path)
    spares = SpareSet(block)
    reference = SpareSet(reference_block)

    print(f"database   {arguments.database}")
    print(f"reference  {reference_path}")
    print()

    # Contents
    roles = {}
    for entry in spares.spares:
        roles[entry["role"]] = roles.get(entry["role"], 0) + 1
    kinds = [(kind, sum(1 for cluster in spares.clusters if cluster_kind(cluster) == kind)) for kind in KINDS]
    print(f"spares     {len(spares.spares)} ({', '.join(f'{count} {role}s' for role, count in sorted(roles.items()))})")
    print(f"clusters   {len(spares.clusters)} ({', '.join(f'{count} {kind}' for kind, count in kinds if count)})")
    print(f"input ties {len(spares.input_ties)}")
    print()

    # Used spares
    used = spares.used()
    print(f"used spares {len(used)}")
    for entry in used:
        outputs, tied, open_pins, driven = spares.usage(entry)
        inputs = ", ".join([f"{pin}={net}" for pin, net in driven] + [f"{pin}=tie" for pin in tied] +
                           [f"{pin}=open" for pin in open_pins])
        print(f"USED {entry['inst'].getName()} ({entry['inst'].getMaster().getName()}) drives "
              f"{', '.join(net.getName() for net in outputs)} from {inputs or 'no input'}")
    print()

    # Rules
    failures = []
    failures += verdict("naming", spares.errors, f"{len(spares.every_instance())} instances")
    failures += verdict("count", spares.rule_count(),
                        f"{len(spares.spares)} spares in {len(spares.clusters)} clusters "
                        f"(at least {SPARE_MIN} and {CLUSTER_MIN})")
    failures += verdict("placement", spares.rule_places(reference) + spares.rule_firm(),
                        f"FIRM and where {Path(reference_path).name} placed them")
    failures += verdict("free spare inputs", spares.rule_free_inputs(),
                        f"{len(spares.spares) - len(used)} free spares, inputs on spare tie nets")
    failures += verdict("spare outputs", spares.rule_outputs(), f"open unless used ({len(used)} used)")
    failures += verdict("tie nets", spares.rule_tie_nets(), f"at most {TIE_FANOUT} spare inputs on each")
    failures += verdict("spare clocks", spares.rule_clocks(), "free flop and clock gate CLK on spare tie nets")
    failures += verdict("dont_touch", spares.rule_dont_touch(), "free spare gates and ties")

    failures += verdict("word clusters", spares.rule_words(),
                        f"{WORD_BITS} free mux2 and xor2 within {REACH_UM:.0f} um of each of "
                        f"{', '.join(WORD_UNITS)}")

    bits, revision_problems = spares.revision()
    value = sum(bit_value << bit for bit, (bit_value, _) in bits.items())
    failures += verdict("revision ties", revision_problems, f"{len(bits)} pairs, metal revision {value}")

    reach = spares.coverage()
    if reach is None:
        failures += verdict("coverage", ["no cluster found"], "")
    else:
        distance, x, y, over = reach
        problems = [f"{over} row samples farther than {REACH_UM:.0f} um"] if distance > REACH_UM else []
        failures += verdict("coverage", problems,
                            f"farthest row point {distance:.1f} um from a cluster, at ({x:.2f}, {y:.2f}) um")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("SPARE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
