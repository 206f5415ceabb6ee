#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import fnmatch
import gzip
import json
import re
import sys
from collections import defaultdict

import numpy

WORDS = 256
RARE_PATTERNS = 32


def log(message):
    print(f"ECO patch: {message}", flush=True)


def fail(message):
    print(f"ECO patch: FAIL {message}", flush=True)
    sys.exit(1)


# Liberty cells: pin directions, output functions, sequential or not
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cell["sequential"] = True
                    continue
                match = re.match(r"bus\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell["sequential"] = True
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


# Turn a Liberty function into a Python expression over numpy words
def compile_function(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise ValueError(f"function {function} names {name}")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression, function, "eval")


# Flat gate-level Verilog: ports, assigns and instances with named pins
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+|[(){}.,;=\[\]:]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    body = source[source.index("module"):source.index("endmodule")]
    statements = body.split(";")
    inputs, outputs = [], []
    assigns = []
    instances = {}
    for statement in statements[1:]:
        text = statement.strip()
        if not text:
            continue
        word = text.split(None, 1)[0]
        if word in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
            names = [net_name(name) for name in re.split(r",\s*", match.group(5).strip()) if name.strip()]
            bits = []
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
                else:
                    bits.append(name)
            if word == "input":
                inputs += bits
            elif word == "output":
                outputs += bits
            continue
        if word == "assign":
            left, right = text[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", text, re.S)
        if not match:
            fail(f"{path}: cannot parse statement: {text[:120]}")
        cell, name, pins_text = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        found = 0
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins_text):
            found += 1
            value = pin_match.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", value)]
                for index, bit in enumerate(bits):
                    pins[f"{pin_match.group(1)}[{len(bits) - 1 - index}]"] = bit
            elif value:
                pins[pin_match.group(1)] = net_name(value)
        if found != len(re.findall(r"\.(\w+)\s*\(", pins_text)):
            fail(f"{path}: cannot parse the pins of {name}")
        instances[name] = (cell, pins)
    return {"inputs": inputs, "outputs": outputs, "assigns": assigns, "instances": instances}


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def is_output(info, pin):
    return pin_base(pin) in info["outputs"]


def is_input(info, pin):
    return pin_base(pin) in info["inputs"]


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def constant(value):
    return value in ("1'b0", "1'b1", "1'h0", "1'h1")


class Design:
    """One netlist with its drivers, loads and simulated words"""

    def __init__(self, netlist, cells, held, name):
        self.name = name
        self.netlist = netlist
        self.cells = cells
        self.instances = netlist["instances"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in netlist["assigns"]:
            self.alias[left] = right
        for port in netlist["inputs"]:
            self.driver[port] = ("port", port)
        for inst, (cell, pins) in self.instances.items():
            if cell not in cells:
                fail(f"{name}: no Liberty cell {cell} for {inst}")
            info = cells[cell]
            for pin, net in pins.items():
                if is_output(info, pin):
                    if net in self.driver:
                        fail(f"{name}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                elif is_input(info, pin):
                    self.loads[net].append((inst, pin))
        self.held = held
        self.values = {}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def leaf(self, inst, pin):
        cell = self.instances[inst][0]
        info = self.cells[cell]
        return info["sequential"] or any(function is None for function in info["outputs"].values())

    def simulate(self, leaf_words, input_words):
        values = self.values
        zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        one = ~zero
        compiled = {}
        for net, (inst, pin) in self.driver.items():
            if inst == "port":
                values[net] = self.held.get(net, input_words(net))
            elif self.leaf(inst, pin):
                values[net] = leaf_words(inst, pin)
        order = []
        state = {}
        for net in list(self.driver):
            if net in values or net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if current in values or state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    fail(f"{self.name}: combinational loop through {current}")
                state[current] = 1
                stack.append((current, True))
                inst, pin = self.driver[current]
                for input_pin, input_net in self.instances[inst][1].items():
                    if is_input(self.cells[self.instances[inst][0]], input_pin):
                        input_net = self.resolve(input_net)
                        if constant(input_net) or input_net in values or state.get(input_net) == 2:
                            continue
                        if input_net not in self.driver:
                            values[input_net] = zero
                            continue
                        stack.append((input_net, False))
        for net in order:
            inst, pin = self.driver[net]
            cell, pins = self.instances[inst]
            function = self.cells[cell]["outputs"][pin]
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, self.cells[cell]["inputs"])
            scope = {"ZERO": zero, "ONE": one}
            for input_pin in self.cells[cell]["inputs"]:
                input_net = self.resolve(pins.get(input_pin, "1'b0"))
                if constant(input_net):
                    scope[input_pin] = one if input_net.endswith("1") else zero
                else:
                    scope[input_pin] = values.get(input_net, zero)
            values[net] = eval(compiled[key], {}, scope)
        for left in self.alias:
            values[left] = self.word(left)

    def word(self, net):
        net = self.resolve(net)
        if constant(net):
            return numpy.full(WORDS, 0 if net.endswith("0") else ~numpy.uint64(0), dtype=numpy.uint64)
        return self.values[net]


def signature(words):
    return words.tobytes()


def rare(words):
    ones = int(sum(bin(int(word)).count("1") for word in words))
    return min(ones, WORDS * 64 - ones) < RARE_PATTERNS


GATES = {
    "AND2": lambda a, b: a & b,
    "OR2": lambda a, b: a | b,
    "NAND2": lambda a, b: ~(a & b),
    "NOR2": lambda a, b: ~(a | b),
    "XOR2": lambda a, b: a ^ b,
    "XNOR2": lambda a, b: ~(a ^ b),
}


# Find one or two two-input gates over existing nets that give the target
def resubstitute(target, names, words, limit_two):
    count = len(names)
    stack = numpy.stack(words)
    left = stack[:, None, :]
    right = stack[None, :, :]
    for gate, function in GATES.items():
        hits = numpy.argwhere(numpy.all(function(left, right) == target, axis=2))
        if len(hits):
            first, second = hits[0]
            return [(gate, names[first], names[second])]
    small = min(count, limit_two)
    inner_left = stack[:small, None, :]
    inner_right = stack[None, :small, :]
    for inner_gate, inner_function in GATES.items():
        inner = inner_function(inner_left, inner_right).reshape(small * small, -1)
        for outer_gate, outer_function in GATES.items():
            for index in range(count):
                result = outer_function(stack[index][None, :], inner)
                hits = numpy.flatnonzero(numpy.all(result == target, axis=1))
                if len(hits):
                    first, second = divmod(int(hits[0]), small)
                    return [(inner_gate, names[first], names[second]), (outer_gate, names[index], None)]
    return None


def cone(design, net, depth):
    found = set()
    frontier = [design.resolve(net)]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in found or constant(current):
                continue
            found.add(current)
            driver = design.driver.get(current)
            if driver is None or driver[0] == "port" or design.leaf(*driver):
                continue
            cell, pins = design.instances[driver[0]]
            following += [design.resolve(pins[pin]) for pin in pins if is_input(design.cells[cell], pin)]
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout drives, not the RTL")
    parser.add_argument("--buffers", default=r"^(BUF|HB)", help="cells that a hold chain is built of")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--gate-cells", nargs="+", default=["AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R",
                        "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "XNOR2x1_ASAP7_75t_R"],
                        help="cells for the gates that resubstitution adds, in the order of GATES")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--depth", type=int, default=5, help="levels of logic searched for existing nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    # Read libraries and netlists
    cells = read_liberty(arguments.liberty)
    log(f"{len(cells)} Liberty cells read")
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = numpy.full(WORDS, 0 if value == "0" else ~numpy.uint64(0), dtype=numpy.uint64)
    base = Design(read_netlist(arguments.base), cells, held, "base")
    new = Design(read_netlist(arguments.new), cells, held, "new")
    log(f"base {len(base.instances)} instances, new {len(new.instances)} instances")

    # Give every register, memory and input the same random words in both
    generator = numpy.random.default_rng(arguments.seed)
    words = {}

    def random_words(key):
        if key not in words:
            words[key] = generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
        return words[key]

    base.simulate(lambda inst, pin: random_words((register_key(inst), pin)), lambda port: random_words(("port", port)))
    new.simulate(lambda inst, pin: random_words((register_key(inst), pin)), lambda port: random_words(("port", port)))

    # Pair the state elements by name
    def state_elements(design):
        return {inst for inst, (cell, pins) in design.instances.items()
                if any(design.leaf(inst, pin) for pin in pins if is_output(cells[cell], pin))}

    base_states = {register_key(inst): inst for inst in state_elements(base)}
    new_states = {register_key(inst): inst for inst in state_elements(new)}
    pair = {new_states[key]: base_states[key] for key in new_states if key in base_states}
    missing = sorted(new_states[key] for key in new_states if key not in base_states)
    if missing:
        fail(f"{len(missing)} registers or memories of the new netlist are not in the routed design: {missing[:5]}")
    log(f"{len(pair)} registers and memories paired by name, {len(set(base_states) - set(new_states))} only in the routed design")

    # Compare every input of a state element and every output port
    changed = []
    for inst in sorted(pair):
        cell, pins = new.instances[inst]
        base_pins = base.instances[pair[inst]][1]
        for pin in sorted(pins):
            if not is_input(cells[cell], pin) or pin not in base_pins:
                continue
            if signature(new.word(pins[pin])) != signature(base.word(base_pins[pin])):
                changed.append((inst, pin))
    changed_ports = [port for port in new.netlist["outputs"]
                     if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted)
                     and signature(new.word(port)) != signature(base.word(port))]
    if changed_ports:
        fail(f"output ports change, which this patch does not handle: {changed_ports[:5]}")
    log(f"{len(changed)} register inputs change: {', '.join(f'{inst}/{pin}' for inst, pin in changed)}")
    if not changed:
        fail("no register input changes")

    # Index the routed design's nets by their words
    clock_nets = set()
    for inst, (cell, pins) in base.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK", "clk"):
                clock_nets.add(net)
    available = {}
    for net in sorted(base.values):
        if net in clock_nets or net not in base.driver:
            continue
        inst, pin = base.driver[net]
        key = signature(base.values[net])
        rank = (inst != "port" and bool(re.match(arguments.buffers, base.instances[inst][0])), net)
        if key not in available or rank < available[key][0]:
            available[key] = (rank, net)

    # Copy the fan-in cone of each changed input down to nets that the routed design has
    created_nets = {}
    created_insts = []
    created_words = {}
    commands = []

    def created_or_base(net):
        if net.startswith("!"):
            return ~created_or_base(net[1:])
        if net in created_words:
            return created_words[net]
        if net in base.values:
            return base.values[net]
        for new_net, patched in created_nets.items():
            if patched == net:
                return new.word(new_net)
        fail(f"no words for net {net}")

    def build(net):
        net = new.resolve(net)
        if constant(net):
            return net
        if net in created_nets:
            return created_nets[net]
        words_new = new.word(net)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        inst, pin = driver
        if inst == "port":
            created_nets[net] = net
            return net
        if new.leaf(inst, pin):
            base_net = base.instances[pair[inst]][1].get(pin)
            if base_net is None:
                fail(f"{inst}/{pin} drives nothing in the routed design")
            created_nets[net] = base_net
            return base_net
        key = signature(words_new)
        if key in available and not rare(words_new):
            created_nets[net] = available[key][1]
            return created_nets[net]
        cell, pins = new.instances[inst]
        connections = {}
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = build(pins[input_pin])
        name = f"{arguments.prefix}_{len(created_insts)}"
        output = f"{arguments.prefix}_net_{len(created_insts)}"
        created_nets[net] = output
        for output_pin, output_net in pins.items():
            if output_pin in cells[cell]["outputs"] and new.resolve(output_net) == net:
                connections[output_pin] = output
        created_insts.append({"name": name, "cell": cell, "pins": connections, "source": inst})
        return output

    gate_cells = dict(zip(GATES, arguments.gate_cells))

    def add_gate(gate, first, second):
        first, second = [invert(net) if net.startswith("!") else net for net in (first, second)]
        cell = gate_cells[gate]
        inputs = cells[cell]["inputs"]
        output = next(iter(cells[cell]["outputs"]))
        name = f"{arguments.prefix}_{len(created_insts)}"
        net = f"{arguments.prefix}_net_{len(created_insts)}"
        created_insts.append({"name": name, "cell": cell, "pins": {inputs[0]: first, inputs[1]: second, output: net},
                              "source": f"resubstitution {gate}"})
        return net

    inverted = {}

    def invert(name):
        net = name[1:]
        if net not in inverted:
            cell = arguments.inverter
            output = next(iter(cells[cell]["outputs"]))
            inverted[net] = f"{arguments.prefix}_net_{len(created_insts)}"
            created_insts.append({"name": f"{arguments.prefix}_{len(created_insts)}", "cell": cell,
                                  "pins": {cells[cell]["inputs"][0]: net, output: inverted[net]},
                                  "source": "resubstitution INV"})
            created_words[inverted[net]] = ~created_or_base(net)
        return inverted[net]

    reconnected = []
    for inst, pin in changed:
        target = new.word(new.instances[inst][1][pin])

        # Keep a hold chain that serves only this pin, and feed it instead
        sink_inst, sink_pin = pair[inst], pin
        net = base.instances[sink_inst][1][pin]
        while True:
            driver_inst, driver_pin = base.driver.get(net, ("port", None))
            if driver_inst == "port" or len(base.loads[net]) != 1:
                break
            cell = base.instances[driver_inst][0]
            if not re.match(arguments.buffers, cell) or len(cells[cell]["inputs"]) != 1:
                break
            sink_inst, sink_pin = driver_inst, cells[cell]["inputs"][0]
            net = base.instances[driver_inst][1][sink_pin]
        old_net = base.instances[sink_inst][1][sink_pin]

        # Look for the new function among nets near the old and new logic
        nearby = cone(base, old_net, arguments.depth)
        for net in cone(new, new.instances[inst][1][pin], arguments.depth):
            key = signature(new.word(net))
            if key in available:
                nearby.add(available[key][1])
        nearby.update(created_nets.get(net) for net in created_nets if created_nets[net].startswith(arguments.prefix))
        nearby.discard(None)
        names = sorted(net for net in nearby if net not in clock_nets and net in base.values)
        names += sorted(net for net in nearby if net.startswith(arguments.prefix) and net in created_words)
        names = list(dict.fromkeys(names))
        words_list = [created_words[net] if net in created_words else base.values[net] for net in names]
        key = signature(target)
        if key in available and not rare(target):
            patched = available[key][1]
            how = "existing net"
        else:
            found = resubstitute(target, names, words_list, len(names)) if names else None
            if found:
                inner = found[0]
                patched = add_gate(*inner)
                created_words[patched] = GATES[inner[0]](created_or_base(inner[1]), created_or_base(inner[2]))
                if len(found) == 2:
                    outer = found[1]
                    inner_net = patched
                    patched = add_gate(outer[0], outer[1], inner_net)
                    created_words[patched] = GATES[outer[0]](created_or_base(outer[1]), created_words[inner_net])
                how = f"{len(found)} gate(s) over {len(names)} nearby nets"
            else:
                # Try the old function corrected by a term of two gates
                correction = None
                inverted_names = names + ["!" + name for name in names]
                inverted_words = words_list + [~words for words in words_list]
                for choice_names, choice_words in ((names, words_list), (inverted_names, inverted_words)):
                    for anchor in (old_net, base.instances[pair[inst]][1].get("QN")):
                        if anchor is None or anchor not in base.values:
                            continue
                        correction = resubstitute(target ^ base.values[anchor], choice_names, choice_words,
                                                  len(choice_names))
                        if correction:
                            break
                    if correction:
                        break
                if correction:
                    patched = add_gate(*correction[0])
                    created_words[patched] = GATES[correction[0][0]](created_or_base(correction[0][1]),
                                                                     created_or_base(correction[0][2]))
                    if len(correction) == 2:
                        inner_net = patched
                        patched = add_gate(correction[1][0], correction[1][1], inner_net)
                        created_words[patched] = GATES[correction[1][0]](created_or_base(correction[1][1]),
                                                                         created_words[inner_net])
                    term = patched
                    patched = add_gate("XOR2", anchor, term)
                    created_words[patched] = base.values[anchor] ^ created_words[term]
                    how = f"{len(correction) + 1} gate(s), the old function corrected, over {len(names)} nearby nets"
                else:
                    patched = build(new.instances[inst][1][pin])
                    how = "copy of the new logic"
        if constant(patched):
            fail(f"{inst}/{pin} becomes a constant, which needs a tie cell")
        if signature(created_or_base(patched)) != key:
            fail(f"{inst}/{pin}: the patch does not give the new function")
        log(f"{pair[inst]}/{pin}: {how}")
        reconnected.append({"inst": sink_inst, "pin": sink_pin, "old": old_net,
                            "new": patched, "register": pair[inst]})

    # Sweep the gates that only the replaced logic read
    loads = {net: set(pins) for net, pins in base.loads.items()}
    for item in reconnected:
        loads[item["old"]].discard((item["inst"], item["pin"]))
    for created in created_insts:
        for pin, net in created["pins"].items():
            if pin in cells[created["cell"]]["inputs"] and net in base.driver:
                loads.setdefault(net, set()).add((created["name"], pin))
    output_ports = {base.resolve(port) for port in base.netlist["outputs"]}
    removed = []
    pending = [item["old"] for item in reconnected]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in output_ports or net not in base.driver:
            continue
        inst, pin = base.driver[net]
        if inst == "port" or base.leaf(inst, pin) or inst in removed:
            continue
        cell, pins = base.instances[inst]
        outputs = [output for output in pins if output in cells[cell]["outputs"]]
        if any(loads.get(pins[output]) or pins[output] in output_ports for output in outputs):
            continue
        removed.append(inst)
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                loads[pins[input_pin]].discard((inst, input_pin))
                pending.append(pins[input_pin])

    # Write the patch as database commands
    def quote(name):
        return "{" + name + "}"

    commands.append("set block [ord::get_db_block]")
    commands.append("set db [ord::get_db]")
    for created in created_insts:
        commands.append(f"odb::dbNet_create $block {quote(created['pins'][next(pin for pin in created['pins'] if pin in cells[created['cell']]['outputs'])])}")
    for created in created_insts:
        commands.append(f"set inst [odb::dbInst_create $block [$db findMaster {created['cell']}] {quote(created['name'])}]")
        for pin, net in sorted(created["pins"].items()):
            if constant(net):
                fail(f"{created['name']}/{pin} needs a constant")
            commands.append(f"[$inst findITerm {pin}] connect [$block findNet {quote(net)}]")
    for item in reconnected:
        commands.append(f"set iterm [[$block findInst {quote(item['inst'])}] findITerm {item['pin']}]")
        commands.append("$iterm disconnect")
        commands.append(f"$iterm connect [$block findNet {quote(item['new'])}]")
    for inst in removed:
        commands.append(f"odb::dbInst_destroy [$block findInst {quote(inst)}]")
    with open(arguments.tcl, "w") as handle:
        handle.write("# Functional patch, written by flow/eco_patch.py\n")
        handle.write("\n".join(commands) + "\n")

    touched = set()
    for created in created_insts:
        touched.update(created["pins"].values())
    for item in reconnected:
        touched.update([item["old"], item["new"]])
    for inst in removed:
        touched.update(base.instances[inst][1].values())
    summary = {
        "changed_inputs": [f"{pair[inst]}/{pin}" for inst, pin in changed],
        "added": [{"name": created["name"], "cell": created["cell"], "from": created["source"]} for created in created_insts],
        "reconnected": reconnected,
        "removed": sorted(removed),
        "touched_nets": sorted(net for net in touched if not constant(net)),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"{len(created_insts)} cells added, {len(removed)} removed, {len(reconnected)} pins reconnected, "
        f"{len(summary['touched_nets'])} nets touched")


if __name__ == "__main__":
    main()
