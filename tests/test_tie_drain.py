# ----------------------------------------------------------------------
# test_tie_drain.py    Equal finish times while a backlog drains
# ----------------------------------------------------------------------

import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from test_list_depth64 import DEPTH, copy_rtl
from test_order_skew import build_bench

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "tie_drain"
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
FLIPPED = ROOT / "tests" / "cases" / "order_park_tie_flip.patch"
FIGURES = re.compile(r"tie_drain: LIST_DEPTH (\d+), (\d+) of (\d+) rounds, (\d+) grants, (\d+) pulls granted twice, "
                     r"(\d+) skipped, (\d+) out of order, (\d+) never granted, (\d+) grants checked against the stamp order, "
                     r"(\d+) order misses")


@pytest.fixture(scope="module")
def bench():
    return build_bench(ROOT / "rtl", OUT)


@pytest.fixture(scope="module")
def bench64():
    out = OUT / f"depth{DEPTH}"
    out.mkdir(parents=True, exist_ok=True)
    return build_bench(copy_rtl(out), out, [f"-GLIST_DEPTH={DEPTH}"])


# A park that meets the list head at an equal finish time goes first
# exactly when the head was stamped before it
@pytest.fixture(scope="module")
def flipped_bench():
    out = OUT / "flipped"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(FLIPPED)],
                            cwd=out, capture_output=True, text=True)
    (out / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"{FLIPPED.name} does not apply, see {out / 'patch.log'}")
    return build_bench(out / "rtl", out)


# The run stops after its first failing round. A run with too many errors
# ends without its figures.
def run_tie_drain(program, seed, log, rounds=None):
    command = [str(program), "+verilator+seed+1", "+test=tie_drain", f"+seed={seed}", f"+period_ns={PERIOD_NS}"]
    if rounds:
        command.append(f"+rounds={rounds}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or not verdicts:
        pytest.fail(f"tie_drain ended without a verdict (exit {result.returncode}), see {log}")
    return verdicts[-1], errors, FIGURES.search(result.stdout)


def check_passes(verdict, errors, figures):
    assert not errors, "tie_drain: " + errors[0]
    assert verdict == "BENCH PASS", "tie_drain: " + verdict
    assert figures, "tie_drain ends without its figures"
    played, rounds, twice, skipped, misplaced, lost, compared, misses = (int(figures[i]) for i in range(2, 11) if i != 4)
    assert played == rounds, f"tie_drain: {played} of {rounds} rounds"
    assert twice == skipped == misplaced == lost == misses == 0, figures[0]
    assert compared > 0, "tie_drain: no grant was checked against the stamp order"


# Three seeds of twelve sets of twelve rounds. On 8710f6d seed 1 fails in
# round 4 with pulls granted twice and a list entry lost, seed 2 in round
# 53 and seed 3 in about round 30.
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_tie_drain(bench, seed):
    check_passes(*run_tie_drain(bench, seed, OUT / f"tie_drain_{seed}.log"))


def test_tie_drain_depth64(bench64):
    check_passes(*run_tie_drain(bench64, 1, OUT / f"tie_drain_depth{DEPTH}.log"))


# Only the stamp order check may fail on the flipped tie, within one set
# of rounds
def test_flipped_tie_fails_stamp_order(flipped_bench):
    verdict, errors, figures = run_tie_drain(flipped_bench, 1, OUT / "tie_drain_flipped.log", rounds=12)
    others = [line for line in errors if " order: " not in line]
    assert not others, "tie_drain fails on more than the order check: " + others[0]
    assert verdict.startswith("BENCH FAIL"), "the flipped tie passes tie_drain"
    assert figures and int(figures[10]) > 0, "tie_drain fails without an order miss in its figures"
    assert int(figures[5]) == int(figures[6]) == int(figures[7]) == int(figures[8]) == 0, figures[0]
