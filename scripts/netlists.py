import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
CHECKS = BUILD / "checks"
LEVELS = ["mvc_engine", "mvc_top"]

# KIT MODELS
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
SRAM_MODELS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# Every sequential UDP of the kit takes UNIT_DELAY, the gates take none. A
# one-nanosecond clock-to-output lets a clock pass gates and buffers in zero
# time, so no flop behind a clock gate or tree sees its neighbour's new value.
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


class CheckError(Exception):
    pass


def cell_sources():
    files = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    return [require(path) for path in files]


# Icarus cannot bind the memory that the kit's SRAM models use before they
# declare it, so each model is copied into the build folder with the
# declaration moved up, and with its read and write messages off.
def sram_sources(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for name in SRAMS:
        text = require(SRAM_MODELS / f"{name}.v").read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        first_register = re.search(r"^  reg  csb0_reg;", text, re.M)
        verbose = re.search(r"parameter VERBOSE = 1 ;", text)
        if not (declaration and first_register and verbose):
            raise CheckError(f"the kit's model of {name} has changed, so it cannot be adapted for Icarus")
        text = text.replace(declaration.group(0), "")
        text = text.replace(first_register.group(0), declaration.group(0) + first_register.group(0), 1)
        text = text.replace(verbose.group(0), "parameter VERBOSE = 0 ;")
        path = folder / f"{name}.v"
        path.write_text(text)
        sources.append(path)
    return sources


# The simulators run inside the output folder, so every path given on the
# command line is made absolute first.
def absolute_path(text):
    return Path(text).absolute()


def require(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing {path}")
    return path


def tool(name):
    found = shutil.which(name)
    if found is None:
        raise CheckError(f"missing tool: {name}")
    return found


def run(command, timeout, cwd=None):
    tool(command[0])
    try:
        result = subprocess.run([str(c) for c in command], cwd=cwd, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s")
    if result.returncode != 0:
        text = (result.stdout + result.stderr).strip().splitlines()
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}: "
                         + " | ".join(text[-8:]))
    return result.stdout


# DATABASES
# The final database replaces the placed one once the flow writes it.
def latest_database(level, build=BUILD):
    for name in ("6_final.odb", "4_place.odb"):
        path = Path(build) / level / name
        if path.exists():
            return path
    raise CheckError(f"no placed or final database under {Path(build) / level}")


def write_netlist(database, out):
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{out}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script], timeout=300)
    if not out.exists():
        raise CheckError(f"openroad wrote no netlist from {database}")
    return out


def level_netlist(level, given, folder):
    if given:
        return require(given), "given"
    database = latest_database(level)
    return write_netlist(database, Path(folder) / f"{level}_{database.stem}.v"), database.name


# STRUCTURAL NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def parse_netlist(*paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(Path(path).read_text())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def parse_module(tokens, position):
    module = Module(name_of(tokens[position]))
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name != ",":
                    name = name_of(name)
                    if width is not None:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
            position = end + 1
        elif word == "assign":
            equals = tokens.index("=", position)
            end = tokens.index(";", equals)
            left = expression_bits(module, tokens[position + 1:equals])
            right = expression_bits(module, tokens[equals + 1:end])
            if len(left) != len(right):
                raise CheckError(f"{module.name}: an assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(right, left))
            position = end + 1
        else:
            position = parse_instance(module, tokens, position)
    return module, position + 1


def parse_instance(module, tokens, position):
    cell = name_of(tokens[position])
    position += 1
    if tokens[position] == "#":
        position = closing(tokens, position + 1) + 1
    name = name_of(tokens[position])
    end = closing(tokens, position + 1)
    pins = {}
    inner = position + 2
    while inner < end:
        if tokens[inner] == ".":
            pin = tokens[inner + 1]
            close = closing(tokens, inner + 2)
            pins[pin] = expression_bits(module, tokens[inner + 3:close])
            inner = close + 1
        else:
            inner += 1
    module.instances.append((cell, name, pins))
    return tokens.index(";", end) + 1


def closing(tokens, position):
    depth = 0
    for index in range(position, len(tokens)):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced parentheses in the netlist")


def expression_bits(module, tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
        elif token[0].isdigit():
            bits.append(token)
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "[":
            bits.append(f"{name_of(token)}[{tokens[index + 2]}]")
            index += 4
        else:
            bits.extend(module.bits(name_of(token)))
            index += 1
    return bits


def name_of(token):
    return token[1:] if token.startswith("\\") else token



# PORTS
# Read from the declarations of one module, in any netlist or RTL file that
# declares one port per statement.
def module_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if start is None:
        raise CheckError(f"{path} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, (int(high), int(low)) if high else None)
    if not ports:
        raise CheckError(f"no port declarations of {module} in {path}")
    return ports


# BENCHES
# Ports map a name to its direction and width. The body runs once per cycle
# and writes its samples to the log.
def write_bench(folder, name, top, ports, half_period, cycles, log, declarations, setup, body, values=None):
    values = values or {}
    lines = ["`timescale 1ns / 1ps", f"module {name};", "  reg clk_core = 1'b0;"]
    for port, (direction, width) in ports.items():
        if port == "clk_core":
            continue
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
        else:
            lines.append(f"  reg {vector}{port} = {values.get(port, '0')};")
    lines += [*declarations, "  integer cycle;", "  integer log;", ""]
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]
    lines += [
        f"  always #{half_period} clk_core = ~clk_core;",
        "",
        "  // Drive while the clock is low, sample before the rising edge",
        "  initial begin",
        *setup,
        f'    log = $fopen("{log}", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        *body,
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    bench = Path(folder) / f"{name}.v"
    bench.write_text("\n".join(lines))
    return bench


# NETLIST WRITER
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}


def reference(module, bit):
    if bit[0].isdigit():
        return bit
    base = bit.split("[")[0]
    if base in module.widths and bit != base:
        return bit
    return bit if re.fullmatch(r"[A-Za-z_][\w$]*", bit) else f"\\{bit} "


def write_module(module, instances, path):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name, direction in module.ports.items():
        width = module.widths.get(name)
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    declared = set(module.ports)
    connected = [bits for cell, name, pins in instances for bits in pins.values()]
    connected += [list(pair) for pair in module.assigns]
    for bits in connected:
        for bit in bits:
            base = bit.split("[")[0] if bit.split("[")[0] in module.widths else bit
            if bit[0].isdigit() or base in declared:
                continue
            declared.add(base)
            width = module.widths.get(base)
            lines.append(f"  wire {f'[{width[0]}:{width[1]}] ' if width else ''}{reference(module, base)};")
    for source, target in module.assigns:
        lines.append(f"  assign {reference(module, target)} = {reference(module, source)};")
    for cell, name, pins in instances:
        connections = []
        for pin, bits in pins.items():
            refs = [reference(module, bit) for bit in bits]
            connections.append(f".{pin}({refs[0] if len(refs) == 1 else '{' + ', '.join(refs) + '}'})")
        lines.append(f"  {cell} {reference(module, name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return Path(path)
