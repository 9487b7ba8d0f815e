#!/usr/bin/env python3
"""Register polarity choice"""

import argparse
import collections
import json
import sys


def say(text):
    print(f"register_polarity: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flattened design as Yosys JSON")
    parser.add_argument("choice", help="registers to invert, each with its mask")
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    module = json.loads(open(options.design).read())["modules"][options.top]

    # Drivers and loads of each bit
    driver = {}
    loads = collections.defaultdict(list)
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, str):
                continue
            if port["direction"] == "input":
                driver[bit] = ("pin", None)
            else:
                loads[bit].append(("pin", None))
    flops = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$dff":
            if cell["parameters"].get("CLK_POLARITY") not in ("1", "00000000000000000000000000000001", 1):
                continue
            width = len(cell["connections"]["Q"])
            for index in range(width):
                flop = (name, index)
                flops.append(flop)
                driver.setdefault(cell["connections"]["Q"][index], ("register", flop))
                data = cell["connections"]["D"][index]
                if not isinstance(data, str):
                    loads[data].append(("register", flop))
            continue
        # Liberty cells, macros and black boxes keep their pins; only generic cells absorb an inverter.
        role = "logic" if kind.startswith("$") else "pin"
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (role, None)
                else:
                    loads[bit].append((role, None))

    # Each flop bit stores its value (0) or the inverse (1). An inverter is needed where a flop's
    # output reaches a pin while it stores the value, where two flops in a row store the same
    # polarity, and on a pin or port that feeds an inverting flop. Generic logic absorbs either.
    cells = {name: cell for name, cell in module["cells"].items()}
    data_of = {}
    sinks = {}
    feeders = collections.defaultdict(list)
    pin_fed = collections.defaultdict(list)
    for flop in flops:
        name, index = flop
        connections = cells[name]["connections"]
        data = connections["D"][index]
        source = driver.get(data, ("const", None)) if not isinstance(data, str) else ("const", None)
        data_of[flop] = source
        if source[0] == "pin":
            pin_fed[data].append(flop)
        output = connections["Q"][index]
        sinks[flop] = loads.get(output, [])
        for role, target in sinks[flop]:
            if role == "register":
                feeders[target].append(flop)

    state = {flop: 0 for flop in flops}

    def output_cost(flop):
        for role, target in sinks[flop]:
            if role == "pin" and not state[flop]:
                return 1
            if role == "register" and state[target] == state[flop]:
                return 1
        return 0

    def pin_cost(bit):
        return int(any(state[flop] for flop in pin_fed[bit]))

    def local_cost(flop):
        total = output_cost(flop) + sum(output_cost(other) for other in feeders[flop])
        name, index = flop
        data = cells[name]["connections"]["D"][index]
        if data_of[flop][0] == "pin":
            total += pin_cost(data)
        return total

    def total_cost():
        return sum(output_cost(flop) for flop in flops) + sum(pin_cost(bit) for bit in pin_fed)

    say(f"{len(flops)} flop bits, {total_cost()} inverters at pins and between flops if none is inverted")

    # Flip one flop at a time while that saves an inverter
    for rounds in range(1, 21):
        flipped = 0
        for flop in flops:
            before = local_cost(flop)
            state[flop] ^= 1
            if local_cost(flop) < before:
                flipped += 1
            else:
                state[flop] ^= 1
        if not flipped:
            break
    inverted = sum(state.values())
    say(f"{inverted} flop bits inverted after {rounds} rounds, {total_cost()} inverters left")

    # Write the masks
    masks = collections.defaultdict(lambda: None)
    for (name, index), value in state.items():
        if value:
            if masks[name] is None:
                masks[name] = [0] * len(cells[name]["connections"]["Q"])
            masks[name][index] = 1
    with open(options.choice, "w") as script:
        for name, mask in sorted(masks.items()):
            script.write(name + "\t" + "".join(str(bit) for bit in reversed(mask)) + "\n")
    say(f"{len(masks)} registers changed, list in {options.choice}")


if __name__ == "__main__":
    sys.exit(main())
