# Flat gate-level netlist reader and Icarus runner for the netlist checks

import os
import re
import subprocess
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")

# Flop outputs get this much delay in the simulation copy. The kit's models
# are zero-delay, and a flop behind more clock buffers than its driver would
# otherwise sample the new value in the same time step.
CLOCK_TO_Q_NS = 0.2


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.nets = {}

    def display_name(self):
        return self.name.lstrip("\\").rstrip()


def kit_port_directions():
    directions = {}
    for path in CELL_MODELS + SRAM_MODELS:
        if not path.is_file():
            raise NetlistError(f"kit model {path} not found")
        text = re.sub(r"//[^\n]*", "", path.read_text(errors="replace"))
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", body.group(2)):
                for pin in declaration.group(2).split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = declaration.group(1)
            directions[body.group(1)] = pins
    return directions


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statements = []
    for match in re.finditer(r"(?:\\\S+\s|[^;\\])+;", text):
        statement = match.group(0)[:-1].strip()
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if statement:
            statements.append(statement)
    return statements


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|[{},]|\S")


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    digits = match.group(3).replace("_", "")
    base = match.group(2).lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * per_digit if digit in "xXzZ" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(match.group(1)) if match.group(1) else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def bit_range(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expand(expression, widths):
    """Bits of a net expression, most significant first."""
    tokens = TOKEN.findall(expression)
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("{", "}", ","):
            continue
        if "'" in token:
            bits += constant_bits(token)
            continue
        if not re.match(r"\\|[A-Za-z_]", token):
            raise NetlistError(f"cannot read net expression '{expression[:80]}'")
        select = None
        if index < len(tokens) and tokens[index].startswith("["):
            select = tokens[index][1:-1].replace(" ", "")
            index += 1
        if select is None:
            bits += bit_range(token, *widths[token]) if token in widths else [token]
        elif ":" in select:
            high, low = (int(value) for value in select.split(":"))
            bits += bit_range(token, high, low)
        else:
            bits.append(f"{token}[{int(select)}]")
    return bits


def parse_connections(text):
    connections = []
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            raise NetlistError(f"cannot read pin connection near '{text[start:start + 40]}'")
        position = start + match.end()
        depth = 1
        expression_start = position
        while depth:
            if position >= len(text):
                raise NetlistError(f"unbalanced connection for pin {match.group(1)}")
            character = text[position]
            if character == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        connections.append((match.group(1), text[expression_start:position - 1].strip()))
        index = position
    return connections


class Netlist:
    def __init__(self, path, top="rigel"):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"netlist {path} not found")
        self.directions = kit_port_directions()
        self.ports = {}
        self.widths = {}
        self.instances = []
        text = self.path.read_text(errors="replace")
        if not re.search(r"\bendmodule\s*$", text):
            raise NetlistError(f"netlist {path} does not end with endmodule (truncated?)")
        self.statements = split_statements(text)
        self.alias = {}
        self._read(top)
        self._index()

    def _read(self, top):
        found_top = False
        for number, statement in enumerate(self.statements):
            head = statement.split(None, 1)[0]
            if head == "module":
                name = re.match(r"module\s+(\\\S+|\w+)", statement).group(1)
                if name != top:
                    raise NetlistError(f"netlist is not flat: it holds module {name} besides {top}")
                found_top = True
                continue
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                for name in match.group(4).split(","):
                    name = name.strip()
                    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
                        raise NetlistError(f"cannot read declaration '{statement[:80]}'")
                    bits = [name]
                    if match.group(2) is not None:
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                        bits = bit_range(name, *self.widths[name])
                    if head != "wire":
                        for bit in bits:
                            self.ports[bit] = head
            elif head == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not match:
                    raise NetlistError(f"cannot read '{statement[:80]}'")
                left = expand(match.group(1), self.widths)
                right = expand(match.group(2), self.widths)
                if len(left) != len(right):
                    raise NetlistError(f"widths differ in '{statement[:80]}'")
                for target, source in zip(left, right):
                    self._join(target, source)
            else:
                match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise NetlistError(f"cannot read statement '{statement[:80]}'")
                cell = match.group(1)
                if cell not in self.directions:
                    raise NetlistError(f"cell {cell} has no kit model")
                instance = Instance(cell, match.group(2), parse_connections(match.group(3)))
                instance.statement = number
                self.instances.append(instance)
        if not found_top:
            raise NetlistError(f"module {top} not found")
        if not self.instances:
            raise NetlistError("netlist holds no cells")

    def _root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, first, second):
        first = self._root(first)
        second = self._root(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        return self._root(name)

    def _index(self):
        self.loads = {}
        self.drivers = {}
        for instance in self.instances:
            pins = self.directions[instance.cell]
            for pin, expression in instance.connections:
                if pin not in pins:
                    raise NetlistError(f"{instance.display_name()}: {instance.cell} has no pin {pin}")
                bits = [self.net(bit) for bit in expand(expression, self.widths)]
                instance.nets[pin] = bits
                table = self.drivers if pins[pin] == "output" else self.loads
                for bit in bits:
                    table.setdefault(bit, []).append((instance, pin))
        self.port_nets = {}
        for port in self.ports:
            self.port_nets.setdefault(self.net(port), []).append(port)

    def single_net(self, instance, pin):
        bits = instance.nets.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def is_flop(self, instance):
        pins = self.directions[instance.cell]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and pins.get("GCLK") is None

    def is_scan_flop(self, instance):
        pins = self.directions[instance.cell]
        return self.is_flop(instance) and "SCD" in pins and "SCE" in pins

    def write_simulation_copy(self, path, generator, drop=()):
        dropped = {id(instance) for instance in drop}
        replaced = {}
        declarations = []
        extra = []
        counter = 0
        for instance in self.instances:
            if id(instance) in dropped:
                replaced[instance.statement] = None
                continue
            if not self.is_flop(instance):
                continue
            connections = []
            for pin, expression in instance.connections:
                if pin in ("Q", "Q_N") and expression:
                    counter += 1
                    wire = f"simulation_q_{counter}"
                    declarations.append(f"wire {wire};")
                    extra.append(f"assign #{CLOCK_TO_Q_NS} {expression} = {wire};")
                    expression = wire
                connections.append(f".{pin}({expression} )")
            replaced[instance.statement] = f"{instance.cell} {instance.name} ({', '.join(connections)});"
        lines = [
            f"// Simulation copy of {self.path}, written by {generator}",
            "`timescale 1ns/10ps",
        ]
        top_open = False
        for number, statement in enumerate(self.statements):
            if statement.startswith("module"):
                if top_open:
                    lines.append("endmodule")
                top_open = True
                lines.append(statement + " ;")
                lines.extend(declarations)
                continue
            if number in replaced:
                if replaced[number] is not None:
                    lines.append(replaced[number])
            else:
                lines.append(statement + " ;")
        lines.extend(extra)
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def run_icarus(work, top, sources, plusargs, parameters=(), timeout=1800):
    # Icarus 12 left every kit flop at X in these benches, so older versions are refused
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise NetlistError(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'none'}")

    executable = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(executable)]
    command += [f"-P{top}.{name}={value}" for name, value in parameters]
    command += [str(source) for source in sources] + [str(path) for path in CELL_MODELS + SRAM_MODELS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)

    # Icarus answers 'sorry' to the ifnone paths in the kit's specify blocks and
    # drops them, which changes nothing at zero delay
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or not executable.is_file():
        raise NetlistError("iverilog failed:\n" + "\n".join(messages[:20]))

    result = subprocess.run(["vvp", "-n", str(executable)] + list(plusargs),
                            capture_output=True, text=True, timeout=timeout)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "ERROR" in output:
        raise NetlistError(f"vvp exited with {result.returncode}:\n" + "\n".join(output.splitlines()[-20:]))
    return output
