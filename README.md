# Gorse-PAC

Gorse-PAC is the pull admission controller of one 800GbE port of an AI
training NIC. It queues pull requests from the host per sender, measures the
round-trip delay of every completed pull, sets one aggregate pull rate from
those delays, and releases grants to the transmit engine in weighted fair
order at that rate. It also carries a neighbour's 257-bit receive-data bus
across the block in exactly two cycles. The block is one flat level,
`gorse_pac`, in ASAP7 at 830 MHz, with about 50,000 cells and 18 single-port
SRAM macros.

![Layout](runs/gorse_pac_layout.png)

**Status: not signed off.** The RTL is frozen at 6bd80ba. Run R3 is one
`make signoff ECO_ROUNDS=0` from a clean checkout of 2013806 on the frozen
RTL: synthesis, floorplan, scan, power grid, placement, clock tree, global
and detailed routing, fill, GDS, the hand-off views, every check of the
sign-off command in both modes at SS, TT and FF, and the own scripts. The
verdict is SIGNOFF FAIL. 25 checks pass, routing, drc and lvs among them.
Slack and clocks fail only on items in `signoff/pending`, and electrical
fails on one capacitance pin in shift mode, which is listed since. Setup
misses by 206.4 ps at SS in the `func` mode. The testbench passes every
run, with its mutants and coverage.

## RTL freeze and outline

The RTL is frozen at commit 6bd80ba: later commits change no file in
`rtl/`. The last change (6bd80ba) corrects the calendar engine's order,
which the bench's order check found 79,872 units of virtual time out of
order in the `calendar` run. The outline was fixed from the synthesized
area of ba6703d (32,715 um2 of cells and macros in run R2) at the starting
utilization of 53%, as a 5:2 rectangle with its long side east-west. The
frozen RTL gives 32,730 um2 (run R3), so it starts at 53.0% in the same
outline, which is set in the floorplan settings (`core_size`).

| Figure | Value |
|---|---|
| Core | 392.80 x 157.14 um |
| Die (2.16 um margin) | 397.12 x 161.46 um |
| Die area | 64,119 um2 |

## Targets and results

The targets are the specification's. Each result names the run that gave
it. Bench runs are named by their `+test` argument and were made with
`make function` on the RTL of this commit. Flow runs are listed in
`runs/README.rst` with their RTL. Routed figures are the sign-off command's
on R3 (`runs/2026-12-23-frozen-signoff.rst`), with 5% OCV and 35 ps setup
uncertainty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Grant interval, sustained workload | at most 2.0 cycles | 2.00 cycles | `workload` |
| Completion interval, sustained workload | at most 2.0 cycles | 2.00 cycles | `workload` |
| Completion-to-grant loop | at most 19 cycles | 17 cycles | `loop` |
| Feedthrough latency | exactly 2 cycles | 2 cycles | `feedthrough`, `workload` |
| Served order, more than 32 senders | one slot width (16,384 units) | 15,360 units | `calendar` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `make function` |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.2% of branches | `make function` |
| Setup slack, routed, func at SS | at least 0 | -206.4 ps, TNS -1,007 ns, 8,565 of 38,467 endpoints | R3 |
| Setup slack, routed, func at TT and FF | at least 0 | +34.4 ps (TT), +111.3 ps (FF) | R3 |
| Setup slack, shift at every corner | at least 0 | +3,856 ps or more | R3 |
| Output setup, `ft_out_data` at SS | at least 0 | -96.3 ps, 67 of 376 endpoints | R3 |
| Hold slack, routed | at least 0 | +26.2 ps (SS), +14.2 ps (TT), -13.5 ps (FF, 99 endpoints) | R3 |
| Slew | 320 ps | 247 pins over at SS, worst 984 ps | R3 |
| Load capacitance | the Liberty limits | one pin over in shift mode (61.2 against 46.1 fF) | R3 |
| Clock slew at the registers | 60 ps | 82.1 ps at TT on 19 pins | R3 |
| Clock skew, port registers against the mean arrival | the sign-off `clocks` check | 162 ps in all, 37.7 ps at the ports; passes | R3 |
| Global routing overflow | none | none | R3 |
| Detailed routing violations | none | none by the router after 8 iterations; the sign-off `routing` check passes | R3 |
| DRC (136 of 680 windows) | no marker | none | R3 |
| LVS (traced metal) | no open, short or missing wire | passes | R3 |
| Static IR drop | at most 3% per rail | 1.32%, passes | R3 |
| Power | | 126.1 mW | R3 |
| Cells at synthesis | about 50,000 | 137,173 (R3); 137,250 (R2) | R3, R2 |
| Final cells and utilization | | 151,710 cells, 59.0% | R3 |
| SLVT share | at most 32% of cells | 4.9% | R3 |
| Starting utilization | 53% | 53.0% | R2, R3 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `gorse_pac` |
| `tb/` | self-checking top-level testbench, SRAM simulation models, four-state reset bench |
| `model/` | Python reference model and the generator of the bench's expected results |
| `tests/` | pytest tests of the model and of the project's own checks; `tests/cases/` holds their inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library, per-block setup, floorplan, clock and ECO files, pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, checks the bench vectors against their generator, runs
`signoff run signoff/gorse_pac.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check, the flow through placement with the floorplan
check, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make function` | the bench with its mutants and coverage, through the sign-off command |
| `make bench` | the bench alone |
| `make test` | pytest: model and own checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | one flow stage each, from the last changed stage |
| `make cts`, `grt`, `route`, `finish`, `eco`, `gds` | the later stages; `eco` writes the final database, DEF and netlist, and `ECO_ROUNDS=0` skips its repair and second route |
| `make views` | the hand-off views in `build/gorse_pac/views` |
| `make signoff` | the whole flow to GDS, the sign-off command in both modes at both corners, then the own scripts |
| `make own-checks` | the own scripts alone (`scripts/own_checks.sh`), on what the flow has built |
| `make xcheck` | four-state simulation of the reset values |
| `make picture` | the layout picture in `runs/` |

