# =============================================================================
# netlist.py : structural Verilog reader for the project checks
# =============================================================================
import re
import shlex
import subprocess
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        """Bit names, most significant first."""
        if port not in self.widths:
            return [port]
        msb, lsb = self.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


# -----------------------------------------------------------------------------
# Expressions
# -----------------------------------------------------------------------------
def expression_bits(module, words):
    """Bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise ParseError(f"{module.name}: unclosed concatenation {' '.join(words[:6])}")
        bits = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word in "{[":
                depth += 1
            elif word in "}]":
                depth -= 1
            if word == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(word)
        return bits + expression_bits(module, part)
    if "'" in words[0]:
        return constant_bits(words[0])
    name = strip_escape(words[0])
    if len(words) == 1:
        return module.port_bits(name) if name in module.widths else [name]
    if words[1] == "[" and words[-1] == "]":
        inside = words[2:-1]
        if len(inside) == 1:
            return [f"{name}[{int(inside[0])}]"]
        if len(inside) == 3 and inside[1] == ":":
            high, low = int(inside[0]), int(inside[2])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise ParseError(f"{module.name}: unparsed connection {' '.join(words[:8])}")


# -----------------------------------------------------------------------------
# Modules
# -----------------------------------------------------------------------------
def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens_of(handle.read())
        statement = []
        module = None
        for word in words:
            if word == "endmodule":
                if module is None:
                    raise ParseError(f"{path}: endmodule without module")
                modules[module.name] = module
                module = None
                statement = []
                continue
            if word != ";":
                statement.append(word)
                continue
            if not statement:
                continue
            if statement[0] == "module":
                module = Module(strip_escape(statement[1]))
                module.ports = [strip_escape(w) for w in statement[2:] if w not in "(),"]
            elif module is None:
                raise ParseError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            else:
                _statement(module, statement)
            statement = []
    return modules


def _statement(module, words):
    if words[0] in DECLARATIONS:
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            close = rest.index("]")
            width = (int(rest[1]), int(rest[3]))
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            name = strip_escape(name)
            if words[0] in ("input", "output", "inout"):
                module.directions[name] = words[0]
            if width is not None:
                module.widths[name] = width
        return
    if words[0] == "assign":
        equal = words.index("=")
        module.assigns.append((words[1:equal], words[equal + 1:]))
        return
    if len(words) < 3 or words[2] != "(":
        raise ParseError(f"{module.name}: unparsed statement {' '.join(words[:8])}")
    master = strip_escape(words[0])
    name = strip_escape(words[1])
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            near = " ".join(words[index:index + 6])
            raise ParseError(f"{module.name}: {name}: positional or unparsed pin near {near}")
        pin = strip_escape(words[index + 1])
        depth = 0
        start = index + 3
        cursor = start
        while True:
            if words[cursor] == "(":
                depth += 1
            elif words[cursor] == ")":
                if depth == 0:
                    break
                depth -= 1
            cursor += 1
        pins[pin] = words[start:cursor]
        index = cursor + 1
    module.instances[name] = (master, pins)


# -----------------------------------------------------------------------------
# Connectivity of one module
# -----------------------------------------------------------------------------
class Connectivity:
    """Bit-level nets of one module, with each instance pin's bits."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.pin_net = {}
        self.masters = {}
        for name, (master, pins) in module.instances.items():
            self.masters[name] = master
            child = modules.get(master)
            for pin, words in pins.items():
                bits = expression_bits(module, words)
                if child is not None and pin in child.widths:
                    pin_bits = child.port_bits(pin)
                    if len(pin_bits) != len(bits):
                        raise ParseError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                         f"{master} has {len(pin_bits)}")
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits):
                    self.pin_net[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((name, pin_bit))
        for port in module.ports:
            for bit in module.port_bits(port):
                if module.directions.get(port) == "output":
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        # Each bit of an assign becomes a buffer named ASSIGN.
        for number, (left, right) in enumerate(module.assigns):
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise ParseError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for bit, (target, source) in enumerate(zip(left_bits, right_bits)):
                name = f"assign {number} {bit}"
                self.masters[name] = "ASSIGN"
                self.pin_net[(name, "A")] = source
                self.pin_net[(name, "Y")] = target
                self.loads.setdefault(source, []).append((name, "A"))


# -----------------------------------------------------------------------------
# Simulation copies and runs
# -----------------------------------------------------------------------------
def simulation_copy(source, target):
    """The kit's models cover RVT only, so LVT and SLVT instances take their RVT twin."""
    pattern = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(\s)")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(pattern.sub(r"\1R\2", line))


def run_simulation(command, file_list, log_path, timeout):
    words = shlex.split(command) + [file_list]
    print(f"simulator: {' '.join(words)}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = f"not started ({error})"
    return status, time.time() - start
