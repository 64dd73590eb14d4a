#!/usr/bin/env python3
"""Logic difference between two syntheses of the top, by simulation.

Every flop's D input, every macro and partition input and every output
port of the new synthesis is simulated beside the same point of the old
one, on biased random values of the shared sources (flop contents, input ports,
macro and partition outputs). A point that differs is changed. For each
changed point the difference old XOR new is reduced to its support by
flipping one source at a time, and then evaluated over every value of
that support, with the other sources random, in several draws. The
difference is written as a cube of flop literals when it is one.

The result is a finding of simulation, not a proof. The proof that the
patched layout's netlist matches the new synthesis is the sign-off's
equivalence check.
"""
import argparse
import fnmatch
import json
import random
import sys

from netlist_logic import finish, Evaluator, Netlist, exhaustive_patterns, read_liberty

PATTERNS = 1 << 16
DRAWS = 4
MAX_SUPPORT = 24


class Sources(dict):
    """Source values drawn on first use, shared by both syntheses.

    A quarter of the patterns has each source high with a chance of 1/2,
    the others with 1/16, 15/16 and 1/4, so that a point that differs only
    under a wide decode (one address in 2**16) is still reached.
    """

    def __init__(self, generator, width):
        super().__init__()
        self.generator = generator
        self.width = width

    def __missing__(self, key):
        quarter = self.width // 4
        draw = self.generator.getrandbits
        parts = [
            draw(quarter),
            draw(quarter) & draw(quarter) & draw(quarter) & draw(quarter),
            draw(quarter) | draw(quarter) | draw(quarter) | draw(quarter),
            draw(quarter) & draw(quarter),
        ]
        value = 0
        for index, part in enumerate(parts):
            value |= part << (index * quarter)
        self[key] = value
        return value

    def changed(self, key, value):
        copy = Sources(self.generator, self.width)
        copy.update(self)
        copy[key] = value
        return copy


def compared_points(netlist):
    """Flop D pins, macro and partition input pins, and output ports."""
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        if cell.startswith(("DFF", "SDF")):
            points[f"{name}/D"] = connections["D"][0]
        elif cell.startswith(("fakeram", "fakeregfile", "mir_part", "ICG")):
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit is not None and netlist.drivers.get(bit, (None, None))[0] != name:
                        points[f"{name}/{pin}[{index}]" if len(bits) > 1 else f"{name}/{pin}"] = bit
    for port in netlist.outputs:
        points[f"port/{port}"] = port
    return points


def evaluate(evaluator, sources, net):
    evaluator.set_sources(sources)
    return evaluator.value(net)


def source_name(source):
    kind, key = source
    return key if kind == "flop" else f"{kind}:{key}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON of the changed points")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hand", help="JSON of a change on named spares, whose 'points' (patterns of instance/pin) it makes instead")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_points = compared_points(old)
    new_points = compared_points(new)
    lines = [f"derive_change: old {arguments.old}, new {arguments.new}"]
    failures = []

    # Points left to the change on named spares
    hand_points = []
    left_to_hand = []
    if arguments.hand:
        with open(arguments.hand) as hand:
            hand_points = json.load(hand)["points"]
    for pattern in hand_points:
        matched = sorted(point for point in set(old_points) | set(new_points) if fnmatch.fnmatchcase(point, pattern))
        if not matched:
            failures.append(f"--hand {pattern} matches no point")
        lines.append(f"derive_change: {len(matched)} points left to the change on named spares by {pattern}")
        for point in matched:
            old_points.pop(point, None)
            new_points.pop(point, None)
        left_to_hand.extend(matched)
    if set(old_points) != set(new_points):
        failures.append(f"points only in the old synthesis: {sorted(set(old_points) - set(new_points))[:10]}, "
                        f"only in the new: {sorted(set(new_points) - set(old_points))[:10]}")

    generator = random.Random(arguments.seed)
    sources = Sources(generator, PATTERNS)
    old_evaluator = Evaluator(old, liberty, PATTERNS)
    new_evaluator = Evaluator(new, liberty, PATTERNS)
    changed = []
    for point in sorted(set(old_points) & set(new_points)):
        old_value = evaluate(old_evaluator, sources, old_points[point])
        new_value = evaluate(new_evaluator, sources, new_points[point])
        if old_value != new_value:
            changed.append(point)
    lines.append(f"derive_change: {len(set(old_points) & set(new_points))} points compared on {PATTERNS} random patterns, {len(changed)} differ")

    results = []
    for point in changed:
        old_net, new_net = old_points[point], new_points[point]
        cone = sorted(old_evaluator.support(old_net) | new_evaluator.support(new_net))
        base_old = evaluate(old_evaluator, sources, old_net)
        base_new = evaluate(new_evaluator, sources, new_net)
        difference = base_old ^ base_new
        support = []
        for source in cone:
            flipped = sources.changed(source, sources[source] ^ ((1 << PATTERNS) - 1))
            if (evaluate(old_evaluator, flipped, old_net) ^ evaluate(new_evaluator, flipped, new_net)) != difference:
                support.append(source)
        if len(support) > MAX_SUPPORT:
            failures.append(f"{point}: the difference depends on {len(support)} sources, more than {MAX_SUPPORT}")
            continue
        width, patterns = exhaustive_patterns(support)
        old_evaluator.resize(width)
        new_evaluator.resize(width)
        tables = set()
        for draw in range(DRAWS):
            values = Sources(random.Random(arguments.seed * 1000 + draw), width)
            for source in support:
                values[source] = patterns[source]
            tables.add(evaluate(old_evaluator, values, old_net) ^ evaluate(new_evaluator, values, new_net))
        if len(tables) != 1:
            failures.append(f"{point}: the difference changes with sources outside its support")
            continue
        table = tables.pop()
        full = (1 << width) - 1
        literals = []
        for source in support:
            if table & ~patterns[source] & full == 0:
                literals.append((source, 1))
            elif table & patterns[source] == 0:
                literals.append((source, 0))
        cube = full
        for source, polarity in literals:
            cube &= patterns[source] if polarity else ~patterns[source] & full
        is_cube = cube == table and len(literals) == len(support)
        # Value of the old point where the difference is true
        values = Sources(random.Random(arguments.seed), width)
        for source in support:
            values[source] = patterns[source]
        old_under = evaluate(old_evaluator, values, old_net) & table
        if old_under == table:
            old_value = 1
        elif old_under == 0:
            old_value = 0
        else:
            old_value = None
        result = {
            "point": point,
            "support": [source_name(source) for source in support],
            "cube": [[source_name(source), polarity] for source, polarity in literals] if is_cube else None,
            "minterms": bin(table).count("1"),
            "old_value_where_changed": old_value,
        }
        results.append(result)
        old_evaluator.resize(PATTERNS)
        new_evaluator.resize(PATTERNS)
        text = " & ".join(("" if polarity else "~") + source_name(source) for source, polarity in literals) if is_cube \
            else f"not a cube, {result['minterms']} of {width} minterms"
        lines.append(f"derive_change: {point}: old XOR new = {text}; the old value there is {old_value}")
        if not is_cube:
            failures.append(f"{point}: the difference is not a cube of flop literals")
        if old_value is None:
            failures.append(f"{point}: the old value is not constant where the difference is true")

    # Points left to the change on named spares count as changed
    if not changed and not left_to_hand:
        failures.append("no point differs")
    return finish("derive_change", lines, failures, {"changed": results, "left_to_hand": left_to_hand},
                  arguments.out, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
