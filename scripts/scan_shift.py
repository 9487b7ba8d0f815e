#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
STDCELL = os.path.join(KIT, "stdcell")
COMBINATIONAL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                       "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACROS = ["fakeram_256x128", "fakeram_256x64"]
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan",
                         "scan_shift_tb.v")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


# Netlist reader
# The reader takes the structural Verilog that OpenROAD writes and stops on anything it does not
# know. A bus bit and an escaped name of the same text are one net, as they are in the database.

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for escaped, word, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif word:
            tokens.append(("id", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xz?" else format(int(digit, 1 << step), f"0{step}b")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit.replace("?", "z") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "eof" or (expected is not None and token[1] != expected):
            raise CheckError(f"{self.path}: expected '{expected}' near token {self.position}, "
                             f"found '{token[1]}'")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = []
        while self.peek()[0] != "eof":
            word = self.take()
            if word == "module":
                found.append(self.module())
            else:
                raise CheckError(f"{self.path}: unexpected '{word}' outside a module")
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout", "wire"):
                    continue
                if word == "[":
                    self.position -= 1
                    self.range_()
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range_()
        while True:
            name = self.take()
            if width is not None:
                module.range[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}: bad declaration of {name} in {module.name}")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] != "id":
            raise CheckError(f"{self.path}: cannot read a connection near '{token[1]}' in {module.name}")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise CheckError(f"{self.path}: {name} in {module.name} has positional connections")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text), path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined twice")
            modules[module.name] = module
            say(f"read {module.name} from {path}: {len(module.instances)} instances")
    return modules


# Kit cell library
# The platform ships Verilog for the RVT cells alone, so the LVT and SLVT cells take the RVT model
# under their own names.

class Library:
    def __init__(self):
        self.text = {}
        self.pins = {}
        self.kind = {}
        for name in COMBINATIONAL_FILES + [SEQUENTIAL_FILE, "empty.v"]:
            self.load(os.path.join(STDCELL, name), name == SEQUENTIAL_FILE)
        for macro in MACROS:
            self.load(os.path.join(KIT, macro + ".v"), False)
            self.kind[macro] = "macro"

    def load(self, path, sequential):
        if not os.path.isfile(path):
            raise CheckError(f"missing kit model {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            self.text[name] = match.group(0)
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s*(?:reg\s*)?(?:\[[^\]]*\])?\s*([^;]*);",
                                               body, flags=re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            self.pins[name] = pins
            function = re.sub(r"\s+", " ", body.split("specify")[0])
            if sequential:
                self.kind[name] = "gate" if name.startswith("ICG") else "flop"
            elif function == " (Y, A); output Y; input A; // Function buf (Y, A); // Timing ":
                self.kind[name] = "buffer"
            elif function == " (Y, A); output Y; input A; // Function not (Y, A); // Timing ":
                self.kind[name] = "inverter"
            elif not pins:
                self.kind[name] = "physical"
            else:
                self.kind[name] = "logic"

    def base(self, master):
        if master in self.kind:
            return master
        match = FLAVOUR.match(master)
        if match and f"{match.group(1)}_ASAP7_75t_R" in self.kind:
            return f"{match.group(1)}_ASAP7_75t_R"
        return None


# Connectivity of one module

class Netlist:
    def __init__(self, module, modules, library):
        self.module = module
        self.root = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.kind = []
        self.pin_net = []
        for index, (master, name, connections) in enumerate(module.instances):
            if master in modules:
                kind = "block"
                directions = {}
                child = modules[master]
                for pin in child.ports:
                    for bit in child.bits(pin):
                        directions[bit] = child.direction.get(pin)
            else:
                base = library.base(master)
                if base is None:
                    raise CheckError(f"{module.name}: no model for {master} ({name})")
                kind = library.kind[base]
                directions = library.pins[base]
            nets = {}
            for pin, bits in connections.items():
                if master in modules:
                    pin_bits = modules[master].bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise CheckError(f"{module.name}: {name}/{pin} has {len(bits)} bits, "
                                         f"the port has {len(pin_bits)}")
                elif kind == "macro":
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    pin_bits = [pin]
                    if len(bits) > 1:
                        raise CheckError(f"{module.name}: {name}/{pin} takes {len(bits)} bits")
                direction = directions.get(pin)
                for pin_bit, bit in zip(pin_bits, bits):
                    if master in modules:
                        direction = directions.get(pin_bit)
                    if direction is None:
                        raise CheckError(f"{module.name}: {master} has no pin {pin_bit} ({name})")
                    net = self.find(bit)
                    nets[pin_bit] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.kind.append(kind)
            self.pin_net.append(nets)

        # Map each port net to its port bits
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = self.root.get(net, net)
        if root == net:
            return net
        root = self.find(root)
        self.root[net] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.root[b] = a

    def name(self, index):
        return self.module.instances[index][1]

    def master(self, index):
        return self.module.instances[index][0]


# Chain tracing
# Each link must lead through buffers and inverters alone to exactly one scan input, which is a
# flop's SI, a block's scan_in pin or a scan_out port.

def index_of(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def describe(netlist, key):
    if key[0] == "port":
        return key[1]
    if key[0] == "flop":
        return f"{netlist.name(key[1])}/SI"
    return f"{netlist.name(key[1])}/{key[2]}"


def path_text(path):
    parts = []
    for step in path:
        parts.append(f"{step[1]} own flops" if step[0] == "flops" else f"{step[0]} chain {step[1]}")
    return " -> ".join(parts) if parts else "no flops"


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.netlists = {}
        self.results = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules, self.library)
        return self.netlists[name]

    def reach(self, netlist, net, inverted):
        found = {}
        stack = [(net, inverted, 0)]
        seen = set()
        while stack:
            net, inverted, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in netlist.port_of.get(net, []):
                if bit.startswith("scan_out[") and netlist.module.direction.get("scan_out") == "output":
                    found[("port", bit)] = (inverted, depth)
            for index, pin in netlist.loads.get(net, []):
                kind = netlist.kind[index]
                if kind in ("buffer", "inverter"):
                    output = netlist.pin_net[index].get("Y")
                    if output is not None:
                        stack.append((output, inverted ^ (kind == "inverter"), depth + 1))
                elif kind == "flop" and pin == "SI":
                    found[("flop", index)] = (inverted, depth)
                elif kind == "block" and pin.startswith("scan_in["):
                    found[("block", index, pin)] = (inverted, depth)
        return found

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        netlist = self.netlist(name)
        module = netlist.module
        problems = []
        chains = {}
        owner = {}
        used = {}
        for index, kind in enumerate(netlist.kind):
            if kind == "block":
                self.trace(netlist.master(index))

        for start in module.bits("scan_in") if "scan_in" in module.direction else []:
            chain = index_of(start)
            net = netlist.find(start)
            inverted = False
            flops = 0
            links = 0
            path = []
            where = start
            end = None
            while end is None:
                found = self.reach(netlist, net, inverted)
                if len(found) != 1:
                    targets = ", ".join(describe(netlist, key) for key in list(found)[:4])
                    if found:
                        problems.append(f"chain {chain} forks after {where} to {len(found)} scan inputs: {targets}")
                    else:
                        problems.append(f"chain {chain} breaks after {where}: no scan input or scan_out follows")
                    break
                (key, (inverted, depth)), = found.items()
                links += depth
                if key[0] == "port":
                    end = key[1]
                elif key[0] == "flop":
                    index = key[1]
                    if index in owner:
                        problems.append(f"flop {netlist.name(index)} is on chain {owner[index]} and chain {chain}"
                                        if owner[index] != chain else f"chain {chain} loops back to {netlist.name(index)}")
                        break
                    owner[index] = chain
                    flops += 1
                    inverted = not inverted
                    where = netlist.name(index)
                    net = netlist.pin_net[index].get("QN")
                    if net is None:
                        problems.append(f"chain {chain} ends at flop {where}, whose QN is open")
                        break
                    if path and path[-1][0] == "flops":
                        path[-1][1] += 1
                    else:
                        path.append(["flops", 1])
                else:
                    index, pin = key[1], key[2]
                    child = self.results[netlist.master(index)]
                    if (index, pin) in used:
                        problems.append(f"{netlist.name(index)}/{pin} is on chain {used[(index, pin)]} "
                                        f"and chain {chain}")
                        break
                    used[(index, pin)] = chain
                    if pin not in child["chains"]:
                        problems.append(f"chain {chain} enters {netlist.name(index)}/{pin}, which has no traced chain")
                        break
                    inner = child["chains"][pin]
                    flops += inner["flops"]
                    inverted ^= inner["inverted"]
                    where = f"{netlist.name(index)}/{inner['end']}"
                    net = netlist.pin_net[index].get(inner["end"])
                    if net is None:
                        problems.append(f"chain {chain} ends at {where}, which is open")
                        break
                    path.append([netlist.name(index), index_of(pin)])
            if end is None:
                continue
            if index_of(end) != chain:
                problems.append(f"chain {chain} starts at {start} but ends at {end}")
            if flops == 0:
                problems.append(f"chain {chain} has no flops")
            chains[start] = {"end": end, "flops": flops, "inverted": inverted, "links": links, "path": path}

        # Find flops and block chains on no chain
        loose = [netlist.name(i) for i, kind in enumerate(netlist.kind) if kind == "flop" and i not in owner]
        if loose:
            problems.append(f"{len(loose)} flops of {name} are on no chain, e.g. {', '.join(loose[:3])}")
        for index, kind in enumerate(netlist.kind):
            if kind == "block":
                for pin in self.results[netlist.master(index)]["chains"]:
                    if (index, pin) not in used:
                        problems.append(f"chain {netlist.name(index)}/{pin} is on no chain of {name}")

        self.results[name] = {"chains": chains, "problems": problems,
                              "flops": sum(1 for kind in netlist.kind if kind == "flop")}
        return self.results[name]

    # Check that scan_en reaches every scan pin through buffers alone
    def scan_enable(self, name):
        netlist = self.netlist(name)
        module = netlist.module
        reached = set()
        if "scan_en" in module.direction:
            stack = [netlist.find("scan_en")]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for index, pin in netlist.loads.get(net, []):
                    kind = netlist.kind[index]
                    if kind == "buffer" and "Y" in netlist.pin_net[index]:
                        stack.append(netlist.pin_net[index]["Y"])
                    elif (kind in ("flop", "gate") and pin == "SE") or (kind == "block" and pin == "scan_en"):
                        reached.add(index)
        missed = {"flop": [], "gate": [], "block": []}
        for index, kind in enumerate(netlist.kind):
            if kind not in missed or index in reached:
                continue
            if kind == "flop" and "SE" not in self.library.pins[self.library.base(netlist.master(index))]:
                continue
            missed[kind].append(netlist.name(index))
        problems = []
        for kind, label in (("flop", "flops"), ("gate", "clock gates"), ("block", "blocks")):
            if missed[kind]:
                problems.append(f"scan_en of {name} does not reach {len(missed[kind])} {label} through buffers "
                                f"alone, e.g. {', '.join(missed[kind][:3])}")
        counts = {kind: sum(1 for index in reached if netlist.kind[index] == kind) for kind in missed}
        say(f"{name}: scan_en reaches {counts['flop']} flops, {counts['gate']} clock gates and "
            f"{counts['block']} blocks through buffers alone")
        for master in sorted({netlist.master(index) for index in reached if netlist.kind[index] == "block"}):
            problems += self.scan_enable(master)
        return problems


def check_engine_order(name, chains, blocks):
    problems = []
    for start, chain in chains.items():
        number = index_of(start)
        visited = [step for step in chain["path"] if step[0] != "flops"]
        expected = [[f"u_tile_{number}", k] for k in range(blocks)]
        if visited != expected:
            problems.append(f"chain {number} of {name} runs through {path_text(visited)}, "
                            f"not u_tile_{number} chains 0 to {blocks - 1} in turn")
        last_tile = max((i for i, step in enumerate(chain["path"]) if step[0] != "flops"), default=None)
        if last_tile is not None and any(step[0] == "flops" for step in chain["path"][:last_tile]):
            problems.append(f"chain {number} of {name} has own flops ahead of its tile")
    return problems


# Bad inputs

def patch(text, mode):
    module = re.search(r"^module slic_tile\b.*?^endmodule", text, flags=re.S | re.M)
    if not module:
        raise CheckError("the netlist to patch has no module slic_tile")
    body = module.group(0)
    if mode == "si":
        # Move the scan input of the first scan flop to the net of the last one
        flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SI\(([^()]*)\)", body, flags=re.M))
        if len(flops) < 2:
            raise CheckError("the tile has fewer than two stitched scan flops to patch")
        first, last = flops[0], flops[-1]
        say(f"bad input: {first.group(1)}/SI moved from {first.group(2).strip()} to {last.group(2).strip()}")
        start, end = first.span(2)
        body = body[:start] + last.group(2) + body[end:]
    elif mode == "clock":
        # Tie off the clock of the first scan flop
        flop = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\([^;]*?\.CLK\(([^()]*)\)", body, flags=re.M)
        if not flop:
            raise CheckError("the tile has no scan flop to patch")
        say(f"bad input: {flop.group(1)}/CLK tied low instead of {flop.group(2).strip()}")
        body = body[:flop.start(2)] + "1'b0" + body[flop.end(2):]
    else:
        # Register scan_en at the tile boundary on the functional clock
        body, count = re.subn(r"\.(\w+)\(scan_en\)", r".\1(scan_en_late)", body)
        say(f"bad input: {count} loads of the tile's scan_en moved behind a flop on clk")
        body = body.replace("endmodule", " wire scan_en_late;\n wire scan_en_n;\n"
                            " INVx1_ASAP7_75t_R scan_en_inv (.A(scan_en),\n    .Y(scan_en_n));\n"
                            " DFFHQNx1_ASAP7_75t_R scan_en_reg (.CLK(clk),\n    .D(scan_en_n),\n"
                            "    .QN(scan_en_late));\nendmodule")
    return text[:module.start()] + body + text[module.end():]


# Reference mode
# Every module gets a scan_reference input that ties the SE pin of each scan flop and clock gate,
# and the scan_en pin of each block, straight to the module's scan_en port. The testbench runs
# once in this mode and once as built. Where scan_en arrives late in the netlist, its flops
# capture in another cycle, and the captured bits differ between the two runs.

def with_reference(text, names):
    pattern = "|".join(re.escape(name) for name in names)
    text = re.sub(rf"^module ({pattern})\s*\((.*?)\);", r"module \1 (scan_reference,\2);\n input scan_reference;",
                  text, flags=re.M | re.S)

    def select(match):
        net = match.group(2).strip() or "1'b0"
        return f".{match.group(1)}(scan_reference ? scan_en : {net} )"

    def rewire(match):
        master, rest = match.group(1), match.group(2)
        if master.strip() in names:
            rest = re.sub(r"\.(scan_en)\(([^()]*)\)", select, rest)
            return master + re.sub(r"\(", "(.scan_reference(scan_reference),\n    ", rest, count=1)
        return master + re.sub(r"\.(SE)\(([^()]*)\)", select, rest)

    return re.sub(rf"^(\s*(?:SDFH\w+|ICG\w+|{pattern}))(\s[^;]*;)", rewire, text, flags=re.M)


# Simulation models
# Verilator reads no UDP tables, so the sequential cells are modelled behaviourally and compared
# with the kit's models in Icarus before each run. The flop updates with a nonblocking assignment,
# so the zero-delay clock tree cannot race the data.

SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

PLAIN_FLOP = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def behaviour(library, master, name):
    base = library.base(master)
    pins = set(library.pins[base])
    if base.startswith("SDFH") and pins == {"QN", "D", "SE", "SI", "CLK"}:
        return SCAN_FLOP.format(name=name)
    if base.startswith("DFFHQN") and pins == {"QN", "D", "CLK"}:
        return PLAIN_FLOP.format(name=name)
    if base.startswith("ICG") and pins == {"GCLK", "ENA", "SE", "CLK"}:
        return CLOCK_GATE.format(name=name)
    raise CheckError(f"no simulation model for {master}")


def macro_stub(library, macro):
    text = library.text[macro]
    lines = [text.split(";")[0] + ";"]
    lines += [f"  {line.strip()}" for line in re.findall(r"^\s*parameter[^;]*;", text, flags=re.M)]
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(?:reg\s*)?(\[[^\]]*\])?\s*([^;]*);",
                                              text, flags=re.M):
        lines.append(f"  {direction} {width} {names};")
        if direction == "output":
            lines += [f"  assign {pin.strip()} = '0;" for pin in names.split(",")]
    return "\n".join(lines) + "\nendmodule\n"


