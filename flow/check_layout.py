#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import itertools
import json
import math
import re
import sys

# Targets from the statement of work (Targets) and the plan (First floorplan,
# Memories, Interfaces and pins, Scan and clock gating)
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
UTILIZATION_GROWTH_PCT = 5.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
CHANNEL_UM = 18.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M7"
COLUMNS = [
    [("overlap_ram", "fakeram7_128x64"), ("window_ram", "fakeram7_256x32")],
    [("fft_delay1_ram", "fakeram7_128x64"), ("fft_delay2_ram", "fakeregfile_64x64")],
    [("acc_bank0", "fakeram_256x64"), ("acc_bank1", "fakeram_256x64")],
]
CHAINS = {"core_clk": 15, "lane0_clk": 1, "lane1_clk": 1, "lane2_clk": 1, "lane3_clk": 1,
          "ring_clk": 1}
EDGE_UM = 0.01
SPARE_REACH_UM = 30.0


class Check:
    def __init__(self, spares_used=0):
        self.passed = 0
        self.failed = 0
        self.spares_used = spares_used

    def expect(self, name, condition, detail):
        if condition:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def check_outline(check, facts):
    settings = facts["settings"]
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.expect("outline", width > height and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, target {ASPECT}:1 "
                 "long side east-west")
    # The core is sized for the target once the clock trees and hold repair are
    # in, so a placement sits up to UTILIZATION_GROWTH_PCT below it.
    utilization = float(facts["utilization_pct"])
    low = UTILIZATION_PCT - UTILIZATION_GROWTH_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    check.expect("utilization", low <= utilization <= high,
                 f"{utilization:.2f}% of the core, {low}% to {high}% before the clock trees "
                 f"and hold repair, target {UTILIZATION_PCT}% when routed")
    check.expect("utilization setting", float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
                 f"CORE_UTILIZATION {settings['CORE_UTILIZATION']}")
    ratio = float(settings["DIE_ASPECT_RATIO"])
    check.expect("aspect setting", abs(1.0 / ratio - ASPECT) < 1e-6,
                 f"DIE_ASPECT_RATIO {ratio} (height over width)")


def check_macros(check, facts):
    core = facts["core"]
    macros = facts["macros"]
    settings = facts["settings"]
    check.expect("macro count", len(macros) == 6, f"{len(macros)} macros")
    found = {}
    for column in COLUMNS:
        for role, master in column:
            matches = [m for m in macros if re.search(rf"(^|[./])u_{role}([./]|$)", m["name"])]
            if len(matches) != 1:
                check.expect(f"macro {role}", False, f"{len(matches)} instances match u_{role}")
                continue
            macro = matches[0]
            found[role] = macro
            check.expect(f"macro {role}", macro["master"] == master,
                         f"{macro['name']} is {macro['master']}, {macro['orient']}, "
                         f"pins face {macro['pin_side']}")
            check.expect(f"macro {role} pins west", macro["pin_side"] == "west",
                         f"pins face {macro['pin_side']}")
    if len(found) != 6:
        return

    # Columns in data-flow order, flush south, the last flush east
    column_x = []
    for number, column in enumerate(COLUMNS):
        boxes = [found[role]["box"] for role, _ in column]
        pin_edges = {round(box[0], 3) for box in boxes}
        check.expect(f"column {number} pin edge", len(pin_edges) == 1,
                     f"pin edges at x {sorted(pin_edges)}")
        bottom = min(box[1] for box in boxes)
        check.expect(f"column {number} south", abs(bottom - core[1]) <= EDGE_UM,
                     f"bottom at {bottom:.3f}, core edge {core[1]:.3f}")
        column_x.append(min(box[0] for box in boxes))
    check.expect("column order", column_x == sorted(column_x) and len(set(column_x)) == 3,
                 f"columns west to east at x {', '.join(f'{x:.2f}' for x in column_x)}")
    east = max(found[role]["box"][2] for role, _ in COLUMNS[-1])
    check.expect("east column flush", abs(east - core[2]) <= EDGE_UM,
                 f"east edge {east:.3f}, core edge {core[2]:.3f}")

    # Channels in front of every pin edge
    for role, macro in found.items():
        box = macro["box"]
        gap = box[0] - core[0]
        for other in macros:
            ob = other["box"]
            if other is macro or ob[2] > box[0] or ob[3] <= box[1] or ob[1] >= box[3]:
                continue
            gap = min(gap, box[0] - ob[2])
        check.expect(f"channel {role}", gap >= CHANNEL_UM,
                     f"{gap:.2f} um free west of the pin edge, at least {CHANNEL_UM}")

    # Keep-outs
    halo = float(settings["MACRO_HALO"])
    check.expect("keep-out setting", halo > 0 and float(settings["MACRO_CHANNEL"]) >= CHANNEL_UM,
                 f"MACRO_HALO {halo} um, MACRO_CHANNEL {settings['MACRO_CHANNEL']} um")
    check.expect("keep-out", facts["cells_in_keepout"] == 0,
                 f"{facts['cells_in_keepout']} standard cells within {halo} um of a macro")

    # Through-bus corridor along the north edge
    thru = [p["y"] for p in facts["pins"] if p["name"].startswith("thru_")]
    if thru:
        floor = min(thru)
        top = max(m["box"][3] for m in macros)
        check.expect("corridor", top < floor,
                     f"macros end at y {top:.2f}, through bus from y {floor:.2f} to the north edge")

        # No carrier path register in the corridor, which starts 2 um below the bus
        paths = facts.get("carrier_registers", [])
        check.expect("carrier paths found", len(paths) > 0 and all(p["registers"] > 0 for p in paths),
                     f"{len(paths)} carrier paths with registers")
        for path in paths:
            check.expect(f"carrier path {path['path']} below corridor", path["top"] <= floor - 2.0,
                         f"{path['registers']} registers up to y {path['top']:.2f}, corridor from y {floor - 2.0:.2f}")

    # No carrier path register over a lane's capture registers
    lanes = facts.get("lane_capture", [])
    check.expect("lane capture registers found", len(lanes) == 4, f"{len(lanes)} lanes with capture registers")
    for path in facts.get("carrier_registers", []):
        check.expect(f"carrier path {path['path']} clear of the lanes", path["over_lane_capture"] == 0,
                     f"{path['over_lane_capture']} registers over the lanes' capture registers")


