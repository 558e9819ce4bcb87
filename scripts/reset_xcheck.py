#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xcheck.py    Four-state reset simulation in Icarus
# ----------------------------------------------------------------------
"""Elaborate the RTL to plain Verilog with Yosys, simulate it in Icarus from
an all-X start, and fail if any control output is unknown once the resets
have acted. Usage: reset_xcheck.py [--rtl FILE ...] [--out DIR]"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = sorted((ROOT / "tb" / "models").glob("fakeram*.v"))
BENCH = ROOT / "tb" / "gorse_pac_xcheck_tb.v"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
ICG_STUB = "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n"


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="RTL files, package first (default: design.json)")
    parser.add_argument("--out", default="build/xcheck")
    args = parser.parse_args()

    rtl = args.rtl or json.loads((ROOT / "design.json").read_text())["files"]
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Elaborate
    stub = out / "icg_stub.v"
    stub.write_text(ICG_STUB)
    flat = out / "gorse_pac_flat.v"
    libs = " ".join(str(path) for path in MODELS + [stub])
    script = (f"read_verilog -lib {libs}; "
              f"read_slang --ignore-assertions --top gorse_pac {' '.join(rtl)}; "
              f"hierarchy -top gorse_pac; proc; flatten; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {flat}")
    if run(["yosys", "-q", "-p", script], out / "yosys.log") != 0:
        print(f"XCHECK FAIL: elaboration failed, see {out / 'yosys.log'}")
        return 1

    # Simulate
    image = out / "xcheck.vvp"
    sources = [str(BENCH), str(flat), str(CELLS)] + [str(path) for path in MODELS]
    if run(["iverilog", "-g2012", "-s", "gorse_pac_xcheck_tb", "-o", str(image)] + sources, out / "iverilog.log") != 0:
        print(f"XCHECK FAIL: compile failed, see {out / 'iverilog.log'}")
        return 1
    run(["vvp", "-n", str(image)], out / "vvp.log")

    lines = (out / "vvp.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("XCHECK")]
    for line in verdicts:
        print(line)
    if not verdicts or not verdicts[-1].startswith("XCHECK PASS"):
        if not verdicts:
            print(f"XCHECK FAIL: no verdict, see {out / 'vvp.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
