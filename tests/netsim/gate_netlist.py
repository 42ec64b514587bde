# Gate-level netlist reader and simulation set-up

import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEFAULT_NETLIST = os.path.join(ROOT, "build", "flow", "results", "asap7", "fxd", "base", "6_final.v")
BUILD = os.path.join(ROOT, "build", "netsim")

# Standard cells are modelled by the kit's RVT files, because the LVT and SLVT cells have the same function
STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# The platform's fakeram_256x128 model has an edge-sensitive simple path (posedge clk *> rd_out) that Icarus rejects
# as a syntax error, so the dictionaries use a model of the project's own
MACROS = ["fakeram7_64x256.v", "fakeram7_128x64.v", "fakeregfile_128x64.v", "cell_fakeram_256x128.v"]

# Icarus reports these for kit cells that the design never uses
KNOWN_COMPILER_NOTES = [
    "sorry: ifnone with an edge-sensitive path is not supported",
]

FLOP_PREFIX = "SDFH"
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
CLOCK_GATE_PREFIX = "ICG"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def log(tool, message):
    print(f"{tool}: {message}", flush=True)


def kit_paths():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    platform = os.path.join(flow_home, "platforms", "asap7", "verilog")
    paths = [os.path.join(platform, "stdcell", name) for name in STDCELL_FILES]
    paths += [os.path.join(ROOT, "sim", name) for name in MACROS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise NetlistError("missing cell or macro model: " + ", ".join(missing))
    return paths


def model_directions(paths):
    """Map every module in the model files to its output pins."""
    directions = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            outputs = set()
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                           match.group(2), re.DOTALL):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                names = [name for name in re.findall(r"[A-Za-z_]\w*", body) if name not in ("reg", "wire", "logic")]
                if declaration.group(1) == "output":
                    outputs.update(names)
            directions[match.group(1)] = outputs
    return directions


def model_name(cell):
    """Kit model with the function of a netlist cell."""
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # port name -> (direction, [bit names])
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # instance -> (cell, {pin: [nets]})
        self.aliases = {}      # net -> net it is assigned from
        self.driver = {}       # net -> (instance, pin)
        self.module = None
        self._parse()

    # Read the tokens
    def _tokens(self):
        with open(self.path, errors="replace") as handle:
            text = handle.read()
        tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 20]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                tokens.append((kind, match.group(kind)))
        if position != len(text):
            raise NetlistError(f"{self.path}: cannot read the end of the file")
        return tokens

    def _parse(self):
        tokens = self._tokens()
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            word = self._next()
            if word == "module":
                if self.module is not None:
                    raise NetlistError(f"{self.path}: more than one module; a flat netlist is expected")
                self.module = self._next()
                self._skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif word == "endmodule":
                continue
            elif self.tokens[self.position - 1][0] in ("name", "escaped"):
                self._instance(word)
            else:
                raise NetlistError(f"{self.path}: unexpected {word!r}")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")
        del self.tokens

    def _next(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token[1]

    def _peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def _expect(self, word):
        found = self._next()
        if found != word:
            raise NetlistError(f"{self.path}: expected {word!r}, found {found!r}")

    def _skip_to(self, word):
        while self._next() != word:
            pass

    def _range(self):
        self._expect("[")
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return msb, lsb

    def _bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _declaration(self, kind):
        span = self._range() if self._peek() == "[" else None
        while True:
            name = self._next()
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.ports[name] = (kind, self._bits(name))
            separator = self._next()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected {separator!r} in the declaration of {name}")

    def _expression(self):
        word = self._next()
        if word == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected {separator!r} in a concatenation")
        kind = self.tokens[self.position - 1][0]
        if kind == "number":
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", word)
            if not match:
                raise NetlistError(f"{self.path}: constant {word} is not understood")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"1'b{digit.lower()}" for digit in digits[-int(match.group(1)):]]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: unexpected {word!r} in a connection")
        if self._peek() == "[":
            self._next()
            first = int(self._next())
            if self._peek() == ":":
                self._next()
                last = int(self._next())
                self._expect("]")
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)]
            self._expect("]")
            return [f"{word}[{first}]"]
        return self._bits(word)

    def _instance(self, cell):
        name = self._next()
        if name == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} is not expected")
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()
            self._expect("(")
            pins[pin] = self._expression() if self._peek() != ")" else []
            self._expect(")")
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def resolve_drivers(self, directions):
        """Find the driver of every net from the model files' output pins."""
        unknown = sorted({model_name(cell) for cell, _ in self.instances.values()} - set(directions))
        if unknown:
            raise NetlistError("no model for " + ", ".join(unknown))
        for instance, (cell, pins) in self.instances.items():
            outputs = directions[model_name(cell)]
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)

    def input_bits(self):
        if not hasattr(self, "_inputs"):
            self._inputs = {bit for direction, bits in self.ports.values() if direction == "input" for bit in bits}
        return self._inputs

    def trace_back(self, net, through_clock_gates=False):
        """Follow a net back through buffers and inverters.

        Returns (kind, name, inversions, net) with kind 'port', 'flop', 'cell', 'constant' or 'open'.
        """
        inputs = self.input_bits()
        inversions = 0
        for _ in range(10000):
            while net in self.aliases:
                net = self.aliases[net]
            if net.startswith("1'b"):
                return "constant", net, inversions, net
            if net in inputs:
                return "port", net, inversions, net
            if net not in self.driver:
                return "open", net, inversions, net
            instance, pin = self.driver[net]
            cell = base_name(self.instances[instance][0])
            pins = self.instances[instance][1]
            if cell.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES) and pins.get("A") and pin == "Y":
                if cell.startswith(INVERTER_PREFIXES):
                    inversions += 1
                net = pins["A"][0]
            elif through_clock_gates and cell.startswith(CLOCK_GATE_PREFIX) and pins.get("CLK"):
                net = pins["CLK"][0]
            elif cell.startswith(FLOP_PREFIX) and pin == "QN":
                return "flop", instance, inversions, net
            else:
                return "cell", instance, inversions, net
        raise NetlistError(f"no end found tracing back from {net}")

    def flops(self):
        return [name for name, (cell, _) in self.instances.items() if base_name(cell).startswith(FLOP_PREFIX)]


