#!/usr/bin/env python3
"""Logic of a metal-only change on the final netlist, from its difference.

Each changed flop input of eco/derive_change.py differs from the released
logic by a cube of flop literals. The cube is covered by nets that the
final netlist already has, each an AND of some of its literals, and the
old D net is combined with the cover by one or two spare gates. The gate
types are those of a full spare island. Writes the logical patch as JSON;
eco/spare_trial.tcl (step patch) puts it on spare cells.
"""
import argparse
import json
import random
import sys

from netlist_logic import finish, Evaluator, Netlist, exhaustive_patterns, read_liberty, register_name


class Sources(dict):
    def __init__(self, generator, width):
        super().__init__()
        self.generator = generator
        self.width = width

    def __missing__(self, key):
        value = self.generator.getrandbits(self.width)
        self[key] = value
        return value


def cube_literals(table, support, patterns, full):
    """Literals of a table that is a cube over the support, or None."""
    literals = []
    cube = full
    for source in support:
        if table & ~patterns[source] & full == 0:
            literals.append((source, 1))
            cube &= patterns[source]
        elif table & patterns[source] == 0:
            literals.append((source, 0))
            cube &= ~patterns[source] & full
    return literals if literals and cube == table else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--change", required=True, help="JSON of eco/derive_change.py")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.final)
    with open(arguments.change) as handle:
        change = json.load(handle)
    lines = []
    failures = []
    points = []

    for index, point in enumerate(change["changed"]):
        flop, pin = point["point"].rsplit("/", 1)
        if pin != "D" or flop not in netlist.instances or not point["cube"]:
            failures.append(f"{point['point']}: only flop D inputs with a cube difference are mapped")
            continue
        old_net = netlist.pin_net(flop, "D")
        support = [("flop", name) for name, _ in point["cube"]]
        registers = {register_name(name) for name in netlist.flops()}
        missing = [name for name, _ in point["cube"] if name not in registers]
        if missing:
            failures.append(f"{point['point']}: the final netlist has no flop {missing}")
            continue
        width, patterns = exhaustive_patterns(support)
        full = (1 << width) - 1
        target = full
        for name, polarity in point["cube"]:
            target &= patterns[("flop", name)] if polarity else ~patterns[("flop", name)] & full
        evaluator = Evaluator(netlist, liberty, width)
        sources = Sources(random.Random(index + 1), width)
        sources.update(patterns)
        evaluator.set_sources(sources)

        # Old value where the difference is true
        old_table = evaluator.value(old_net) & target
        if old_table not in (0, target):
            failures.append(f"{point['point']}: the final netlist's D is not constant under the difference")
            continue
        old_value = 1 if old_table == target else 0

        # Nets of the final netlist that are sub-cubes of the difference
        allowed = set(support)
        candidates = []
        for net in netlist.drivers:
            cone = evaluator.support(net)
            if not cone or not cone <= allowed:
                continue
            table = evaluator.value(net)
            if table & target != target:
                continue
            literals = cube_literals(table, support, patterns, full)
            if literals:
                driver = netlist.drivers[net]
                loads = len(netlist.loads.get(net, []))
                candidates.append((frozenset(source for source, _ in literals), loads, net, driver))

        # Greedy cover, widest net first, then the one with fewer loads
        needed = set(support)
        cover = []
        while needed:
            best = max(candidates, key=lambda item: (len(item[0] & needed), -item[1], item[2]), default=None)
            if best is None or not best[0] & needed:
                break
            cover.append(best)
            needed -= best[0]
        if needed or len(cover) > 2:
            failures.append(f"{point['point']}: the cover takes {len(cover)} nets and leaves {len(needed)} literals; "
                            "the mapping handles one or two")
            continue

        # Spare gates
        new_net = f"eco_{index}_d"
        terms = [item[2] for item in cover]
        gates = []
        if old_value == 0 and len(terms) == 2:
            gates.append({"master": "AO21x1", "pins": {"A1": terms[0], "A2": terms[1], "B": old_net, "Y": new_net}})
        elif old_value == 0:
            gates.append({"master": "OR2x2", "pins": {"A": terms[0], "B": old_net, "Y": new_net}})
        elif len(terms) == 2:
            middle = f"eco_{index}_select_n"
            gates.append({"master": "NAND2x1", "pins": {"A": terms[0], "B": terms[1], "Y": middle}})
            gates.append({"master": "AND2x2", "pins": {"A": middle, "B": old_net, "Y": new_net}})
        else:
            middle = f"eco_{index}_select_n"
            gates.append({"master": "INVx1", "pins": {"A": terms[0], "Y": middle}})
            gates.append({"master": "AND2x2", "pins": {"A": middle, "B": old_net, "Y": new_net}})
        points.append({"flop": flop, "pin": "D", "old_net": old_net, "new_net": new_net, "gates": gates})
        cover_text = ", ".join(f"{item[2]} ({len(item[0])} literals, {item[1]} loads)" for item in cover)
        lines.append(f"spare_map: {flop}/D: old D {old_net} is {old_value} under the difference; cover {cover_text}; "
                     f"gates {' + '.join(gate['master'] for gate in gates)}")

    if not points and not failures and not change.get("left_to_hand"):
        failures.append("nothing to map")
    if not points and change.get("left_to_hand"):
        lines.append(f"spare_map: no derived point, {len(change['left_to_hand'])} left to the change on named spares")
    return finish("spare_map", lines, failures, {"points": points}, arguments.out, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
