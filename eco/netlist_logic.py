"""Gate-level netlists of the ASAP7 library, evaluated bit-parallel."""
import gzip
import json
import random
import re
from collections import defaultdict

LEAF_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakeregfile", "mir_part")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L", "IQN", "IQ")


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# Liberty
def read_liberty(paths):
    """Output functions of the combinational cells, by cell name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            functions = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and "direction : output" in pin.group(2).replace("\t", " "):
                    functions[pin.group(1)] = function.group(1)
            if functions:
                cells[name] = functions
    return cells


def parse_function(text):
    """Liberty function text to a Python expression on pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\S", text)
    out = []
    for index, token in enumerate(tokens):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("(-1)" if token == "1" else "0")
        elif token == "'":
            raise ValueError(f"postfix inversion in {text!r} is not read")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(f"p[{token!r}]")
        else:
            raise ValueError(f"token {token!r} in {text!r}")
    return " ".join(out)


# Netlist
def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        body = module.group(2)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                width = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [canonical(name) for name in re.split(r",\s*", width.group(5).strip()) if name.strip()]
                bits = []
                for name in names:
                    if width.group(2):
                        high, low = int(width.group(3)), int(width.group(4))
                        step = 1 if high >= low else -1
                        bits.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
                    else:
                        bits.append(name)
                if words[0] == "input":
                    self.inputs.update(bits)
                elif words[0] == "output":
                    self.outputs.update(bits)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: statement not read: {statement[:80]!r}")
            cell, name, pins = match.group(1), canonical(match.group(2)), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", pins):
                connections[pin.group(1)] = self.bits(pin.group(2))
            self.instances[name] = (cell, connections)
        for name, (cell, connections) in self.instances.items():
            for pin, bits in connections.items():
                for bit in bits:
                    if bit is None:
                        continue
                    if pin in OUTPUT_PINS or (cell.startswith(("fakeram", "fakeregfile", "mir_part")) and pin.startswith(("rd_out", "cfg_rdata", "dout", "out"))):
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def bits(self, text):
        text = text.strip()
        if not text:
            return [None]
        if text.startswith("{"):
            result = []
            for part in split_top(text[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
        return [canonical(text)]

    def cell_of(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1][pin][0]

    def flops(self):
        return sorted(name for name, (cell, _) in self.instances.items() if cell.startswith(("DFF", "SDF")))


def register_name(instance):
    """Register name without the suffix of Yosys's cell type.

    The suffix names the enable and reset polarity ($_DFFE_PN_, $_SDFFE_PN1P_),
    which a change of RTL can turn round while the register stays the same.
    """
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def library_name(cell):
    """Cell name without the threshold voltage flavour."""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


class Evaluator:
    """Values of nets for given values of the sources, as bit-parallel ints.

    A source is the stored value of a flop (by instance name), an input
    port, or a pin of a macro or partition. A flop output net takes the
    stored value (Q) or its inverse (QN).
    """

    def __init__(self, netlist, liberty, width):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.functions = {}
        for cell, functions in liberty.items():
            self.functions[library_name(cell)] = {
                pin: compile(parse_function(text), cell, "eval") for pin, text in functions.items()}
        self.values = {}
        self.sources = {}

    def source_of(self, net):
        """The source behind a net, or None if a gate drives it."""
        if net in ("const0", "const1"):
            return None
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        cell = self.netlist.cell_of(name)
        if cell.startswith(("DFF", "SDF")):
            return ("flop", register_name(name))
        if cell.startswith(LEAF_PREFIXES):
            return ("macro", f"{name}/{pin}")
        if cell.startswith("TIE"):
            return None
        return None

    def resize(self, width):
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def set_sources(self, values):
        self.sources = values
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "const0":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "const1":
                self.values[current] = self.mask
                stack.pop()
                continue
            source = self.source_of(current)
            if source is not None:
                kind, key = source
                if kind == "flop":
                    stored = self.sources[("flop", key)]
                    pin = self.netlist.drivers[current][1]
                    self.values[current] = stored ^ self.mask if pin.startswith("QN") else stored
                else:
                    self.values[current] = self.sources[source]
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell = self.netlist.cell_of(name)
            if cell.startswith("TIEHI"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if cell.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            connections = self.netlist.instances[name][1]
            pending = [bits[0] for input_pin, bits in connections.items()
                       if input_pin != pin and bits[0] is not None and bits[0] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[library_name(cell)][pin]
            inputs = {input_pin: self.values[bits[0]] for input_pin, bits in connections.items() if input_pin != pin and bits[0] is not None}
            self.values[current] = eval(function, {}, {"p": inputs}) & self.mask
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Sources in the cone of a net."""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current in ("const0", "const1"):
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                found.add(source)
                continue
            if current not in self.netlist.drivers:
                continue
            name, pin = self.netlist.drivers[current]
            for input_pin, bits in self.netlist.instances[name][1].items():
                if input_pin != pin and bits[0] is not None:
                    stack.append(bits[0])
        return found


def exhaustive_patterns(variables):
    """Truth-table patterns: variable k toggles every 2**k bits."""
    width = 1 << len(variables)
    patterns = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        patterns[variable] = int(("1" * block + "0" * block) * (width // (2 * block)), 2)
    return width, patterns


def random_value(generator, width):
    return generator.getrandbits(width)


def finish(tool, lines, failures, data, out, report):
    """Write the result and the report; the exit status fails on any failure."""
    lines = lines + [f"{tool}: FAIL, {failure}" for failure in failures]
    with open(out, "w") as handle:
        json.dump(data, handle, indent=1)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0