def kit_copy(library, master):
    base = library.base(master)
    return "`celldefine\n" + re.sub(rf"\b{base}\b", master, library.text[base], count=1) + "\n`endcelldefine\n"


def write_models(library, masters, path, kit_sequential):
    parts = ["`timescale 1ns/1ps\n"]
    for master in sorted(masters):
        kind = library.kind[library.base(master)]
        if kind == "macro":
            parts.append(macro_stub(library, master))
        elif kind not in ("flop", "gate"):
            parts.append(kit_copy(library, master))
        elif not kit_sequential:
            parts.append(behaviour(library, master, master))
        elif not master.startswith("ICGx1_"):
            behaviour(library, master, master)
            parts.append(kit_copy(library, master))
    if kit_sequential:
        # Add the kit's flop primitives, and take the clock gates and their latch from kit_sim_models.sh
        with open(os.path.join(STDCELL, SEQUENTIAL_FILE)) as handle:
            sequential = handle.read()
        for primitive in ("altos_dff_err", "altos_dff"):
            match = re.search(rf"^primitive {primitive} .*?^endprimitive", sequential, flags=re.S | re.M)
            parts.append(match.group(0) + "\n")
    with open(path, "w") as handle:
        handle.write("".join(parts))


def kit_sim_models(work):
    folder = os.path.join(work, "kit_models")
    run(["scripts/kit_sim_models.sh", folder], os.path.join(work, "kit_models.log"), 120)
    return [os.path.join(folder, name) for name in ("asap7_primitives.v", "icg_R.v", "icg_L.v", "icg_SL.v")]


