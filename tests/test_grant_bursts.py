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
SUMMARY = re.compile(r"ERROR cycle \d+ \([^)]*\): grant_bursts: (\d+) of (\d+) completions of outstanding pulls not accepted")
OVERFLOW = re.compile(r"%Error: gpac_cpl_ingest\.sv:\d+: Assertion failed in \S+: write-back buffer overflow$")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


class CompletionMiss(AssertionError):
    pass


# Verilator stops at the first failed assertion, so the run raises its
# error limit to reach the counter check. Only the counter check and the
# write-back overflow assertion count as the expected failure; a crash, a
# missing verdict or any other error fails the test.
LISTED_MISS = pytest.mark.xfail(
    strict=True, raises=CompletionMiss,
    reason="listed miss of the Interface Specification, section 4.3: completions that arrive in time "
           "for their outstanding pulls are counted stale under grant bursts on the present RTL")


@LISTED_MISS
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
    others = [line for line in errors if not SUMMARY.match(line)]
    others += [line for line in failed if not OVERFLOW.search(line)]
    assert not others, "grant_bursts fails on more than the completion check: " + others[0]
    if verdicts[-1] != "BENCH PASS" or errors or failed:
        miss = SUMMARY.search(result.stdout)
        if not miss:
            pytest.fail("grant_bursts fails without the completion check's figures")
        raise CompletionMiss(f"grant_bursts: {miss[1]} of {miss[2]} completions of outstanding pulls not accepted, "
                             f"{len(failed)} write-back buffer overflows")
