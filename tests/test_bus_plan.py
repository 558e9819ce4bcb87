# ----------------------------------------------------------------------
# test_bus_plan.py    Bus plan check on the small extracted case
# ----------------------------------------------------------------------

import importlib.util
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/bus_small"
PLAN = CASE / "plan.txt"


def bus_plan(tmp_path, *args, plan=PLAN):
    env = dict(os.environ, BLOCK="gorse_pac", BUILD_DIR=str(tmp_path), CHECK_SETUP=str(CASE / "setup.tcl"))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    return subprocess.run(
        [sys.executable, "scripts/bus_plan.py", str(tmp_path / "plan.rst"), "--plan", str(plan), *args],
        cwd=ROOT, env=env, capture_output=True, text=True, timeout=300)


def edited(tmp_path, change):
    lines = (CASE / "extract.txt").read_text().splitlines()
    path = tmp_path / "extract.txt"
    path.write_text("\n".join(change(lines)) + "\n")
    return str(path)


def test_small_case_meets_its_plan(tmp_path):
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract.txt"), "--run", "small")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "BUS_PLAN PASS 42 plan items met, 12 segments, worst slack 649.1 ps" in result.stdout
    report = (tmp_path / "plan.rst").read_text()
    assert "Bus plan, run small" in report
    assert "ft_mid      85.0           M6 169            1: 50 (1)            1020.6" in report
    assert "chain completion+grant" in report and "5 cycles" in report
    assert "MISSED" not in report


# ======================================================================
# Bad inputs kept in the case folder
# ======================================================================
def test_moved_west_stage_fails(tmp_path):
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract_moved.txt"))
    assert result.returncode == 1
    assert "BUS_PLAN FAIL 1 of 42 plan items missed: ft_west from its pins: plan 20 um, found 1 beyond" in result.stdout
    assert "MISSED" in (tmp_path / "plan.rst").read_text()


def test_middle_segment_on_wrong_layer_fails(tmp_path):
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract_wrong_layer.txt"))
    assert result.returncode == 1
    assert "layers of ft_mid: plan M6, found 1 nets off plan, worst ft_repeated with 40.0 um" in result.stdout


# A buffer left on an east stage output with nothing to drive is a fault of
# the segment, and its unrouted output net is no wire of the segment
def test_floating_repeater_fails(tmp_path):
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract_floating.txt"))
    assert result.returncode == 1
    assert "BUS_PLAN FAIL 1 of 42 plan items missed: segment ft_out: plan ft_east to pins:ft_out_valid," \
           "ft_out_data[*], found 1 repeater outputs without a load, first ft_stray" in result.stdout
    assert "without routed wire" not in result.stdout


# ======================================================================
# Bad inputs made from the good one
# ======================================================================
def test_missing_station_fails(tmp_path):
    design = edited(tmp_path, lambda lines: [line for line in lines if "u_writeback_station.stage_1_reg" not in line])
    result = bus_plan(tmp_path, "--extract", design)
    assert result.returncode == 1
    assert "registers of wb_station2: plan 1, found 0" in result.stdout
    assert "segment wb_cross1: plan wb_station1 to wb_station2, found no path" in result.stdout
    assert "chain writeback: plan edges 0 to 4, found broken at wb_station1 to wb_station2" in result.stdout


# West valid under the name of the gate enable that it drives
def test_renamed_valid_register_fails(tmp_path):
    renamed = "u_feedthrough.u_east_gate.enable_reg"
    design = edited(tmp_path, lambda lines: [line.replace("u_feedthrough.west_valid_reg", renamed) for line in lines])
    plan = tmp_path / "plan.txt"
    west = "station  ft_west        feedthrough  0     2      20    u_feedthrough.west_"
    plan.write_text(PLAN.read_text().replace(west + "*_reg", west + "data_*_reg u_feedthrough.west_valid_reg"))
    result = bus_plan(tmp_path, "--extract", design, plan=plan)
    assert result.returncode == 1
    assert "registers of ft_west: plan 2, found 1, none named u_feedthrough.west_valid_reg" in result.stdout
    assert "segment ft_mid: plan ft_west to ft_east, found 1 ends not reached, first u_feedthrough.east_valid_reg" \
        in result.stdout

    plan.write_text(PLAN.read_text().replace(west + "*_reg", west + "data_*_reg " + renamed))
    result = bus_plan(tmp_path, "--extract", design, plan=plan)
    assert result.returncode == 0, result.stdout
    assert "BUS_PLAN PASS 42 plan items met" in result.stdout