# Model check against the kit
# Inputs change on the falling edge, and the outputs are compared after both edges.

def check_models(library, masters, work):
    sequential = sorted(m for m in masters if library.kind[library.base(m)] in ("flop", "gate"))
    if not sequential:
        return
    bench = ["`timescale 1ns/1ps\nmodule model_check;\n  reg CLK = 0;\n  reg D, SE, SI, ENA;\n"
             "  integer errors = 0;\n  integer cycle;\n  always #5 CLK = ~CLK;\n"]
    models = []
    for number, master in enumerate(sequential):
        pins = library.pins[library.base(master)]
        output = [pin for pin, direction in pins.items() if direction == "output"][0]
        connections = ", ".join(f".{pin}({pin})" for pin, direction in pins.items() if direction == "input")
        bench.append(f"  wire kit_{number}, own_{number};\n"
                     f"  {master} u_kit_{number} ({connections}, .{output}(kit_{number}));\n"
                     f"  own_{number} u_own_{number} ({connections}, .{output}(own_{number}));\n")
        models.append(behaviour(library, master, f"own_{number}"))
    compare = "".join(f"      if (kit_{number} !== own_{number}) errors = errors + 1;\n"
                      for number in range(len(sequential)))
    bench.append("  initial begin\n    {D, SE, SI, ENA} = 0;\n    repeat (2) @(negedge CLK);\n"
                 "    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin\n"
                 "      @(posedge CLK);\n      #1;\n" + compare + "      @(negedge CLK);\n" + compare +
                 "      {D, SE, SI, ENA} = $random;\n    end\n"
                 "    $display(\"model_check: %0d mismatches\", errors);\n    $finish;\n  end\nendmodule\n")
    bench_path = os.path.join(work, "model_check.v")
    with open(bench_path, "w") as handle:
        handle.write("".join(bench) + "".join(models))
    kit = os.path.join(work, "model_check_kit.v")
    write_models(library, sequential, kit, True)
    run(["iverilog", "-g2012", "-o", os.path.join(work, "model_check"), bench_path, kit] + kit_sim_models(work),
        os.path.join(work, "model_check_build.log"), 300)
    output = run(["vvp", "-n", os.path.join(work, "model_check")], os.path.join(work, "model_check.log"), 300)
    match = re.search(r"model_check: (\d+) mismatches", output)
    if not match or match.group(1) != "0":
        raise CheckError(f"the simulation models of {', '.join(sequential)} differ from the kit's")
    say(f"simulation models of {', '.join(sequential)} match the kit's over 400 random cycles")


