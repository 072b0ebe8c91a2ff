#!/usr/bin/env python3
# Behavioural cell models from Liberty

import argparse
import glob
import gzip
import json
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


# Tokenize a Liberty group
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[A-Za-z0-9_.!\-+\[\]\']+|[(){}:;,]|\S', re.S)


class Tokens:
    def __init__(self, text, start):
        self.scanner = TOKEN.finditer(text, start)
        self.pending = []

    def next(self):
        if self.pending:
            return self.pending.pop()
        for match in self.scanner:
            word = match.group(0)
            if not (word.startswith("/*") or word == "\\\n"):
                return word
        return None

    def back(self, word):
        self.pending.append(word)


def unquote(word):
    if word.startswith('"'):
        return re.sub(r"\\\n", " ", word[1:-1])
    return word


# Parse a group body
# A simple attribute takes one value and its semicolon is optional, because
# some kit cells leave it out.
def parse_group(stream):
    attributes = {}
    children = []
    while True:
        word = stream.next()
        if word is None or word == "}":
            break
        following = stream.next()
        if following == ":":
            attributes[word] = unquote(stream.next())
            after = stream.next()
            if after != ";":
                stream.back(after)
        elif following == "(":
            arguments = []
            while True:
                part = stream.next()
                if part == ")":
                    break
                if part != ",":
                    arguments.append(unquote(part))
            after = stream.next()
            if after == "{":
                child_attributes, child_children = parse_group(stream)
                children.append((word, arguments, child_attributes, child_children))
            elif after != ";":
                stream.back(after)
    return attributes, children


def find_cells(text, wanted):
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        cells[name] = parse_group(Tokens(text, match.end()))
    return cells


# Parse a Boolean function into a tree
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            item = self.peek()
            if item in ("*", "&"):
                self.take()
            elif item is None or item in ("+", "|", "^", ")"):
                return node
            node = ("and", node, self.parse_not())

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        item = self.take()
        if item == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if item in ("0", "1"):
            return ("constant", int(item))
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(f"unexpected '{item}'")
        return ("name", item)


def verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "constant":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Write one cell as a Verilog module
def cell_model(name, attributes, children):
    inputs = []
    outputs = {}
    pins = {}
    state = {}
    body = []
    summary = {"inputs": inputs, "outputs": outputs, "kind": "gate"}

    for kind, arguments, pin_attributes, _ in children:
        if kind != "pin":
            continue
        pin = arguments[0]
        pins[pin] = pin_attributes
        direction = pin_attributes.get("direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs[pin] = pin_attributes.get("function") or pin_attributes.get("state_function")

    for kind, arguments, group, _ in children:
        if kind == "ff":
            present, complement = arguments
            clock = Expression(group["clocked_on"])
            next_state = Expression(group["next_state"])
            events = ["posedge ff_clock"]
            body.append(f"  reg {present};")
            body.append(f"  wire {complement} = ~{present};")
            body.append(f"  wire ff_clock = {verilog(clock.tree)};")
            body.append(f"  wire ff_next = {verilog(next_state.tree)};")
            reset_lines = []
            for key, value in (("clear", 0), ("preset", 1)):
                if key in group:
                    body.append(f"  wire ff_{key} = {verilog(Expression(group[key]).tree)};")
                    events.append(f"posedge ff_{key}")
                    reset_lines.append(f"ff_{key}) {present} <= 1'b{value};")
            body.append(f"  always @({' or '.join(events)})")
            prefix = "    if ("
            for line in reset_lines:
                body.append(prefix + line)
                prefix = "    else if ("
            body.append(("    else " if reset_lines else "    ") + f"{present} <= ff_next;")
            state[present] = next_state.tree
            state[complement] = ("not", next_state.tree)
            summary.update(kind="flop", clock=group["clocked_on"], next_state=group["next_state"], state=present)
        elif kind == "latch":
            present, complement = arguments
            enable = Expression(group["enable"])
            data = Expression(group["data_in"])
            body.append(f"  reg {present};")
            body.append(f"  wire {complement} = ~{present};")
            body.append("  always @(*)")
            body.append(f"    if ({verilog(enable.tree)}) {present} = {verilog(data.tree)};")
            summary.update(kind="latch")
        # Rows compare with ==, so an unknown input holds the state. The
        # models are meant for two-state simulation.
        elif kind == "statetable":
            columns = arguments[0].split()
            nodes = arguments[1].split()
            rows = [row.split(":") for row in group["table"].split(",")]
            body.append(f"  reg {', '.join(nodes)};")
            body.append("  always @(*)")
            prefix = "    if"
            for row in rows:
                inputs_now, current, following = (part.split() for part in row)
                terms = []
                for signal, value in zip(columns + nodes, inputs_now + current):
                    if value in ("L", "H"):
                        terms.append(f"{signal} == 1'b{int(value == 'H')}")
                    elif value != "-":
                        raise ValueError(f"{name}: statetable value {value} is not modelled")
                condition = " && ".join(terms) or "1'b1"
                actions = []
                for signal, value in zip(nodes, following):
                    if value in ("L", "H"):
                        actions.append(f"{signal} = 1'b{int(value == 'H')};")
                    elif value == "-":
                        actions.append(f"{signal} = 1'bx;")
                    elif value != "N":
                        raise ValueError(f"{name}: statetable value {value} is not modelled")
                body.append(f"{prefix} ({condition}) begin {' '.join(actions)} end")
                prefix = "    else if"
            kind_name = "clock_gate" if "clock_gating_integrated_cell" in attributes else "statetable"
            summary.update(kind=kind_name)

    for pin, function in outputs.items():
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {verilog(Expression(function).tree)};")

    # Find the clock pin of a clock gate
    if summary["kind"] == "clock_gate":
        for pin, pin_attributes in pins.items():
            if pin_attributes.get("clock_gate_clock_pin") == "true":
                summary["clock"] = pin

    # Note how a scan flop passes its scan input
    if summary["kind"] == "flop" and "SI" in inputs and "SE" in inputs:
        polarity = {}
        for output, function in outputs.items():
            tree = Expression(function).tree
            values = []
            for scan_value in (0, 1):
                known = {pin: 0 for pin in inputs}
                known.update(SE=1, SI=scan_value)
                for variable, next_tree in state.items():
                    known[variable] = evaluate(next_tree, known)
                values.append(evaluate(tree, known))
            if values == [0, 1]:
                polarity[output] = 0
            elif values == [1, 0]:
                polarity[output] = 1
        summary["scan_outputs"] = polarity

    # Note buffers and inverters
    if summary["kind"] == "gate" and len(inputs) == 1 and len(outputs) == 1:
        tree = Expression(next(iter(outputs.values()))).tree
        values = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            summary["kind"] = "buffer"
        elif values == [1, 0]:
            summary["kind"] = "inverter"

    ports = inputs + list(outputs)
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", summary


# Collect the cells that a netlist instantiates
def netlist_cells(path):
    used = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.)", re.M)
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        cell = match.group(1)
        if cell in keywords:
            continue
        connected = match.group(3) != ")"
        used[cell] = used.get(cell, False) or connected
    return used