def pin_groups(facts):
    groups = {}
    for pin in facts["pins"]:
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        groups.setdefault(base, []).append(pin)
    return groups


def check_pins(check, facts):
    die = facts["die"]
    width = die[2] - die[0]
    middle = (die[0] + die[2]) / 2
    pins = facts["pins"]
    groups = pin_groups(facts)

    def side(names, expected):
        chosen = [p for p in pins if any(re.fullmatch(n, re.sub(r"\[\d+\]$", "", p["name"])) for n in names)]
        wrong = [p["name"] for p in chosen if p["side"] != expected]
        check.expect(f"pins {'/'.join(names)}", chosen and not wrong,
                     f"{len(chosen)} pins, {len(wrong)} off the {expected} edge"
                     + (f" such as {wrong[0]}" if wrong else ""))
        return chosen

    thru_in = side(["thru_in"], "west")
    thru_out = side(["thru_out"], "east")
    carrier = side([r"s_carrier_\w+"], "west")
    dac = side([r"m_dac_\w+"], "south")
    side(["sysref"], "south")
    ring = side([r"ring_\w+"], "north")
    test = side(["core_clk", "core_rst_n", "test_clk", "test_mode", "scan_en", "scan_in", "scan_out"], "north")

    # Through bus at the top, in and out at the same heights
    heights_in = {p["name"].split("[")[1]: p["y"] for p in thru_in}
    heights_out = {p["name"].split("[")[1]: p["y"] for p in thru_out}
    offset = max((abs(heights_in[b] - heights_out.get(b, -1e9)) for b in heights_in), default=1e9)
    check.expect("thru heights", heights_in.keys() == heights_out.keys() and offset < 0.05,
                 f"largest height difference between thru_in and thru_out bits {offset:.3f} um")
    if thru_in and carrier:
        check.expect("carrier below thru", max(p["y"] for p in carrier) < min(p["y"] for p in thru_in),
                     f"carrier pins up to y {max(p['y'] for p in carrier):.2f}, "
                     f"thru_in from y {min(p['y'] for p in thru_in):.2f}")
    # Carrier stream by slot: slot 0 north of slot 1, each in bit order from
    # the north, the handshake pins between them
    data = {int(p["name"].split("[")[1].rstrip("]")): p["y"] for p in carrier if p["name"].startswith("s_carrier_tdata[")}
    control = [p["y"] for p in carrier if not p["name"].startswith("s_carrier_tdata")]
    if len(data) == 64 and len(control) == 3:
        slot0 = [data[bit] for bit in range(32)]
        slot1 = [data[bit] for bit in range(32, 64)]
        ordered = all(a > b for a, b in zip(slot0, slot0[1:])) and all(a > b for a, b in zip(slot1, slot1[1:]))
        check.expect("carrier slots in bit order", ordered, "each slot's bits descend from the north in bit order"
                     if ordered else "a slot's bits are out of order")
        check.expect("carrier slot 1 south of slot 0", max(slot1) < min(control) and max(control) < min(slot0),
                     f"slot 0 y {min(slot0):.2f} to {max(slot0):.2f}, handshake {min(control):.2f} to "
                     f"{max(control):.2f}, slot 1 {min(slot1):.2f} to {max(slot1):.2f}")

        # Each carrier path beside the slot that feeds it: carrier c arrives in
        # slot c mod 2, so the slot's pins must lie within 5 um of the middle
        # 80% of the path's register heights
        for path in facts.get("carrier_registers", []):
            slot = (slot0, slot1)[int(path["path"]) % 2]
            near = min(slot) <= path["high"] + 5.0 and max(slot) >= path["low"] - 5.0
            check.expect(f"carrier path {path['path']} beside slot {int(path['path']) % 2}", near,
                         f"registers y {path['low']:.2f} to {path['high']:.2f}, slot y {min(slot):.2f} to {max(slot):.2f}")
    else:
        check.expect("carrier stream pins", False, f"{len(data)} data and {len(control)} handshake pins found")
    if dac:
        check.expect("dac west end", max(p["x"] for p in dac) < die[0] + width / 4,
                     f"DAC pins up to x {max(p['x'] for p in dac):.2f}")
    if ring:
        check.expect("ring west part", max(p["x"] for p in ring) < middle,
                     f"ring pins up to x {max(p['x'] for p in ring):.2f}, middle {middle:.2f}")
    if test:
        spread = max(abs(p["x"] - middle) for p in test)
        check.expect("test and core pins centre", spread < width / 4,
                     f"furthest {spread:.2f} um from the middle of the north edge")
    clocks = {p["name"]: p for p in pins if p["name"] in ("core_clk", "test_clk")}
    if len(clocks) == 2:
        distance = abs(clocks["core_clk"]["x"] - clocks["test_clk"]["x"])
        check.expect("test_clk beside core_clk", distance <= 5.0, f"{distance:.2f} um apart")
    else:
        check.expect("test_clk beside core_clk", False, "a clock pin is missing")

    # Lanes side by side, west of the centre
    spans = []
    for lane in range(4):
        lane_pins = [p for p in pins if re.match(rf"lane{lane}_", p["name"])]
        wrong = [p["name"] for p in lane_pins if p["side"] != "south" or p["x"] >= middle]
        check.expect(f"lane{lane} pins", len(lane_pins) == 42 and not wrong,
                     f"{len(lane_pins)} pins, {len(wrong)} off the south edge west of the middle")
        if lane_pins:
            spans.append((min(p["x"] for p in lane_pins), max(p["x"] for p in lane_pins), lane))
    spans.sort()
    apart = all(spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1))
    check.expect("lanes side by side", len(spans) == 4 and apart,
                 ", ".join(f"lane{lane} x {lo:.1f}-{hi:.1f}" for lo, hi, lane in spans))

    unplaced = [name for name, group in groups.items() if any(p["side"] not in
                ("west", "east", "north", "south") for p in group)]
    check.expect("pins placed", not unplaced, f"{len(pins)} pins on the die edge")