def run(command, log, timeout, echo=None):
    expired = threading.Event()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        lines = []
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line)
                if echo and line.startswith(echo):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError(f"{command[0]} ran past its {timeout} s limit (log {log})")
    if process.returncode != 0:
        tail = "".join(lines[-15:])
        raise CheckError(f"{command[0]} exited with status {process.returncode} (log {log}):\n{tail}")
    return "".join(lines)


# Testbench

def write_dut(module, path):
    connections = ["    .scan_reference(scan_reference)"]
    for port in module.ports:
        if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif module.direction.get(port) == "input":
            connections.append(f"    .{port}({len(module.bits(port))}'d0)")
        else:
            connections.append(f"    .{port}()")
    width = len(module.bits("scan_in"))
    with open(path, "w") as handle:
        handle.write(f"`timescale 1ns/1ps\nmodule scan_dut (\n  input scan_reference,\n  input clk,\n"
                     f"  input rst_n,\n  input scan_en,\n  input [{width - 1}:0] scan_in,\n"
                     f"  output [{width - 1}:0] scan_out\n);\n"
                     f"  {module.name} u_dut (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def write_chains(chains, rounds, seed, path):
    ordered = sorted(chains.items(), key=lambda item: index_of(item[0]))
    longest = max(chain["flops"] for _, chain in ordered)
    lines = [f"localparam integer CHAINS = {len(ordered)};", f"localparam integer LONGEST = {longest};",
             f"localparam integer ROUNDS = {rounds};", f"localparam [31:0] SEED = 32'd{seed};",
             "integer length [0:CHAINS-1];", "reg inverting [0:CHAINS-1];", "initial begin"]
    for number, (_, chain) in enumerate(ordered):
        lines.append(f"  length[{number}] = {chain['flops']};")
        lines.append(f"  inverting[{number}] = 1'b{int(chain['inverted'])};")
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(args, library, modules, top, chains, netlists, work):
    masters = {master for module in modules.values() for master, _, _ in module.instances if master not in modules}
    sequential = sorted(m for m in masters if library.kind[library.base(m)] in ("flop", "gate"))
    stubs = sorted(m for m in masters if library.kind[library.base(m)] == "macro")
    # Write the cell models, the DUT wrapper and the chain table
    models = os.path.join(work, "cell_models.v")
    kit_sequential = args.simulator == "icarus"
    write_models(library, masters, models, kit_sequential)
    sources = [models] + (kit_sim_models(work) if kit_sequential else [])
    if not kit_sequential:
        check_models(library, masters, work)
    write_dut(modules[top], os.path.join(work, "scan_dut.v"))
    write_chains(chains, args.rounds, args.seed, os.path.join(work, "scan_chains.vh"))

    # Give every netlist module the scan_reference input
    for path in netlists:
        with open(path) as handle:
            text = with_reference(handle.read(), set(modules))
        sources.append(path.replace(".v", "_sim.v"))
        with open(sources[-1], "w") as handle:
            handle.write(text)
    sources += [os.path.join(work, "scan_dut.v"), TESTBENCH]
    say(f"models: {len(masters) - len(sequential) - len(stubs)} kit logic cell types, "
        f"{'kit' if kit_sequential else 'behavioural'} {', '.join(sequential)}; "
        f"SRAM macros as stubs ({', '.join(stubs) or 'none used'})")

    start = time.time()
    if args.simulator == "verilator":
        objects = os.path.join(work, "verilator")
        shutil.rmtree(objects, ignore_errors=True)

        # Build flat and without the DFG optimizer to shorten the build
        # Hierarchical Verilation halved the engine build, but its parallel make kept remaking its
        # own makefile, so it is not used.
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-fno-dfg", "--top-module",
                   "scan_shift_tb", "-Mdir", objects, "-o", "scan_shift_sim", f"-I{work}", "-j", str(args.threads),
                   "-CFLAGS", "-O1"] + sources
        say(f"building with Verilator, {args.threads} jobs")
        run(command, os.path.join(work, "build.log"), args.timeout)
        simulation = [os.path.join(objects, "scan_shift_sim")]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-I{work}", "-o", os.path.join(work, "scan_shift_sim")]
        say("building with Icarus")
        run(command + sources, os.path.join(work, "build.log"), args.timeout)
        simulation = ["vvp", "-n", os.path.join(work, "scan_shift_sim")]
    say(f"built in {time.time() - start:.0f} s, simulating")

    start = time.time()
    output = run(simulation, os.path.join(work, "run.log"), args.timeout, echo="scan_shift_tb")
    say(f"simulated in {time.time() - start:.0f} s")
    return output


