#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bus_plan.py    Long buses of the routed block against their plan
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BLOCK = os.environ.get("BLOCK", "gorse_pac")
BUILD_DIR = Path(os.environ.get("BUILD_DIR", f"build/{BLOCK}"))
PORT = "PORT"
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}
LAYERS = [f"M{number}" for number in range(1, 10)]
BEGIN = ".. begin measured figures"
FINISH = ".. end measured figures"


class Miss(Exception):
    pass


def matcher(words):
    texts = [".*".join(re.escape(part) for part in word.split("*")) for word in words]
    return re.compile("(" + "|".join(texts) + ")$")


# ======================================================================
# Plan
# ======================================================================
@dataclass
class Station:
    name: str
    path: str
    edge: int | None
    count: int
    pins_um: float | None
    names: list
    registers: set = field(default_factory=set)
    unmatched: list = field(default_factory=list)
    pin_distance: dict = field(default_factory=dict)


@dataclass
class Segment:
    name: str
    source: str
    sink: str
    gates: int
    layers: set
    starts: dict = field(default_factory=dict)
    ends: set = field(default_factory=set)
    reached: set = field(default_factory=set)
    unreached: set = field(default_factory=set)
    idle: set = field(default_factory=set)
    floating: set = field(default_factory=set)
    nets: set = field(default_factory=set)
    distance: float = 0.0


