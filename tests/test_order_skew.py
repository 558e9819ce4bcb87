# ----------------------------------------------------------------------
# test_order_skew.py    Skewed push burst against the order check
# ----------------------------------------------------------------------

import json
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "order_skew"
JOBS = os.environ.get("THREADS", "3")
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]

# Latch and AND, as the kit's clock gate behaves
CELLS = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
"""

CAUSE = ("frozen RTL. When the calendar's current slot empties, the slot search loads the next slot that "
         "its occupancy bits show while restamps of an earlier slot still wait in the push queue. The list fills "
         "from the later slot and keeps taking its own restamps, which precede its last entry, so the earlier "
         "slot's senders wait up to four slot widths (65,536 units), where the Gorse-PAC Interface "
         "Specification, section 3.3, allows one.")


class OrderMiss(AssertionError):
    pass


# Verilator with the sign-off command's options, in a folder of its own
@pytest.fixture(scope="module")
def bench():
    design = json.loads((ROOT / "design.json").read_text())
    OUT.mkdir(parents=True, exist_ok=True)
    cells = OUT / "cells.sv"
    cells.write_text(CELLS)
    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("fakeram*.v"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(OUT / "obj"), "-o", "bench",
               "-j", JOBS, "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "-Itb", "-Irtl", str(cells), *models, *design["files"], *design["bench"]["files"]]
    log = OUT / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    program = OUT / "obj" / "bench"
    if done.returncode != 0 or not program.exists():
        pytest.fail(f"the bench does not build, see {log}")
    return program


def run_skew(program, weight):
    result = subprocess.run([str(program), "+verilator+seed+1", "+test=skew_burst", f"+weight={weight}",
                             f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    (OUT / f"skew_burst_{weight}.log").write_text(result.stdout + result.stderr)
    return result


# Only a failure of the order check is the listed miss. A crash, a hang
# or any other failed check fails the test outright.
@pytest.mark.xfail(strict=True, raises=OrderMiss, reason=CAUSE)
@pytest.mark.parametrize("weight", [49152, 65535])
def test_skew_burst_keeps_order(bench, weight):
    result = run_skew(bench, weight)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"skew_burst ended without a verdict (exit {result.returncode})")
    if verdicts[-1] == "BENCH PASS" and not errors:
        return

    others = [line for line in errors if " order: " not in line]
    if others or not verdicts[-1].startswith("BENCH FAIL"):
        pytest.fail("skew_burst fails on more than the order check: " + (others[0] if others else verdicts[-1]))
    misses = re.search(r"order: (\d+) of (\d+) grants out of order", result.stdout)
    lead = re.search(r"largest lead over a waiting sender (\d+) units", result.stdout)
    if not misses or not lead:
        pytest.fail("skew_burst fails the order check without its figures")
    raise OrderMiss(f"{misses[1]} of {misses[2]} grants out of order, largest lead {lead[1]} units, "
                    f"reciprocal weight {weight}")
