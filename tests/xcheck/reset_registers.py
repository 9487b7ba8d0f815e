#!/usr/bin/env python3
# Reset value checks for the four-state reset check

import fnmatch
import json
import sys
from collections import OrderedDict


def net_names(module):
    """Names of every net bit, the width and offset of every name"""
    names = {}
    shapes = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name or "\\" in name or " " in name:
            continue
        if net.get("upto"):
            raise SystemExit(f"reset_registers: {name} is declared with an ascending range")
        shapes[name] = (len(net["bits"]), net.get("offset", 0))
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position + net.get("offset", 0)))
    return names, shapes


def bit_drivers(module):
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for position, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        drivers[bit] = (cell, position)
    return drivers


def any_one(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def all_one(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def evaluate(bit, forced, drivers, memo):
    """Value of a bit with the forced bits set and every other source unknown"""
    if bit in ("0", "1"):
        return int(bit)
    if not isinstance(bit, int):
        return None
    if bit in forced:
        return forced[bit]
    if bit in memo:
        return memo[bit]
    memo[bit] = None
    value = None
    if bit in drivers:
        cell, position = drivers[bit]
        kind = cell["type"]
        connections = cell["connections"]

        def port(name):
            return [evaluate(item, forced, drivers, memo) for item in connections[name]]

        def lane(name):
            bits = connections[name]
            return evaluate(bits[position], forced, drivers, memo) if position < len(bits) else 0

        if kind == "$not":
            value = None if lane("A") is None else 1 - lane("A")
        elif kind == "$logic_not":
            value = any_one(port("A"))
            value = None if value is None else 1 - value
        elif kind in ("$reduce_or", "$reduce_bool"):
            value = any_one(port("A"))
        elif kind == "$reduce_and":
            value = all_one(port("A"))
        elif kind == "$logic_or":
            value = any_one([any_one(port("A")), any_one(port("B"))])
        elif kind == "$logic_and":
            value = all_one([any_one(port("A")), any_one(port("B"))])
        elif kind == "$or":
            value = any_one([lane("A"), lane("B")])
        elif kind == "$and":
            value = all_one([lane("A"), lane("B")])
        elif kind == "$mux":
            select = evaluate(connections["S"][0], forced, drivers, memo)
            if select == 0:
                value = lane("A")
            elif select == 1:
                value = lane("B")
            elif lane("A") == lane("B"):
                value = lane("A")
    memo[bit] = value
    return value


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: reset_registers.py NETLIST.json TOP OUTPUT.vh RESET_NET...")

    # Read the netlist
    netlist, top, output = sys.argv[1:4]
    patterns = sys.argv[4:]
    module = json.load(open(netlist))["modules"][top]
    names, shapes = net_names(module)
    drivers = bit_drivers(module)

    # Find the reset nets
    # Each pattern names an active-low register of the reset pipeline and may hold shell wildcards
    # (u_tile_?.rst_sync).
    sources = OrderedDict()
    for name in sorted(shapes):
        if shapes[name][0] == 1 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            bit = module["netnames"][name]["bits"][0]
            sources.setdefault(bit, name)
    if not sources:
        raise SystemExit("reset_registers: no reset net matches " + " ".join(patterns))

    # Take every flop bit whose synchronous reset one of them forces, with its reset value
    registers = OrderedDict()
    skipped = 0
    for cell in module["cells"].values():
        if not cell["type"].startswith("$sdff"):
            continue
        reset_bit = cell["connections"]["SRST"][0]
        polarity = int(cell["parameters"]["SRST_POLARITY"], 2)
        source = next((bit for bit in sources if evaluate(reset_bit, {bit: 0}, drivers, {}) == polarity), None)
        if source is None:
            continue

        # An enable that outranks the reset can keep a flop from its reset value
        if cell["type"] == "$sdffce":
            skipped += 1
            continue
        value = cell["parameters"]["SRST_VALUE"][::-1]
        for position, bit in enumerate(cell["connections"]["Q"]):
            if bit not in names:
                raise SystemExit(f"reset_registers: a {cell['type']} output bit has no name")

            # Name the bit in the reset net's own block, and there in the deepest scope
            scope = sources[source].rsplit(".", 1)[0] + "." if "." in sources[source] else ""
            name, index = max(names[bit], key=lambda item: (item[0].startswith(scope), item[0].count("."),
                                                            -len(item[0])))
            registers.setdefault((source, name), {})[index] = value[position]

    # Write one check for each register, grouped by reset net
    # A register is compared with its reset value after each clock edge at which its reset net is low.
    groups = list(sources)
    lines = [
        "// Reset value checks, from Yosys",
        f"localparam integer RESET_REGISTERS = {len(registers)};",
        f"localparam integer RESET_NETS = {len(groups)};",
        "",
        "reg [RESET_NETS-1:0] reset_low = 0;",
        "reg [RESET_REGISTERS-1:0] reset_checked = 0;",
        "reg [RESET_REGISTERS-1:0] reset_missed = 0;",
        "integer reset_listed = 0;",
        "",
        "// Sample each reset net at the rising edge",
        "always @(posedge clk)",
        "  reset_low <= {" + ", ".join(f"dut.{sources[bit]} === 1'b0" for bit in reversed(groups)) + "};",
        "",
        "task automatic reset_miss(input integer index, input [8*160-1:0] name);",
        "  begin",
        "    if (!reset_missed[index] && reset_listed < 10) begin",
        "      reset_listed = reset_listed + 1;",
        "      $display(\"reset_xcheck:   %0s missed its reset value at %0.3f ns\", name, $realtime);",
        "    end",
        "    reset_missed[index] = 1'b1;",
        "  end",
        "endtask",
        "",
        "// Check every register whose reset net was low at the last edge",
        "always @(negedge clk) begin",
    ]
    index = 0
    for group, bit in enumerate(groups):
        lines.append(f"  if (reset_low[{group}]) begin")
        for (source, name), values in registers.items():
            if source != bit:
                continue
            width, offset = shapes[name]
            path = "dut." + name
            indices = sorted(values, reverse=True)
            if len(indices) != width:
                path = "{" + ", ".join(f"{path}[{item}]" for item in indices) + "}"
            expected = f"{len(indices)}'b" + "".join(values[item] for item in indices)
            lines += [
                f"    reset_checked[{index}] = 1'b1;",
                f"    if ({path} !== {expected})",
                f"      reset_miss({index}, \"{name}\");",
            ]
            index += 1
        lines.append("  end")
    lines += ["end", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    bits = sum(len(values) for values in registers.values())
    print(f"reset_registers: {len(registers)} registers ({bits} bits) behind {len(groups)} reset nets,"
          f" {skipped} flops with an enable over the reset left out, written to {output}")


if __name__ == "__main__":
    main()
