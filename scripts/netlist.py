import gzip
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RESULTS = ROOT / "build/flow/results/asap7/dorris_iq/base"
CHECKS = ROOT / "build/checks"

# Spare cells for a metal-only fix carry this prefix (flow/spare_cells.tcl), and the checks count
# them apart from the logic.
SPARE_PREFIX = "spare_"

# Cells modelled by hand: yosys can't read the clock gate's Liberty, and the RAM has none with a function.
HAND_MODELS = [ROOT / "sim/asap7_cells.v", ROOT / "macros/fakeregfile_32x46.v"]


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


# VERILOG NETLIST
def netlist_file(path, work):
    path = require(path, "netlist" if not str(path).endswith(".odb") else "database")
    if path.suffix != ".odb":
        return path
    work.mkdir(parents=True, exist_ok=True)
    written = work / (path.stem + ".v")
    environment = {**os.environ, "NETLIST_DB": str(path), "NETLIST_OUT": str(written)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/write_netlist.tcl")],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not written.is_file():
        raise CheckError(f"openroad could not write the netlist of {path}: {result.stderr.strip()[-300:]}")
    return written


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb), msb None for a scalar
        self.widths = {}       # every declared name -> (msb, lsb) or None
        self.instances = []    # (master, name, {pin: [bits]})
        self.assigns = []      # (lhs bit, rhs bit)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else len(bits)
    return list(bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:])


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return list(bin(int(token))[2:])
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlist(path, top="dorris_iq"):
    parser = Parser(require(path, "netlist").read_text())
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(name_of(parser.take()))
        modules[module.name] = module
        parser.skip_to(";")
        while True:
            token = parser.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if parser.peek() in ("wire", "reg", "logic"):
                    parser.take()
                width = parser.range() if parser.peek() == "[" else None
                while True:
                    name = name_of(parser.take())
                    module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        msb, lsb = width if width else (None, None)
                        module.ports[name] = (token, msb, lsb)
                    if parser.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = parser.expression(module)
                    parser.take("=")
                    right = parser.expression(module)
                    right = right[-len(left):] if len(right) >= len(left) else ["0"] * (len(left) - len(right)) + right
                    module.assigns += list(zip(left, right))
                    if parser.take() == ";":
                        break
            else:
                master = name_of(token)
                if parser.peek() == "#":
                    parser.take("#")
                    depth = 0
                    while True:
                        item = parser.take()
                        depth += {"(": 1, ")": -1}.get(item, 0)
                        if depth == 0:
                            break
                name = name_of(parser.take())
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    parser.take(".")
                    pin = name_of(parser.take())
                    parser.take("(")
                    pins[pin] = [] if parser.peek() == ")" else parser.expression(module)
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((master, name, pins))
    if top not in modules:
        raise CheckError(f"netlist {path} has no module {top}")
    if len(modules) > 1:
        raise CheckError(f"netlist {path} is not flat: {', '.join(sorted(modules))}")
    return modules[top]


# LIBERTY
def liberty_files():
    files = sorted(KIT.glob("lib/NLDM/asap7sc7p5t_*_SS_*.lib*"))
    files.append(KIT / "lib/NLDM/fakeregfile_32x46.lib")
    return files


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, text.index("{", start)):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise CheckError("Liberty: unbalanced braces")


def read_liberty(masters):
    found = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"\n\s*cell\s*\(", text)
        header = text[:first.start()] if first else text
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name in masters and name not in found:
                end = group_end(text, match.start())
                body = text[match.start():end]
                pins = {}
                for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                    pin_text = body[pin.end():group_end(body, pin.start())]
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_text)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_text)
                    pins[pin.group(2)] = (direction.group(1) if direction else None,
                                          function.group(1).replace(" ", "") if function else None)
                found[name] = (path.name, header, body, pins)
    return found


def hand_modules():
    names = set()
    for path in HAND_MODELS:
        names |= set(re.findall(r"^\s*module\s+(\w+)", require(path, "cell model").read_text(), re.M))
    return names


# CELL MODELS
def cell_models(module, work):
    masters = {master for master, _, _ in module.instances}
    hand = hand_modules()
    cells = read_liberty(masters)
    by_file = {}
    for name in sorted(masters - hand):
        if name in cells:
            file, header, body, _ = cells[name]
            by_file.setdefault(file, [header]).append(body)
    work.mkdir(parents=True, exist_ok=True)
    reads = []
    for index, (file, parts) in enumerate(sorted(by_file.items())):
        filtered = work / f"cells_{index}.lib"
        filtered.write_text("\n".join(parts) + "\n}\n")
        reads.append(f"read_liberty {filtered}")
    models = work / "cell_models.v"
    script = "; ".join(reads + [f"write_verilog -noattr {models}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys read_liberty failed: {result.stderr.strip() or result.stdout.strip()}")

    # PHYSICAL CELLS
    # Taps, fillers and decaps have no Liberty and no signal pin, so an empty module stands in.
    stubs = []
    for name in sorted(masters - hand - set(cells)):
        connected = [pins for master, _, pins in module.instances if master == name and any(pins.values())]
        if connected:
            raise CheckError(f"no model for {name}, which has connected pins")
        stubs.append(f"module {name}();\nendmodule\n")
    stub_file = work / "physical_cells.v"
    stub_file.write_text("".join(stubs))
    return [models, stub_file] + HAND_MODELS, cells
