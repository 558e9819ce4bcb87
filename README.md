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

**Status: not signed off.** The RTL is frozen at ba6703d. The first full
pass of the flow (run R1) has reached global routing without overflow, at
a setup slack far from the target. Its detailed routing on 8 threads ran
out of memory (44 GB) in the first iteration, so no routed database, GDS or
full sign-off run exists yet (see Open items).
The testbench passes every run, with its mutants and coverage.

## RTL freeze and outline

The RTL is frozen at commit ba6703d: later commits change no file in
`rtl/`. The outline follows from the synthesized area of that RTL (32,715
um2 of cells and macros in run R2) at the starting utilization of 53%, as a
5:2 rectangle with its long side east-west, and is fixed in the floorplan
settings (`core_size`). R1 was laid out in the outline that its own
synthesis gave (392.63 x 156.87 um), 0.2% smaller.

| Figure | Value |
|---|---|
| Core | 392.80 x 157.14 um |
| Die (2.16 um margin) | 397.12 x 161.46 um |
| Die area | 64,119 um2 |

## Targets and results

The targets are the specification's. Each result names the run that gave
it. Bench runs are named by their `+test` argument and were made with
`make function` on the RTL of this commit. Flow runs are listed in
`runs/README.rst` with their RTL. R1 figures are at the slow corner with 5%
OCV and 35 ps setup uncertainty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Grant interval, sustained workload | at most 2.0 cycles | 2.00 cycles | `workload` |
| Completion interval, sustained workload | at most 2.0 cycles | 2.00 cycles | `workload` |
| Completion-to-grant loop | at most 19 cycles | 17 cycles | `loop` |
| Feedthrough latency | exactly 2 cycles | 2 cycles | `feedthrough`, `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `make function` |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | `make coverage` |
| Setup slack after global routing | at least 0 | -146.8 ps (TNS -563.9 ns); -188.2 ps (TNS -692.6 ns) | R2; R1 |
| Setup slack after the clock tree | at least 0 | -39.5 ps (TNS -6.8 ns) | R1 |
| Hold slack after global routing | at least 0 | 4.7 ps; 7.2 ps | R2; R1 |
| Global routing overflow | none | none (28.5% of resources used); none (27.4%) | R2; R1 |
| Port registers against the mean clock arrival | judged by the sign-off command | within 44 ps (`req_`), 39 (`cpl_`), 37 (`gnt_`), 83 (`ft_`), 11 (`ahb_`) after the tree | R1 |
| Cells at synthesis | about 50,000 | 135,550 (R1); 137,250 with register names kept (R2) | R1, R2 |
| SLVT share | at most 32% of cells | 4.5% | R1 |
| Starting utilization | 53% | 53.0% (58.3% after global routing) | R1 |
| Static IR drop | at most 3% per rail | not run | |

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
| `make cts`, `grt`, `route`, `finish`, `eco`, `gds` | the later stages; `eco` writes the final database, DEF and netlist |
| `make signoff` | the whole flow to GDS, the sign-off command in both modes at both corners, then the own scripts |
| `make own-checks` | the own scripts alone (`scripts/own_checks.sh`), on what the flow has built |
| `make xcheck` | four-state simulation of the reset values |
| `make picture` | the layout picture in `runs/` |

`build/` holds every result and can be removed at any time. Each stage
runs again only when the content of its inputs changes.

The own scripts cover what the sign-off command does not measure:
utilization and the SLVT share (`check_cells.tcl`), the floorplan and scan
rules (`check_floorplan.tcl`), a shift through every scan chain of the final
netlist (`scan_shift.py`), the bus plan against the routed database
(`bus_plan.py`) and the four-state reset simulation (`reset_xcheck.py`).
The clock tree stage reports the clock arrival at each interface's port
registers against the mean (`reports/cts.port_clocks.rpt`); the bar on it
is the sign-off command's `clocks` check.

## Open items

Each open item stands in `tb/pending` or `signoff/pending` with its figure
once the full sign-off run has been made.

| Item | State |
|---|---|
| Full pass to GDS | R1 is globally routed (no overflow). Detailed routing on 8 threads was killed by the kernel at 44 GB, 80% into its first iteration with 27,896 violations; the router now runs on 4 threads, and fill, the ECO round and the GDS have not run on the design |
| Full sign-off run in both modes at both corners | not run, for want of a routed database and GDS. On the R2 placement, size, structure, crossings, equiv and rtl pass, and `signoff run --early` passes; gatesim passes on the R1 placement |
| Setup after global routing | -188.2 ps WNS, TNS -692.6 ns (R1). The worst paths run from `u_delay_filter.s1_sender[9]` through its 200-load bank select into `s2_samples_read`, and through the scheduler's serve decision into the eligibility list |
| Post-tree repair | bounded to the worst fifth of the failing endpoints, because repair on the full set was too slow at this size |
| Port registers | `ft_` registers are up to 83 ps from the mean clock arrival after the tree (R1 and R2); the sign-off command's bar is not yet applied. In R1 and R2 the tree balance step did not see the feedthrough's gated trees (it found every register on the free tree), although it did on a separate tree of the same placement, so its effect is unproved |
| Register names for the rtl check | fixed in synthesis: the rtl check passes on the R2 placement; R1 was synthesized before and fails it by name |
| Cell count | 135,550 cells at synthesis against about 50,000; the enable multiplexers of the registers replaced the inferred clock gates (+23,000 cells) |
| Scan shift simulation | passes on the R2 placed netlist (17 chains, 18,417 scan flops, longest 1,146); not yet run on a final netlist |
| Bus plan | traces every segment on the R2 tree database and stops, as it must, for want of routed wires; not yet run on a routed design |
| Scheduler order | a probe of the scheduler's virtual time, outside the bench, saw list entries served up to 66,560 units behind the virtual time in the `calendar` run, where the Interface Specification (section 3.3) allows one slot width (16,384 units). Not confirmed against the model, and no bench check covers it |
| Mutant survivors | 1 (a push-queue limit that only reorders grants), 27 and 93 (believed equivalent), 107 (the sweep's starting row, not visible at the ports) |

## Closed items

| Item | Evidence |
|---|---|
| Bench | all 12 runs pass, `workload` included |
| Mutants and coverage | `make function` passes |
| Floorplan and scan rules on the placed design | `scripts/check_floorplan.tcl` |
| Structure, crossings, equiv, rtl and size | pass on the R2 placement (`signoff run --only` on a copy of the configuration naming it) |
| Gate-level bench | gatesim passes on the R1 synthesis and placement |
| Four-state reset check | `make xcheck` passes |
| Model tests and bench vectors | `make test` and `gen_vectors.py --check` pass |
