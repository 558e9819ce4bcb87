# ----------------------------------------------------------------------
# test_push_order.py    Push burst of chained senders against the order check
# ----------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "push_order"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


class OrderMiss(AssertionError):
    pass


# The present RTL serves heavy senders whose restamps wait in the calendar
# several slot widths behind V. Kept as a listed miss, so that a change that
# makes the test pass is noticed. Only a failure of the order check counts
# as the expected one; a crash, a hang or any other error fails the test.
LISTED_MISS = pytest.mark.xfail(
    strict=True, raises=OrderMiss,
    reason="listed miss of the Interface Specification, section 3.3: push_order serves senders "
           "more than one slot width out of order on the present RTL")


@LISTED_MISS
def test_push_order_keeps_order(bench):
    result = subprocess.run([str(bench), "+verilator+seed+1", "+test=push_order", f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    (OUT / "push_order.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"push_order ended without a verdict (exit {result.returncode})")
    others = [line for line in errors if not re.match(r"ERROR cycle \d+ \([^)]*\): order: ", line)]
    assert not others, "push_order fails on more than the order check: " + others[0]
    if verdicts[-1] != "BENCH PASS" or errors:
        misses = re.search(r"order: (\d+) of (\d+) grants out of order", result.stdout)
        lead = re.search(r"largest lead over a waiting sender (\d+) units", result.stdout)
        if not (misses and lead):
            pytest.fail("push_order fails the order check without its figures")
        raise OrderMiss(f"push_order: {misses[1]} of {misses[2]} grants out of order, "
                        f"largest lead over a waiting sender {lead[1]} units")
