# ----------------------------------------------------------------------
# test_slot_gap.py    Early pushes across a wide calendar gap
# ----------------------------------------------------------------------

import json
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench, patched_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "slot_gap"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
GAP_EARLY = ROOT / "tests" / "cases" / "order_gap_early.patch"
DRAWS = 6
ASSERTION = "Assertion failed in gorse_pac_tb.dut.u_wfq_sched.early_as_order"


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


# Bit 7 of the following slot's distance from the slot origin stuck at 0
# in the early flag of the third push candidate at an advance, which is
# mutant 24 of the sign-off command's draw on efbd8ca
@pytest.fixture(scope="module")
def gap_bench():
    return patched_bench("gap_early", GAP_EARLY)


def run_gap(program, log, extra=()):
    command = [str(program), "+verilator+seed+1", *extra, "+test=slot_gap", f"+period_ns={PERIOD_NS}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(result.stdout + result.stderr)
    return result


def verdict_of(result, log):
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"slot_gap ended without a verdict (exit {result.returncode}), see {log}")
    return verdicts[-1], [line for line in lines if line.startswith("ERROR")]


# Heavy senders of one bank restamped 128 slots ahead and light senders
# of the other bank stamped into the gap: every pull is granted once and
# in order on the RTL
def test_slot_gap_keeps_order(bench):
    log = OUT / "slot_gap.log"
    result = run_gap(bench, log)
    verdict, errors = verdict_of(result, log)
    failed = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
    assert not failed, "slot_gap: " + failed[0]
    assert not errors, "slot_gap: " + errors[0]
    assert verdict == "BENCH PASS", "slot_gap: " + verdict
    draws = [line for line in result.stdout.splitlines() if line.startswith("order slot_gap seed ")]
    assert len(draws) == DRAWS, f"slot_gap: {len(draws)} of {DRAWS} draws reported"


# The sign-off command simulates its mutants without assertions, so the
# bench's own checks must see the fault. With the flag lost, a light push
# behind the queue head starts beside the pop of the heavy head, and that
# sender is popped twice. On efbd8ca every draw alone fails on pulls
# granted twice.
@pytest.mark.parametrize("draw", range(DRAWS))
def test_gap_early_fails_checks(gap_bench, draw):
    log = OUT / f"gap_early_{draw}.log"
    result = run_gap(gap_bench, log, ("+verilator+noassert", f"+draw={draw}"))
    verdict, errors = verdict_of(result, log)
    assert verdict.startswith("BENCH FAIL"), f"a lost early flag passes slot_gap draw {draw}"
    assert errors, f"slot_gap draw {draw} fails without an error line, see {log}"
    assert "pull granted twice" in errors[0], f"slot_gap draw {draw} fails first on: " + errors[0]


# With assertions the scheduler's own check of the early flags stops the
# run first
def test_gap_early_fails_assertion(gap_bench):
    log = OUT / "gap_early_assert.log"
    result = run_gap(gap_bench, log)
    assert result.returncode != 0, "a lost early flag passes slot_gap with assertions"
    assert ASSERTION in result.stdout + result.stderr, f"slot_gap stops without early_as_order, see {log}"