def source_name(name):
    """Netlist text of an instance or net name; an escaped name ends at a space."""
    return name + " " if name.startswith("\\") else name


def reconnect(text, instance, pin, connection):
    """Connect one pin of an instance to other netlist text, for the self-tests' mutated copies."""
    match = re.search(r"\s" + re.escape(source_name(instance)) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    body, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()\\])*\)", lambda _: f".{pin}({connection})",
                          text[match.end():end])
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} not found in the netlist text")
    return text[:match.end()] + body + text[end:]


def prepare_simulation(netlist, work, tool, flop_delay_ns=0.01):
    """Write the netlist copy and the flop wrappers that the simulator reads (flop_delay_ns 0: no delay)."""
    os.makedirs(work, exist_ok=True)
    paths = kit_paths()

    # Rename cells to their kit models, and every flop to its delayed wrapper
    flop_cells = set()

    def rename(match):
        cell = match.group(2)
        if cell.startswith(FLOP_PREFIX):
            flop_cells.add(cell)
            return f"{match.group(1)}{cell}_ASAP7_75t_delayed{match.group(4)}"
        return f"{match.group(1)}{cell}_ASAP7_75t_R{match.group(4)}"

    with open(netlist.path, errors="replace") as handle:
        text = handle.read()
    text, renamed = re.subn(r"^(\s*)(\w+?)_ASAP7_75t_(L|SL|R)(\s)", rename, text, flags=re.MULTILINE)
    cells = sum(1 for cell, _ in netlist.instances.values() if re.search(r"_ASAP7_75t_(L|SL|R)$", cell))
    if renamed != cells:
        raise NetlistError(f"renamed {renamed} cells in the netlist text, but it holds {cells}")
    generator = os.path.relpath(os.path.abspath(sys.argv[0]), ROOT)
    netlist_copy = os.path.join(work, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(f"// Generated by {generator} from {netlist.path}\n")
        handle.write(text)

    # By default delay every flop output by 10 ps. The kit cells have zero delay, so otherwise whether a flop at the
    # end of a deep clock branch samples its neighbour's old or new value would rest on the simulator's order of
    # events.
    delay = f"#{flop_delay_ns:g} " if flop_delay_ns else ""
    wrappers = os.path.join(work, "flops.v")
    with open(wrappers, "w") as handle:
        handle.write(f"// Generated by {generator}\n`timescale 1ns/1ps\n")
        for cell in sorted(flop_cells):
            handle.write(f"""
module {cell}_ASAP7_75t_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire kit_qn;
  {cell}_ASAP7_75t_R kit (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign {delay}QN = kit_qn;
endmodule
""")
    log(tool, f"simulation netlist {os.path.relpath(netlist_copy, ROOT)}, "
              f"{len(flop_cells)} flop cell types behind a {flop_delay_ns * 1000:g} ps output delay")
    return [wrappers] + paths + [netlist_copy]


def run(command, log_path, tool, what, timeout, echo=None):
    """Run a simulator step, keep its output and fail on an error, a warning or a time-out."""
    started = time.time()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", cwd=ROOT)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    with open(log_path, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith(echo):
                log(tool, line[len(echo):].strip())
    code = process.wait()
    watchdog.cancel()
    if time.time() - started >= timeout:
        raise NetlistError(f"{what} ran past {timeout} s, see {os.path.relpath(log_path, ROOT)}")

    # Accept only the notes that the kit's unused cells always give
    problems = [line for line in lines
                if re.search(r"(^|:\s*)(error|sorry|fatal|warning)\b|\berror\(s\)", line, re.IGNORECASE)
                and not any(note in line for note in KNOWN_COMPILER_NOTES)]
    log(tool, f"{what} took {time.time() - started:.0f} s, log {os.path.relpath(log_path, ROOT)}")
    if code != 0 or problems:
        for line in (problems or lines)[-10:]:
            log(tool, f"  {line}")
        raise NetlistError(f"{what} failed with exit code {code} and {len(problems)} errors or warnings")
    return lines


def load(path, tool):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} is missing")
    started = time.time()
    netlist = Netlist(path)
    netlist.resolve_drivers(model_directions(kit_paths()))
    log(tool, f"read {path}: {len(netlist.instances)} instances, {len(netlist.flops())} scan flops "
              f"in {time.time() - started:.0f} s")
    return netlist
