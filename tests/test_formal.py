# ----------------------------------------------------------------------
# test_formal.py    The proof script fails when it cannot run
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_missing_fault_is_an_error():
    result = subprocess.run(
        [sys.executable, "tests/formal/prove.py",
         "--fault", "tests/cases/no_such_fault.patch",
         "--out", "build/formal_missing"],
        cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "PROOF ERROR" in result.stdout
    assert "PROOF PASS" not in result.stdout
