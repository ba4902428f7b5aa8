#!/usr/bin/env python3
import functools
import gzip
import os
import re
import sys
import traceback
from pathlib import Path

LIBERTY_FILES = (
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
)
VT_NAME = re.compile(r"(\w+_ASAP7_75t_)(R|L|SL|SRAM)")


class CheckError(Exception):
    pass


# liberty groups and attributes

LIBERTY_GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;")
PIN_ATTRIBUTES = {"direction", "function", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset", "data_in", "enable"}


def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"missing Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines()

    cells = {}
    stack = []
    for number, line in enumerate(lines, 1):
        if "{" in line:
            match = LIBERTY_GROUP.search(line)
            if not match or line.count("{") > 1:
                raise CheckError(f"{path.name} line {number}: unparsed group")
            kind, name = match.group(1), match.group(2).strip().strip('"')
            parent = stack[-1] if stack else None
            group = {"kind": kind, "name": name}
            if kind == "cell":
                group.update(pins={}, state=None, statetable=False, clock_gate=False)
                cells[name] = group
            elif kind in ("pin", "bus") and parent and parent["kind"] == "cell":
                group["cell"] = parent
                parent["pins"][name] = group
            elif kind in ("ff", "latch") and parent and parent["kind"] == "cell":
                group["variables"] = [part.strip() for part in name.split(",")]
                parent["state"] = group
            elif kind == "statetable" and parent and parent["kind"] == "cell":
                parent["statetable"] = True
            stack.append(group)
        elif ":" in line and stack:
            match = LIBERTY_ATTRIBUTE.match(line.strip())
            if match:
                key, value = match.group(1), match.group(2).strip('"')
                group = stack[-1]
                if group["kind"] in ("pin", "bus") and key in PIN_ATTRIBUTES:
                    group[key] = value
                elif group["kind"] in ("ff", "latch") and key in STATE_ATTRIBUTES:
                    group[key] = value
                elif group["kind"] == "cell" and key == "clock_gating_integrated_cell":
                    group["clock_gate"] = True
        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path.name} line {number}: unbalanced braces")
            stack.pop()
    if stack:
        raise CheckError(f"{path.name}: unbalanced braces")
    return cells


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S)")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise CheckError(f"unbalanced function {text!r}")
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def evaluate(tree, values):
    operator = tree[0]
    if operator == "var":
        return values[tree[1]]
    if operator == "const":
        return tree[1]
    if operator == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if operator == "and":
        return left & right
    if operator == "or":
        return left | right
    return left ^ right


def evaluate_unknown(tree, values):
    # None is an unknown value; the result is known only when every completion agrees
    free = sorted(name for name in variables(tree) if values.get(name) is None)
    results = set()
    for count in range(1 << len(free)):
        trial = dict(values)
        trial.update({name: count >> bit & 1 for bit, name in enumerate(free)})
        results.add(evaluate(tree, trial))
    return results.pop() if len(results) == 1 else None


TABLES = []


@functools.lru_cache(maxsize=None)
def settle(table_id, inputs):
    table = TABLES[table_id]
    free = [bit for bit, value in enumerate(inputs) if value is None]
    base = sum(1 << bit for bit, value in enumerate(inputs) if value == 1)
    result = table[base]
    for count in range(1, 1 << len(free)):
        index = base
        for position, bit in enumerate(free):
            if count >> position & 1:
                index |= 1 << bit
        if table[index] != result:
            return None
    return result


@functools.lru_cache(maxsize=None)
def sensitive(table_id, inputs, tainted):
    table = TABLES[table_id]
    base = sum(1 << bit for bit, value in enumerate(inputs) if value == 1)
    for flip in tainted:
        free = [bit for bit, value in enumerate(inputs) if value is None and bit != flip]
        for count in range(1 << len(free)):
            index = base
            for position, bit in enumerate(free):
                if count >> position & 1:
                    index |= 1 << bit
            if table[index] != table[index | 1 << flip]:
                return True
    return False


# cell models

