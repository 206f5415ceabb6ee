#!/usr/bin/env python3
"""Area table by kind and by unit"""

import argparse
import gzip
import json
import re
from collections import Counter, defaultdict
from pathlib import Path

from layout_cells import LEFT_OUT, read_components
from simulation import fail, finish

NAME = "area-table"

STORAGE = re.compile(r"\.(u_lane_fifo|u_request_fifo|u_reply_fifo)\.storage_q")
WORD_GATE = re.compile(r"g_word")
HOLD_CELL = re.compile(r"hold\d+")
SPARE = re.compile(r"spare_")
CLOCK_MUX = re.compile(r"_clock_mux\.")
CLOCK_TREE = re.compile(r"clkbuf_\w+|clkload\d+|macro_clock_buffer_\d+")
SCAN_TWIN = re.compile(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Names that the flow gives to the buffers it inserts
REPAIR_BUFFERS = [
    ("port buffers", re.compile(r"input\d+|output\d+|\w+_port_buffer\d*")),
    ("setup rebuffering", re.compile(r"rebuffer\d+|split\d+|clone\d+|remap\d+")),
    ("slew, capacitance and fanout", re.compile(r"load_slew\d+|wire\d+|max_cap\d+|max_length\d+|fanout\d+")),
]

HOLD_CLASSES = ["scan hop", "scan port", "through bus in", "through bus out", "other input ports",
                "other output ports", "memory inputs", "register pairs"]
HOLD_CLASSES_SHOWN = {"scan hop", "scan port", "through bus in", "other input ports", "memory inputs",
                      "register pairs"}

KINDS = ["storage flops", "hold multiplexers", "hold inverters", "word clock gates", "other registers", "logic",
         "clock tree buffers and inverters", "clock muxes", "clock gates"] + \
        [f"hold cells, {name}" for name in HOLD_CLASSES] + \
        [f"repair buffers, {name}" for name, _ in REPAIR_BUFFERS] + ["spare cells", "tie cells"]

# Logic levels searched past a hold cell for its ends
CONE_DEPTH = 12


def open_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def scan_twin(master):
    """Return the scan flop that the scan swap stage puts in place of a master."""
    match = SCAN_TWIN.fullmatch(master)
    if match is None:
        return master
    edge, drive, suffix = match.groups()
    return f"SDF{edge}x{drive}_{suffix}"


# Libraries

LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)"
    r"|^\s*(area|direction|clock|clock_gating_integrated_cell|function)\s*:\s*\"?([^\";\n]*)", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.box = None
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def function(self):
        """Function of a one-input, one-output cell, without spaces and brackets."""
        if len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        return re.sub(r"[\s()]", "", self.functions.get(self.outputs()[0], ""))

    def is_buffer(self):
        return self.function() == self.inputs()[0] if self.function() else False

    def is_inverter(self):
        return self.function() == "!" + self.inputs()[0] if self.function() else False


def read_liberty(paths):
    """Area, pin directions and kind of every cell of the Liberty files."""
    cells = {}
    for path in paths:
        text = open_text(path)
        cell = None
        pin = None
        found = 0
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(argument.strip(), Cell(argument.strip()))
                pin = None
                found += 1
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument.strip()
            elif group == "pg_pin":
                pin = None
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif key == "area" and cell.area is None:
                cell.area = float(value)
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "direction" and pin is not None and pin not in cell.pins:
                cell.pins[pin] = value.strip()
            elif key == "clock" and pin is not None and value.strip() == "true":
                cell.clock_pins.add(pin)
            elif key == "function" and pin is not None:
                cell.functions[pin] = value.strip()
        if found == 0:
            fail(f"{path} holds no Liberty cell")
        print(f"Area table: {path}, {found} cells")
    return cells


def read_lef(paths, cells):
    """Size of every LEF macro, and the physical-only cells that no Liberty file holds."""
    physical = {}
    for path in paths:
        text = open_text(path)
        found = 0
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if size is None or kind is None:
                fail(f"{path}: {name} has no SIZE or CLASS")
            box = float(size.group(1)) * float(size.group(2))
            if name in cells:
                cells[name].box = box
                cells[name].macro = kind.group(1) == "BLOCK"
            else:
                physical[name] = box
            found += 1
        if found == 0:
            fail(f"{path} holds no LEF macro")
        print(f"Area table: {path}, {found} LEF macros")
    return physical


