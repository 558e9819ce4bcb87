# ----------------------------------------------------------------------
# test_list_depth64.py    Bench runs with a 64-entry eligibility list
# ----------------------------------------------------------------------

import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "list_depth64"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
DEPTH = 64

# The bench may not override the design's parameters, so the list depth
# is changed in a copy of rtl/, and the bench's own LIST_DEPTH from the
# command line
def copy_rtl(out):
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    top = rtl / "gorse_pac.sv"
    text, count = re.subn(r"(parameter\s+int\s+LIST_DEPTH\s*=\s*)\d+", rf"\g<1>{DEPTH}", top.read_text())
    if count != 1:
        pytest.fail(f"gorse_pac.sv has {count} LIST_DEPTH parameters, expected one")
    top.write_text(text)
    return rtl


@pytest.fixture(scope="module")
def bench():
    OUT.mkdir(parents=True, exist_ok=True)
    return build_bench(copy_rtl(OUT), OUT, [f"-GLIST_DEPTH={DEPTH}"])


def run(program, test):
    result = subprocess.run([str(program), "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    (OUT / f"{test}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"{test} ended without a verdict (exit {result.returncode})")
    return verdicts[-1], errors


# Equal finish times in stamp order, exact order up to 64 senders, and the
# grant rate beyond them
@pytest.mark.parametrize("test", ["tie", "starve", "bank_rate"])
def test_list_depth64(bench, test):
    verdict, errors = run(bench, test)
    assert verdict == "BENCH PASS" and not errors, f"{test} with LIST_DEPTH {DEPTH}: {verdict}, " + (
        errors[0] if errors else "")
