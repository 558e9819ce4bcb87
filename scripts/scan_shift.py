#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py    Scan shift simulation of every chain
# ----------------------------------------------------------------------
"""Shift a marker and a 0011 pattern through all scan chains of a gate
netlist at once in Icarus, with scan_en = test_mode = 1, and check that each
scan output shows it after exactly the chain's length.

Usage: scan_shift.py [NETLIST] [--chains LOG] [--top NAME] [--out DIR]"""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_DIR = Path(os.environ.get("BUILD_DIR", "build/gorse_pac"))
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MARKER = "1110100"
PERIOD_NS = 10

CLOCKS = ("clk", "hclk")
HELD = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}


class Miss(Exception):
    pass


# ======================================================================
# Netlist
# ======================================================================
def read_netlist(path, top):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if not modules:
        raise Miss(f"no module in {path}")
    top = top or modules[-1]
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Miss(f"no module {top} in {path}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        msb = int(width[1:-1].split(":")[0]) if width else None
        for name in names.split(","):
            ports[name.strip()] = (direction, msb)

    # Cell masters, one instance a statement
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return top, ports, masters


def chain_lengths(path):
    if not path.exists():
        raise Miss(f"no chain report {path}")
    lengths = {}
    for chain, length in re.findall(r"^chain (\d+): \S+, (\d+) registers", path.read_text(), re.M):
        lengths[int(chain)] = int(length)
    if not lengths:
        raise Miss(f"no chain lines in {path}")
    return lengths


# ======================================================================
# Cell models
# ======================================================================
# Combinational cells come from the kit's RVT Verilog, renamed for each
# flavour. Flops and clock gates are written here from Liberty, because
# the kit's models take their inputs through the delayed nets of timing
# checks, which a zero-delay simulation leaves undriven.
def vendor_modules():
    modules = {}
    for path in sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" in path.name:
            continue
        for text, base in re.findall(r"^(module\s+(\w+?)_ASAP7_75t_R\b.*?^endmodule)", path.read_text(), re.M | re.S):
            modules[base] = text
    return modules


LIBERTY = {}


def liberty_cell(master):
    flavor = re.fullmatch(r"\w+?_ASAP7_75t_(\w+)", master).group(1)
    for path in sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_*_{FLAVORS[flavor]}_SS_nldm_*.lib*")):
        if path not in LIBERTY:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                LIBERTY[path] = handle.read()
        text = LIBERTY[path]
        start = text.find(f"cell ({master})")
        if start < 0:
            continue
        depth = 0
        for index in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                return text[start:index]
    raise Miss(f"no Liberty for {master}")


def groups(text, kind):
    found = []
    for match in re.finditer(kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():index - 1]))
    return found


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def expression(text):
    if not re.fullmatch(r"[\w\s!*+()^|&]+", text):
        raise Miss(f"Liberty expression not understood: {text}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def liberty_model(master):
    cell = liberty_cell(master)
    pins = [(name, attribute(body, "direction"), body) for name, body in groups(cell, r"\bpin")]
    pins = [pin for pin in pins if pin[1] in ("input", "output")]
    header = f"module {master} ({', '.join(name for name, _, _ in pins)});\n"
    lines = [f"  {direction} {name};" for name, direction, _ in pins]

    gate = attribute(cell, "clock_gating_integrated_cell")
    flops = groups(cell, r"\bff")
    role = {}
    if gate:
        if gate != "latch_posedge_precontrol":
            raise Miss(f"{master}: clock gate kind {gate} not modelled")
        for name, _, body in pins:
            for kind in ("clock", "enable", "test", "out"):
                if attribute(body, f"clock_gate_{kind}_pin") == "true":
                    role[kind] = name
        enable = " | ".join(role[kind] for kind in ("enable", "test") if kind in role)
        lines += ["  reg open;",
                  f"  always @(*) if (!{role['clock']}) open <= {enable};",
                  f"  assign {role['out']} = {role['clock']} & open;"]
    elif flops:
        (names, body), = flops
        state, inverse = [name.strip() for name in names.split(",")]
        clocked = expression(attribute(body, "clocked_on"))
        following = expression(attribute(body, "next_state"))
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [f"posedge ({clocked})"]
        actions = []
        if clear:
            lines.append(f"  wire clear_now = {expression(clear)};")
            events.append("posedge clear_now")
            actions.append(f"if (clear_now) {state} <= 1'b0;")
        if preset:
            lines.append(f"  wire preset_now = {expression(preset)};")
            events.append("posedge preset_now")
            actions.append(f"if (preset_now) {state} <= 1'b1;")
        actions.append(f"{state} <= {following};")
        lines.append(f"  always @({' or '.join(events)}) {' else '.join(actions)}")
    for name, direction, body in pins:
        function = attribute(body, "function")
        if direction == "output" and name != role.get("out"):
            if function is None:
                raise Miss(f"{master}: output {name} has no function")
            value = {"1": "1'b1", "0": "1'b0"}.get(function, None) or expression(function)
            lines.append(f"  assign {name} = {value};")
    return header + "\n".join(lines) + "\nendmodule\n"


# Macros and physical cells have no function in shift: an empty module
# with the LEF's pins, outputs left unknown
def lef_stub(master):
    for path in PLATFORM.glob("lef/*.lef"):
        text = path.read_text()
        match = re.search(r"^MACRO\s+" + re.escape(master) + r"\s*$(.*?)^END\s+" + re.escape(master), text, re.M | re.S)
        if not match:
            continue
        body = match.group(1)
        if not re.search(r"CLASS\s+(BLOCK|CORE\s+(WELLTAP|SPACER|ENDCAP))", body) and re.search(r"USE\s+SIGNAL", body):
            raise Miss(f"{master} has signal pins but no model")
        widths = {}
        for name, section in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            if re.search(r"USE\s+(POWER|GROUND)", section):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", section).group(1).lower()
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
            old = widths.get(base, (direction, bit))
            widths[base] = (direction, None if bit is None else max(bit, old[1]))
        ports = ", ".join(widths)
        lines = [f"  {direction} {'' if top is None else f'[{top}:0] '}{name};" for name, (direction, top) in widths.items()]
        return f"module {master} ({ports});\n" + "\n".join(lines) + "\nendmodule\n"
    raise Miss(f"no model or LEF for {master}")


def write_models(masters, path):
    vendor = vendor_modules()
    texts = ["`timescale 1ns/1ps\n"]
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", master)
        if match and match.group(1) in vendor:
            texts.append(vendor[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", master, 1))
        elif match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            texts.append(liberty_model(master))
        else:
            texts.append(lef_stub(master))
    path.write_text("\n".join(texts))


# ======================================================================
# Testbench
# ======================================================================
def write_bench(path, top, ports, chains, cycles, pattern):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, msb) in ports.items():
        width = "" if msb is None else f"[{msb}:0] "
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{len(pattern) - 1}:0] pattern = {len(pattern)}'b{pattern[::-1]};")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for name, (direction, msb) in ports.items():
        if direction == "input" and name != "scan_in":
            lines.append(f"    {name} = {HELD.get(name, 0)};")
    lines.append("    scan_in = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      scan_in = {{{chains}{{cycle < {len(pattern)} ? pattern[cycle] : 1'b0}}}};")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    lines.append('      $display("OUT %b", scan_out);')
    lines.append("      #1;")
    for clock in CLOCKS:
        if clock in ports:
            lines.append(f"      {clock} = 1;")
    lines.append(f"      #{PERIOD_NS // 2};")
    for clock in CLOCKS:
        if clock in ports:
            lines.append(f"      {clock} = 0;")
    lines += ["    end", "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


# ======================================================================
# Check
# ======================================================================
# Each scan flop passes on SI through an inverting QN, so the pattern
# reaches scan_out inverted after an odd number of flops.
def find_shift(samples, pattern):
    for lag in range(1, len(samples) - len(pattern) + 1):
        window = samples[lag:lag + len(pattern)]
        for inverted in (0, 1):
            if window == "".join(str(int(bit) ^ inverted) for bit in pattern):
                return lag, inverted
    return None, None


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def check(args):
    netlist = Path(args.netlist)
    if not netlist.exists():
        raise Miss(f"no netlist {netlist}")
    top, ports, masters = read_netlist(netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Miss(f"{top} has no scan_in or scan_out port")
    chains = (ports["scan_in"][1] or 0) + 1
    lengths = chain_lengths(Path(args.chains))
    if sorted(lengths) != list(range(chains)):
        raise Miss(f"chain report lists chains {sorted(lengths)}, netlist has {chains}")
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
    if sum(lengths.values()) != scan_flops:
        raise Miss(f"chain report holds {sum(lengths.values())} registers, netlist {scan_flops} scan flops")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pattern = MARKER + "0011" * 16
    cycles = max(lengths.values()) + len(pattern) + 16
    write_models(masters, out / "cells.v")
    write_bench(out / "scan_shift_tb.v", top, ports, chains, cycles, pattern)

    image = out / "scan_shift.vvp"
    sources = [str(out / "scan_shift_tb.v"), str(out / "cells.v"), str(netlist)]
    if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + sources, out / "iverilog.log"):
        raise Miss(f"compile failed, see {out / 'iverilog.log'}")
    run(["vvp", "-n", str(image)], out / "vvp.log")
    rows = [line.split()[1] for line in (out / "vvp.log").read_text().splitlines() if line.startswith("OUT ")]
    if len(rows) != cycles:
        raise Miss(f"simulation gave {len(rows)} of {cycles} cycles, see {out / 'vvp.log'}")

    misses = []
    for chain in range(chains):
        samples = "".join(row[chains - 1 - chain] for row in rows)
        lag, inverted = find_shift(samples, pattern)
        expected = lengths[chain]
        if lag is None:
            misses.append(f"chain {chain} broken")
        elif lag != expected:
            misses.append(f"chain {chain} shifts in {lag} cycles, report {expected}")
        elif inverted != expected % 2:
            misses.append(f"chain {chain} has the wrong polarity")
        print(f"chain {chain:2d}  length {expected:4d}  shifted {lag if lag is not None else '-'}")
    return chains, scan_flops, lengths, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(BUILD_DIR / "final.v"))
    parser.add_argument("--chains", default=str(BUILD_DIR / "logs/gpl.log"),
                        help="log with the flow's 'chain N: CLOCK, K registers' lines")
    parser.add_argument("--top", help="top module (default: the last in the file)")
    parser.add_argument("--out", default="build/scan_shift")
    args = parser.parse_args()
    try:
        chains, flops, lengths, misses = check(args)
    except Miss as miss:
        print(f"SCAN_SHIFT FAIL {miss}")
        return 1
    if misses:
        print(f"SCAN_SHIFT FAIL {len(misses)} of {chains} chains: {'; '.join(misses[:4])}")
        return 1
    print(f"SCAN_SHIFT PASS {chains} chains, {flops} scan flops, longest {max(lengths.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
