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


# Heavy senders whose restamps wait in the calendar while a burst of
# chained senders activates: the refills must reach the former in the
# calendar's order. The run fails on the RTL before the refill ring (1,040
# of 2,816 grants out of order, a lead of 84,992 units).
def test_push_order_keeps_order(bench):
    result = subprocess.run([str(bench), "+verilator+seed+1", "+test=push_order", f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    (OUT / "push_order.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"push_order ended without a verdict (exit {result.returncode})")
    assert not errors, "push_order: " + errors[0]
    assert verdicts[-1] == "BENCH PASS", "push_order: " + verdicts[-1]
    lead = re.search(r"order: \d+ grants checked, .*largest lead over a waiting sender (\d+) units", result.stdout)
    assert lead, "push_order ends without the order check's figures"
    assert int(lead[1]) <= 16384, f"push_order: lead of {lead[1]} units over a waiting sender"
