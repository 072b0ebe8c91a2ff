#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.#=]|\S")


def plain(word):
    return word[1:] if word.startswith("\\") else word


# Read a flat netlist
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.items = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.top = None
        while self.position < len(self.items):
            if self.take() == "module":
                name = plain(self.take())
                if name == top or top is None:
                    self.top = name
                    self.read_module()
                    break
        if self.top is None:
            raise SystemExit(f"scan: no module {top} in {path}")

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position]

    def statement(self):
        words = []
        depth = 0
        while True:
            word = self.take()
            if word == ";" and depth == 0:
                return words
            if word in ("(", "{"):
                depth += 1
            elif word in (")", "}"):
                depth -= 1
            words.append(word)

    # Turn a connection into a list of bit names, most significant first
    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                if word in ("{", "("):
                    depth += 1
                elif word in ("}", ")"):
                    depth -= 1
                part.append(word)
            return result + self.bits(part)
        if re.match(r"\d+'", words[0]):
            width, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = plain(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ports and self.ports[name][1] is not None:
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_module(self):
        self.statement()
        while True:
            word = self.peek()
            if word == "endmodule":
                return
            words = self.statement()
            kind = words[0]
            if kind in ("input", "output", "inout"):
                span = None
                names = words[1:]
                if names and names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports[plain(name)] = (kind, span)
            elif kind in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif kind == "assign":
                split = words.index("=")
                left = self.bits(words[1:split])
                right = self.bits(words[split + 1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.read_instance(words)

    def read_instance(self, words):
        cell = plain(words[0])
        index = 1
        if words[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += (words[index] == "(") - (words[index] == ")")
                index += 1
                if depth == 0:
                    break
        name = plain(words[index])
        pins = {}
        body = words[index + 2:-1]
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = plain(body[position + 1])
                depth = 0
                start = position + 3
                end = start
                while True:
                    if body[end] in ("(", "{"):
                        depth += 1
                    elif body[end] in (")", "}"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.bits(body[start:end])
                pins[pin] = bits[0] if len(bits) == 1 else bits
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# Trace every chain from scan_in[k] to scan_out[k]
def trace(netlist, cells, chain_count, clocks, first_stage):
    loads = {}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        model = cells.get(cell)
        if model is None:
            continue
        for pin, net in pins.items():
            if isinstance(net, list):
                continue
            net = netlist.resolve(net)
            if pin in model["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    out_ports = {}
    for port, (kind, span) in netlist.ports.items():
        bits = [port] if span is None else netlist.bits([port])
        for bit in bits:
            if kind == "output":
                out_ports.setdefault(netlist.resolve(bit), []).append(bit)
            else:
                drivers[netlist.resolve(bit)] = (None, bit)

    def output_net(name, pin):
        return netlist.resolve(netlist.instances[name][1][pin])

    # Follow a net through buffers and inverters to scan inputs and scan ports
    def successors(net):
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverters = pending.pop()
            for port in out_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverters))
            for name, pin in loads.get(current, []):
                model = cells[netlist.instances[name][0]]
                if model["kind"] in ("buffer", "inverter"):
                    output = next(iter(model["outputs"]))
                    if output in netlist.instances[name][1]:
                        pending.append((output_net(name, output), inverters + (model["kind"] == "inverter")))
                elif model["kind"] == "flop" and pin == "SI":
                    found.append(("flop", name, inverters))
        return found

    # Trace a clock pin back to its port
    roots = {}

    def clock_root(net):
        path = []
        while net not in roots:
            path.append(net)
            name, pin = drivers.get(net, (None, None))
            if name is None:
                roots[net] = pin or "undriven"
                break
            model = cells[netlist.instances[name][0]]
            if model["kind"] in ("buffer", "inverter"):
                net = netlist.resolve(netlist.instances[name][1][model["inputs"][0]])
            elif model["kind"] == "clock_gate":
                net = netlist.resolve(netlist.instances[name][1][model["clock"]])
            else:
                roots[net] = f"{netlist.instances[name][0]} {name}"
                break
        for step in path:
            roots[step] = roots[net]
        return roots[net]

    scan_flops = {name for name, (cell, pins) in netlist.instances.items()
                  if cells.get(cell, {}).get("kind") == "flop" and "SI" in cells[cell]["inputs"]}
    chains = []
    chained = set()
    for index in range(chain_count):
        chain = {"index": index, "clock": clocks[index], "flops": [], "inverters": 0, "problems": []}
        start = f"scan_in[{index}]"
        net = netlist.resolve(start)
        parity = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                where = chain["flops"][-1] if chain["flops"] else start
                if not found:
                    chain["problems"].append(f"cut after {where}, {len(chain['flops'])} flops from scan_in")
                else:
                    targets = ", ".join(item[1] for item in found[:3])
                    chain["problems"].append(f"forks after {where} into {targets}")
                break
            kind, target, inverters = found[0]
            parity ^= inverters & 1
            chain["inverters"] += inverters
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain["problems"].append(f"ends on port {target}")
                break
            if target in chained:
                chain["problems"].append(f"meets {target} a second time")
                break
            chained.add(target)
            chain["flops"].append(target)
            cell, pins = netlist.instances[target]
            outputs = cells[cell]["scan_outputs"]
            used = [pin for pin in outputs if pin in pins]
            if not used:
                chain["problems"].append(f"{target} has no output connected")
                break
            parity ^= outputs[used[0]]
            net = netlist.resolve(pins[used[0]])
        chain["inverting"] = parity
        chain["length"] = len(chain["flops"])

        # Check the clock of every flop and the chain end
        wrong = []
        for name in chain["flops"]:
            cell, pins = netlist.instances[name]
            clock_pin = cells[cell]["clock"].lstrip("!")
            root = clock_root(netlist.resolve(pins[clock_pin]))
            if root != clocks[index]:
                wrong.append(f"{name} on {root}")
        if wrong:
            chain["problems"].append(f"{len(wrong)} flops not on {clocks[index]}, such as {wrong[0]}")
        if chain["flops"] and re.search(first_stage, chain["flops"][-1]):
            chain["problems"].append(f"ends on synchronizer first stage {chain['flops'][-1]}")
        chains.append(chain)

    unchained = sorted(scan_flops - chained)
    return chains, len(scan_flops), unchained


# Write a wrapper with bus ports around the netlist
def wrapper(netlist, name):
    buses = {}
    for port, (kind, span) in netlist.ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if span is not None:
            buses[port] = (kind, max(span), [(bit, f"{port}[{bit}]", True) for bit in range(min(span), max(span) + 1)])
        elif match:
            base, bit = match.group(1), int(match.group(2))
            entry = buses.setdefault(base, (kind, 0, []))
            entry[2].append((bit, port, False))
            buses[base] = (kind, max(entry[1], bit), entry[2])
        else:
            buses[port] = (kind, None, [])
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {kind} {'' if high is None else f'[{high}:0] '}{port}" for port, (kind, high, _) in sorted(buses.items())))
    lines.append(");")
    lines.append(f"  {netlist.top} netlist (")
    connections = []
    for port, (kind, high, bits) in sorted(buses.items()):
        if high is None:
            connections.append(f"    .{port}({port})")
        elif bits and bits[0][2]:
            connections.append(f"    .{port}({port})")
        else:
            connections += [f"    .\\{bit_name} ({port}[{bit}])" for bit, bit_name, _ in sorted(bits)]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("cells", help="cell summary written by liberty_models.py")
    parser.add_argument("--top", default=None)
    parser.add_argument("--clocks", default="clk,clk,clk,clk,clk,clk,clk,clk,ctl_clk")
    parser.add_argument("--first-stage", default=r"first_stage")
    parser.add_argument("--wrapper", help="write a wrapper with bus ports here")
    parser.add_argument("--report", help="write the traced chains here (JSON)")
    options = parser.parse_args()

    with open(options.cells) as handle:
        cells = json.load(handle)
    netlist = Netlist(options.netlist, options.top)
    print(f"scan: read {netlist.top}, {len(netlist.instances)} instances, {len(netlist.ports)} ports")
    clocks = options.clocks.split(",")
    chains, flop_count, unchained = trace(netlist, cells, len(clocks), clocks, options.first_stage)

    failures = 0
    for chain in chains:
        verdict = "FAIL" if chain["problems"] else "pass"
        failures += bool(chain["problems"])
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        print(f"trace chain {chain['index']} ({chain['clock']}): {chain['length']} scan flops, "
              f"{chain['inverters']} inverters, {polarity}: {verdict}")
        for problem in chain["problems"]:
            print(f"  {problem}")
    verdict = "FAIL" if unchained else "pass"
    print(f"trace coverage: {flop_count - len(unchained)} of {flop_count} scan flops on a chain: {verdict}")
    if unchained:
        print(f"  not on a chain: {', '.join(unchained[:5])}{' ...' if len(unchained) > 5 else ''}")

    if options.wrapper:
        with open(options.wrapper, "w") as handle:
            handle.write(wrapper(netlist, "scan_netlist"))
    if options.report:
        with open(options.report, "w") as handle:
            json.dump([{key: chain[key] for key in ("index", "clock", "length", "inverting", "problems")}
                       for chain in chains], handle, indent=1)
    return failures + bool(unchained)


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