class Cell:
    def __init__(self, name, raw):
        self.name = name
        pins = raw["pins"]
        self.inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
        self.outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
        self.roles = {}
        self.tables = {}
        self.functions = {}
        state = raw["state"]

        if raw.get("macro"):
            self.kind = "macro"
            self.roles = {pin: "data" for pin in self.inputs}
        elif raw["clock_gate"]:
            self.kind = "gate"
            for pin in self.inputs:
                group = pins[pin]
                if group.get("clock_gate_clock_pin") == "true":
                    self.roles[pin] = "clock"
                elif "true" in (group.get("clock_gate_enable_pin"), group.get("clock_gate_test_pin")):
                    self.roles[pin] = "data"
        elif state:
            self.kind = "flop" if state["kind"] == "ff" else "latch"
            self.variables = state["variables"]
            data_key, clock_key = ("next_state", "clocked_on") if self.kind == "flop" else ("data_in", "enable")
            if data_key not in state or clock_key not in state:
                raise CheckError(f"{name}: no {data_key} or {clock_key} in its {state['kind']} group")
            self.next_state = parse_function(state[data_key])
            self.clear = parse_function(state["clear"]) if "clear" in state else None
            self.preset = parse_function(state["preset"]) if "preset" in state else None
            for pin in variables(self.next_state):
                self.roles[pin] = "data"
            for pin in variables(parse_function(state[clock_key])):
                self.roles[pin] = "clock"
            for tree in (self.clear, self.preset):
                for pin in variables(tree) if tree else ():
                    self.roles[pin] = "async"
            for pin in self.outputs:
                if "function" not in pins[pin]:
                    raise CheckError(f"{name}: no function on output {pin}")
                self.functions[pin] = parse_function(pins[pin]["function"])
                if not variables(self.functions[pin]) <= set(self.variables):
                    raise CheckError(f"{name}: output {pin} is not a function of its state")
        elif raw["statetable"]:
            raise CheckError(f"{name}: a state table without a clock gate is not modelled")
        else:
            self.kind = "comb"
            for pin in self.outputs:
                if "function" not in pins[pin]:
                    raise CheckError(f"{name}: no function on output {pin}")
                tree = parse_function(pins[pin]["function"])
                if not variables(tree) <= set(self.inputs):
                    raise CheckError(f"{name}: output {pin} uses a pin that is not an input")
                table = tuple(evaluate(tree, {input: index >> bit & 1 for bit, input in enumerate(self.inputs)})
                              for index in range(1 << len(self.inputs)))
                TABLES.append(table)
                self.tables[pin] = len(TABLES) - 1

        for pin in self.inputs:
            if self.kind != "comb":
                self.roles.setdefault(pin, "data")

    def role(self, pin):
        # macro pins are connected bit by bit, as in addr_in[3]
        return self.roles[pin.split("[")[0] if self.kind == "macro" else pin]

    def polarity(self):
        # +1 for a buffer, -1 for an inverter, 0 otherwise
        if self.kind != "comb" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return 0
        table = TABLES[self.tables[self.outputs[0]]]
        return {(0, 1): 1, (1, 0): -1}.get(table, 0)


ASSIGN = Cell("assign", {"pins": {"A": {"direction": "input"}, "Y": {"direction": "output", "function": "A"}},
                         "state": None, "statetable": False, "clock_gate": False})


class Library:
    def __init__(self, folder):
        self.folder = folder
        self.raw = {}
        for name in LIBERTY_FILES:
            self.raw.update(read_liberty(folder / name))
        self.models = {}

    def model(self, type_name):
        if type_name not in self.models:
            match = VT_NAME.fullmatch(type_name)
            if match and match.group(1) + "R" in self.raw:
                self.models[type_name] = Cell(type_name, self.raw[match.group(1) + "R"])
            elif type_name.startswith("fakeram"):
                cells = read_liberty(self.folder / f"{type_name}.lib")
                if type_name not in cells:
                    raise CheckError(f"{type_name}.lib does not define {type_name}")
                raw = cells[type_name]
                raw["macro"] = True
                self.models[type_name] = Cell(type_name, raw)
            else:
                raise CheckError(f"unknown cell {type_name}")
        return self.models[type_name]


# netlist

