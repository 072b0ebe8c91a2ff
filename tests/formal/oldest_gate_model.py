#!/usr/bin/env python3
# Oldest gate single-clock model

import json
import sys

FLOPS = {"$dff", "$dffe"}
ORIGINAL = "u_miter.u_original."
MUTANT = "u_miter.u_mutant."
UNPAIRED = {"oldest"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def binary(value, width=32):
    return format(value, f"0{width}b")


def main():
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    netnames = module["netnames"]

    # Number new nets above the highest one in use
    used = [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # List the public names of every bit
    bit_names = {}
    for name, net in netnames.items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))
    name_bits = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            name_bits[(name, index)] = bit

    # Turn every clock gate into an enable on the flops it clocks
    # The gate's latch holds the enable sampled while clk is low, so on the
    # rising edge the gated flop loads exactly when an enable flop would.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "ICGx1_ASAP7_75t_L":
            continue
        ports = cell["connections"]
        enable = new_bit()
        cells[name + ".enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": ports["ENA"], "B": ports["SE"], "Y": [enable]},
        }
        gates[ports["GCLK"][0]] = (ports["CLK"][0], enable)
        del cells[name]
    clock = name_bits[("clk", 0)]
    if any(source_clock != clock for source_clock, _ in gates.values()):
        fail("a clock gate is not on clk")

    # Move the gated flops onto clk
    gated = 0
    flops = []
    for name, cell in cells.items():
        if cell["type"] not in FLOPS:
            continue
        if cell["type"] == "$dffe" or cell["connections"]["CLK"][0] not in gates:
            if cell["connections"]["CLK"][0] != clock:
                fail(f"flop {name} is not on clk or a clock gate")
            flops.append(cell)
            continue
        source_clock, enable = gates[cell["connections"]["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = binary(1)
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [source_clock]
        cell["connections"]["EN"] = [enable]
        gated += 1
        flops.append(cell)

    # Check that only flops used the gated clocks
    for name, cell in cells.items():
        ports = cell["connections"]
        if any(bit in gates for port, bits in ports.items() for bit in bits if not (cell["type"] in FLOPS and port == "CLK")):
            fail(f"{name} reads a gated clock")

    # Pair the flops of the two copies by name
    original_bits = []
    mutant_bits = []
    for cell in flops:
        for bit in cell["connections"]["Q"]:
            names = [(name[len(ORIGINAL):], index) for name, index in bit_names.get(bit, []) if name.startswith(ORIGINAL)]
            if not names or any(local in UNPAIRED for local, _ in names):
                continue
            local, index = names[0]
            partner = name_bits.get((MUTANT + local, index))
            if partner is None:
                fail(f"no mutant flop for {local}[{index}]")
            original_bits.append(bit)
            mutant_bits.append(partner)

    # Drive registers_equal
    width = len(original_bits)
    cells["registers_equal.compare"] = {
        "hide_name": 1,
        "type": "$eq",
        "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width), "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": original_bits, "B": mutant_bits, "Y": netnames["registers_equal"]["bits"]},
    }

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"model: {len(gates)} clock gates on {gated} flops turned into enables, {width} register bits paired")


if __name__ == "__main__":
    main()
