# ----------------------------------------------------------------------
# test_list_crossing.py    Grant rate with the backlog at the list's size
# ----------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "list_crossing"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
FIGURES = re.compile(r"list_crossing: (\d+) grants in (\d+) cycles, (\d+) crossings, at least (\d+)")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


# The backlog stays at LIST_DEPTH and one more, so it falls to the list's
# size at nearly every message end. A message has eight pulls at most, so
# the window holds at least one end in eight grants, and at least half of
# those must be crossings for the input to be the one meant. On 8710f6d
# seed 1 gives 2,483 grants with 361 crossings.
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_list_crossing_keeps_rate(bench, seed):
    result = subprocess.run([str(bench), "+verilator+seed+1", "+test=list_crossing", f"+seed={seed}",
                             f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = OUT / f"list_crossing_{seed}.log"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"list_crossing ended without a verdict (exit {result.returncode}), see {log}")
    figures = FIGURES.search(result.stdout)
    assert figures, "list_crossing ends without its figures"
    grants, cycles, crossings, least = (int(figures[i]) for i in range(1, 5))
    assert crossings >= grants // 16, f"list_crossing: only {crossings} crossings in {grants} grants"
    assert grants >= least, f"list_crossing: {grants} grants in {cycles} cycles with {crossings} crossings, at least {least}"
    assert not errors, "list_crossing: " + errors[0]
    assert verdicts[-1] == "BENCH PASS", "list_crossing: " + verdicts[-1]
