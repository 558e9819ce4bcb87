# ----------------------------------------------------------------------
# test_one_pull_draws.py    One-pull messages over 24 random draws
# ----------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "one_pull_draws"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
DRAWS = 24
FIGURES = re.compile(r"one_pull_draws: (\d+) draws, (\d+) below (\d+) grants and (\d+) below \d+ requests in (\d+) cycles, "
                     r"least (\d+) grants \(seed (\d+)\) and (\d+) requests")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


# Sixteen senders, a one-pull request offered in every cycle, draws from
# seeds 1 to 24 in one run. Every draw must reach the bar. On 8710f6d 7 of
# the 24 draws fall short, the least with 2,992 grants.
def test_one_pull_draws_keep_rate(bench):
    result = subprocess.run([str(bench), "+verilator+seed+1", "+test=one_pull_draws", "+seed=1", f"+draws={DRAWS}",
                             f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = OUT / "one_pull_draws.log"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"one_pull_draws ended without a verdict (exit {result.returncode}), see {log}")
    figures = FIGURES.search(result.stdout)
    assert figures, "one_pull_draws ends without its figures"
    draws, short_grants, least, short_requests, cycles = (int(figures[i]) for i in range(1, 6))
    assert draws == DRAWS, f"one_pull_draws: {draws} draws, expected {DRAWS}"
    assert short_grants == 0, (f"one_pull_draws: {short_grants} of {draws} draws with fewer than {least} grants in "
                               f"{cycles} cycles, least {figures[6]} (seed {figures[7]})")
    assert short_requests == 0, (f"one_pull_draws: {short_requests} of {draws} draws with fewer than {least} requests "
                                 f"in {cycles} cycles, least {figures[8]}")
    assert not errors, "one_pull_draws: " + errors[0]
    assert verdicts[-1] == "BENCH PASS", "one_pull_draws: " + verdicts[-1]
