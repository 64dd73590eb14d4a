#!/usr/bin/env python3
"""Functional patch of the top's netlist between two syntheses.

Every register, macro, partition and clock gate input and every output port
of the new synthesis is compared with the old one by the structure of the
logic that drives it, down to registers, ports and macro outputs. Where the
structure differs, or the register is new, the new synthesis's cone is
taken, and its inner nets are taken from the final netlist wherever the old
synthesis has a net of the same structure under a name that the final
netlist still has. Writes the patch as JSON and a short report.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

COMB_OUTPUTS = {"Y", "CON", "SN", "H", "L"}
LEAF_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakeregfile", "mir_part")


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def is_leaf(cell_type):
    return cell_type.startswith(LEAF_PREFIXES)


def is_tie(cell_type):
    return cell_type.startswith(("TIEHI", "TIELO"))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self._read(path)

    def _expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:-1]):
                bits.extend(self._expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", text)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
        ranged = re.fullmatch(r"(\\\S+\s|[A-Za-z_][\w$.]*)\s*\[(\d+):(\d+)\]", text)
        if ranged:
            base = canonical(ranged.group(1))
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        single = re.fullmatch(r"(\\\S+\s|[A-Za-z_][\w$.]*)\s*\[(\d+)\]", text)
        if single:
            return [f"{canonical(single.group(1))}[{single.group(2)}]"]
        base = canonical(text)
        if base in self.widths:
            high, low = self.widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = split_statements(body)
        for statement in statements:
            declaration = re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = canonical(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        self.ports[name] = kind
        for statement in statements:
            if re.match(r"\s*(input|output|inout|wire)\b", statement):
                continue
            if re.match(r"\s*assign\b", statement):
                raise SystemExit(f"netlist_diff: {path} holds an assign, which this reader does not take: {statement.strip()[:80]}")
            instance = re.match(r"\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                if statement.strip():
                    raise SystemExit(f"netlist_diff: unparsed statement in {path}: {statement.strip()[:80]}")
                continue
            cell_type, name, pins = instance.group(1), canonical(instance.group(2)), instance.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                if net.strip():
                    connections[pin] = self._expand(net)
            self.instances[name] = (cell_type, connections)
        for name, kind in self.ports.items():
            if kind == "input":
                for bit in self._expand(name):
                    self.drivers[bit] = ("port", bit, None)
        for name, (cell_type, connections) in self.instances.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit.startswith("const"):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if self._output(cell_type, pin, bit):
                        if bit in self.drivers and self.drivers[bit][0] != "port":
                            raise SystemExit(f"netlist_diff: {bit} has two drivers in {path}")
                        self.drivers[bit] = ("cell", name, label)
                    else:
                        self.loads[bit].append((name, label))

    def _output(self, cell_type, pin, bit):
        if cell_type.endswith("_ASAP7_75t_L") or cell_type.endswith("_ASAP7_75t_R") or cell_type.endswith("_ASAP7_75t_SL"):
            return pin in COMB_OUTPUTS or pin in ("QN", "Q", "GCLK")
        return None

    def resolve_macro_outputs(self):
        # A macro or partition pin drives its net where no cell or port does
        for name, (cell_type, connections) in self.instances.items():
            if self._output(cell_type, "", "") is not None:
                continue
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit.startswith("const"):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if bit not in self.drivers:
                        self.drivers[bit] = ("cell", name, label)
                        self.loads[bit] = [load for load in self.loads[bit] if load != (name, label)]


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def split_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, bit):
        if bit.startswith("const"):
            return bit
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                self.memo[top] = f"undriven:{top}"
                stack.pop()
                continue
            kind, name, pin = driver
            if kind == "port":
                self.memo[top] = f"port:{name}"
                stack.pop()
                continue
            cell_type, connections = self.netlist.instances[name]
            if is_leaf(cell_type):
                self.memo[top] = f"leaf:{name}:{pin}"
                stack.pop()
                continue
            if is_tie(cell_type):
                self.memo[top] = "const1" if cell_type.startswith("TIEHI") else "const0"
                stack.pop()
                continue
            inputs = [(p, bits[0]) for p, bits in sorted(connections.items()) if p not in COMB_OUTPUTS]
            missing = [b for _, b in inputs if not b.startswith("const") and b not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            parts = [f"{p}={self.memo.get(b, b)}" for p, b in inputs]
            self.memo[top] = hash_text(f"{cell_type}:{pin}(" + ",".join(parts) + ")")
            stack.pop()
        return self.memo[bit]


def read_functions(liberty_files):
    import gzip
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                functions.setdefault(cell.group(1), {})[pin] = function
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return compile(expression.strip(), "<liberty>", "eval")


class Simulation:
    def __init__(self, netlist, functions, width=4096):
        import hashlib
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}
        self.compiled = {}
        self.hashlib = hashlib

    def random(self, key):
        digest = b""
        counter = 0
        while len(digest) * 8 < self.width:
            digest += self.hashlib.sha256(f"{key}:{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(digest[:self.width // 8], "little")

    def of(self, bit):
        if bit.startswith("const"):
            return self.mask if bit.endswith("1") else 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                self.values[top] = 0
                stack.pop()
                continue
            kind, name, pin = driver
            if kind == "port":
                self.values[top] = self.random(f"port:{name}")
                stack.pop()
                continue
            cell_type, connections = self.netlist.instances[name]
            if is_leaf(cell_type):
                self.values[top] = self.random(f"leaf:{name}:{pin}")
                stack.pop()
                continue
            if is_tie(cell_type):
                self.values[top] = self.mask if cell_type.startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = {p: bits[0] for p, bits in connections.items() if p not in COMB_OUTPUTS}
            missing = [b for b in inputs.values() if not b.startswith("const") and b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell_type, {}).get(pin)
            if function is None:
                raise SystemExit(f"netlist_diff: no Liberty function for {cell_type}/{pin}")
            key = (cell_type, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            values = {p: (self.mask if b == "const1" else 0) if b.startswith("const") else self.values[b]
                      for p, b in inputs.items()}
            self.values[top] = eval(self.compiled[key], {}, {"v": values}) & self.mask
            stack.pop()
        return self.values[bit]


def hash_text(text):
    import hashlib
    return "h:" + hashlib.sha1(text.encode()).hexdigest()[:20]


def endpoints(netlist):
    points = {}
    for name, (cell_type, connections) in netlist.instances.items():
        if not is_leaf(cell_type):
            continue
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                driver = netlist.drivers.get(bit)
                if driver and driver[0] == "cell" and driver[1] == name and driver[2] == label:
                    continue
                if cell_type.startswith(("DFF", "SDF")) and pin in ("QN", "Q"):
                    continue
                points[(name, label)] = bit
    for name, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist._expand(name):
                points[("port", bit)] = bit
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for their functions")
    args = parser.parse_args()

    old, new, final = Netlist(args.old), Netlist(args.new), Netlist(args.final)
    for netlist in (old, new, final):
        netlist.resolve_macro_outputs()
    old_signatures, new_signatures = Signatures(old), Signatures(new)
    functions = read_functions(args.liberty)
    old_values, new_values = Simulation(old, functions), Simulation(new, functions)
    old_points, new_points = endpoints(old), endpoints(new)

    # Clock pins are taken from the layout's tree, so they are not compared.
    # An input counts as changed where its logic differs in structure and
    # also in value under the same random registers and ports. Equivalence
    # checking of the final netlist proves the inputs left alone.
    def compared(point):
        return point[1] not in ("CLK", "clk")

    def differs(point):
        if point not in old_points:
            return True
        if new_signatures.of(new_points[point]) == old_signatures.of(old_points[point]):
            return False
        return new_values.of(new_points[point]) != old_values.of(old_points[point])

    # An input whose old logic reads a removed register takes the new logic
    # too, even where that read made no difference to its value, since the
    # read would be left without a driver
    removed = {n for n, (t, _) in old.instances.items() if is_leaf(t) and n not in new.instances}
    reaches_removed = set()
    nets = [bit for bit, (kind, name, _) in old.drivers.items() if kind == "cell" and name in removed]
    seen = set(nets)
    while nets:
        bit = nets.pop()
        for name, label in old.loads.get(bit, []):
            cell_type, connections = old.instances[name]
            if is_leaf(cell_type):
                reaches_removed.add((name, label))
                continue
            for pin, bits in connections.items():
                if pin in COMB_OUTPUTS and bits[0] not in seen:
                    seen.add(bits[0])
                    nets.append(bits[0])

    changed = sorted(p for p in new_points if compared(p) and (differs(p) or p in reaches_removed))
    new_leaves = sorted(n for n, (t, _) in new.instances.items() if is_leaf(t) and n not in old.instances)
    removed_leaves = sorted(n for n, (t, _) in old.instances.items() if is_leaf(t) and n not in new.instances)
    missing_in_final = [n for n, (t, _) in old.instances.items()
                        if is_leaf(t) and n not in final.instances and n not in removed_leaves]
    if missing_in_final:
        raise SystemExit(f"netlist_diff: registers of the old synthesis missing in the final netlist: {missing_in_final[:5]}")

    # Nets of the old synthesis by structure, where the final netlist still
    # has them. A net is taken only from the same module, or from the top's
    # own wires, so that no new wire runs to another region.
    reusable = defaultdict(list)
    for bit in list(old.drivers):
        if bit in final.drivers:
            signature = old_signatures.of(bit)
            if signature.startswith("h:"):
                reusable[signature].append(bit)

    def module_of(name):
        return name.split(".", 1)[0] if "." in name else ""

    def reused(signature, bit):
        candidates = reusable.get(signature, [])
        for wanted in (lambda c: c == bit, lambda c: module_of(c) == module_of(bit) and module_of(c),
                       lambda c: module_of(c) == ""):
            matches = sorted(c for c in candidates if wanted(c))
            if matches:
                return matches[0]
        return None

    def eco_name(name):
        return name.replace(".", ".eco", 1) if "." in name else f"eco_{name}"

    cells, nets = {}, {}

    def reference(bit):
        if bit.startswith("const"):
            return {"const": int(bit[-1])}
        driver = new.drivers.get(bit)
        if driver is None:
            raise SystemExit(f"netlist_diff: {bit} has no driver in {args.new}")
        kind, name, pin = driver
        if kind == "port":
            return {"port": name}
        cell_type, connections = new.instances[name]
        if is_leaf(cell_type):
            return {"leaf": name, "pin": pin}
        if is_tie(cell_type):
            return {"const": 1 if cell_type.startswith("TIEHI") else 0}
        match = reused(new_signatures.of(bit), bit)
        if match is not None:
            return {"net": match}
        if name not in cells:
            cells[name] = {"name": eco_name(name), "type": cell_type, "pins": {}}
            for pin_name, bits in connections.items():
                if pin_name in COMB_OUTPUTS:
                    cells[name]["pins"][pin_name] = {"new": eco_name(bits[0])}
                    nets[eco_name(bits[0])] = 1
                else:
                    cells[name]["pins"][pin_name] = reference(bits[0])
        return {"new": eco_name(bit)}

    sys.setrecursionlimit(100000)
    rewires = []
    for name, label in changed:
        bit = new_points[(name, label)]
        rewires.append({"inst": name, "pin": label, "net": reference(bit)})
    flops = []
    for name in new_leaves:
        cell_type, connections = new.instances[name]
        if not cell_type.startswith(("DFF", "SDF")):
            raise SystemExit(f"netlist_diff: new instance {name} ({cell_type}) is not a register")
        output = connections.get("QN", connections.get("Q"))[0]
        flops.append({"name": name, "type": cell_type, "clock": connections["CLK"][0],
                      "output_pin": "QN" if "QN" in connections else "Q", "output_net": output})

    patch = {"remove": removed_leaves, "flops": flops, "cells": list(cells.values()), "rewire": rewires}
    with open(args.patch, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)

    with open(args.report, "w") as out:
        out.write("# Netlist difference of the top, written by eco/netlist_diff.py\n")
        out.write(f"# old synthesis {len(old.instances)} cells, new synthesis {len(new.instances)} cells\n")
        out.write(f"registers removed {len(removed_leaves)}\n")
        for name in removed_leaves:
            out.write(f"  removed {name} ({old.instances[name][0]})\n")
        out.write(f"registers added {len(flops)}\n")
        for flop in flops:
            out.write(f"  added {flop['name']} ({flop['type']}) on {flop['clock']}\n")
        out.write(f"inputs with new logic {len(changed)}\n")
        for name, label in changed:
            out.write(f"  changed {name}/{label}\n")
        types = defaultdict(int)
        for cell in cells.values():
            types[cell["type"]] += 1
        out.write(f"logic cells added {len(cells)}\n")
        for cell_type in sorted(types):
            out.write(f"  {types[cell_type]:3d} {cell_type}\n")
        reused = sorted({r["net"]["net"] for r in rewires if "net" in r["net"]} |
                        {p["net"] for c in cells.values() for p in c["pins"].values() if "net" in p})
        out.write(f"nets of the final netlist reused {len(reused)}\n")
        for bit in reused:
            out.write(f"  reused {bit}\n")
    print(f"netlist_diff: {len(removed_leaves)} registers removed, {len(flops)} added, "
          f"{len(changed)} inputs with new logic, {len(cells)} logic cells added")


if __name__ == "__main__":
    main()