# A name that matches nothing fails even when the count comes out right
def test_unmatched_register_name_fails(tmp_path):
    plan = tmp_path / "plan.txt"
    west = "u_feedthrough.west_*_reg"
    plan.write_text(PLAN.read_text().replace(west, west + " u_feedthrough.west_ready_reg"))
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract.txt"), plan=plan)
    assert result.returncode == 1
    assert "BUS_PLAN FAIL 1 of 42 plan items missed: registers of ft_west: plan 2, found 2, " \
           "none named u_feedthrough.west_ready_reg" in result.stdout


def test_unread_line_fails(tmp_path):
    design = edited(tmp_path, lambda lines: lines[:-1] + ["wire ft_west_q M6", "end"])
    result = bus_plan(tmp_path, "--extract", design)
    assert result.returncode == 1
    assert "cannot read 'wire ft_west_q M6'" in result.stdout


def test_truncated_extract_fails(tmp_path):
    result = bus_plan(tmp_path, "--extract", edited(tmp_path, lambda lines: lines[:-1]))
    assert result.returncode == 1
    assert "has no end line" in result.stdout


def test_missing_slack_fails(tmp_path):
    design = edited(tmp_path, lambda lines: [line for line in lines if not line.startswith("slack ft_mid ")])
    result = bus_plan(tmp_path, "--extract", design)
    assert result.returncode == 1
    assert "BUS_PLAN FAIL no slack for segment ft_mid" in result.stdout


def test_missing_parasitics_fail(tmp_path):
    design = edited(tmp_path, lambda lines: [line for line in lines if not line.startswith("parasitics ")])
    result = bus_plan(tmp_path, "--extract", design)
    assert result.returncode == 1
    assert "has no parasitics lines" in result.stdout


def test_missing_files_fail(tmp_path):
    result = bus_plan(tmp_path, "--extract", str(tmp_path / "none.txt"))
    assert result.returncode == 1 and "no extracted design" in result.stdout
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract.txt"), plan=tmp_path / "none.txt")
    assert result.returncode == 1 and "no plan" in result.stdout
    result = bus_plan(tmp_path, "--db", str(CASE / "bus_small.def"), "--spef", str(tmp_path / "none.spef"))
    assert result.returncode == 1 and "no file" in result.stdout


def test_unread_plan_line_fails(tmp_path):
    plan = tmp_path / "plan.txt"
    plan.write_text(PLAN.read_text().replace("segment  ft_mid         feedthrough  ft_west",
                                             "segment  ft_mid         feedthrough"))
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract.txt"), plan=plan)
    assert result.returncode == 1
    assert "plan.txt:" in result.stdout and "cannot read 'segment  ft_mid" in result.stdout


# ======================================================================
# Document and block plan
# ======================================================================
def test_document_gets_the_run_figures(tmp_path):
    document = tmp_path / "doc.rst"
    document.write_text("Before.\n\n.. begin measured figures\n\nTo be measured.\n\n.. end measured figures\n\nAfter.\n")
    result = bus_plan(tmp_path, "--extract", str(CASE / "extract.txt"), "--run", "S9", "--doc", str(document))
    assert result.returncode == 0, result.stdout
    text = document.read_text()
    assert "To be measured" not in text and text.startswith("Before.") and text.endswith("After.\n")
    assert "ft_mid      85.0" in text and "The segments as routed in run S9 are given below." in text


def test_block_plan_reads():
    spec = importlib.util.spec_from_file_location("bus_plan", ROOT / "scripts/bus_plan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    limits, stations, segments, chains = module.read_plan(ROOT / "flow/gorse_pac/bus_plan.txt")
    found = {name: (chain, loop) for name, chain, loop in chains}
    assert len(found["completion+grant"][0]) == 17 and found["completion+grant"][1]
    assert limits["loop_cycles"] == 19
    assert [s.edge for s in found["writeback"][0]] == [0, 1, 2, 3, 4] and not found["writeback"][1]
    assert {s.name for s in segments} >= {"ft_in", "ft_mid", "ft_out", "cpl_centre", "rate_east_in"}


# ======================================================================
# OpenROAD side on the small routed DEF
# ======================================================================
@pytest.mark.skipif(shutil.which("openroad") is None, reason="needs OpenROAD")
def test_extraction_of_small_def(tmp_path):
    saved = tmp_path / "extract.txt"
    result = bus_plan(tmp_path, "--db", str(CASE / "bus_small.def"), "--spef", str(CASE / "bus_small.spef"),
                      "--save-extract", str(saved))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "BUS_PLAN PASS 42 plan items met" in result.stdout

    def lines(text):
        return sorted(line for line in text.splitlines() if line and not line.startswith(("#", "slack ")))

    assert lines(saved.read_text()) == lines((CASE / "extract.txt").read_text())
