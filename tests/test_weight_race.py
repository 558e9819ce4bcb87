# ----------------------------------------------------------------------
# test_weight_race.py    Activations that meet an open WEIGHT write
# ----------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench, patched_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "weight_race"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
LOST = ROOT / "tests" / "cases" / "order_weight_lost.patch"
FIGURES = re.compile(r"order weight race: (\d+) grants checked, (\d+) in exact order, (\d+) missed")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


# A WEIGHT write that finds its sender in the activation intake is lost
@pytest.fixture(scope="module")
def lost_bench():
    return patched_bench("weight_lost", LOST)


def run_race(program, log):
    command = [str(program), "+verilator+seed+1", "+test=weight_race", f"+period_ns={PERIOD_NS}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"weight_race ended without a verdict (exit {result.returncode}), see {log}")
    return verdicts[-1], errors, FIGURES.search(result.stdout)


# The bench of 586be95 took the restamps of such an activation as exact at
# the new weight, and failed this run on 973 of 1,656 grants
def test_weight_race(bench):
    verdict, errors, figures = run_race(bench, OUT / "weight_race.log")
    assert not errors, "weight_race: " + errors[0]
    assert verdict == "BENCH PASS", "weight_race: " + verdict
    assert figures and int(figures[1]) > 0 and int(figures[2]) == int(figures[1]), "weight_race: no grant in exact order"


# The next activation after the write must take the new weight, so only
# the order check may fail on the lost write
def test_lost_write_fails_order(lost_bench):
    verdict, errors, figures = run_race(lost_bench, OUT / "weight_lost.log")
    others = [line for line in errors if " order: " not in line]
    assert not others, "weight_race fails on more than the order check: " + others[0]
    assert verdict.startswith("BENCH FAIL"), "a lost WEIGHT write passes weight_race"
    assert figures and int(figures[3]) > 0, "weight_race fails without an order miss in its figures"
