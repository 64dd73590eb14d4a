#!/usr/bin/env python3
"""Splice the routed nets of a scratch DEF into a patched DEF."""
import sys


def sections(lines):
    """Line ranges of the VIAS and NETS sections, and the entries in each."""
    found = {}
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS") and name is None:
            name = words[0]
            found[name] = {"start": number, "entries": {}, "order": []}
            entry = None
        elif name and words[:2] == ["END", name]:
            found[name]["end"] = number
            name = None
        elif name:
            if words[0] == "-":
                entry = words[1].replace("\\", "")
                found[name]["entries"][entry] = [number, None]
                found[name]["order"].append(entry)
            if entry is not None and line.rstrip().endswith(";"):
                found[name]["entries"][entry][1] = number + 1
                entry = None
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: def_splice.py PATCHED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF")
    patched_path, routed_path, list_path, output_path = sys.argv[1:]
    with open(patched_path) as source:
        patched = source.read().split("\n")
    with open(routed_path) as source:
        routed = source.read().split("\n")
    with open(list_path) as source:
        touched = [name.strip().replace("\\", "") for name in source if name.strip()]

    patched_parts = sections(patched)
    routed_parts = sections(routed)
    missing = [name for name in touched if name not in routed_parts["NETS"]["entries"]]
    if missing:
        sys.exit("def_splice: not in {}: {}".format(routed_path, " ".join(missing)))
    missing = [name for name in touched if name not in patched_parts["NETS"]["entries"]]
    if missing:
        sys.exit("def_splice: not in {}: {}".format(patched_path, " ".join(missing)))

    # Replacements by line range, applied from the bottom up
    edits = []
    for name in touched:
        start, end = patched_parts["NETS"]["entries"][name]
        first, last = routed_parts["NETS"]["entries"][name]
        edits.append((start, end, routed[first:last]))

    # Vias that the router made and the patched DEF lacks
    new_vias = []
    if "VIAS" in routed_parts:
        known = patched_parts.get("VIAS", {"entries": {}})["entries"]
        for name in routed_parts["VIAS"]["order"]:
            if name not in known:
                first, last = routed_parts["VIAS"]["entries"][name]
                new_vias.extend(routed[first:last])
    if new_vias:
        if "VIAS" not in patched_parts:
            sys.exit("def_splice: {} has no VIAS section for the router's new vias".format(patched_path))
        start = patched_parts["VIAS"]["start"]
        end = patched_parts["VIAS"]["end"]
        count = len(patched_parts["VIAS"]["entries"]) + sum(1 for line in new_vias if line.split()[:1] == ["-"])
        edits.append((end, end, new_vias))
        edits.append((start, start + 1, ["VIAS {} ;".format(count)]))

    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        patched[start:end] = replacement
    with open(output_path, "w") as out:
        out.write("\n".join(patched))
    print("def_splice: {} nets and {} new vias from {}".format(
        len(touched), sum(1 for line in new_vias if line.split()[:1] == ["-"]), routed_path))


main()
