# ----------------------------------------------------------------------
# test_check_gates.py    The clock-gate enable check fails on a bad design
# ----------------------------------------------------------------------

import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAD = ROOT / "tests" / "cases" / "gate_enable_reset.patch"


# The east feedthrough gates with the core reset back in their enable
def test_reset_in_enable_is_reported():
    out = ROOT / "build" / "gate_check_bad"
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    patched = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(BAD)],
                             cwd=out, capture_output=True, text=True)
    assert patched.returncode == 0, patched.stdout + patched.stderr
    result = subprocess.run(["yosys", "-q", "-c", "scripts/check_gate_enables.tcl"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1200,
                            env={**os.environ, "GATE_CHECK_RTL": str(out / "rtl")})
    assert result.returncode != 0
    assert "GATES FAIL: 9 of" in result.stdout
    assert "u_feedthrough.g_slice[0].u_east_gate.u_icg" in result.stdout
