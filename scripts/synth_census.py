#!/usr/bin/env python3
"""Synthesized netlist census"""

import argparse
import collections
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Output pins of the kit cells and SRAMs, all other pins being loads
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SKIPPED = re.compile(r"^(BUF|HB\dx|TIE)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INVERTER = re.compile(r"^INVx")
MACRO = re.compile(r"^fakeram")
TILE = "slic_tile"


def say(text):
    print(f"census: {text}", file=sys.stderr, flush=True)


def read_tile_outputs():
    source = (PROJECT / "rtl" / "slic_tile.v").read_text()
    return set(re.findall(r"^\s*output\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)", source, re.M))


def read_hierarchy():
    """(parent module, instance) -> child module, from the RTL"""
    children = {}
    for path in sorted((PROJECT / "rtl").glob("*.v")):
        text = re.sub(r"//.*", "", path.read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            for child, instance in re.findall(r"^\s*(slic_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(",
                                              body, re.M | re.S):
                children[(module, instance)] = child
    return children


class Netlist:
    def __init__(self, path):
        self.cells = {}  # name -> (type, {pin: [bits]})
        self.widths = {}
        self.ports = {}  # bit -> direction
        text = Path(path).read_text()
        top = text.split("\nmodule ", 1)[1]

        # Read the ports and bus widths
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", top, re.M):
            for bit in self.expand(name, msb, lsb):
                self.ports[bit] = direction
        for msb, lsb, name in re.findall(r"^\s*wire\s+\[(\d+):(\d+)\]\s+(\S+(?: )?);", top, re.M):
            self.widths[name.strip()] = (int(msb), int(lsb))

        # Read the cells and their connections
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\n\s*\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
        for kind, name, body in instance.findall(top):
            if kind in ("module", "wire", "input", "output", "assign"):
                continue
            pins = {pin: self.bits(value) for pin, value in connection.findall(body)}
            self.cells[name.strip().lstrip("\\")] = (kind, pins)

    def expand(self, name, msb, lsb):
        name = name.strip().lstrip("\\")
        if msb == "":
            return [name]
        high, low = int(msb), int(lsb)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, value):
        value = value.strip()
        if value.startswith("{"):
            parts = [part for part in re.split(r",\s*", value[1:-1].strip()) if part]
            return [bit for part in parts for bit in self.bits(part)]
        if re.match(r"^\d+'[hbd]", value):
            return [f"const:{value}"]
        found = re.match(r"^\\?(\S+?)\s*\[(\d+)\]$", value)
        if found:
            return [f"{found[1]}[{found[2]}]"]
        name = value.lstrip("\\").strip()
        if name in self.widths:
            return self.expand(name, *map(str, self.widths[name]))
        return [name]


def classify(kind):
    if FLOP.match(kind):
        return "register"
    if INVERTER.match(kind):
        return "inverter"
    if MACRO.match(kind):
        return "macro"
    if kind == TILE:
        return "tile"
    if SKIPPED.match(kind):
        return "buffer/tie"
    if kind.startswith("ICG"):
        return "clock gate"
    return "logic"


def module_of(path, children):
    """RTL module that holds an instance path such as u_core.g_tile[0].u_flush_queue.x"""
    module = "slic_engine"
    trail = ["slic_engine"]
    for part in path.split(".")[:-1]:
        child = children.get((module, part))
        if child:
            module = child
            trail.append(child)
    return module, trail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--inverters", type=int, default=0, metavar="N",
                        help="list N inverters of each role")
    options = parser.parse_args()

    say(f"reading {options.netlist}")
    netlist = Netlist(options.netlist)
    tile_outputs = read_tile_outputs()
    children = read_hierarchy()

    # Find the driver and the loads of every net bit
    driver = {}
    loads = collections.defaultdict(list)
    for bit, direction in netlist.ports.items():
        if direction == "input":
            driver[bit] = ("port", bit, None)
        else:
            loads[bit].append(("port", bit, None))
    for name, (kind, pins) in netlist.cells.items():
        role = classify(kind)
        for pin, bits in pins.items():
            output = pin in tile_outputs if role == "tile" else pin in OUTPUT_PINS
            for bit in bits:
                if output:
                    driver[bit] = (role, name, pin)
                else:
                    loads[bit].append((role, name, pin))

    # Count the cells by kind
    kinds = collections.Counter(classify(kind) for kind, _ in netlist.cells.values())
    counted = sum(count for role, count in kinds.items() if role not in ("buffer/tie", "macro", "tile"))
    print("## Cells by kind\n")
    for role, count in kinds.most_common():
        print(f"{role:12s} {count:7d}")
    print(f"{'counted':12s} {counted:7d}  (buffers, ties, macros and tiles aside)\n")

    # Count the cells by type
    types = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", kind)
                                for kind, _ in netlist.cells.values())
    print("## Counted cells by type, all thresholds\n")
    for kind, count in types.most_common(30):
        if classify(kind) not in ("buffer/tie", "macro", "tile"):
            print(f"{kind:12s} {count:7d}")
    print()

    # Give each logic cell to the first register, macro, tile or port that it feeds
    # The search runs backwards from those endpoints, and each module gets the cone that feeds it.
    owner = {}
    queue = collections.deque()
    for name, (kind, pins) in netlist.cells.items():
        role = classify(kind)
        if role in ("register", "clock gate", "macro"):
            owner[name] = module_of(name, children)[0]
            queue.append(name)
    for bit, direction in netlist.ports.items():
        if direction == "output" and bit in driver and driver[bit][0] in ("logic", "inverter", "buffer/tie"):
            source = driver[bit][1]
            if source not in owner:
                owner[source] = "slic_engine (ports)"
                queue.append(source)
    for name, (kind, pins) in netlist.cells.items():
        if kind == TILE:
            for pin, bits in pins.items():
                if pin in tile_outputs:
                    continue
                for bit in bits:
                    source = driver.get(bit)
                    if source and source[0] in ("logic", "inverter", "buffer/tie") and source[1] not in owner:
                        owner[source[1]] = "slic_engine (tile inputs)"
                        queue.append(source[1])
    while queue:
        name = queue.popleft()
        kind, pins = netlist.cells[name]
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            for bit in bits:
                source = driver.get(bit)
                if source and source[0] in ("logic", "inverter", "buffer/tie") and source[1] not in owner:
                    owner[source[1]] = owner[name]
                    queue.append(source[1])

    # Count the cells by module
    by_module = collections.defaultdict(collections.Counter)
    for name, (kind, pins) in netlist.cells.items():
        role = classify(kind)
        if role in ("buffer/tie", "macro", "tile"):
            continue
        by_module[owner.get(name, "(unreached)")][role] += 1
    print("## Counted cells by RTL module (logic goes to the first endpoint it feeds)\n")
    print(f"{'module':32s} {'total':>7s} {'register':>8s} {'inverter':>8s} {'logic':>7s} {'gate':>5s}")
    for module, counter in sorted(by_module.items(), key=lambda item: -sum(item[1].values())):
        print(f"{module:32s} {sum(counter.values()):7d} {counter['register']:8d} "
              f"{counter['inverter']:8d} {counter['logic']:7d} {counter['clock gate']:5d}")
    print()

    # Sort the inverters by what drives them and what they drive
    def source_role(bit):
        role, name, pin = driver.get(bit, ("undriven", bit, None))
        if role == "buffer/tie":
            kind = netlist.cells[name][0]
            if kind.startswith("TIE"):
                return "tie"
            return source_role(netlist.cells[name][1]["A"][0])
        return role

    def load_roles(bit):
        roles = set()
        for role, name, pin in loads.get(bit, []):
            if role == "buffer/tie":
                roles |= load_roles(netlist.cells[name][1]["Y"][0])
            elif role == "register":
                roles.add("register clock" if pin == "CLK" else "register")
            else:
                roles.add(role)
        return roles

    roles = collections.Counter()
    examples = collections.defaultdict(list)
    for name, (kind, pins) in netlist.cells.items():
        if classify(kind) != "inverter":
            continue
        before = source_role(pins["A"][0])
        after = "+".join(sorted(load_roles(pins["Y"][0]))) or "nothing"
        roles[(before, after)] += 1
        examples[(before, after)].append((name, pins["A"][0], pins["Y"][0]))
    print("## Inverters by what drives them and what they drive\n")
    print(f"{'from':10s} {'to':40s} {'count':>6s}")
    for (before, after), count in roles.most_common():
        print(f"{before:10s} {after:40s} {count:6d}")
        for name, net_in, net_out in examples[(before, after)][: options.inverters]:
            source = driver.get(net_in, ("", "", ""))[1]
            targets = [f"{load[1]}.{load[2]}" for load in loads.get(net_out, [])][:3]
            print(f"    {name}: {source} -> {', '.join(targets)}")
    print()

    # Count the registers by what QN drives
    # A flop whose output reaches no logic cannot absorb an inverter on that side.
    register_out = collections.Counter()
    for name, (kind, pins) in netlist.cells.items():
        if classify(kind) != "register":
            continue
        register_out["+".join(sorted(load_roles(pins["QN"][0])))] += 1
    print("## Register outputs by what QN drives\n")
    for target, count in register_out.most_common():
        print(f"{target:40s} {count:6d}")
    say("done")


if __name__ == "__main__":
    main()
