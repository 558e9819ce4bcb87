# ----------------------------------------------------------------------
# test_check_floorplan.py    Floorplan checker on the small case
# ----------------------------------------------------------------------

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = "tests/cases/floorplan_small"


def run_openroad(script, env):
    return subprocess.run(
        ["openroad", "-no_splash", "-exit", script],
        cwd=ROOT, env=env, capture_output=True, text=True, timeout=600,
    )


def check_case(tmp_path, fault, misses=""):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env["BUILD_DIR"] = str(tmp_path)
    env["CASE_FAULT"] = fault
    env["CASE_DB"] = str(tmp_path / f"{fault}.odb")
    built = run_openroad(f"{CASE}/build.tcl", env)
    assert built.returncode == 0, built.stdout + built.stderr

    env["CHECK_SETUP"] = f"{CASE}/setup.tcl"
    env["CHECK_FLOORPLAN"] = env["CASE_DB"]
    env["CHECK_PLACED"] = env["CASE_DB"]
    env["CHECK_MISSES"] = str(tmp_path / "misses.txt")
    (tmp_path / "misses.txt").write_text(misses)
    return run_openroad("scripts/check_floorplan.tcl", env)


def test_good_case_passes(tmp_path):
    result = check_case(tmp_path, "none")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASSED" in result.stdout


def test_macro_facing_away_fails(tmp_path):
    result = check_case(tmp_path, "orientation")
    assert result.returncode != 0
    assert "u_ram (R0) has its pins facing away from the logic" in result.stdout


LISTED = "u_ram (R0) has its pins facing away  a listed miss of the test\n"


def test_listed_miss_keeps_its_figure(tmp_path):
    result = check_case(tmp_path, "orientation", LISTED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MISS  u_ram (R0) has its pins facing away from the logic" in result.stdout


def test_listed_miss_that_passes_fails(tmp_path):
    result = check_case(tmp_path, "none", LISTED)
    assert result.returncode != 0
    assert "listed miss passes, remove it: u_ram (R0)" in result.stdout
