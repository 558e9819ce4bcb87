# ----------------------------------------------------------------------
# test_shared_weight.py    Grant rate of senders that share one weight
# ----------------------------------------------------------------------

import json
import re
import subprocess
from pathlib import Path

import pytest

from test_order_skew import build_bench
from test_list_depth64 import DEPTH, copy_rtl

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "shared_weight"
OUT64 = ROOT / "build" / "shared_weight64"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
FIGURES = re.compile(r"shared_weight: (\d+) grants in (\d+) cycles, ([\d.]+) cycles a grant, at least (\d+)")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


@pytest.fixture(scope="module")
def bench64():
    OUT64.mkdir(parents=True, exist_ok=True)
    return build_bench(copy_rtl(OUT64), OUT64, [f"-GLIST_DEPTH={DEPTH}"])


# 128 senders, 64 of each scheduler bank, all at one weight of 16,384 to
# 65,535, so that restamps land one to four slots past the current one
# and keep meeting at equal finish times. The bench asks for 1,199 grants
# in its 2,400-cycle window (Interface Specification, section 2.2) and
# checks the order of every grant. On 55f19f1, where an entry of the push
# queue could not pass the head when it carried the head's stamp, seeds 1
# to 8 gave 1,140 to 1,189 grants and weight 35,344 gave 1,152.
def check_rate(program, out, seed, extra=()):
    result = subprocess.run([str(program), "+verilator+seed+1", "+test=shared_weight", f"+seed={seed}",
                             f"+period_ns={PERIOD_NS}", *extra],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = out / f"shared_weight_{seed}{''.join(extra)}.log"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"shared_weight ended without a verdict (exit {result.returncode}), see {log}")
    figures = FIGURES.search(result.stdout)
    assert figures, "shared_weight ends without its figures"
    grants, cycles, least = int(figures[1]), int(figures[2]), int(figures[4])
    assert least == cycles // 2 - 1, f"shared_weight: bar of {least} grants in {cycles} cycles"
    assert grants >= least, f"shared_weight: {grants} grants in {cycles} cycles, one every {figures[3]} cycles, at least {least}"
    assert not errors, "shared_weight: " + errors[0]
    assert verdicts[-1] == "BENCH PASS", "shared_weight: " + verdicts[-1]


@pytest.mark.parametrize("seed", range(1, 17))
def test_shared_weight_keeps_rate(bench, seed):
    check_rate(bench, OUT, seed)


def test_shared_weight_35344(bench):
    check_rate(bench, OUT, 1, ("+weight=35344",))


# The same with a 64-entry eligibility list (2.06 to 2.10 cycles a grant
# on 55f19f1)
@pytest.mark.parametrize("seed", range(1, 5))
def test_shared_weight_list64(bench64, seed):
    check_rate(bench64, OUT64, seed)
