# ----------------------------------------------------------------------
# test_check_cells.py    SLVT share check on small placed cases
# ----------------------------------------------------------------------

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent


def check_cells(tmp_path, design):
    env = dict(os.environ, BLOCK="gorse_pac", BUILD_DIR=str(tmp_path), CHECK_DB=design)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    return subprocess.run(["openroad", "-no_splash", "-exit", "scripts/check_cells.tcl"],
                          cwd=ROOT, env=env, capture_output=True, text=True, timeout=120)


def test_light_case_passes(tmp_path):
    result = check_cells(tmp_path, "tests/cases/cells_small/slvt_light.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CELLS PASS SLVT 25.0% of 4 cells" in result.stdout
    assert "1 hold cells, 2 logic cells" in result.stdout


def test_heavy_case_fails(tmp_path):
    result = check_cells(tmp_path, "tests/cases/cells_small/slvt_heavy.def")
    assert result.returncode != 0
    assert "CELLS FAIL SLVT 50.0% of 4 cells (limit 32%)" in result.stdout


def test_missing_database_fails(tmp_path):
    result = check_cells(tmp_path, str(tmp_path / "route.odb"))
    assert result.returncode != 0
    assert "CELLS FAIL no database" in result.stdout