def area_of(cells, master):
    cell = cells.get(master)
    if cell is None or cell.area is None:
        fail(f"master {master} has no area in the Liberty files")
    if cell.box is None:
        fail(f"master {master} has no size in the LEF files")
    return cell.area


# Netlists

TOKEN = re.compile(r"\\(\S+)|\.([A-Za-z_]\w*)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([(){},])|(\S)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
ASSIGN = re.compile(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\Z", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.aliases = {}

    def alias(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net


def read_netlist(path):
    """Instances, their pin connections and the ports of a flat netlist."""
    text = open_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    if not text.rstrip().endswith("endmodule"):
        fail(f"{path} ends before endmodule")
    netlist = Netlist(path)
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, and a flat netlist is expected")
        elif head in ("input", "output", "inout", "wire"):
            declare(netlist, head, statement[len(head):])
        elif head == "assign":
            match = ASSIGN.fullmatch(statement)
            if match is None:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            left, right = (netlist.alias(name.lstrip("\\")) for name in match.groups())
            netlist.aliases[left] = right
        else:
            match = INSTANCE.match(statement)
            if match is None:
                fail(f"{path}: cannot parse '{' '.join(statement.split())[:80]}'")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            if name in netlist.masters:
                fail(f"{path}: instance {name} appears twice")
            netlist.masters[name] = master
            netlist.connections[name] = pin_connections(netlist, body, name)
    if modules != 1 or not netlist.masters:
        fail(f"{path} holds no module with instances")

    # Join the nets that assignments make equal
    netlist.connections = {name: [(pin, netlist.alias(net)) for pin, net in pairs]
                           for name, pairs in netlist.connections.items()}
    netlist.inputs = {netlist.alias(net) for net in netlist.inputs}
    netlist.outputs = {netlist.alias(net) for net in netlist.outputs}
    print(f"Area table: {path}, {len(netlist.masters)} instances")
    return netlist


def declare(netlist, kind, text):
    bits = None
    span = RANGE.search(text)
    if span:
        high, low = int(span.group(1)), int(span.group(2))
        bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        text = text[:span.start()] + text[span.end():]
    for name in text.replace(",", " ").split():
        name = name.lstrip("\\")
        if bits is not None:
            netlist.widths[name] = bits
        nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
        if kind == "input":
            netlist.inputs.update(nets)
        elif kind == "output":
            netlist.outputs.update(nets)


def pin_connections(netlist, body, name):
    """Return (pin, net) pairs of an instance, a bus pin once for each bit."""
    pairs = []
    pin = None
    depth = 0
    for match in TOKEN.finditer(body):
        escaped, pin_name, identifier, constant, punctuation, other = match.groups()
        if pin_name is not None and depth == 0:
            pin = pin_name
        elif punctuation == "(":
            depth += 1
        elif punctuation == ")":
            depth -= 1
            if depth == 0:
                pin = None
        elif escaped is not None or identifier is not None:
            if pin is None or depth == 0:
                fail(f"{netlist.path}: cannot parse the pins of {name}")
            net = escaped if escaped is not None else identifier
            if net in netlist.widths:
                pairs.extend((pin, f"{net}[{bit}]") for bit in netlist.widths[net])
            else:
                pairs.append((pin, net))
        elif other is not None:
            fail(f"{netlist.path}: cannot parse the pins of {name} at '{other}'")
    if depth != 0:
        fail(f"{netlist.path}: unbalanced pins of {name}")
    return pairs


class Graph:
    """Driver and loads of every net of a netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pairs in netlist.connections.items():
            cell = cells[netlist.masters[name]]
            for pin, net in pairs:
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {name} ({cell.name}) has no pin {pin} in the Liberty files")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in netlist.inputs:
            self.driver.setdefault(net, ("port", net))
        for net in netlist.outputs:
            self.loads[net].append(("port", net))

    def cell(self, name):
        return self.cells[self.netlist.masters[name]]

    def pin_net(self, name, pin):
        return next((net for other, net in self.netlist.connections[name] if other == pin), None)

    def input_nets(self, name):
        cell = self.cell(name)
        return [net for pin, net in self.netlist.connections[name] if cell.pins.get(pin) == "input"]

    def output_nets(self, name):
        cell = self.cell(name)
        return [net for pin, net in self.netlist.connections[name] if cell.pins.get(pin) == "output"]

    def driver_of(self, net):
        return self.driver.get(net, (None, None))

    def fanout(self, name):
        return [load for net in self.output_nets(name) for load in self.loads.get(net, [])]


def is_inserted_buffer(graph, name):
    """True for a buffer that the tree builder or repair added."""
    if name in (None, "port") or not graph.cell(name).is_buffer():
        return False
    return bool(HOLD_CELL.fullmatch(name) or CLOCK_TREE.fullmatch(name) or
                any(pattern.fullmatch(name) for _, pattern in REPAIR_BUFFERS))


# Storage

def find_hold_multiplexers(graph, storage):
    """Return the hold multiplexer of each storage flop, the inverters that serve only one, and the rest."""
    multiplexers = {}
    inverters = set()
    ways = Counter()
    unheld = []
    for flop in storage:
        outputs = set(graph.output_nets(flop))
        driver = graph.driver_of(graph.pin_net(flop, "D"))[0]

        # Step back over repair buffers between the multiplexer and D
        buffered = False
        while is_inserted_buffer(graph, driver):
            buffered = True
            driver = graph.driver_of(graph.input_nets(driver)[0])[0]
        if driver in (None, "port"):
            unheld.append(flop)
            continue

        # Look for the flop's own output at the driver, directly or through one inverter
        inputs = graph.input_nets(driver)
        way = "direct" if outputs & set(inputs) else None
        for net in inputs:
            source = graph.driver_of(net)[0]
            if way is None and source not in (None, "port") and graph.cell(source).is_inverter() and \
                    outputs & set(graph.input_nets(source)):
                way = "through an inverter"
                if len(graph.loads[net]) == 1:
                    inverters.add(source)
        if way is None:
            unheld.append(flop)
            continue
        ways[way + (" behind a repair buffer" if buffered else "")] += 1
        multiplexers[flop] = driver
    return multiplexers, inverters, ways, unheld


def word_gated(graph, flop):
    """True when a word clock gate drives the flop's clock, through buffers or inverters only."""
    cell = graph.cell(flop)
    net = next((net for pin, net in graph.netlist.connections[flop] if pin in cell.clock_pins), None)
    driver = graph.driver_of(net)[0]
    while driver not in (None, "port") and (graph.cell(driver).is_buffer() or graph.cell(driver).is_inverter()):
        driver = graph.driver_of(graph.input_nets(driver)[0])[0]
    return driver not in (None, "port") and graph.cell(driver).clock_gate and bool(WORD_GATE.search(driver))


def removed_storage(path):
    """Storage bits that the synthesis register report lists as removed."""
    removed = []
    for line in open_text(path).splitlines():
        fields = line.split("\t")
        if len(fields) > 1 and STORAGE.search(fields[0]) and fields[1] == "removed":
            removed.append(fields[0])
    return removed


# Kinds

def clock_nets(graph):
    """Nets that reach a clock pin through buffers, inverters and clock gates."""
    nets = set()
    pending = []
    for name, pairs in graph.netlist.connections.items():
        cell = graph.cell(name)
        pending.extend(net for pin, net in pairs if pin in cell.clock_pins)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = graph.driver_of(net)[0]
        if driver in (None, "port"):
            continue
        cell = graph.cell(driver)
        if cell.clock_gate:
            pending.extend(net for pin, net in graph.netlist.connections[driver] if pin in cell.clock_pins)
        elif (cell.is_buffer() or cell.is_inverter()) and not CLOCK_MUX.search(driver):
            pending.extend(graph.input_nets(driver))
    return nets


def hold_class(graph, name):
    """Class of a hold cell, from the source of its buffer chain and the first ends of its output's cone."""
    source, source_pin = name, None
    while is_inserted_buffer(graph, source):
        source, source_pin = graph.driver_of(graph.input_nets(source)[0])

    # Walk forward through buffers and logic to registers, macros and ports
    ends = []
    seen = {name}
    frontier = [name]
    for _ in range(CONE_DEPTH):
        following = []
        for cell_name in frontier:
            for load, pin in graph.fanout(cell_name):
                if load == "port" or graph.cell(load).sequential or graph.cell(load).macro:
                    ends.append((load, pin))
                elif load not in seen:
                    seen.add(load)
                    following.append(load)
        frontier = following
    source_port = source_pin if source == "port" else ""
    end_ports = [pin for load, pin in ends if load == "port"]
    if source_port.startswith("scan_in") or any(port.startswith("scan_out") for port in end_ports):
        return "scan port"
    if source_port.startswith("thru_in"):
        return "through bus in"
    if any(port.startswith("thru_out") for port in end_ports):
        return "through bus out"
    if source_port:
        return "other input ports"
    if end_ports:
        return "other output ports"
    if any(load != "port" and graph.cell(load).macro for load, _ in ends):
        return "memory inputs"
    if any(pin == "SI" for _, pin in ends):
        return "scan hop"
    return "register pairs"


def sort_by_kind(graph, standard, synthesized, storage, multiplexers, inverters):
    """Kind of every routed standard cell."""
    clocks = clock_nets(graph)
    kinds = {}
    for name, master in standard.items():
        cell = graph.cells[master]
        if SPARE.match(name):
            kind = "spare cells"
        elif master.startswith("TIE"):
            kind = "tie cells"
        elif name in storage:
            kind = "storage flops"
        elif cell.clock_gate:
            kind = "word clock gates" if WORD_GATE.search(name) else "clock gates"
        elif name in multiplexers:
            kind = "hold multiplexers"
        elif name in inverters:
            kind = "hold inverters"
        elif HOLD_CELL.fullmatch(name):
            kind = "hold cells, " + hold_class(graph, name)
        elif CLOCK_MUX.search(name):
            kind = "clock muxes"
        elif CLOCK_TREE.fullmatch(name) or ((cell.is_buffer() or cell.is_inverter())
                                            and set(graph.output_nets(name)) & clocks):
            kind = "clock tree buffers and inverters"
        else:
            kind = next((f"repair buffers, {label}" for label, pattern in REPAIR_BUFFERS
                         if pattern.fullmatch(name)), None)
            if kind is None and name not in synthesized:
                fail(f"{name} ({master}) is not in the synthesized netlist and has no name that the flow gives")
            if kind is None:
                kind = "other registers" if cell.sequential else "logic"
        kinds[name] = kind
    return kinds


# Units

def unit_of_name(name):
    """Unit of a cell that carries its hierarchy, or None."""
    if SPARE.match(name):
        return "spare cells"
    if not name.startswith("u_duc."):
        return None
    parts = re.split(r"\.(?![^\[]*\])", name)
    top = parts[1]
    if top.startswith("g_lane["):
        return "u_duc.g_lane[*].u_lane_fifo" if parts[2:3] == ["u_lane_fifo"] else "u_duc.g_lane[*]"
    if top == "u_welch_clock_gate":
        return "u_duc.u_welch"
    if re.fullmatch(r"u_\w+_(clock_mux|reset_sync)", top):
        return "clock muxes and reset synchronizers"
    return "u_duc." + top


def next_cell(graph, name, forward):
    """First cell that an instance drives, or with forward False, the first that drives it."""
    if forward:
        return next((load for load, _ in graph.fanout(name) if load != "port"), None)
    drivers = (graph.driver_of(net)[0] for net in graph.input_nets(name))
    return next((driver for driver in drivers if driver not in (None, "port")), None)


def assign_units(graph):
    """Unit of every instance, and how the cells without hierarchy got theirs."""
    units = {}
    for name in graph.netlist.masters:
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = unit
    how = Counter()

    # Follow the first load to a cell with hierarchy, else the first driver
    for forward in (True, False):
        for name in graph.netlist.masters:
            chain = []
            current = name
            while current is not None and current not in units:
                if current in chain:
                    fail(f"{graph.netlist.path}: no cell with hierarchy around {name}, the walk runs in a loop")
                chain.append(current)
                current = next_cell(graph, current, forward)
            if current is None:
                if not forward:
                    fail(f"{graph.netlist.path}: no cell with hierarchy drives or loads {name}")
                continue
            for item in chain:
                units[item] = units[current]
                how["first load" if forward else "driver"] += 1
    return units, how


# Tables

def read_signoff_area(path):
    if path is None:
        return None
    if not Path(path).is_file():
        fail(f"no sign-off report {path}")
    try:
        return float(json.loads(Path(path).read_text())["figures"]["cell_area_um2"])
    except (KeyError, ValueError, TypeError):
        fail(f"{path} has no cell_area_um2 figure")


def fmt_count(value):
    return "" if value is None else f"{value:,}"


def fmt_area(value, sign=False):
    return f"{value:+,.1f}" if sign else f"{value:,.1f}"


def print_table(title, header, rows):
    print(f"Area table: {title}")
    print("  " + "".join(f"{item:>14s}" if column else f"{item:52s}" for column, item in enumerate(header)))
    for row in rows:
        print("  " + "".join(f"{item:>14s}" if column else f"{item:52s}" for column, item in enumerate(row)))


def rst_table(title, header, rows, notes):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {item}" for item in row[1:])
    lines.append("")
    for note in notes:
        lines.extend([note, ""])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--synth", required=True, type=Path)
    parser.add_argument("--registers", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--storage-bits", required=True, type=int)
    parser.add_argument("--signoff-report", type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Read the libraries, both netlists and the layout
    cells = read_liberty(args.liberty)
    physical_sizes = read_lef(args.lef, cells)
    routed = read_netlist(args.netlist)
    synthesized = read_netlist(args.synth)
    components = read_components(args.layout)
    print(f"Area table: {args.layout}, {len(components)} components")
    for netlist in (routed, synthesized):
        unknown = sorted({master for master in netlist.masters.values() if master not in cells})
        if unknown:
            fail(f"{netlist.path}: no Liberty cell for {', '.join(unknown[:5])}")
    graph = Graph(routed, cells)

    # Split the routed standard cells from the macros
    standard = {name: master for name, master in routed.masters.items() if not cells[master].macro}
    macros = {name: master for name, master in routed.masters.items() if cells[master].macro}
    area = {name: area_of(cells, master) for name, master in standard.items()}
    routed_area = sum(area.values())
    box_area = sum(cells[master].box for master in standard.values())
    macro_area = sum(cells[master].box for master in macros.values())

    # Count the physical cells of the layout and match the rest with the netlist
    physical = Counter()
    physical_area = Counter()
    placed = Counter()
    for name, master, status in components:
        kind = next((kind for kind, pattern in LEFT_OUT.items() if re.fullmatch(pattern, master)), None)
        if kind is None:
            placed[master] += 1
            continue
        if master not in physical_sizes:
            fail(f"physical cell {master} has no size in the LEF files")
        physical[kind] += 1
        physical_area[kind] += physical_sizes[master]
    netlist_masters = Counter(routed.masters.values())
    if placed != netlist_masters:
        difference = sorted(((placed - netlist_masters) + (netlist_masters - placed)).items())[:4]
        fail(f"{args.layout} and {args.netlist} differ in cells, such as {difference}")
    print(f"Area table: layout and netlist agree on {len(standard)} standard cells and {len(macros)} macros")

    # Find the storage flops and what holds each
    storage = sorted(name for name in standard if STORAGE.search(name) and cells[standard[name]].sequential)
    removed_bits = removed_storage(args.registers)
    multiplexers, inverters, ways, unheld = find_hold_multiplexers(graph, storage)
    gated = [flop for flop in unheld if word_gated(graph, flop)]
    print(f"Area table: {len(storage)} storage flops and {len(removed_bits)} storage bits that synthesis "
          f"removed as unused, {len(storage) + len(removed_bits)} of {args.storage_bits}")
    print(f"Area table: {len(multiplexers)} hold multiplexers "
          f"({', '.join(f'{count} {way}' for way, count in sorted(ways.items()))}), "
          f"{len(inverters)} inverters that serve only one, {len(gated)} flops on word clock gates")
    if len(storage) + len(removed_bits) != args.storage_bits:
        fail(f"{len(storage)} storage flops and {len(removed_bits)} removed bits are not the "
             f"{args.storage_bits} storage bits")
    if len(unheld) > len(gated):
        flop = next(flop for flop in unheld if flop not in gated)
        fail(f"{len(unheld) - len(gated)} storage flops have neither a hold multiplexer nor a word clock gate, "
             f"such as {flop}")
    if len(set(multiplexers.values())) != len(multiplexers):
        fail(f"{len(multiplexers) - len(set(multiplexers.values()))} hold multiplexers serve more than one flop")

    # Sort every routed cell by kind
    kinds = sort_by_kind(graph, standard, synthesized.masters, set(storage), set(multiplexers.values()), inverters)
    count = Counter(kinds.values())
    kind_area = Counter()
    for name, kind in kinds.items():
        kind_area[kind] += area[name]
    if sum(count.values()) != len(standard) or abs(sum(kind_area.values()) - routed_area) > 1e-6:
        fail(f"the kinds add up to {sum(kind_area.values()):.4f} um2, the routed cells to {routed_area:.4f} um2")
    print(f"Area table: the kinds add up to the {len(standard)} routed standard cells, {routed_area:.4f} um2")

    # Hold the total to the sign-off figure, which counts LEF boxes
    signoff_area = read_signoff_area(args.signoff_report)
    odd_masters = Counter(master for master in standard.values() if abs(cells[master].area - cells[master].box) > 1e-9)
    signoff_note = (f"The routed cells are {routed_area:,.4f} um2 at their Liberty area and "
                    f"{box_area:,.4f} um2 at their LEF size.")
    print(f"Area table: routed standard cells {routed_area:.4f} um2 by Liberty, {box_area:.4f} um2 by LEF size, "
          f"{sum(odd_masters.values())} cells of {len(odd_masters)} masters differ")
    if signoff_area is None:
        print("Area table: no sign-off report given, so the total is not compared with cell_area_um2")
        signoff_note += " No sign-off report was given, so the total was not compared with the sign-off."
    else:
        by_liberty = round(routed_area - signoff_area, 4) + 0.0
        by_lef = round(box_area - signoff_area, 4) + 0.0
        print(f"Area table: sign-off cell_area_um2 {signoff_area:.4f}, difference {by_liberty:+.4f} by Liberty, "
              f"{by_lef:+.4f} by LEF size")
        if abs(box_area - signoff_area) > 0.001:
            fail(f"routed standard cells at LEF size ({box_area:.4f} um2) and the sign-off's cell_area_um2 "
                 f"({signoff_area:.4f} um2) differ by {box_area - signoff_area:+.4f} um2")
        signoff_note += (f" The sign-off's ``cell_area_um2`` ({signoff_area:,.4f} um2, {args.signoff_report}) "
                         f"counts LEF sizes and equals the second figure. The first differs by {by_liberty:+.4f} um2 "
                         f"because {sum(odd_masters.values())} cells of {len(odd_masters)} masters "
                         f"({', '.join(sorted(odd_masters)[:3])}{', ...' if len(odd_masters) > 3 else ''}) "
                         "have a Liberty area other than their LEF size.")

    # Compare the routed cells with the synthesized ones
    synthesized_cells = {name: master for name, master in synthesized.masters.items() if not cells[master].macro}
    synthesized_area = sum(area_of(cells, master) for master in synthesized_cells.values())
    for master in set(synthesized_cells.values()):
        if scan_twin(master) not in cells:
            fail(f"no Liberty cell for {scan_twin(master)}, the scan twin of {master}")
    twin_area = sum(area_of(cells, scan_twin(master)) for master in synthesized_cells.values())
    resized = Counter()
    resized_area = Counter()
    removed_count = 0
    removed_area = 0.0
    for name, master in synthesized_cells.items():
        twin = scan_twin(master)
        if name not in standard:
            removed_count += 1
            removed_area += area_of(cells, twin)
        elif standard[name] != twin:
            label = "Vt only" if VT_SUFFIX.sub("", standard[name]) == VT_SUFFIX.sub("", twin) else "drive or function"
            resized[label] += 1
            resized_area[label] += area[name] - area_of(cells, twin)

    # Split the growth from synthesis to routing
    inserted_count = Counter()
    inserted_area = Counter()
    for name, kind in kinds.items():
        if name not in synthesized_cells:
            inserted_count[kind] += 1
            inserted_area[kind] += area[name]
    tap_area = physical_area["tap"]
    growth = routed_area + tap_area - twin_area
    parts = sum(inserted_area.values()) + sum(resized_area.values()) - removed_area + tap_area
    if abs(growth - parts) > 1e-6:
        fail(f"the growth of {growth:.4f} um2 and its parts, {parts:.4f} um2, differ")
    ratio = (routed_area + tap_area) / twin_area
    print(f"Area table: synthesized {synthesized_area:.1f} um2, {twin_area:.1f} um2 at scan twins' area, "
          f"routed cells and taps {routed_area + tap_area:.1f} um2, growth {100 * (ratio - 1):.2f}%, "
          "and its parts add up to it")

    # Sort every routed cell by unit
    units, how = assign_units(graph)
    unit_count = Counter()
    unit_area = Counter()
    unit_inserted = Counter()
    unit_inserted_area = Counter()
    for name in standard:
        unit_count[units[name]] += 1
        unit_area[units[name]] += area[name]
        if name not in synthesized_cells and not SPARE.match(name):
            unit_inserted[units[name]] += 1
            unit_inserted_area[units[name]] += area[name]
    if abs(sum(unit_area.values()) - routed_area) > 1e-6:
        fail(f"the units add up to {sum(unit_area.values()):.4f} um2, the routed cells to {routed_area:.4f} um2")
    macro_units = sorted({units[name] for name in macros})

    # Kind table
    shown = [kind for kind in KINDS if count[kind] or not kind.startswith("hold cells, ")
             or kind.split(", ")[1] in HOLD_CLASSES_SHOWN]
    kind_rows = [[kind[0].upper() + kind[1:], fmt_count(count[kind]), fmt_area(kind_area[kind])] for kind in shown]
    kind_rows.append(["Routed standard cells", fmt_count(len(standard)), fmt_area(routed_area)])
    kind_rows.append(["Taps", fmt_count(physical["tap"]), fmt_area(physical_area["tap"])])
    kind_rows.append(["Fill, outside the cell area", "", fmt_area(physical_area["fill"])])
    kind_rows.append(["Decap, outside the cell area", "", fmt_area(physical_area["decap"])])
    kind_rows.append(["Macros, outside the cell area", fmt_count(len(macros)), fmt_area(macro_area)])
    kind_notes = [
        f"Storage flops are those of the six crossing FIFOs. Synthesis removed {len(removed_bits):,} of the "
        f"{args.storage_bits:,} storage bits as unused, so {len(storage):,} remain. A hold multiplexer is the cell "
        "that drives a storage flop's D pin and takes that flop's output, directly or through one inverter "
        f"({', '.join(f'{count:,} {way}' for way, count in sorted(ways.items())) or 'none found'}). "
        "Hold inverters are those inverters when they drive nothing else. "
        + (f"A word clock gate clocks {len(gated):,} storage flops instead." if gated
           else "No storage flop is clocked by a word clock gate."),
        "Hold cells are split by the source of the buffer chain that they sit in and by the registers, macros "
        "and ports that their output reaches first, through buffers and logic. The closure report follows the "
        "worst hold path through each cell instead, so a hold cell behind logic that an input port feeds is a "
        "register pair here and an input port there.",
        "Repair buffers are found by the names that the flow gives them: port buffers (``inputN``, "
        "``outputN``, ``*_port_buffer``), setup rebuffering and remapping (``rebufferN``, ``splitN``, ``cloneN``, ``remapN``) and slew, "
        "capacitance and fanout (``load_slewN``, ``wireN``, ``max_capN``, ``max_lengthN``, ``fanoutN``). "
        "Clock tree cells are the tree builder's (``clkbuf_*``, ``clkload*``, ``macro_clock_buffer_*``) and "
        "every other buffer or inverter that drives a clock net.",
        "Cell areas are the Liberty figures at SS. Taps, fill, decap and macros are counted from the DEF at "
        "their LEF size. " + signoff_note,
    ]

    # Growth table
    growth_rows = [["Synthesized netlist", fmt_count(len(synthesized_cells)), fmt_area(synthesized_area)],
                   ["Synthesized netlist at scan twins' area", "", fmt_area(twin_area)]]
    for kind in KINDS:
        if inserted_count[kind]:
            growth_rows.append([f"Inserted: {kind}", fmt_count(inserted_count[kind]),
                                fmt_area(inserted_area[kind], sign=True)])
    for label in ("drive or function", "Vt only"):
        growth_rows.append([f"Resized by repair, {label}", fmt_count(resized[label]),
                            fmt_area(resized_area[label], sign=True)])
    growth_rows.append(["Removed by the flow", fmt_count(removed_count), fmt_area(-removed_area, sign=True)])
    growth_rows.append(["Taps", fmt_count(physical["tap"]), fmt_area(tap_area, sign=True)])
    growth_rows.append(["Routed cells and taps", fmt_count(len(standard) + physical["tap"]),
                        fmt_area(routed_area + tap_area)])
    growth_rows.append(["Growth", "", f"{100 * (ratio - 1):.2f}%"])
    growth_notes = [
        "Every DFFHQN and DFFLQN flop of the synthesized netlist counts at the area of the SDFH or SDFL twin "
        "that the scan swap stage puts in its place. A resized cell keeps its name from the synthesized "
        "netlist and has another master than its scan twin. The growth is routed cells and taps over the "
        "synthesized netlist at scan twins' area.",
    ]

    # Unit table
    order = sorted(unit_area, key=lambda unit: (unit == "spare cells", -unit_area[unit]))
    unit_rows = [[f"``{unit}``" if unit.startswith("u_duc") else unit[0].upper() + unit[1:],
                  fmt_count(unit_count[unit]), fmt_area(unit_area[unit]),
                  fmt_count(unit_inserted[unit]), fmt_area(unit_inserted_area[unit])] for unit in order]
    unit_rows.append(["Total", fmt_count(len(standard)), fmt_area(routed_area),
                      fmt_count(sum(unit_inserted.values())), fmt_area(sum(unit_inserted_area.values()))])
    unit_notes = [
        "Synthesized logic and the cells that the tree builder and repair inserted carry no hierarchy in "
        "their names. Each takes the unit of the first cell that it drives, followed until a cell with "
        f"hierarchy is reached ({how['first load']:,} cells). A cell whose loads are only ports takes the "
        f"unit of its first driver instead ({how['driver']:,} cells). Inserted cells are those that the "
        "synthesized netlist does not hold, spares left out. The "
        f"{len(macros)} macros ({fmt_area(macro_area)} um2) lie in {', '.join(f'``{unit}``' for unit in macro_units)} "
        "and are not counted here.",
    ]

    # Print the summary and write the tables
    print_table("by kind", ["Kind", "Cells", "Area (um2)"], kind_rows)
    print_table("growth", ["Part", "Cells", "Area (um2)"], growth_rows)
    print_table("by unit", ["Unit", "Cells", "Area (um2)", "Inserted", "Inserted um2"],
                [[row[0].strip("`")] + row[1:] for row in unit_rows])
    lines = [f".. Generated by checks/area_table.py from {args.netlist}, {args.layout} and {args.synth}.", ""]
    lines += rst_table(f"{args.title}, routed cells by kind", ["Kind", "Cells", "Area (um2)"], kind_rows, kind_notes)
    lines += rst_table(f"{args.title}, growth from synthesis to routing", ["Part", "Cells", "Area (um2)"],
                       growth_rows, growth_notes)
    lines += rst_table(f"{args.title}, routed cells by unit",
                       ["Unit", "Cells", "Area (um2)", "Inserted cells", "Inserted area (um2)"], unit_rows, unit_notes)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"Area table: written to {args.output}")


if __name__ == "__main__":
    finish(NAME, main)
