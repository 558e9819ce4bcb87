# ----------------------------------------------------------------------
# test_reset_xcheck.py    The reset check fails on a bad design
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_unreset_ready_is_reported():
    result = subprocess.run(
        [sys.executable, "scripts/reset_xcheck.py",
         "--rtl", "tests/cases/xcheck_bad/gorse_pac.sv",
         "--out", "build/xcheck_bad"],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert "unknown control output" in result.stdout
    assert "XCHECK FAIL" in result.stdout