def check_scan(check, facts):
    settings = facts["settings"]
    planned = settings["SCAN_CHAINS"].split()
    plan = dict(zip(planned[0::2], (int(n) for n in planned[1::2])))
    check.expect("chain setting", plan == CHAINS, f"SCAN_CHAINS {settings['SCAN_CHAINS']}")
    chains = facts["chains"]
    check.expect("chain count", len(chains) == sum(CHAINS.values()), f"{len(chains)} chains")
    groups = {}
    for chain in chains:
        index = chain["index"]
        ok = (not chain["fault"] and len(chain["clocks"]) == 1
              and chain["scan_out"] == f"scan_out[{index}]")
        check.expect(f"chain {index}", ok,
                     f"{chain['length']} flops on {', '.join(chain['clocks']) or 'no clock'}, "
                     f"to {chain['scan_out'] or 'nowhere'}"
                     + (", inverted" if chain["inverted"] else "")
                     + (f", {chain['fault']}" if chain["fault"] else ""))
        check.expect(f"chain {index} tail", not chain["tail_first_stage"],
                     "ends on a synchronizer first stage" if chain["tail_first_stage"]
                     else "ends on an ordinary flop")
        if len(chain["clocks"]) == 1:
            groups.setdefault(chain["clocks"][0], []).append(chain["length"])
    for clock, count in CHAINS.items():
        lengths = groups.get(clock, [])
        check.expect(f"chains on {clock}", len(lengths) == count and
                     (not lengths or max(lengths) - min(lengths) <= 1),
                     f"{len(lengths)} chains of {count}, lengths {min(lengths, default=0)} "
                     f"to {max(lengths, default=0)}")
    check.expect("scan flops chained", facts["chained_flops"] == facts["scan_flops"],
                 f"{facts['chained_flops']} of {facts['scan_flops']} scan flops")