def read_plan(path):
    if not path.exists():
        raise Miss(f"no plan {path}")
    limits, stations, segments, loops = {}, {}, [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            if words[0] == "limit" and len(words) == 3:
                limits[words[1]] = float(words[2])
            elif words[0] == "station" and len(words) >= 7:
                name, path_name, edge, count, pins_um = words[1:6]
                if name in stations:
                    raise ValueError
                stations[name] = Station(name, path_name, None if edge == "-" else int(edge), int(count),
                                         None if pins_um == "-" else float(pins_um), words[6:])
            elif words[0] == "segment" and len(words) >= 7:
                name, _, source, sink, gates = words[1:6]
                segments.append(Segment(name, source, sink, int(gates), set(words[6:])))
            elif words[0] == "loop" and len(words) >= 3:
                loops.append(words[1:])
            else:
                raise ValueError
        except ValueError:
            raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")

    for key in ("loop_cycles", "access_um"):
        if key not in limits:
            raise Miss(f"{path}: no limit {key}")
    for segment in segments:
        for end in (segment.source, segment.sink):
            if not end.startswith("pins:") and end not in stations:
                raise Miss(f"{path}: segment {segment.name} names no station {end}")
        if not segment.layers <= set(LAYERS):
            raise Miss(f"{path}: segment {segment.name} has an unknown layer")
    for station in stations.values():
        if station.pins_um is not None and not any(station.name in (s.source, s.sink) for s in segments
                                                   if "pins:" in s.source + s.sink):
            raise Miss(f"{path}: station {station.name} has a pin distance but no segment to pins")
    return limits, stations, segments, chains(stations, loops, path)


# Stations of one chain load at consecutive edges. A loop line joins
# paths into one chain, which the loop limit bounds.
def chains(stations, loops, path):
    joined = {name for loop in loops for name in loop}
    groups = [(loop, True) for loop in loops]
    groups += [([name], False) for name in sorted({s.path for s in stations.values()}) if name not in joined]
    found = []
    for paths, loop in groups:
        chain = sorted((s for s in stations.values() if s.path in paths and s.edge is not None), key=lambda s: s.edge)
        if [s.edge for s in chain] != list(range(len(chain))):
            raise Miss(f"{path}: stations of {'+'.join(paths)} do not load at edges 0, 1, 2 and on")
        found.append(("+".join(paths), chain, loop))
    return found


# ======================================================================
# Extracted design
# ======================================================================
class Design:
    def __init__(self, text, source):
        self.insts, self.ports, self.pins = {}, {}, defaultdict(list)
        self.driver, self.loads, self.port_net = {}, defaultdict(list), {}
        self.wires, self.slacks, self.read = defaultdict(dict), {}, set()
        lines = text.splitlines()
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                self.take(words)
            except (ValueError, KeyError, IndexError):
                raise Miss(f"{source}:{number}: cannot read '{line.strip()}'")
        if not lines or lines[-1].strip() != "end":
            raise Miss(f"{source} has no end line; the extraction stopped early")
        missing = [kind for kind in ("die", "core", "inst", "port", "pin", "sdc", "parasitics") if kind not in self.read]
        if missing:
            raise Miss(f"{source} has no {', '.join(missing)} lines")
        unplaced = [name for name, inst in self.insts.items() if not inst[2]]
        unplaced += [name for name, port in self.ports.items() if not port[1]]
        if unplaced:
            raise Miss(f"{len(unplaced)} instances or ports unplaced, first {unplaced[0]}")

    def take(self, words):
        kind = words[0]
        if kind in ("die", "core"):
            setattr(self, kind, [float(word) for word in words[1:5]])
        elif kind == "inst":
            name, master, sort, placed, x, y = words[1:]
            if sort not in ("flop", "macro", "repeater", "logic"):
                raise ValueError
            self.insts[name] = (master, sort, placed == "1", float(x), float(y))
        elif kind == "port":
            name, direction, placed, x, y = words[1:]
            self.ports[name] = (direction, placed == "1", float(x), float(y))
        elif kind == "pin":
            net, inst, pin, direction = words[1:]
            if inst not in self.insts or direction not in ("in", "out"):
                raise ValueError
            self.pins[inst].append((pin, direction, net))
            if direction == "out":
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))
        elif kind == "portnet":
            net, port = words[1:]
            self.port_net[port] = net
            if self.ports[port][0] == "INPUT":
                self.driver[net] = (PORT, port)
            else:
                self.loads[net].append((PORT, port))
        elif kind == "wire":
            net, layer, length = words[1:]
            if layer not in LAYERS:
                raise ValueError
            self.wires[net][layer] = float(length)
        elif kind == "slack":
            self.slacks[words[1]] = float(words[2])
        elif kind in ("sdc", "parasitics"):
            setattr(self, kind, " ".join(words[1:]))
        elif kind == "error":
            raise Miss("extraction: " + " ".join(words[1:]))
        elif kind != "end":
            raise ValueError
        self.read.add(kind)

    def kind(self, inst):
        return "port" if inst == PORT else self.insts[inst][1]

    def clock_gate(self, inst):
        return inst != PORT and self.insts[inst][0].startswith("ICG")

    def register(self, inst):
        return self.kind(inst) == "macro" or (self.kind(inst) == "flop" and not self.clock_gate(inst))

    def where(self, inst, pin=None):
        return self.ports[pin][2:] if inst == PORT else self.insts[inst][3:]

    def outputs(self, inst):
        return [net for _, direction, net in self.pins[inst] if direction == "out"]

    def start_name(self, inst, pin):
        if inst == PORT:
            return pin
        return f"{inst}/" + next(name for name, _, _ in self.pins[inst] if name in CLOCK_PINS)

    # Registers clocked through a clock gate and the clock buffers after it
    def gated(self, gate):
        found, queue = set(), self.outputs(gate)
        while queue:
            for inst, pin in self.loads[queue.pop()]:
                if self.kind(inst) == "repeater" or self.clock_gate(inst):
                    queue += self.outputs(inst)
                elif pin in CLOCK_PINS and self.register(inst):
                    found.add(inst)
        return found

    # Data pins of registers, clock gates and output ports reached through
    # repeaters and at most `gates` logic cells. Nets reached through
    # repeaters alone are the bus wires; `after` maps each net to the nets
    # and end pins that its loads lead to.
    def forward(self, nets, gates):
        ends, bus, best, after = set(), set(), {}, defaultdict(set)
        queue = [(net, 0) for net in nets]
        while queue:
            net, used = queue.pop()
            if best.get(net, gates + 1) <= used:
                continue
            best[net] = used
            if used == 0:
                bus.add(net)
            for inst, pin in self.loads[net]:
                kind = self.kind(inst)
                if pin in SCAN_PINS or (kind != "port" and pin in CLOCK_PINS) or pin.startswith("scan_out"):
                    continue
                if kind in ("flop", "macro", "port"):
                    ends.add((inst, pin))
                    after[net].add((inst, pin))
                elif kind == "repeater" or used < gates:
                    step = 0 if kind == "repeater" else 1
                    queue += [(out, used + step) for out in self.outputs(inst)]
                    after[net].update(self.outputs(inst))
        return ends, bus, after

    # Repeaters among the traced cells whose output has no load at all
    def floating(self, after):
        nets = {net for targets in after.values() for net in targets if isinstance(net, str)}
        return {net for net in nets if not self.loads[net] and self.kind(self.driver[net][0]) == "repeater"}

    def backward(self, inst, pin):
        net = self.port_net[pin] if inst == PORT else next(n for p, _, n in self.pins[inst] if p == pin)
        bus = set()
        while net in self.driver and net not in bus:
            bus.add(net)
            source, _ = self.driver[net]
            if source == PORT or self.kind(source) != "repeater":
                break
            net = next(n for _, direction, n in self.pins[source] if direction == "in")
        return bus

    # True when a register of `sources` reaches one of `targets` within
    # the same cycle
    def reaches(self, sources, targets):
        queue = [net for inst in sources for net in self.outputs(inst)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if inst == PORT or pin in SCAN_PINS | CLOCK_PINS:
                    continue
                if self.clock_gate(inst):
                    if self.gated(inst) & targets:
                        return True
                elif inst in targets:
                    return True
                elif self.kind(inst) in ("repeater", "logic"):
                    queue += self.outputs(inst)
        return False


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Nets of `after` from which one of `targets` can be reached
def feeding(after, targets):
    before = defaultdict(set)
    for net, nexts in after.items():
        for following in nexts:
            before[following].add(net)
    found, queue = set(), list(targets)
    while queue:
        for net in before.pop(queue.pop(), ()):
            if net not in found:
                found.add(net)
                queue.append(net)
    return found


# ======================================================================
# Tracing
# ======================================================================
def end_points(design, stations, text, side):
    if text.startswith("pins:"):
        names = matcher(text[5:].split(","))
        wanted = "INPUT" if side == "source" else "OUTPUT"
        ports = {port for port, value in design.ports.items() if value[0] == wanted and names.match(port)}
        if side == "source":
            ports = {port for port in ports if design.loads[design.port_net.get(port, "")]}
        return {(PORT, port) for port in ports}
    return {(inst, None) for inst in stations[text].registers}


def trace(design, stations, segment):
    sources = end_points(design, stations, segment.source, "source")
    sinks = end_points(design, stations, segment.sink, "sink")
    sink_insts = {inst for inst, _ in sinks if inst != PORT}
    sink_ports = {port for inst, port in sinks if inst == PORT}
    for inst, port in sorted(sources):
        nets = [design.port_net[port]] if inst == PORT else design.outputs(inst)
        ends, bus, after = design.forward(nets, segment.gates)
        segment.floating |= design.floating(after)
        hits, hit_pins = set(), set()
        for end_inst, end_pin in ends:
            if end_inst == PORT:
                found = {(PORT, end_pin)} if end_pin in sink_ports else set()
            elif design.clock_gate(end_inst):
                found = {(name, None) for name in design.gated(end_inst) & sink_insts}
            else:
                found = {(end_inst, None)} if end_inst in sink_insts else set()
            if found:
                hits |= found
                hit_pins.add((end_inst, end_pin))
                segment.ends.add((end_inst, end_pin))
                segment.nets |= design.backward(end_inst, end_pin)
                for hit in found:
                    segment.distance = max(segment.distance, distance(design.where(inst, port), design.where(*hit)))
                    pair_pins(stations, segment, (inst, port), hit, design)
        if hits:
            segment.starts[(inst, port)] = design.start_name(inst, port)
            segment.reached |= hits
            segment.nets |= bus & feeding(after, hit_pins)
        else:
            segment.idle.add(inst if inst != PORT else port)
    segment.unreached = sinks - segment.reached


def prepare(design, plan_path):
    limits, stations, segments, chain_list = read_plan(plan_path)
    registers = [(name, name.replace("\\", "")) for name in design.insts if design.register(name)]
    for station in stations.values():
        for word in station.names:
            names = matcher([word])
            found = {name for name, plain in registers if names.match(plain)}
            if not found:
                station.unmatched.append(word)
            station.registers |= found
    for segment in segments:
        trace(design, stations, segment)
    return limits, stations, segments, chain_list


# A station at pins keeps the distance from each register to its
# nearest connected pin
def pair_pins(stations, segment, start, end, design):
    for register, port in ((start, end), (end, start)):
        if register[0] != PORT and port[0] == PORT:
            side = segment.source if register == start else segment.sink
            station = stations[side]
            gap = distance(design.where(*register), design.where(*port))
            station.pin_distance[register[0]] = min(gap, station.pin_distance.get(register[0], gap))


# ======================================================================
# Checks
# ======================================================================
def check(design, limits, stations, segments, chain_list):
    rows = []

    def item(name, planned, found, good):
        rows.append([name, str(planned), str(found), "met" if good else "MISSED"])

    for station in stations.values():
        count = len(station.registers)
        found = f"{count}, none named {' '.join(station.unmatched)}" if station.unmatched else count
        item(f"registers of {station.name}", station.count, found, count == station.count and not station.unmatched)
        if station.pins_um is not None:
            far = [name for name in station.registers if station.pin_distance.get(name, 1e9) > station.pins_um]
            worst = max(station.pin_distance.values(), default=0.0)
            unpaired = len(station.registers - station.pin_distance.keys())
            found = f"{len(far)} beyond, worst {worst:.1f} um" + (f", {unpaired} not at a pin" if unpaired else "")
            item(f"{station.name} from its pins", f"{station.pins_um:g} um", found, not far)

    for segment in segments:
        if not segment.starts:
            item(f"segment {segment.name}", f"{segment.source} to {segment.sink}", "no path", False)
            continue
        problems = []
        if segment.idle:
            problems.append(f"{len(segment.idle)} starts reach no end, first {sorted(segment.idle)[0]}")
        if segment.unreached:
            first = min(port or inst for inst, port in segment.unreached)
            problems.append(f"{len(segment.unreached)} ends not reached, first {first}")
        if segment.floating:
            first = sorted(segment.floating)[0]
            problems.append(f"{len(segment.floating)} repeater outputs without a load, first {first}")
        item(f"segment {segment.name}", f"{segment.source} to {segment.sink}",
             "; ".join(problems) or f"{len(segment.starts)} starts, {len(segment.reached)} ends", not problems)

        unrouted = [net for net in segment.nets if not design.wires.get(net)]
        off_plan = []
        for net in segment.nets:
            pins = len(design.loads[net]) + 1
            stray = sum(length for layer, length in design.wires.get(net, {}).items() if layer not in segment.layers)
            if stray > limits["access_um"] * pins:
                off_plan.append((stray, net))
        found = "all on plan" if not off_plan else \
            f"{len(off_plan)} nets off plan, worst {max(off_plan)[1]} with {max(off_plan)[0]:.1f} um"
        if unrouted:
            found = f"{len(unrouted)} nets without routed wire, first {sorted(unrouted)[0]}"
        item(f"layers of {segment.name}", " ".join(sorted(segment.layers)), found, not off_plan and not unrouted)

        if segment.name not in design.slacks:
            raise Miss(f"no slack for segment {segment.name}")

    for name, chain, loop in chain_list:
        broken = [f"{first.name} to {second.name}" for first, second in zip(chain, chain[1:])
                  if not (first.registers and second.registers and design.reaches(first.registers, second.registers))]
        planned = f"edges 0 to {len(chain) - 1}"
        found = f"edges 0 to {len(chain) - 1}"
        good = not broken
        if loop:
            planned += f", at most {limits['loop_cycles']:g} cycles"
            found += f", {len(chain)} cycles"
            good = good and len(chain) <= limits["loop_cycles"]
        item(f"chain {name}", planned, found if not broken else f"broken at {', '.join(broken)}", good)
    return rows


# ======================================================================
# OpenROAD side
# ======================================================================
def openroad(mode, db, out, extra):
    env = dict(os.environ, PLAN_MODE=mode, PLAN_DB=str(db), PLAN_OUT=str(out), BLOCK=BLOCK,
               BUILD_DIR=str(BUILD_DIR), **extra)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    threads = os.environ.get("THREADS", "4")
    result = subprocess.run(["openroad", "-no_splash", "-threads", threads, "-exit", "scripts/bus_plan.tcl"],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise Miss(f"openroad {mode} failed: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    text = out.read_text()
    if not text.rstrip().endswith("\nend"):
        raise Miss(f"openroad {mode} stopped before its end line")
    return text


def near(path):
    path = path.resolve()
    return path.relative_to(ROOT) if ROOT in path.parents else path


def extract(db, spef, plan_path, work):
    dump = openroad("dump", db, work / "dump.txt", {}).rstrip()[:-len("end")]
    design = Design(dump + "sdc -\nparasitics -\nend\n", "dump")
    _, stations, segments, _ = prepare(design, plan_path)
    lines = [f"net {net}" for net in sorted({net for s in segments for net in s.nets})]
    for segment in segments:
        if segment.starts:
            lines += [f"segment {segment.name}", "from " + " ".join(sorted(segment.starts.values())),
                      "to " + " ".join(sorted(pin if inst == PORT else f"{inst}/{pin}" for inst, pin in segment.ends))]
    (work / "request.txt").write_text("\n".join(lines) + "\n")
    measured = openroad("measure", db, work / "measure.txt", {"PLAN_REQUEST": str(work / "request.txt"),
                                                              "PLAN_SPEF": str(spef)})
    return dump + measured


# ======================================================================
# Report
# ======================================================================
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return [rule, lines[0], rule] + lines[1:] + [rule]


def figures(design, stations, segments, run):
    station_rows = []
    for station in stations.values():
        places = [design.where(name) for name in station.registers]
        xs = [x for x, _ in places]
        span = f"{min(xs):.0f} to {max(xs):.0f}" if xs else "none"
        worst = f"{max(station.pin_distance.values()):.1f}" if station.pin_distance else "-"
        station_rows.append([station.name, f"{len(station.registers)} of {station.count}", span, worst, run])
    segment_rows = []
    for segment in segments:
        layers = defaultdict(float)
        for net in segment.nets:
            for layer, length in design.wires.get(net, {}).items():
                layers[layer] += length
        repeaters = sorted(design.where(design.driver[net][0])[0] for net in segment.nets
                           if net in design.driver and design.driver[net][0] != PORT
                           and design.kind(design.driver[net][0]) == "repeater")
        spots = defaultdict(int)
        for x in repeaters:
            spots[int(round(x / 10.0) * 10)] += 1
        placed = ", ".join(f"{x} ({count})" for x, count in sorted(spots.items()))
        wire = ", ".join(f"{layer} {layers[layer]:.0f}" for layer in LAYERS if layers[layer] >= 0.5) or "none"
        slack = design.slacks.get(segment.name)
        segment_rows.append([segment.name, f"{segment.distance:.1f}", wire,
                             f"{len(repeaters)}: {placed}" if repeaters else "0",
                             "no path" if slack is None else f"{slack:.1f}", run])
    return (table(["Station", "Registers", "x (um)", "Pin distance (um)", "Run"], station_rows),
            table(["Segment", "Distance (um)", "Routed wire (um)", "Repeaters at x (um)", "Slack SS (ps)", "Run"],
                  segment_rows))


def write_report(path, design, stations, segments, rows, run):
    station_table, segment_table = figures(design, stations, segments, run)
    rule = ".. " + "-" * 70
    lines = [rule, f".. {path.name}    Bus plan figures of run {run}", rule, "",
             f"Bus plan, run {run}", "=" * len(f"Bus plan, run {run}"), "",
             f"Constraints {design.sdc}, parasitics {design.parasitics}. Distances are Manhattan, from a start to "
             "its farthest end. Repeater places are rounded to 10 um.", "",
             "The stations as placed are given below.", ""] + station_table
    lines += ["", "The segments as routed are given below.", ""] + segment_table
    lines += ["", "The plan is compared below.", ""] + table(["Item", "Plan", "Found", "Result"], rows)
    path.write_text("\n".join(lines) + "\n")


def fill_document(path, design, stations, segments, run):
    text = path.read_text()
    if text.count(BEGIN) != 1 or text.count(FINISH) != 1:
        raise Miss(f"{path} has no single measured section between '{BEGIN}' and '{FINISH}'")
    station_table, segment_table = figures(design, stations, segments, run)
    head, rest = text.split(BEGIN)
    _, tail = rest.split(FINISH)
    body = ["", "The stations as placed in run " + run + " are given below.", ""] + station_table
    body += ["", "The segments as routed in run " + run + " are given below.", ""] + segment_table + [""]
    path.write_text(head + BEGIN + "\n" + "\n".join(body) + "\n" + FINISH + tail)


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="RST report to write")
    parser.add_argument("--plan", default=str(ROOT / f"flow/{BLOCK}/bus_plan.txt"))
    parser.add_argument("--db", default=str(BUILD_DIR / "final.odb"))
    parser.add_argument("--spef", help="default: the SPEF that the flow writes beside DB")
    parser.add_argument("--extract", help="read this extracted design instead of running OpenROAD")
    parser.add_argument("--save-extract", help="keep the extracted design in this file")
    parser.add_argument("--run", default="unnamed", help="run name for the report")
    parser.add_argument("--doc", help="fill the measured figures of this document")
    args = parser.parse_args()
    try:
        plan_path = Path(args.plan)
        read_plan(plan_path)
        if args.doc and args.run == "unnamed":
            raise Miss("--doc needs --run")
        if args.extract:
            source = Path(args.extract)
            if not source.exists():
                raise Miss(f"no extracted design {source}")
            text = source.read_text()
        else:
            db = Path(args.db)
            spef = Path(args.spef) if args.spef else db.with_suffix(".spef")
            for needed in (db, spef):
                if not needed.exists():
                    raise Miss(f"no file {needed}")
            # The database can be written again without a new extraction
            if not args.spef and spef.stat().st_mtime < db.stat().st_mtime:
                raise Miss(f"{spef} is older than {db}")
            with tempfile.TemporaryDirectory() as folder:
                text = extract(near(db), near(spef), plan_path, Path(folder))
        if args.save_extract:
            Path(args.save_extract).write_text(text)

        design = Design(text, args.extract or "extraction")
        limits, stations, segments, chain_list = prepare(design, plan_path)
        rows = check(design, limits, stations, segments, chain_list)
        write_report(Path(args.report), design, stations, segments, rows, args.run)
        if args.doc:
            fill_document(Path(args.doc), design, stations, segments, args.run)
    except Miss as miss:
        print(f"BUS_PLAN FAIL {miss}")
        return 1

    missed = [f"{name}: plan {planned}, found {found}" for name, planned, found, result in rows if result != "met"]
    if missed:
        print(f"BUS_PLAN FAIL {len(missed)} of {len(rows)} plan items missed: {'; '.join(missed)}")
        return 1
    worst = min(design.slacks.values())
    print(f"BUS_PLAN PASS {len(rows)} plan items met, {len(segments)} segments, worst slack {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
