# Gorse-PAC

Gorse-PAC is the pull admission controller of one 800GbE port of an AI
training NIC. It queues pull requests from the host per sender, measures the
round-trip delay of every completed pull, sets one aggregate pull rate from
those delays, and releases grants to the transmit engine in weighted fair
order at that rate. It also carries a neighbour's 257-bit receive-data bus
across the block in exactly two cycles. The block is one flat level,
`gorse_pac`, in ASAP7 at 830 MHz, with about 50,000 cells and 18 single-port
SRAM macros.

![Placed layout](runs/gorse_pac_layout.png)

**Status: not signed off.** The RTL, the testbench, the constraints and the
flow through placement are in place, and placement at the slow corner meets
its target. One bench run fails, and the clock tree, routing, the full
sign-off run and the RTL freeze are open (see Open items).

## Targets and results

The targets are the specification's. Each result names the run that gave
it. Bench runs are named by their `+test` argument and were made with
`make bench` on the RTL of this commit. Flow runs (S1, P1, P2) are listed in
`runs/README.rst` with their RTL.

| Target | Limit | Result | Run |
|---|---|---|---|
| Grant interval, sustained workload | at most 2.0 cycles | 2.00 cycles | `workload` |
| Completion interval, sustained workload | at most 2.0 cycles | 2.01 cycles (miss) | `workload` |
| Completion-to-grant loop | at most 19 cycles | 17 cycles | `loop` |
| Feedthrough latency | exactly 2 cycles | 2 cycles | `feedthrough`, `workload` |
| Placed setup slack at SS, 1.205 ns, 35 ps uncertainty, 5% OCV | at least -60 ps | -5.4 ps (TNS -39.2 ps); -18.3 ps (TNS -961.5 ps) on the RTL of 8977768 | P2, P3 |
| Routed setup slack at SS | at least 0 | not run | |
| Hold slack at FF | at least 0 | not run (12.3 ps at SS after placement) | P2 |
| Cells at synthesis | about 50,000 | 112,710 (8,871 buffers, 18,197 flops) | P1 |
| SLVT share | at most 32% of cells | 1.4% | P2 |
| Starting utilization | 53% | 53.0% (56.8% after placement) | P1, P2 |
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
`signoff run signoff/gorse_pac.toml --only lock,design,bench`, the flow
through placement with its checks, `signoff run --early` on the placed
database and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make bench` | the testbench through the sign-off command |
| `make test` | pytest: model and own checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | one flow stage each, from the last changed stage |
| `make cts`, `grt`, `route`, `finish`, `eco` | later stages, written but not yet run on this design |
| `make xcheck` | four-state simulation of the reset values |
| `make picture` | the layout picture in `runs/` |

`build/` holds every result and can be removed at any time.

## Open items

Each open item stands in `tb/pending` or `signoff/pending` with its figure.

| Item | State |
|---|---|
| Bench runs | `workload` fails on the completion interval (2.01 cycles in the one-sender phase, where each DELAY register read holds the completion intake for two slots); the other 11 runs pass |
| Placement of the present RTL | P3 placed the RTL of 8977768 (WNS -18.3 ps); the read-ahead change after it is placed by CI but has no recorded run |
| Mutants and coverage | not run yet, because the bench does not pass every run; CI runs neither |
| Cell count | 112,710 cells at synthesis against about 50,000; flops (18,197) and the inverters on their only outputs dominate |
| Clock tree, routing, GDS, full sign-off in both modes | not run; the flow's later stages are written but untried |
| Scan shift simulation, bus plan, skew at port registers | own scripts written and tested on small cases, not yet run on the design |
| RTL freeze and outline | not declared |

## Closed items

| Item | Evidence |
|---|---|
| Placement at SS within 60 ps of the period | -5.4 ps WNS, run P2 |
| Floorplan and scan rules on the placed design | `scripts/check_floorplan.tcl` passes on P2 |
| Early sign-off (lock, sdc, constrained, exceptions, taps) | `signoff run --early` passes on P1 |
| Four-state reset check | `make xcheck` passes |
| Model tests and bench vectors | `make test` and `gen_vectors.py --check` pass |
