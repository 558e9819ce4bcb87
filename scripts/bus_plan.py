#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bus_plan.py    Pipeline stations of the long buses against the plan
# ----------------------------------------------------------------------
"""Trace the completion, grant, write-back and feedthrough paths in a routed
database, write their stations, wires, repeaters and slack as an RST table,
and compare them with section 5 of the block specification.

Usage: bus_plan.py OUTPUT.rst [--db ROUTED.odb] [--spef FILE] [--spec RST]"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_DIR = Path(os.environ.get("BUILD_DIR", "build/gorse_pac"))
SPEC = ROOT / "doc/specification.rst"
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6}
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class Miss(Exception):
    pass


# ======================================================================
# Plan
# ======================================================================
def read_plan(path):
    text = path.read_text() if path.exists() else ""
    section = re.search(r"^5\. Fixed latencies\n=+\n(.*?)^6\. ", text, re.M | re.S)
    if not section:
        raise Miss(f"no section 5 in {path}")
    text = " ".join(section.group(1).split())
    found = {
        "ft_west_um": r"one flop stage within (\d+) um of the west pins",
        "ft_east_um": r"one within (\d+) um of the east pins",
        "wb_stations": r"crosses the block through (\w+) stations",
        "loop_total": r"Total (\d+) ",
        "loop_limit": r"The limit is (\d+) cycles",
    }
    plan = {}
    for key, pattern in found.items():
        match = re.search(pattern, text)
        if not match:
            raise Miss(f"section 5 of {path} has no line matching '{pattern}'")
        word = match.group(1)
        plan[key] = int(NUMBERS.get(word, word))
    return plan


# ======================================================================
# Netlist
# ======================================================================
class Netlist:
    def __init__(self, path):
        self.insts, self.ports = {}, {}
        self.pins = defaultdict(list)
        self.driver, self.loads = {}, defaultdict(list)
        for line in path.read_text().splitlines():
            words = line.split()
            if words[0] == "inst":
                name, master, kind, placed, x, y = words[1:]
                self.insts[name] = (master, kind, placed == "1", float(x), float(y))
            elif words[0] == "port":
                name, direction, placed, x, y = words[1:]
                self.ports[name] = (direction, placed == "1", float(x), float(y))
            elif words[0] == "pin":
                net, inst, pin, direction = words[1:]
                self.pins[inst].append((pin, direction, net))
                if direction == "out":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif words[0] == "portnet":
                net, port = words[1:]
                if self.ports[port][0] == "INPUT":
                    self.driver[net] = ("PORT", port)
                else:
                    self.loads[net].append(("PORT", port))
        self.port_net = {port: net for net, loads in self.loads.items() for inst, port in loads if inst == "PORT"}
        self.port_net.update({port: net for net, (inst, port) in self.driver.items() if inst == "PORT"})
        unplaced = [name for name, inst in self.insts.items() if not inst[2]]
        if unplaced:
            raise Miss(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    def kind(self, inst):
        return "port" if inst == "PORT" else self.insts[inst][1]

    def where(self, inst, pin):
        if inst == "PORT":
            return self.ports[pin][2:]
        return self.insts[inst][3:]

    def outputs(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "out" and pin != "GCLK"]

    def inputs(self, inst):
        return [net for pin, direction, net in self.pins[inst]
                if direction == "in" and pin not in SCAN_PINS | CLOCK_PINS]

    def gated(self, inst):
        found, queue = set(), [net for pin, _, net in self.pins[inst] if pin == "GCLK"]
        while queue:
            for load, pin in self.loads[queue.pop()]:
                kind = self.kind(load)
                if kind == "repeater" or (kind == "flop" and self.insts[load][0].startswith("ICG")):
                    queue += [net for name, direction, net in self.pins[load] if direction == "out"]
                elif pin in CLOCK_PINS:
                    found.add(load)
        return found

    def enables(self, inst):
        found, queue = [], [net for pin, _, net in self.pins[inst] if pin in CLOCK_PINS]
        while queue:
            net = queue.pop()
            source, pin = self.driver.get(net, ("PORT", ""))
            if source == "PORT":
                continue
            if self.insts[source][0].startswith("ICG"):
                found += self.inputs(source)
            if self.kind(source) == "repeater" or self.insts[source][0].startswith("ICG"):
                queue += [net for name, _, net in self.pins[source] if name in ("A", "CLK")]
        return found

    def clock_pin(self, inst):
        return next(f"{inst}/{pin}" for pin, _, _ in self.pins[inst] if pin in CLOCK_PINS)


# Forward from nets through repeaters and at most `gates` logic cells to
# the data pins of registers, macros and output ports
def forward(netlist, nets, gates):
    ends, repeaters, seen = set(), set(), set()
    queue = [(net, 0) for net in nets]
    while queue:
        net, used = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads[net]:
            kind = netlist.kind(inst)
            if pin in SCAN_PINS or pin in CLOCK_PINS or (inst == "PORT" and pin.startswith("scan_out")):
                continue
            if kind in ("flop", "macro", "port"):
                ends.add((inst, pin))
            elif kind == "repeater":
                repeaters.add(inst)
                queue += [(out, used) for out in netlist.outputs(inst)]
            elif used < gates:
                queue += [(out, used + 1) for out in netlist.outputs(inst)]
    return ends, repeaters, seen


def backward(netlist, nets, gates):
    starts, repeaters, seen = set(), set(), set()
    queue = [(net, 0) for net in nets]
    while queue:
        net, used = queue.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        inst, pin = netlist.driver[net]
        kind = netlist.kind(inst)
        if kind in ("flop", "macro", "port"):
            starts.add((inst, pin))
        elif kind == "repeater":
            repeaters.add(inst)
            queue += [(source, used) for source in netlist.inputs(inst)]
        elif used < gates:
            queue += [(source, used + 1) for source in netlist.inputs(inst)]
    return starts, repeaters, seen


def flops(points, netlist):
    return {inst for inst, _ in points if netlist.kind(inst) == "flop" and not netlist.insts[inst][0].startswith("ICG")}


def bus_bits(netlist, prefix):
    ports = sorted(port for port in netlist.ports if port.startswith(prefix))
    if not ports:
        raise Miss(f"no port {prefix}* in the database")
    loose = [port for port in ports if port not in netlist.port_net]
    if loose:
        raise Miss(f"port {loose[0]} is not connected")
    return ports


# ======================================================================
# Segments
# ======================================================================
def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Segment:
    def __init__(self, name, path):
        self.name, self.path = name, path
        self.starts, self.ends = set(), set()
        self.repeaters, self.nets = set(), set()
        self.lengths = []

    def add(self, netlist, start, ends, repeaters, nets):
        self.starts.add(start)
        self.ends |= ends
        self.repeaters |= repeaters
        self.nets |= nets
        for end in ends:
            self.lengths.append(distance(netlist.where(*start), netlist.where(*end)))


def trace_forward(netlist, segment, starts, gates, keep=None):
    for start in sorted(starts):
        inst, pin = start
        nets = [netlist.port_net[pin]] if inst == "PORT" else netlist.outputs(inst)
        ends, repeaters, seen = forward(netlist, nets, gates)
        if keep:
            ends = {end for end in ends if keep(end)}
        segment.add(netlist, start, ends, repeaters, seen)
    return segment


def trace_backward(netlist, segment, ports, gates, keep=None):
    for port in ports:
        starts, repeaters, seen = backward(netlist, [netlist.port_net[port]], gates)
        for start in starts:
            if keep and not keep(start):
                continue
            segment.add(netlist, start, {("PORT", port)}, repeaters, seen)
    return segment


def clocked(insts, netlist):
    return {(inst, netlist.clock_pin(inst).split("/")[-1]) for inst in insts}


def build_segments(netlist, plan):
    segments, checks = [], []

    def check(item, planned, found, good):
        checks.append((item, str(planned), str(found), "met" if good else "MISSED"))

    for name in ("cpl_ready", "gnt_ready"):
        bus_bits(netlist, name)

    # Completions
    cpl_ports = bus_bits(netlist, "cpl_valid") + bus_bits(netlist, "cpl_data[")
    # Two gates: the input flops' load enable is a multiplexer in front of D
    cpl_in = trace_forward(netlist, Segment("cpl_in", "completion pins to input flops"),
                           {("PORT", port) for port in cpl_ports}, 2)
    first = flops(cpl_in.ends, netlist)
    segments.append(cpl_in)
    segments.append(trace_forward(netlist, Segment("cpl_west", "input flops to the west units"),
                                  clocked(first, netlist), 32, lambda end: end[0] not in first))
    segments.append(trace_backward(netlist, Segment("cpl_ready", "ready flop to cpl_ready"), ["cpl_ready"], 1))

    # Grants
    gnt_ports = bus_bits(netlist, "gnt_valid") + bus_bits(netlist, "gnt_data[")
    segments.append(trace_backward(netlist, Segment("gnt_out", "pacer output flops to grant pins"), gnt_ports, 0))
    segments.append(trace_forward(netlist, Segment("gnt_ready", "gnt_ready to its flops"), {("PORT", "gnt_ready")}, 2))

    # Write-back stations, pacer to ingest. Synthesis names a register
    # after the wire it drives, so the last station may carry an ingest
    # name. A station is therefore a stage that each register passes to
    # exactly one register of the next, counted from the first register
    # named in u_writeback_station.
    named = {inst for inst, value in netlist.insts.items()
             if inst.startswith("u_writeback_station.") and value[1] == "flop"}
    sources = {inst: set() for inst in named}
    for inst in named:
        sources[inst] = flops(backward(netlist, netlist.inputs(inst), 2)[0], netlist)
    stage = {inst for inst in named if not sources[inst] & named}
    feeders = defaultdict(set)
    for inst in stage:
        for source in sources[inst]:
            feeders[source].add(inst)
    pacer = {source for source, fed in feeders.items() if len(fed) == 1}
    if not stage or not pacer:
        raise Miss("no write-back station registers fed from the pacer")
    segments.append(trace_forward(netlist, Segment("wb_pacer", "pacer to station 1"), clocked(pacer, netlist), 2,
                                  lambda end: end[0] in stage))
    stations, passed = 0, set()
    while stage and stations < 8:
        stations += 1
        passed |= stage
        segment = trace_forward(netlist, Segment(f"wb_station{stations}", f"station {stations} onwards"),
                                clocked(stage, netlist), 2, lambda end: end[0] not in passed)
        segments.append(segment)
        following = {inst: flops(forward(netlist, netlist.outputs(inst), 2)[0], netlist) for inst in stage}
        targets = [next(iter(fed)) for fed in following.values() if len(fed) == 1]
        stage = set(targets) if len(targets) == len(stage) == len(set(targets)) else set()
    check("write-back stations", plan["wb_stations"], stations,
          stations == plan["wb_stations"] and named <= passed)

    # Feedthrough, bit by bit
    ft_in = Segment("ft_in", "ft_in pins to the west stage")
    ft_mid = Segment("ft_mid", "west stage to east stage")
    ft_out = Segment("ft_out", "east stage to ft_out pins")
    far_west, far_east, broken = [], [], []
    for source in bus_bits(netlist, "ft_in_valid") + bus_bits(netlist, "ft_in_data["):
        sink = source.replace("ft_in", "ft_out")
        if sink not in netlist.port_net:
            raise Miss(f"no port {sink} for {source}")
        west = flops(forward(netlist, [netlist.port_net[source]], 1)[0], netlist)
        east = set()
        for inst in west:
            east |= flops(forward(netlist, netlist.outputs(inst), 1)[0], netlist)
        drivers = flops(backward(netlist, [netlist.port_net[sink]], 1)[0], netlist)
        if len(west) != 1 or len(east) != 1 or not east <= drivers or not all(i.startswith("u_feedthrough.") for i in west):
            broken.append(source)
            continue
        trace_forward(netlist, ft_in, {("PORT", source)}, 1, lambda end: end[0] in west)
        trace_forward(netlist, ft_mid, clocked(west, netlist), 1, lambda end: end[0] in east)
        trace_backward(netlist, ft_out, [sink], 1, lambda start: start[0] in east)
        (west,), (east,) = west, east
        if distance(netlist.ports[source][2:], netlist.insts[west][3:]) > plan["ft_west_um"]:
            far_west.append(west)
        if distance(netlist.ports[sink][2:], netlist.insts[east][3:]) > plan["ft_east_um"]:
            far_east.append(east)
    segments += [ft_in, ft_mid, ft_out]
    check("feedthrough stations", 2, "2" if not broken else f"other on {len(broken)} bits, first {broken[0]}", not broken)
    check("west stage from its pins", f"{plan['ft_west_um']} um",
          f"{len(far_west)} registers beyond" if far_west else "all within", ft_in.lengths and not far_west)
    check("east stage from its pins", f"{plan['ft_east_um']} um",
          f"{len(far_east)} registers beyond" if far_east else "all within", ft_out.lengths and not far_east)

    # Loop, completion pins through the rate controller to the grant pins
    loop = loop_cycles(netlist, cpl_ports, gnt_ports)
    check("completion to grant cycles", f"{plan['loop_total']} (limit {plan['loop_limit']})", loop,
          loop == plan["loop_total"])

    for segment in segments:
        if not segment.starts or not segment.ends:
            raise Miss(f"segment {segment.name} ({segment.path}) traced nothing")
    return segments, checks


# Registers passed from the completion pins to the delay filter's
# average output (upd_average) and on to the grant pins, counting both
# pin flops. The shortest path through any rate register is shorter,
# through valid and stall bits, and is not the loop of the plan. An
# enable into a clock gate counts as data into the registers it clocks.
def loop_cycles(netlist, sources, sinks):
    def ahead(nets):
        found = set()
        for inst, _ in forward(netlist, nets, 10 ** 6)[0]:
            if inst != "PORT" and netlist.insts[inst][0].startswith("ICG"):
                found |= netlist.gated(inst)
            elif inst != "PORT":
                found.add(inst)
        return found

    def behind(nets):
        return {inst for inst, _ in backward(netlist, nets, 10 ** 6)[0] if inst != "PORT"}

    def depth(nets, step, follow):
        found, frontier, level = {}, set(nets), 0
        while frontier and level < 64:
            level += 1
            fresh = step(frontier) - found.keys()
            frontier = set()
            for inst in fresh:
                found[inst] = level
                frontier |= set(follow(inst))
        return found

    into = depth({netlist.port_net[port] for port in sources}, ahead, netlist.outputs)
    out_of = depth({netlist.port_net[port] for port in sinks}, behind,
                   lambda inst: netlist.inputs(inst) + netlist.enables(inst))
    average = [into[inst] + out_of[inst] - 1 for inst in into
               if "upd_average" in inst and inst in out_of]
    return min(average) if average else None


# ======================================================================
# Measurement and report
# ======================================================================
def openroad(mode, db, out, extra):
    env = dict(os.environ, PLAN_MODE=mode, PLAN_DB=str(db), PLAN_OUT=str(out), **extra)
    env.setdefault("BLOCK", "gorse_pac")
    env.setdefault("BUILD_DIR", str(BUILD_DIR))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", "scripts/bus_plan.tcl"],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise Miss(f"openroad {mode} failed: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")


def measure(netlist, segments, db, spef, work):
    request = work / "request.txt"
    lines = []
    for segment in segments:
        starts = [netlist.clock_pin(inst) if inst != "PORT" else pin for inst, pin in sorted(segment.starts)]
        ends = [f"{inst}/{pin}" if inst != "PORT" else pin for inst, pin in sorted(segment.ends)]
        nets = sorted(segment.nets)
        lines += [f"segment {segment.name}", "from " + " ".join(starts), "to " + " ".join(ends),
                  "nets " + " ".join(nets), "end"]
    request.write_text("\n".join(lines) + "\n")
    result = work / "measure.txt"
    openroad("measure", db, result, {"PLAN_REQUEST": str(request), "PLAN_SPEF": spef or ""})

    wires, slacks, parasitics, errors = defaultdict(dict), {}, None, []
    for line in result.read_text().splitlines():
        words = line.split()
        if words[0] == "wire":
            wires[words[1]][words[2]] = float(words[3])
        elif words[0] == "slack":
            slacks[words[1]] = float(words[2])
        elif words[0] == "parasitics":
            parasitics = " ".join(words[1:])
        elif words[0] == "error":
            errors.append(" ".join(words[1:]))
    if errors:
        raise Miss(errors[0])
    if parasitics is None:
        raise Miss(f"no parasitics line in {result}")
    for segment in segments:
        if not wires[segment.name]:
            raise Miss(f"segment {segment.name} has no routed wire; is {db} routed?")
        if segment.name not in slacks:
            raise Miss(f"no slack for segment {segment.name}")
    return wires, slacks, parasitics


def describe(netlist, insts):
    groups = defaultdict(list)
    for inst in insts:
        groups[re.sub(r"\\?\[\d+\\?\]", "[*]", inst.replace("\\", ""))].append(netlist.insts[inst][3:])
    parts = []
    for name, places in sorted(groups.items()):
        xs, ys = [x for x, _ in places], [y for _, y in places]
        parts.append(f"``{name}`` x{len(places)} at x {min(xs):.0f}-{max(xs):.0f}, y {min(ys):.0f}-{max(ys):.0f}")
    return parts or ["pins"]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    head = "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()
    return [rule, head, rule] + body + [rule]


def write_report(path, netlist, segments, checks, wires, slacks, parasitics, db):
    rule = ".. " + "-" * 70
    lines = [rule, f".. {path.name}    Generated by scripts/bus_plan.py, not edited", rule, "",
             "Bus plan", "========", "",
             f"The stations, wires and slack below were traced in ``{db}``. "
             f"Slack is the worst setup slack at the slow corner, with parasitics {parasitics}.", "",
             "The segments are given below. The length is the longest Manhattan distance from a start to an end, "
             "routed wire is the sum over the segment's nets, and repeater x positions are rounded to 10 um.", ""]
    rows = []
    for segment in segments:
        repeaters = sorted(netlist.insts[inst][3] for inst in segment.repeaters)
        places = defaultdict(int)
        for x in repeaters:
            places[int(round(x / 10.0) * 10)] += 1
        routed = ", ".join(f"{layer} {wires[segment.name][layer]:.0f}" for layer in LAYERS if layer in wires[segment.name])
        rows.append([segment.name, segment.path,
                     "; ".join(describe(netlist, {i for i, _ in segment.starts if i != "PORT"})),
                     "; ".join(describe(netlist, {i for i, _ in segment.ends if i != "PORT"})),
                     f"{max(segment.lengths, default=0):.1f}", routed,
                     f"{len(repeaters)}: " + ", ".join(f"{x} ({n})" for x, n in sorted(places.items())) if repeaters else "0",
                     f"{slacks[segment.name]:.1f}"])
    lines += table(["Segment", "Path", "From", "To", "Length (um)", "Routed wire (um)", "Repeaters, x (um)", "Slack (ps)"], rows)
    lines += ["", "The plan of section 5 of the block specification is compared below.", ""]
    lines += table(["Item", "Plan", "Found", "Result"], [list(check) for check in checks])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="RST file to write")
    parser.add_argument("--db", default=str(BUILD_DIR / "route.odb"))
    parser.add_argument("--spef", help="parasitics of the routed database (default: estimated)")
    parser.add_argument("--spec", default=str(SPEC))
    args = parser.parse_args()
    try:
        plan = read_plan(Path(args.spec))
        db = Path(args.db)
        if not db.exists():
            raise Miss(f"no database {db}")
        if args.spef and not Path(args.spef).exists():
            raise Miss(f"no SPEF {args.spef}")
        with tempfile.TemporaryDirectory() as folder:
            work = Path(folder)
            openroad("dump", db.resolve(), work / "netlist.txt", {})
            netlist = Netlist(work / "netlist.txt")
            segments, checks = build_segments(netlist, plan)
            wires, slacks, parasitics = measure(netlist, segments, db.resolve(), args.spef, work)
        write_report(Path(args.output), netlist, segments, checks, wires, slacks, parasitics, args.db)
    except Miss as miss:
        print(f"BUS_PLAN FAIL {miss}")
        return 1
    missed = [f"{item}: plan {planned}, found {found}" for item, planned, found, result in checks if result != "met"]
    worst = min(slacks.values())
    if missed:
        print(f"BUS_PLAN FAIL {len(missed)} of {len(checks)} plan items missed: {'; '.join(missed)}")
        return 1
    print(f"BUS_PLAN PASS {len(checks)} plan items met, {len(segments)} segments, worst slack {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
