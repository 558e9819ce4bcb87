# ----------------------------------------------------------------------
# test_grant_bursts.py    Grant bursts against the completion counters
# ----------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "grant_bursts"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
OVERFLOW = re.compile(r"%Error: gpac_cpl_ingest\.sv:\d+: Assertion failed in \S+: write-back buffer overflow$")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


# Grants in bursts, with completions only for pulls of outstanding-table
# bank 0, so that most write-backs meet a bank busy with completions. The
# run fails on the RTL before the completion hold at five buffered
# write-backs (58 buffer overflows, 158 of 2,689 completions counted
# stale). Verilator stops at the first failed assertion, so the run raises
# its error limit and the overflow assertion is counted as well.
def test_grant_bursts_takes_completions(bench):
    result = subprocess.run([str(bench), "+verilator+seed+1", "+verilator+error+limit+1000000", "+test=grant_bursts",
                             f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    (OUT / "grant_bursts.log").write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    failed = [line for line in lines if "%Error" in line]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"grant_bursts ended without a verdict (exit {result.returncode})")
    overflows = [line for line in failed if OVERFLOW.search(line)]
    assert not overflows, f"grant_bursts: {len(overflows)} write-back buffer overflows"
    assert not failed, "grant_bursts: " + failed[0]
    assert not errors, "grant_bursts: " + errors[0]
    assert verdicts[-1] == "BENCH PASS", "grant_bursts: " + verdicts[-1]
    figures = re.search(r"grant_bursts: \d+ grants, (\d+) completions .*CPL_STALE (\d+)", result.stdout)
    assert figures, "grant_bursts ends without the completion figures"
    assert int(figures[2]) == 0, f"grant_bursts: {figures[2]} of {figures[1]} completions counted stale"
