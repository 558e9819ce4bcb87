# ----------------------------------------------------------------------
# test_scan_shift.py    Scan shift simulation on small netlists
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = "tests/cases/scan_small"


def shift(tmp_path, netlist, chains="chains.txt"):
    return subprocess.run(
        [sys.executable, "scripts/scan_shift.py", f"{CASE}/{netlist}",
         "--chains", f"{CASE}/{chains}", "--out", str(tmp_path)],
        cwd=ROOT, capture_output=True, text=True, timeout=120)


def test_good_chains_pass(tmp_path):
    result = shift(tmp_path, "good.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN_SHIFT PASS 2 chains, 5 scan flops" in result.stdout


def test_broken_chain_fails(tmp_path):
    result = shift(tmp_path, "broken.v")
    assert result.returncode != 0
    assert "SCAN_SHIFT FAIL 1 of 2 chains: chain 0 broken" in result.stdout


def test_wrong_lengths_fail(tmp_path):
    result = shift(tmp_path, "good.v", "chains_swapped.txt")
    assert result.returncode != 0
    assert "chain 0 shifts in 3 cycles, report 2" in result.stdout


def test_missing_report_fails(tmp_path):
    result = shift(tmp_path, "good.v", "absent.txt")
    assert result.returncode != 0
    assert "SCAN_SHIFT FAIL no chain report" in result.stdout