`build/` holds every result and can be removed at any time. Each stage
runs again only when the content of its inputs changes. Detailed routing
runs on four threads and needs about 46 GB of memory, so a machine with
48 GB needs swap space for it.

The own scripts cover what the sign-off command does not measure:
utilization and the SLVT share (`check_cells.tcl`), the floorplan and scan
rules (`check_floorplan.tcl`), a shift through every scan chain of the final
netlist (`scan_shift.py`), the bus plan against the routed database
(`bus_plan.py`) and the four-state reset simulation (`reset_xcheck.py`).
The clock tree stage reports the clock arrival at each interface's port
registers against the mean (`reports/cts.port_clocks.rpt`); the bar on it
is the sign-off command's `clocks` check.

## Open items

Every miss of the sign-off command and of the own scripts stands in
`signoff/pending` with its figure, from R3.

| Item | State |
|---|---|
| Setup | -206.4 ps at SS (R3). The worst paths start at the scheduler's serve decision (`src_park`) and run about 40 cells deep into the eligibility list and the request queue's ready flop. A change that takes the decision one cycle ahead, in the cycle between serves, has been written and passes the bench, mutants and coverage outside this commit. It is not in the frozen RTL and has not been placed |
| Feedthrough placement | the placer puts the east stage (`ft_out_data`) beside the west stage, so `ft_out` misses output setup by 96.3 ps and the bus plan fails. A trial that moved each stage register beside its pin after global placement left the inverters between the east registers and the pins at the west edge (WNS -304.2 ps at placement), so it was not taken |
| ECO round | not run on R3 (`ECO_ROUNDS=0`), since its second detailed route would have left no time for sign-off. On R2's finished block the round repaired slew, setup (-177.8 to -73.9 ps in its own estimate) and hold (222 buffers) and removed the wires of 7,311 nets. Its detailed route had 17,592 violations after the first iteration and had not ended at this commit |
| Hold, slew and load | -13.5 ps of hold at FF, 247 pins over the slew limit and one over its load limit (R3), which the ECO round is meant to remove |
| Clock slew | 82.1 ps at TT against 60 ps on 19 register pins (R3). In R2 the worst leaf net ran 25 um out of its way to reach the scheduler's registers at the top edge of the south macros, where the clock may use M4 to M7 only |
| Router memory | detailed routing of R3 peaked at 46.1 GB on four threads, on a 48 GB machine with a 64 GB swap file added by hand; it took 3 h 14 min |
| Cell count | 137,173 cells at synthesis against about 50,000; the enable multiplexers of the registers replaced the inferred clock gates (+23,000 cells) |
| Order check coverage | the `calendar` order check follows 32,460 of its grants: a sender leaves the check once its first message ends. The `workload` and `random` runs have no order check; a probe outside the bench saw a lag of 71,750 units in `random` before the fix |
| Late-link table | the scheduler's table of four late links drops link notices (3,509 in `calendar` before the fix), so a sender whose next message came early can be stamped again from V. The Interface Specification does not say how early a next message must arrive |
| Mutant survivors | 1 (a push-queue limit that no bench run reaches; it changes only stamps that the specification leaves free), 27, 93 and 107 (shown equivalent at the ports by reasoning and a shadow comparison in simulation, not by proof) |

## Closed items

| Item | Evidence |
|---|---|
| Bench | all 12 runs pass, `calendar` with its order check included |
| Mutants and coverage | `make function` passes |
| Full sign-off run from a clean checkout | R3, `make signoff ECO_ROUNDS=0` on the frozen RTL: every check ran in both modes at every corner (verdict SIGNOFF FAIL, figures in `runs/signoff.csv`); lock, size, structure, design, bench, coverage, equiv, gatesim, lvs, placement, crossings, power, rtl, drc, mutants, parasitics, corners, exceptions, sdc, constrained, grid, ir, macros, routing and goals pass |
| Routing rules, DRC and LVS | pass on R3. The final database had been written after an extraction, which drops the router's patches (R2); it is now written before |
| Scan shift on the final netlist | 17 chains, 18,418 scan flops, longest 1,146 (R3, `make own-checks`) |
| Floorplan and scan rules | `scripts/check_floorplan.tcl` passes on R3 |
| Four-state reset check | `make xcheck` passes |
| Model tests and bench vectors | `make test` and `gen_vectors.py --check` pass |
| Hand-off views | `make views`: GDS, LEF, netlist, both modes' SDC, and a timing model and SPEF for each corner, each corner in a session of its own (written for R3) |
