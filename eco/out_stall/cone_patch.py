#!/usr/bin/env python3
"""Functional patch between two synthesized netlists

Compares the patched netlist with the released one by register name and
writes the cells to copy into the routed database: the fan-in cones of the
new registers and clock gates and of the registers named as changed. A cone
stops at a register, macro, port or tie output, or at a net that keeps its
RTL name in the released layout, since such a net carries the same signal
in both netlists.
"""

import argparse
import glob
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(liberty_files):
    directions = {}
    cell = None
    pin = None
    for path in liberty_files:
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    nets = {plain(name) for name in WIRE.findall(body)}
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    return ports, nets, instances


def sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake")) or master.startswith("TIE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("released")
    parser.add_argument("layout", help="netlist of the released layout")
    parser.add_argument("liberty", help="folder of the unpacked Liberty files")
    parser.add_argument("output")
    parser.add_argument("--changed", nargs="*", default=[], help="released registers whose input changes")
    parser.add_argument("--changed-nets", default="", help="pattern of RTL names whose function changes")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    args = parser.parse_args()

    directions = read_directions(sorted(glob.glob(f"{args.liberty}/*.lib")) + args.macro_liberty)
    ports, _, patched = read_netlist(args.patched)
    _, _, released = read_netlist(args.released)
    layout_ports, layout_nets, _ = read_netlist(args.layout)
    changed_nets = re.compile(args.changed_nets) if args.changed_nets else None

    # drivers of the patched netlist
    driver = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                driver[net] = (name, pin)

    new_sequential = sorted(name for name, (master, _) in patched.items()
                            if sequential(master) and not master.startswith("TIE") and name not in released)
    for name in args.changed:
        if name not in released or name not in patched:
            sys.exit(f"patch: changed register {name} is not in both netlists")
    missing = sorted(name for name, (master, _) in released.items() if sequential(master) and
                     not master.startswith("TIE") and name not in patched)

    # pair the registers that synthesis merged under another bit's name
    # Equal registers of a bus keep one name, and the two runs can keep
    # different ones, so such a pair is the same register.
    renamed = {}
    for name in list(new_sequential):
        base = re.sub(r"\[\d+\]", "[]", name)
        match = next((old for old in missing if re.sub(r"\[\d+\]", "[]", old) == base), None)
        if match:
            renamed[name] = match
            missing.remove(match)
            new_sequential.remove(name)
    for name in list(new_sequential):
        unit = name.rsplit(".", 1)[0]
        match = next((old for old in missing if old.rsplit(".", 1)[0] == unit), None)
        if match and not patched[name][0].startswith("ICG"):
            renamed[name] = match
            missing.remove(match)
            new_sequential.remove(name)
    for name in missing:
        print(f"patch: the released {name} is merged into another register of the patch")
    for name, old in sorted(renamed.items()):
        print(f"patch: {name} is the released {old}, merged under another name")

    # walk each cone back to its boundary
    # Buffers pass their input on, and the layout has its own buffer trees,
    # so a cone takes the nearest buffered copy of a signal instead.
    cells = {}
    new_nets = {}
    boundary = {}

    def reference(net):
        if net in ("1'h0", "1'h1", "1'b0", "1'b1"):
            return {"const": int(net[-1])}
        if net in ports:
            return {"port": net}
        if net not in driver:
            sys.exit(f"patch: net {net} has no driver")
        owner, pin = driver[net]
        master = patched[owner][0]
        if master.startswith("BUF"):
            return reference(patched[owner][1]["A"])
        if owner in new_sequential:
            new_nets.setdefault(net, f"eco_out_stall_net_{len(new_nets)}")
            return {"new": new_nets[net]}
        if sequential(master) or master.startswith("fake"):
            if master.startswith("TIE"):
                return {"const": 1 if master.startswith("TIEHI") else 0}
            return {"pin": [renamed.get(owner, owner), pin]}
        if not net.startswith("_") and net in layout_nets and not (changed_nets and changed_nets.search(net)):
            boundary[net] = True
            return {"net": net}
        if owner not in cells:
            cells[owner] = None
            cells[owner] = {pin_name: reference(pin_net) for pin_name, pin_net in patched[owner][1].items()
                            if directions[master].get(pin_name) == "input"}
        new_nets.setdefault(net, f"eco_out_stall_net_{len(new_nets)}")
        return {"new": new_nets[net]}

    targets = []
    for name in new_sequential:
        master, pins = patched[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "input":
                targets.append({"inst": name, "pin": pin, "net": reference(net), "new": True})
    for name in args.changed:
        master, pins = patched[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "input" and pin != "CLK":
                targets.append({"inst": name, "pin": pin, "net": reference(net), "new": False})

    # outputs of the new cells
    outputs = {}
    for name in list(cells) + new_sequential:
        master, pins = patched[name]
        outputs[name] = {pin: {"new": new_nets[net]} for pin, net in pins.items()
                         if directions[master].get(pin) == "output" and net in new_nets}

    patch = {
        "registers": [{"name": name, "master": patched[name][0], "outputs": outputs[name]}
                      for name in new_sequential],
        "cells": [{"name": f"eco_out_stall_{index}", "source": name, "master": patched[name][0],
                   "inputs": cells[name], "outputs": outputs[name]}
                  for index, name in enumerate(sorted(cells))],
        "targets": targets,
        "boundary_nets": sorted(boundary),
        "renamed": renamed,
    }
    json.dump(patch, open(args.output, "w"), indent=1)
    print(f"patch: {len(new_sequential)} new registers and clock gates, {len(cells)} gates in their cones, "
          f"{len(targets)} inputs to connect, {len(boundary)} named nets at the boundary")


if __name__ == "__main__":
    main()
