#!/usr/bin/env python3
# Macro map of the block from the final DEFs of both levels
import argparse
import os
import re
import sys

# Function of every macro, by instance name within its level
MACROS = {
    "mir_part": {
        "u_ig.gen_ig_tables.u_ig_cfg_lo.u_macro": ("fakeram_256x64", "session table, low half", "ingress"),
        "u_ig.gen_ig_tables.u_ig_cfg_hi.u_macro": ("fakeram_256x64", "session table, high half", "ingress"),
        "u_ig.gen_ig_bucket.u_ig_bucket.u_macro": ("fakeregfile_128x64", "bucket state", "ingress"),
        "u_eg.gen_eg_tables.u_eg_cfg_lo.u_macro": ("fakeram_256x64", "session table, low half", "egress"),
        "u_eg.gen_eg_tables.u_eg_cfg_hi.u_macro": ("fakeram_256x64", "session table, high half", "egress"),
        "u_eg.gen_eg_bucket.u_eg_bucket.u_macro": ("fakeregfile_128x64", "bucket state", "egress"),
    },
    "mir_top": {
        "u_encap0.u_macro": ("fakeram7_256x32", "encapsulation table", "output 0"),
        "u_encap1.u_macro": ("fakeram7_256x32", "encapsulation table", "output 1"),
        "u_oq0_lo.u_macro": ("fakeregfile_64x64", "output queue, low half", "output 0"),
        "u_oq0_hi.u_macro": ("fakeregfile_64x64", "output queue, high half", "output 0"),
        "u_oq1_lo.u_macro": ("fakeregfile_64x64", "output queue, low half", "output 1"),
        "u_oq1_hi.u_macro": ("fakeregfile_64x64", "output queue, high half", "output 1"),
    },
}
PARTITIONS = {"u_part0": 0, "u_part1": 1, "u_part2": 2, "u_part3": 3}
SRAM_COUNT = 30
WITHDRAWN = "fakeram_256x128"
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
MACRO_MASTER = re.compile(r"^fake(ram|regfile)")

errors = []


def fail(message):
    errors.append(message)
    print("macro_map: fail: " + message)


