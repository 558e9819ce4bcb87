#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove.py    Equivalence proofs of faults hidden from the ports
# ----------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "formal"

# ======================================================================
# Proofs
# ======================================================================
# units: RTL files of the unit, read once as written and once as the
# faulty copy. driven: each macro read port and the harness signal that
# drives it in place of the macro. state: include file, written here,
# that asserts every register of the two copies equal, except those in
# apart, which the harness relates itself. The equalities make the
# induction of depth 'depth' close without a search for invariants.
PROOFS = {
    "queue_slice_ce": {
        "top": "queue_slice_miter",
        "unit": "gpac_req_queue",
        "harness": "queue_slice_miter.sv",
        "fault": "queue_slice_ce.patch",
        "units": ["gpac_clock_gate.sv", "gpac_sram_256x64.sv", "gpac_sram_256x128.sv", "gpac_req_queue.sv"],
        "driven": {
            **{f"u_{copy}.g_bank[{bank}].u_desc.u_macro.rd_out": f"desc_word_{bank}"
               for copy in ("gold", "gate") for bank in range(4)},
            "u_gold.u_queue_slice.u_macro.rd_out": "queue_word_gold",
            "u_gate.u_queue_slice.u_macro.rd_out": "queue_word_gate",
        },
        "apart": ["handoff_idx_q"],
        "state": "queue_slice_state.svh",
        "engine": "smtbmc yices",
        "depth": 2,
        "timeout": 1800,
    },
    "cpl_launch_init": {
        "top": "cpl_launch_miter",
        "unit": "gpac_cpl_ingest",
        "harness": "cpl_launch_miter.sv",
        "fault": "cpl_launch_init.patch",
        "units": ["gpac_clock_gate.sv", "gpac_sram_256x34.sv", "gpac_cpl_ingest.sv"],
        "driven": {
            f"u_{copy}.g_bank[{bank}].u_table.u_macro.rd_out": f"table_word_{bank}"
            for copy in ("gold", "gate") for bank in range(4)
        },
        "apart": [],
        "state": "cpl_launch_state.svh",
        "engine": "smtbmc yices",
        "depth": 2,
        "timeout": 1800,
    },
}


def gate_copy(proof, patch, out):
    """RTL copy with the fault, every gpac_ module renamed with _gate."""
    copy = out / "gate"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(patch)],
                            cwd=copy, capture_output=True, text=True)
    (out / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    files = []
    for name in proof["units"]:
        text = (copy / "rtl" / name).read_text()
        text = re.sub(r"\b(gpac_(?!pkg\b)\w+)\b", r"\1_gate", text)
        target = copy / ("gate_" + name)
        target.write_text(text)
        files.append(target)
    return files


def state_lines(proof, out):
    """One equality for each register and memory word of the unit."""
    names = " ".join(str(ROOT / "rtl" / name) for name in proof["units"])
    netlist = out / "unit.il"
    script = (f"read_slang --top {proof['unit']} {HERE / 'cells.sv'} {ROOT / 'rtl' / 'gpac_pkg.sv'} {names}; "
              f"proc; opt_clean; write_rtlil {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        (out / "unit.log").write_text(result.stdout + result.stderr)
        return None
    text = netlist.read_text()
    registers = set(re.findall(r"^\s*cell \$dff \$driver\$(\S+)$", text, re.M))
    for size, name in re.findall(r"^\s*memory .*size (\d+) \\(\S+)$", text, re.M):
        registers.update(f"{name}[{index}]" for index in range(int(size)))
    kept = sorted(name for name in registers
                  if name.split("[")[0] not in proof["apart"] and not name.endswith("u_macro.rd_out"))
    lines = [f"assert (u_gold.{name} == u_gate.{name});" for name in kept]
    (out / proof["state"]).write_text("\n".join(lines) + "\n")
    return len(kept)


def sby_text(proof, gate_files, out):
    """The proof job: read both copies, cut the macros, hand over to sby."""
    sources = [("cells.sv", HERE / "cells.sv"), ("gpac_pkg.sv", ROOT / "rtl" / "gpac_pkg.sv")]
    sources += [(name, ROOT / "rtl" / name) for name in proof["units"]]
    sources += [(path.name, path) for path in gate_files]
    sources += [(proof["harness"], HERE / proof["harness"]), (proof["state"], out / proof["state"])]

    connects = [f"connect -set {port} {word}" for port, word in proof["driven"].items()]

    lines = ["[options]", "mode prove", f"depth {proof['depth']}", f"timeout {proof['timeout']}", "",
             "[engines]", proof["engine"], "", "[script]"]
    lines.append(f"read_slang --top {proof['top']} " + " ".join(name for name, _ in sources if name.endswith(".sv")))
    lines += [f"hierarchy -top {proof['top']}", "proc", "delete t:$check a:src=*gpac_* %i"]
    lines += ["delete t:$dff a:src=cells.sv* %i"]
    lines += connects
    lines += ["opt_clean", "formalff -declockgate", "opt_clean", "memory_map", "opt_clean", "setundef -init -zero", "rename -hide w:*[*", "", "[files]"]
    lines += [f"{name} {path}" for name, path in sources]
    return "\n".join(lines) + "\n"


def status(folder):
    path = folder / "status"
    if path.exists():
        return path.read_text().split()[0]
    return "ERROR"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--fault", help="patch to inject instead of the proof's own")
    parser.add_argument("--out", default="build/formal")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2", "patch") if shutil.which(tool) is None]
    if missing:
        print(f"PROOF ERROR: {', '.join(missing)} not found")
        return 1

    names = args.names or list(PROOFS)
    failed = 0
    for name in names:
        proof = PROOFS[name]
        patch = Path(args.fault).resolve() if args.fault else HERE / proof["fault"]
        out = (ROOT / args.out / name).resolve()
        out.mkdir(parents=True, exist_ok=True)

        gate_files = gate_copy(proof, patch, out)
        if gate_files is None:
            print(f"PROOF ERROR {name}: {patch.name} does not apply, see {out / 'patch.log'}")
            failed += 1
            continue
        registers = state_lines(proof, out)
        if registers is None:
            print(f"PROOF ERROR {name}: the unit does not read, see {out / 'unit.log'}")
            failed += 1
            continue
        job = out / f"{name}.sby"
        job.write_text(sby_text(proof, gate_files, out))

        start = time.monotonic()
        with open(out / "sby.log", "w") as log:
            subprocess.run(["sby", "-f", "-d", str(out / "sby"), str(job)], stdout=log, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start

        verdict = status(out / "sby")
        print(f"PROOF {verdict} {name}: {patch.name}, {proof['engine']} induction of depth {proof['depth']}, "
              f"{registers} registers paired, {seconds:.0f} s, log {out / 'sby.log'}")
        if verdict != "PASS":
            failed += 1

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