def judge(output, chains, rounds):
    problems = []
    shifts = 2 * max(chain["flops"] for chain in chains.values())
    for start, chain in sorted(chains.items(), key=lambda item: index_of(item[0])):
        number = index_of(start)
        match = re.search(rf"^scan_shift_tb: chain {number} checked (\d+) bits, (\d+) mismatches, "
                          rf"(\d+) of (\d+) captured bits differ from the reference$", output, flags=re.M)
        if not match:
            problems.append(f"no result for chain {number} in the simulation log")
            continue
        checked, mismatches, differ, captured = (int(value) for value in match.groups())
        if checked != (rounds + 1) * (shifts - chain["flops"]) or captured != rounds * chain["flops"]:
            problems.append(f"chain {number}: {checked} bits checked and {captured} captured bits compared, "
                            f"{(rounds + 1) * (shifts - chain['flops'])} and {rounds * chain['flops']} expected")
        if mismatches:
            problems.append(f"chain {number}: {mismatches} mismatches")
        if differ:
            problems.append(f"chain {number}: {differ} captured bits differ from the reference")
    if not re.search(r"^scan_shift_tb: done$", output, flags=re.M):
        problems.append("the testbench did not finish")
    return problems


def count(problems):
    return f"{len(problems)} problem" + ("s" if len(problems) != 1 else "")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="*", help="netlists, the top first")
    parser.add_argument("--tile", action="store_true", help="the tile alone (default netlist: its final one)")
    parser.add_argument("--bad", choices=["si", "scan-en", "clock"], help="patch a copy of the tile so that the check must fail")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs the kit's own sequential models, slowly")
    parser.add_argument("--rounds", type=int, default=3, help="capture rounds after the first load")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", help="work folder (default build/scan/<top>)")
    args = parser.parse_args()
    if args.rounds < 1:
        raise CheckError("at least one capture round is needed")

    # Pick the netlists
    results = "build/flow/results/asap7"
    if not args.netlists:
        args.netlists = [f"{results}/slic_tile/eco/6_final.v"]
        if not args.tile:
            args.netlists.insert(0, f"{results}/slic_engine/eco/6_final.v")
    for path in args.netlists:
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")

    # Copy the netlists, patching the tile for a bad input
    names = []
    texts = []
    for path in args.netlists:
        with open(path) as handle:
            texts.append(handle.read())
        names += re.findall(r"^module\s+(\S+)", texts[-1], flags=re.M)
    if not names:
        raise CheckError("no module in the netlists")
    top = "slic_tile" if args.tile else names[0]
    work = args.out or os.path.join("build/scan", top + (f"_bad_{args.bad}" if args.bad else ""))
    os.makedirs(work, exist_ok=True)
    say(f"top {top}, work folder {work}")
    netlists = []
    for number, text in enumerate(texts):
        if args.bad and re.search(r"^module slic_tile\b", text, flags=re.M):
            text = patch(text, args.bad)
        netlists.append(os.path.join(work, f"netlist_{number}.v"))
        with open(netlists[-1], "w") as handle:
            handle.write(text)
    if args.bad and "slic_tile" not in names:
        raise CheckError("no slic_tile module to patch")

    # Read the kit models and the netlists
    library = Library()
    modules = read_netlists(netlists)
    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")

    # Trace the chains
    tracer = Tracer(modules, library)
    result = tracer.trace(top)
    problems = []
    for name, traced in tracer.results.items():
        for start, chain in sorted(traced["chains"].items(), key=lambda item: index_of(item[0])):
            say(f"{name} chain {index_of(start)}: {start} -> {path_text(chain['path'])} -> {chain['end']}, "
                f"{chain['flops']} flops, {chain['links']} buffers and inverters on the links of {name}, "
                f"{'inverting' if chain['inverted'] else 'non-inverting'}")
        say(f"{name}: {traced['flops']} own flops, {len(traced['chains'])} chains traced")
        problems += traced["problems"]
    chains = result["chains"]
    width = len(modules[top].bits("scan_in")) if "scan_in" in modules[top].direction else 0
    if width == 0 or len(chains) != width:
        problems.append(f"{len(chains)} of {width} chains of {top} traced")

    # Check the tile order on the engine's chains, and scan_en at every scan pin
    blocks = {tracer.netlist(top).master(i) for i, kind in enumerate(tracer.netlist(top).kind) if kind == "block"}
    for block in blocks:
        problems += check_engine_order(top, chains, len(tracer.results[block]["chains"]))
    problems += tracer.scan_enable(top)
    for problem in problems:
        say(f"problem: {problem}")

    # Shift patterns through every chain
    if width == 0 or len(chains) != width or not all(chain["flops"] for chain in chains.values()):
        raise CheckError(f"{count(problems)}, and the chains cannot be simulated")
    output = simulate(args, library, modules, top, chains, netlists, work)
    for problem in judge(output, chains, args.rounds):
        say(f"problem: {problem}")
        problems.append(problem)
    if problems:
        raise CheckError(f"{count(problems)}: " + "; ".join(problems[:6]))
    total = sum(chain["flops"] for chain in chains.values())
    print(f"scan_shift: PASS {top}, {len(chains)} chains, {total} flops, "
          f"{args.rounds + 1} loads shifted and checked", flush=True)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan_shift: FAIL {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
