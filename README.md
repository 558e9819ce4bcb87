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
flow through placement are in place. Routing, the full sign-off run and the
RTL freeze are open (see Open items).

## Targets and results

The targets are the specification's. Each result names the run that gave it,
and the runs are listed in `runs/README.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Grant interval, sustained workload | at most 2.0 cycles | pending | |
| Completion interval, sustained workload | at most 2.0 cycles | pending | |
| Completion-to-grant loop | at most 19 cycles | pending | |
| Feedthrough latency | exactly 2 cycles | pending | |
| Setup slack at SS, 1.205 ns, 35 ps uncertainty, 5% OCV | at least 0 | pending | |
| Hold slack at FF, 8 ps uncertainty | at least 0 | pending | |
| Cells at synthesis | about 50,000 | pending | |
| SLVT share | at most 32% of cells | pending | |
| Starting utilization | 53% | pending | |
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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish`, `eco` | one flow stage each, from the last changed stage |
| `make signoff` | the whole flow from a clean checkout to GDS and the full sign-off run |

`build/` holds every result and can be removed at any time.

## Open items

Each open item stands in `signoff/pending` or `tb/pending` with its figure.