# DEF reading
def read_def(path):
    with open(path) as source:
        text = source.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        sys.exit("macro_map: fail: {} lacks DESIGN, UNITS, DIEAREA or COMPONENTS".format(path))

    scale = int(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit("macro_map: fail: cannot parse component '{}' in {}".format(" ".join(words), path))
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    if len(components) != int(section.group(1)):
        sys.exit("macro_map: fail: {} declares {} components and lists {}".format(
            path, section.group(1), len(components)))

    origin = (int(die.group(1)) / scale, int(die.group(2)) / scale)
    return design.group(1), origin, components


def macros_of(level, path, design, components):
    if design != level:
        fail("{} holds design {}, not {}".format(path, design, level))
    found = {}
    for name, (master, location) in components.items():
        if master == WITHDRAWN:
            fail("{} is a {} in {}".format(name, WITHDRAWN, path))
        if STANDARD_CELL.match(master) or master == "mir_part":
            continue
        if not MACRO_MASTER.match(master):
            fail("{} in {} has master {}, which is neither a standard cell nor an SRAM".format(name, path, master))
            continue
        if name not in MACROS[level]:
            fail("{} ({}) in {} is not in the function table".format(name, master, path))
            continue
        expected = MACROS[level][name][0]
        if master != expected:
            fail("{} in {} is a {}, expected {}".format(name, path, master, expected))
        if location is None:
            fail("{} in {} is not placed".format(name, path))
            continue
        found[name] = (master, location)
    return {name: found[name] for name in MACROS[level] if name in found}


# Inputs
parser = argparse.ArgumentParser()
parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
parser.add_argument("--part-def")
parser.add_argument("--top-def")
parser.add_argument("--runs", help="run names of the databases, printed in the header")
parser.add_argument("--out", default="doc/macro_map.rst")
args = parser.parse_args()
part_path = args.part_def or os.path.join(args.build, "mir_part", "6_final.def")
top_path = args.top_def or os.path.join(args.build, "mir_top", "6_final.def")

part_design, part_origin, part_components = read_def(part_path)
top_design, _, top_components = read_def(top_path)
part_macros = macros_of("mir_part", part_path, part_design, part_components)
top_macros = macros_of("mir_top", top_path, top_design, top_components)

# Partitions
partitions = {}
for name, (master, location) in sorted(top_components.items()):
    if master != "mir_part":
        continue
    if name not in PARTITIONS:
        fail("partition {} in {} is not in the function table".format(name, top_path))
    elif location is None:
        fail("partition {} is not placed".format(name))
    elif location[2] != "N":
        # Macro sizes are not in the DEF, so a turned or mirrored partition cannot be mapped
        fail("partition {} is placed {}, and only N is handled".format(name, location[2]))
    else:
        partitions[name] = location

# Rows in the top's coordinates
rows = []
for part in sorted(partitions):
    part_x, part_y, _ = partitions[part]
    for name, (master, (x, y, orient)) in part_macros.items():
        _, function, role = MACROS["mir_part"][name]
        top_x = part_x + x - part_origin[0]
        top_y = part_y + y - part_origin[1]
        rows.append((part + "/" + name, master, function, role, top_x, top_y, orient))
for name, (master, (x, y, orient)) in top_macros.items():
    _, function, role = MACROS["mir_top"][name]
    rows.append((name, master, function, role, x, y, orient))

# Counts
if len(partitions) != len(PARTITIONS):
    fail("{} partitions found, expected {}".format(len(partitions), len(PARTITIONS)))
if len(rows) != SRAM_COUNT:
    fail("{} SRAMs found ({} per partition, {} at the top), expected {}".format(
        len(rows), len(part_macros), len(top_macros), SRAM_COUNT))
for level, found in (("mir_part", part_macros), ("mir_top", top_macros)):
    for name in sorted(set(MACROS[level]) - set(found)):
        fail("{} of {} is missing".format(name, level))

if errors:
    print("macro_map: FAIL, {} errors, {} not written".format(len(errors), args.out))
    sys.exit(1)


# Document
def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def um(value):
    return "{:.3f}".format(value)


runs = " (runs {})".format(args.runs) if args.runs else ""
out = [
    ".. Generated by scripts/macro_map.py (make macro-map), do not edit.",
    ".. Read from {} (design {}) and {} (design {}){}.".format(
        top_path, top_design, part_path, part_design, ", runs " + args.runs if args.runs else ""),
    ".. Found {} SRAMs and {} partitions.".format(len(rows), len(partitions)),
    "",
    "Graffias-MIR macro map",
    "======================",
    "",
    "The block holds {} SRAM macros and {} partitions. Each partition holds its own {}".format(
        len(rows), len(partitions), len(part_macros)),
    "macros, so they are listed once for every partition instance, and the top",
    "holds {} more. The map is read from the final DEFs of both levels{}.".format(len(top_macros), runs),
    "",
    "Locations are the lower-left corner of the placed instance in microns, in",
    "the top's coordinates. A partition macro's location is the partition's",
    "location plus the macro's location in the partition's own DEF, because",
    "every partition is placed N. Hierarchical names put ``/`` between the top's",
    "instance and the partition's, and keep the flattened ``.`` names inside a",
    "level.",
    "",
    "Partitions",
    "----------",
    "",
    table(("Instance", "Master", "Pipeline", "Location (um)", "Orientation"),
          [("``{}``".format(name), "``mir_part``", PARTITIONS[name],
            "{}, {}".format(um(x), um(y)), orient) for name, (x, y, orient) in sorted(partitions.items())]),
    "",
    "SRAM macros",
    "-----------",
    "",
    table(("Instance", "Master", "Function", "Direction or output", "Location (um)", "Orientation"),
          [("``{}``".format(name), "``{}``".format(master), function, role, "{}, {}".format(um(x), um(y)), orient)
           for name, master, function, role, x, y, orient in rows]),
    "",
    "Inside the partition, the same six macros sit at these locations in the",
    "partition's own coordinates:",
    "",
    table(("Instance", "Location (um)", "Orientation"),
          [("``{}``".format(name), "{}, {}".format(um(x - part_origin[0]), um(y - part_origin[1])), orient)
           for name, (master, (x, y, orient)) in part_macros.items()]),
    "",
    "Withdrawn shape",
    "---------------",
    "",
    "No component of either DEF is a ``{}``, the shape that the memory".format(WITHDRAWN),
    "release withdrew. The script reads every component's master and fails if",
    "one is.",
    "",
]
with open(args.out, "w") as target:
    target.write("\n".join(out))
print("macro_map: PASS, {} SRAMs and {} partitions, wrote {}".format(len(rows), len(partitions), args.out))