def library_files(liberty_dir, corner, flavour):
    vt = FLAVOURS[flavour]
    files = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
    return sorted(path for path in files if "FAKE" not in path)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit cells that a netlist uses.")
    parser.add_argument("netlist")
    parser.add_argument("output", help="Verilog file of models; a .json summary is written beside it")
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere (macros)")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    options = parser.parse_args()

    used = netlist_cells(options.netlist)
    wanted = {cell for cell in used if cell not in options.skip}

    # Read only the libraries of the flavours in use
    by_flavour = {}
    for cell in wanted:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match and match.group(1) in FLAVOURS:
            by_flavour.setdefault(match.group(1), set()).add(cell)
    found = {}
    for flavour, cells in sorted(by_flavour.items()):
        for path in library_files(options.liberty_dir, options.corner, flavour):
            missing = cells - set(found)
            if not missing:
                break
            text = read_text(path)
            found.update(find_cells(text, missing))
        print(f"liberty: {len(cells)} {FLAVOURS[flavour]} cells in use")

    # Write the models
    models = []
    summaries = {}
    errors = 0
    for cell in sorted(wanted):
        if cell in found:
            try:
                text, summary = cell_model(cell, *found[cell])
            except (ValueError, KeyError) as error:
                print(f"liberty: {cell}: {error}", file=sys.stderr)
                errors += 1
                continue
            models.append(text)
            summaries[cell] = summary
        elif not used[cell]:
            models.append(f"module {cell} ();\nendmodule\n")
            summaries[cell] = {"inputs": [], "outputs": {}, "kind": "physical"}
        else:
            print(f"liberty: no Liberty cell for {cell}", file=sys.stderr)
            errors += 1
    if errors:
        sys.exit(1)

    with open(options.output, "w") as handle:
        handle.write("// Kit cell models written from Liberty\n\n")
        handle.write("\n".join(models))
    with open(os.path.splitext(options.output)[0] + ".json", "w") as handle:
        json.dump(summaries, handle, indent=1, sort_keys=True)
    kinds = {}
    for summary in summaries.values():
        kinds[summary["kind"]] = kinds.get(summary["kind"], 0) + 1
    print("liberty: wrote " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + f" models to {options.output}")


if __name__ == "__main__":
    main()
