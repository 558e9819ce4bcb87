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

**Status: not signed off.** The RTL is frozen at 6bd80ba. Run R2, made
from the RTL before the last fix (ba6703d), has been routed without
violations, filled, streamed to GDS and run through every check of the
sign-off command in both modes at the slow, typical and fast corners. It
misses setup by 150.5 ps and has hold, slew, routing-rule, LVS and DRC misses, all
listed in `signoff/pending` and below. The testbench passes every run,
with its mutants and coverage.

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
on R2 (`runs/2026-12-23-routed-pass.rst`), with 5% OCV and 35 ps setup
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
| Setup slack, routed, func at SS | at least 0 | -150.5 ps, TNS -499.4 ns, 7,869 endpoints | R2 |
| Hold slack, routed | at least 0 | -10.0 ps (SS), -4.0 ps (TT), -5.1 ps (FF) | R2 |
| Slew | 320 ps | 322 pins over at SS, worst 949 ps | R2 |
| Clock slew at the registers | 60 ps | 105.6 ps at TT on 12 pins | R2 |
| Port registers against the mean clock arrival | the sign-off `clocks` check | passes | R2 |
| Global routing overflow | none | none (28.5% of resources used) | R2 |
| Detailed routing violations | none | none by the router after 5 iterations; the sign-off `routing` check finds 20,065 corner-spacing markers on M2 to M6 | R2 |
| DRC (GDS of d65398b, 136 of 680 windows) | no marker | 5 rules broken, 46,012 markers | R2 |
| LVS (traced metal) | no open, short or missing wire | 12 M2 wires missing from the GDS | R2 |
| Static IR drop | at most 3% per rail | passes | R2 |
| Cells at synthesis | about 50,000 | 137,173 (R3); 137,250 (R2) | R3, R2 |
| Final cells and utilization | | 151,979 cells, 58.6% | R2 |
| SLVT share | at most 32% of cells | 5.1% | R2 |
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
`signoff/pending` with its figure. R2 was made from ba6703d, so none of
its routed figures include the calendar fix.

| Item | State |
|---|---|
| Sign-off on the frozen RTL | R3 (6bd80ba) has been built by `make` from a clean checkout through global routing; its detailed routing, ECO round and sign-off run have not been made |
| Setup | -150.5 ps at SS (R2). The worst paths start at the scheduler's serve decision (`src_park`) and run about 40 cells deep into the eligibility list and the request queue's ready flop; the serve decision needs a pipeline stage |
| Feedthrough placement | the placer put the east stage (`ft_out_data`) beside the west stage, 440 um from its pins, so `ft_out` misses output setup by 76.9 ps and the bus plan fails; no placement region holds either stage to its edge yet |
| Hold and slew | -10.0 ps of hold and 322 pins over the slew limit (R2). The ECO round, which now begins with slew repair and reads the parasitics for each corner, did not run on R2 (`ECO_ROUNDS=0`), because its second detailed route would have left no time for sign-off |
| Clock slew | 105.6 ps at TT against 60 ps on 12 register pins (R2) |
| Routing rules | the sign-off `routing` check finds corner spacing broken on M2 to M6 (20,065 markers) and a few end-of-line markers, where the router reported none (R2); the drc's corner-to-corner rules agree |
| LVS | 12 M2 wires of 3 nm with a zero end extension are missing from the GDS. KLayout's DEF reader drops them, so the stream-out has to take such wires from the database |
| DRC | on the GDS of d65398b, 136 of 680 windows: V1.M2.EN.2 (41,062 markers), M3.S.6 (4,333), M2.S.6 (588), V1.S.3 (27) and M4.S.2 (2). Not yet traced to the router or the stream-out. The full run's lvs and drc read a GDS that the stream-out had rescaled to a quarter, fixed since |
| Router memory | detailed routing of R2 peaked at 46.1 GB on four threads, on a 48 GB machine with a 64 GB swap file added by hand; it took 3 h 38 min |
| Cell count | 137,173 cells at synthesis against about 50,000; the enable multiplexers of the registers replaced the inferred clock gates (+23,000 cells) |
| Order check coverage | the `calendar` order check follows 32,460 of its grants: a sender leaves the check once its first message ends. The `workload` and `random` runs have no order check; a probe outside the bench saw a lag of 71,750 units in `random` before the fix |
| Late-link table | the scheduler's table of four late links drops link notices (3,509 in `calendar` before the fix), so a sender whose next message came early can be stamped again from V. The Interface Specification does not say how early a next message must arrive |
| Mutant survivors | 1 (a push-queue limit that no bench run reaches; it changes only stamps that the specification leaves free), 27, 93 and 107 (shown equivalent at the ports by reasoning and a shadow comparison in simulation, not by proof) |

## Closed items

| Item | Evidence |
|---|---|
| Bench | all 12 runs pass, `calendar` with its order check included |
| Mutants and coverage | `make function` passes |
| Full sign-off run on a routed database | R2: every check ran in both modes at every corner (verdict SIGNOFF FAIL, figures in `runs/signoff.csv`); size, structure, design, coverage, bench, equiv, gatesim, placement, mutants, rtl, power, crossings, grid, macros, parasitics, corners, exceptions, sdc, constrained and ir pass |
| Scan shift on the final netlist | 17 chains, 18,417 scan flops, longest 1,146 (R2, `make own-checks`) |
| Floorplan and scan rules | `scripts/check_floorplan.tcl` passes on R2 |
| Four-state reset check | `make xcheck` passes |
| Model tests and bench vectors | `make test` and `gen_vectors.py --check` pass |
| Hand-off views | `make views`: GDS, LEF, netlist, both modes' SDC, and a timing model and SPEF for each corner, each corner in a session of its own (written for R2) |
