# ----------------------------------------------------------------------
# test_check_views.py    Views read-back check on the small case
# ----------------------------------------------------------------------

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "views_small"


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    build = tmp_path_factory.mktemp("views_small")
    env = dict(os.environ, BUILD_DIR=str(build), CASE_VIEWS=str(build / "views"), BLOCK="views_small")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    built = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", "tests/cases/views_small/build.tcl"],
                           cwd=ROOT, env=env, capture_output=True, text=True, timeout=300)
    assert built.returncode == 0, built.stdout + built.stderr
    streamed = subprocess.run([sys.executable, "flow/klayout_views.py", "gds", str(build / "views_small.def"),
                               str(build / "views" / "views_small.gds")],
                              cwd=ROOT, env=env, capture_output=True, text=True, timeout=300)
    assert streamed.returncode == 0, streamed.stdout + streamed.stderr
    return build / "views"


def check(tmp_path, views, parts, swap=None):
    copy = tmp_path / "views"
    shutil.copytree(views, copy)
    if swap:
        name, bad = swap
        shutil.copy(CASE / bad, copy / name)
    return subprocess.run([sys.executable, "scripts/check_views.py", str(copy), "--block", "views_small",
                           "--setup", str(CASE / "setup.tcl"), "--corners", "ss", "--parts", parts,
                           "--work", str(tmp_path / "work")],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_good_views_pass(tmp_path, views):
    result = check(tmp_path, views, "layout,model,sdc")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layout: agree" in result.stdout
    assert "VIEWS PASS" in result.stdout


def test_moved_pin_fails(tmp_path, views):
    result = check(tmp_path, views, "layout", ("views_small.lef", "moved_pin.lef"))
    assert result.returncode != 0
    assert "MISS pin in_a: LEF M6 (0.000 3.424 0.300 3.456), GDS M6 (0.000 2.944 0.300 2.976)" in result.stdout
    assert "MISS pin table: in_a at west 2.960 um on M6 is not a LEF pin shape" in result.stdout


def test_slow_model_fails(tmp_path, views):
    result = check(tmp_path, views, "model", ("views_small_ss.lib", "slow_output_ss.lib"))
    assert result.returncode != 0
    assert "MISS ss out_out clk-to-out max: block 80.8 ps, model 130.8 ps" in result.stdout


def test_sourced_sdc_fails(tmp_path, views):
    result = check(tmp_path, views, "sdc", ("views_small_func.sdc", "sourced_func.sdc"))
    assert result.returncode != 0
    assert "calls source, which is no SDC command" in result.stdout
    assert "calls at_mean_arrival, which is no SDC command" in result.stdout
    assert "sdc_func_ss: OpenSTA stopped" in result.stdout