VERILOG_TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bB][01xXzZ_]+|\d+)|([()\[\]{}:;,.=])", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail("unparsed text", position)
            position = match.end()
            space, escaped, word, number, mark = match.groups()
            if space is None:
                kind = "name" if escaped else "word" if word else "number" if number else "mark"
                self.tokens.append((kind, escaped or word or number or mark, match.start()))
        if position != len(self.text):
            self.fail("unparsed text", position)

        self.library = library
        self.widths = {}
        self.inputs = set()
        self.instances = []
        self.index = 0
        self.parse()
        del self.text, self.tokens

    def fail(self, message, position):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path.name} line {line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file", len(self.text))
        kind, value, position = self.tokens[self.index]
        if expected is not None and (value != expected or kind not in ("word", "mark")):
            self.fail(f"expected {expected!r} and found {value!r}", position)
        self.index += 1
        return value

    def take_name(self):
        kind, value, position = self.tokens[self.index]
        if kind == "name" or (kind == "word" and value not in KEYWORDS):
            self.index += 1
            return value
        self.fail(f"expected a name and found {value!r}", position)

    def position(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def parse(self):
        self.take("module")
        self.take_name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take_name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.index != len(self.tokens):
            self.fail("a second module; the check needs a flat netlist", self.position())

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take_name()
            if name in self.widths and self.widths[name] != width:
                self.fail(f"{name} is declared with two widths", self.position())
            self.widths[name] = width
            if direction in ("input", "inout"):
                self.inputs.update(self.bits(name))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name, first=None, last=None):
        if name not in self.widths:
            self.fail(f"undeclared net {name}", self.position())
        width = self.widths[name]
        if width is None:
            if first is not None:
                self.fail(f"bit select on the scalar {name}", self.position())
            return [name]
        msb, lsb = width
        if first is None:
            first, last = msb, lsb
        step = 1 if last >= first else -1
        low, high = min(msb, lsb), max(msb, lsb)
        if not (low <= first <= high and low <= last <= high):
            self.fail(f"{name}[{first}:{last}] is out of range", self.position())
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression(self):
        kind, value, position = self.tokens[self.index]
        if value == "{" and kind == "mark":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.index += 1
            if "'" not in value:
                self.fail(f"unsized constant {value}", position)
            size, digits = value.lower().split("'b")
            digits = digits.replace("_", "")
            size = int(size) if size else len(digits)
            digits = digits.rjust(size, "0")[-size:]
            return ["'" + ("x" if digit in "xz" else digit) for digit in digits]
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
            self.take("]")
            return self.bits(name, first, last)
        return self.bits(name)

    def assignment(self):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail("assign of unequal widths", self.position())
            for left, right in zip(target, source):
                self.instances.append(Instance(f"assign {left}", ASSIGN, {"A": right, "Y": left}))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        start = self.position()
        type_name = self.take_name()
        name = self.take_name()
        try:
            cell = self.library.model(type_name)
        except CheckError as error:
            self.fail(str(error), start)
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        pins = {}
        for pin, bits in connections.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                self.fail(f"{type_name} has no pin {pin}", start)
            if cell.kind == "macro":
                pins.update({f"{pin}[{number}]": bit for number, bit in enumerate(reversed(bits))})
            elif len(bits) > 1:
                self.fail(f"{name}: {len(bits)} bits on the pin {pin}", start)
            elif bits:
                pins[pin] = bits[0]
        self.instances.append(Instance(name, cell, pins))


# checks

class Design:
    def __init__(self, netlist):
        self.instances = netlist.instances
        self.fanout = {}
        drivers = set(netlist.inputs)
        self.seeds = {"'0": 0, "'1": 1}
        for index, instance in enumerate(self.instances):
            cell = instance.cell
            for pin, net in instance.pins.items():
                if pin in cell.inputs or cell.kind == "macro" and pin.split("[")[0] in cell.inputs:
                    self.fanout.setdefault(net, []).append((index, pin))
                else:
                    if net in drivers or net.startswith("'"):
                        raise CheckError(f"{net} has more than one driver ({instance.name})")
                    drivers.add(net)
            if cell.kind == "comb" and not cell.inputs:
                for pin in cell.outputs:
                    if pin in instance.pins:
                        self.seeds[instance.pins[pin]] = TABLES[cell.tables[pin]][0]

    def simulate(self, seeds):
        values = dict(seeds)
        queue = list(values)
        while queue:
            net = queue.pop()
            for index, _ in self.fanout.get(net, ()):
                instance = self.instances[index]
                cell = instance.cell
                if cell.kind != "comb":
                    continue
                inputs = tuple(values.get(instance.pins.get(pin)) for pin in cell.inputs)
                for pin in cell.outputs:
                    output = instance.pins.get(pin)
                    if output is None or output in values:
                        continue
                    value = settle(cell.tables[pin], inputs)
                    if value is not None:
                        values[output] = value
                        queue.append(output)
        return values

    def asynchronous_sources(self, constants):
        sources = []
        for instance in self.instances:
            cell = instance.cell
            if cell.kind not in ("flop", "latch"):
                continue
            pins = {pin: constants.get(net) for pin, net in instance.pins.items()}
            states = []
            for tree, state in ((cell.clear, 0), (cell.preset, 1)):
                if tree is not None and evaluate_unknown(tree, pins) is None:
                    states.append(state)
            if not states:
                continue
            if len(states) > 1:
                raise CheckError(f"{instance.name}: both clear and preset are driven")
            outputs = self.outputs_at(instance, states[0])
            if outputs:
                sources.append((instance, outputs))
        return sources

    def outputs_at(self, instance, state):
        cell = instance.cell
        values = {cell.variables[0]: state}
        if len(cell.variables) > 1:
            values[cell.variables[1]] = 1 - state
        return {instance.pins[pin]: evaluate(cell.functions[pin], values)
                for pin in cell.outputs if pin in instance.pins}

    def copies(self, outputs):
        # the asserted nets followed through buffers and inverters
        found = dict(outputs)
        queue = list(found)
        while queue:
            net = queue.pop()
            for index, _ in self.fanout.get(net, ()):
                instance = self.instances[index]
                polarity = instance.cell.polarity()
                output = instance.pins.get(instance.cell.outputs[0]) if polarity else None
                if output and output not in found:
                    found[output] = found[net] if polarity > 0 else 1 - found[net]
                    queue.append(output)
        return found

    def taint(self, nets, constants):
        tainted = set(nets)
        queue = list(nets)
        reached = {}
        while queue:
            net = queue.pop()
            for index, pin in self.fanout.get(net, ()):
                instance = self.instances[index]
                cell = instance.cell
                if cell.kind != "comb":
                    reached.setdefault(index, set()).add(pin)
                    continue
                nets_in = [instance.pins.get(input) for input in cell.inputs]
                inputs = tuple(constants.get(input) for input in nets_in)
                changing = tuple(bit for bit, input in enumerate(nets_in) if input in tainted)
                for output_pin in cell.outputs:
                    output = instance.pins.get(output_pin)
                    if output and output not in tainted and sensitive(cell.tables[output_pin], inputs, changing):
                        tainted.add(output)
                        queue.append(output)
        return reached

    def analyse(self, outputs, fixed):
        constants = self.simulate({**self.seeds, **fixed})
        reached = self.taint(list(outputs), constants)
        asserted = self.simulate({**self.seeds, **fixed, **outputs})
        reset, data = [], []
        for index, pins in sorted(reached.items()):
            instance = self.instances[index]
            cell = instance.cell
            moving = sorted(pin for pin in pins if cell.role(pin) == "clock"
                            or cell.role(pin) == "data" and asserted.get(instance.pins[pin]) is None)
            (data if moving else reset).append((index, moving))
        return reset, data

    def held_outputs(self, instance, value, constants):
        cell = instance.cell
        if cell.kind != "flop":
            return None
        pins = {pin: constants.get(net) for pin, net in instance.pins.items()}
        pins["D"] = value
        # a scan flop is taken in functional mode, where it holds what D gave it
        if "SE" in cell.inputs:
            pins["SE"] = 0
        state = evaluate_unknown(cell.next_state, pins)
        return None if state is None else self.outputs_at(instance, state)


def describe(design, entries):
    return [f"{design.instances[index].name} ({','.join(pins)})" for index, pins in entries]


def check(design):
    constants = design.simulate(design.seeds)
    sources = design.asynchronous_sources(constants)
    if not sources:
        raise CheckError("no flop with a clear or preset on a non-constant net")

    failures = []
    for source, outputs in sources:
        name = next(iter(outputs))
        values = ",".join(str(value) for value in outputs.values())
        reset, data = design.analyse(outputs, {})
        print(f"{name}: asserted {values} by {source.name}, reset use {len(reset)}, data use {len(data)}")
        for line in describe(design, data):
            print(f"  data use {line}")
        if len(data) <= 1:
            continue

        # a flop whose D is the net itself is reset use by the rule above, so every reached flop is tried
        copies = design.copies(outputs)
        passed = False
        for index, _ in reset + data:
            sampler = design.instances[index]
            if sampler.pins.get("D") not in copies:
                continue
            held = design.held_outputs(sampler, 1 - copies[sampler.pins["D"]], constants)
            if held is None:
                continue
            held_reset, held_data = design.analyse(outputs, held)
            remaining = [entry for entry in held_data if entry[0] != index]
            levels = ", ".join(f"{net} at {value}" for net, value in held.items())
            print(f"  with {sampler.name} held ({levels}): reset use {len(held_reset)}, data use {len(remaining)}")
            for line in describe(design, remaining):
                print(f"    data use {line}")
            # the copy changes only later edges, by when the net is settled, so one flop that
            # samples the net beside it cannot disagree with anything at this edge
            if len(remaining) <= 1:
                passed = True
                break
        if not passed:
            failures.append(f"{name} reaches {len(data)} data-use endpoints")
    return failures


def main():
    if len(sys.argv) != 2:
        raise CheckError("usage: tests/reset_crossing.py NETLIST")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    library = Library(folder)
    netlist = Netlist(path, library)
    print(f"{path}: {len(netlist.instances)} cells and assigns")
    failures = check(Design(netlist))
    if failures:
        raise CheckError("; ".join(failures))
    print("RESET-CROSSING PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"RESET-CROSSING FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"RESET-CROSSING FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