def free_spans(row, macros, halo):
    x0, x1, y = row
    spans = [(x0, x1)]
    for macro in macros:
        box = macro["box"]
        if not box[1] - halo < y < box[3] + halo:
            continue
        cut_x0, cut_x1 = box[0] - halo, box[2] + halo
        spans = [piece for a, b in spans
                 for piece in ((a, min(b, cut_x0)), (max(a, cut_x1), b)) if piece[1] > piece[0]]
    return spans


def worst_reach(rows, points):
    """Largest distance from a row point to its nearest group.

    Along a row the distance to the nearest group is largest at a span's ends
    or where two groups are equally near, so only those points are measured.
    """
    worst = (0.0, None)
    for x0, x1, y in rows:
        candidates = [x0, x1]
        for (ax, ay), (bx, by) in itertools.combinations(points, 2):
            if ax != bx:
                x = (bx * bx + by * by - ax * ax - ay * ay - 2 * y * (by - ay)) / (2 * (bx - ax))
                if x0 < x < x1:
                    candidates.append(x)
        for x in candidates:
            distance = min((math.hypot(x - px, y - py) for px, py in points), default=math.inf)
            if distance > worst[0]:
                worst = (distance, (x, y))
    return worst


def check_spares(check, facts):
    settings = facts["settings"]
    spares = facts["spares"]
    prefix = settings["SPARE_PREFIX"]
    planned = settings["SPARE_CELLS"].split()
    mix = {cell: int(count) for cell, count in zip(planned[0::2], planned[1::2])}
    for cell in settings["SPARE_TIE_CELLS"].split():
        mix[cell] = mix.get(cell, 0) + 1
    columns, rows = (int(n) for n in settings["SPARE_GRID"].split())
    groups = spares["groups"]
    size = sum(mix.values())

    wrong = [g["name"] for g in groups if g["cells"] != size or not g["name"].startswith(prefix)]
    check.expect("spare groups", len(groups) == columns * rows and not wrong,
                 f"{len(groups)} groups of {columns * rows} on a {columns} x {rows} grid, "
                 f"{len(wrong)} without {size} cells" + (f" such as {wrong[0]}" if wrong else ""))

    counts = spares["cells"]
    expected = {cell: count * columns * rows for cell, count in mix.items()}
    check.expect("spare cells", counts == expected and sum(counts.values()) > 0,
                 f"{sum(counts.values())} cells: "
                 + ", ".join(f"{counts.get(cell, 0)} {cell}" for cell in sorted(set(expected) | set(counts)))
                 + f", {size} a group")

    # Count the spares that a change has wired in
    used = spares.get("used")
    free = sum(count for cell, count in counts.items() if not cell.startswith("TIE")) - len(used or [])
    check.expect("spare use", used is not None and len(used) == check.spares_used,
                 f"{len(used or [])} spares used, {free} free, {check.spares_used} expected"
                 + (f", such as {used[0]}" if used else "") if used is not None else "no list of used spares")

    faults = spares["faults"]
    check.expect("spare ties", not faults,
                 f"{len(faults)} spare pins untied, loaded, clocked or unfixed"
                 + (f" such as {faults[0]}" if faults else ""))

    # Rows under the memories and their halos hold no cells to change
    halo = float(settings["MACRO_HALO"])
    spans = [(a, b, row[2]) for row in facts["rows"] for a, b in free_spans(row, facts["macros"], halo)]
    points = [(g["x"], g["y"]) for g in groups]
    distance, where = worst_reach(spans, points)
    place = f" at ({where[0]:.2f}, {where[1]:.2f})" if where else ""
    check.expect("spare spread", spans and distance <= SPARE_REACH_UM,
                 f"farthest row point{place} {distance:.2f} um from a group, "
                 f"at most {SPARE_REACH_UM} um, over {len(spans)} row spans")


def check_clock_gates(check, facts):
    gates = facts["clock_gates"]
    series = [g for g in gates if g["source_gate"]]
    check.expect("clock gates in series", gates and not series,
                 f"{len(gates)} gates, {len(series)} driven by another gate"
                 + (f" (first: {series[0]['name']} from {series[0]['source_gate']})" if series else ""))
    paths = sorted({int(m.group(1)) for g in gates
                    for m in [re.search(r"g_carrier\\?\[(\d+)\\?\]\.u_carrier_", g["name"])] if m})
    check.expect("carrier path gates", paths == list(range(len(paths))) and len(paths) > 0,
                 f"carrier paths {', '.join(map(str, paths)) or 'none'} have gates")
    for path in paths:
        mark = re.compile(r"g_carrier\\?\[%d\\?\]\." % path)
        branch = [g for g in gates if mark.search(g["name"]) and "u_carrier_clock_gate" in g["name"]]
        banks = [g for g in gates if mark.search(g["name"]) and ".u_carrier_path." in g["name"]]
        check.expect(f"carrier path {path} gates", len(branch) == 1 and len(banks) > 0,
                     f"{len(branch)} branch gate, {len(banks)} bank gates")


def check_layers(check, facts):
    settings = facts["settings"]
    lowest = settings["MIN_ROUTING_LAYER"]
    highest = settings["MAX_ROUTING_LAYER"]
    check.expect("routing layer setting", (lowest, highest) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
                 f"signals on {lowest} to {highest}")
    wrong = sorted({p["layer"] for p in facts["pins"]} - set(SIGNAL_LAYERS))
    check.expect("signal pin layers", not wrong, f"pins on {', '.join(wrong) or 'signal layers only'}")
    wires = sorted(set(facts["signal_wire_layers"]) - set(SIGNAL_LAYERS))
    check.expect("signal wire layers", not wires,
                 f"wires on {', '.join(facts['signal_wire_layers']) or 'no layer yet'}")
    supply = {p["layer"] for p in facts["supply_pins"]}
    nets = {p["net"] for p in facts["supply_pins"]}
    check.expect("supply pins", supply == {SUPPLY_LAYER} and nets == {"VDD", "VSS"},
                 f"{len(facts['supply_pins'])} supply pins on {', '.join(sorted(supply)) or 'no layer'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="facts of the placed design")
    parser.add_argument("--spares-used", type=int, default=0, help="spares that a change wires in")
    parser.add_argument("--spares-from", help="facts of the changed routed design, for the spare checks")
    args = parser.parse_args()
    try:
        with open(args.facts) as file:
            facts = json.load(file)
        spare_facts = facts
        if args.spares_from:
            with open(args.spares_from) as file:
                spare_facts = json.load(file)
        check = Check(args.spares_used)
        print(f"Checking {args.facts}" + (f", spares in {args.spares_from}" if args.spares_from else ""))
        check_outline(check, facts)
        check_macros(check, facts)
        check_pins(check, facts)
        check_scan(check, facts)
        check_layers(check, facts)
        check_clock_gates(check, facts)
        check_spares(check, spare_facts)
    except (OSError, ValueError, KeyError, TypeError, IndexError, AttributeError) as error:
        print(f"FAIL facts: cannot check {args.facts}: {error!r}")
        print("0 passed, 1 failed")
        return 1
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
