# Igilgili-ADM admission block

`adm` is the flow-aware fair admission unit of one 3.2 Tb/s slice of a switch traffic manager. Up to four packet
descriptors enter on the west edge each cycle, and each leaves on the east edge as an admit or drop decision with
its tag, 14 cycles later when no bank is contended. The block keeps a byte count for every flow bucket in 16 flow
banks and the active-flow counts and threshold of 512 queues in 8 queue banks, all two-port register files, and
drops a packet whose flow holds more than its fair share of the queue's threshold as the buffer fills. It is
written in Verilog, implemented flat in ASAP7 at 1.0 GHz, and signed off with the `signoff` command.

![Placed adm block with its cells coloured by unit: 24 register files in two rows of MY/R0 pairs along the north and south edges, the lanes at the west end of the central band and the decision units at the east end](doc/images/adm_placed.png)

**Status: SIGNOFF PASS** in the whole sign-off run so_full3 (run record `runs/signoff_full3.rst`), with the
project's own checks passing on the same layout. That run was made on the working build folder; `make signoff` from a
clean checkout has not yet been run in one go. The RTL is frozen at commit `ebc359f`, with a die of
193.86 x 130.68 um (25,334 um²).

## Targets and results

Figures come from the whole sign-off runs so_full2 and so_full3, which judged one layout (commit `405e884`, RTL of
`ebc359f`) and gave equal figures, unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +35.0 ps (func), +583 ps (shift) | so_full2 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +7.4 ps (FF) | so_full2 |
| Clock slew at the registers (TT) | <= 60 ps | 28.9 ps, skew 18.4 ps | so_full2 |
| Latency without contention | <= 20 cycles | 14 | bench `+test=distinct` |
| Throughput on distinct banks | 4.0 per cycle | 4.00 | bench `+test=distinct` |
| Throughput on uniform flows | >= 3.5 per cycle | 3.887 | bench `+test=workload` |
| Throughput with one hot queue | >= 3.5 per cycle | 3.970 | bench `+test=hot_queue` |
| Standard cells | about 50,000 (flow banks 8 to 16) | 38,588 synthesized at 16 flow banks, 48,040 placed | so_full2 |
| Static IR drop, 1.5 mW per register file | <= 3% | 1.65% (estimate) | so_full2 |
| Utilization and aspect at the floorplan | 52%, 1.5 | 52.0%, 1.500 | `make own-checks` on the final layout |
| SLVT share | <= 28% of cells | 5.22% (2,508 of 48,040 cells) | `make own-checks` on the final layout |
| Idle power against full load | <= 15% | 4.52% (1.062 of 23.514 mW; estimate at TT) | `make own-checks` on the final layout |
| Coverage of lines and branches | >= 90% | 100%, 99.1% | so_full2 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% | so_full2 |

Timing, power and drop figures that touch the register files rest on their typical-only Liberty and are estimates.
No flow-bank count from 8 to 16 reaches 50,000 cells; 16 is the legal value nearest it (plan, Sizes).

## What is closed and what is open

Closed in so_full3: lock, design, bench, coverage, mutants, gate-level simulation, size, structure, equivalence,
RTL, crossings, setup and hold in both modes at every corner, clocks, electrical limits, constraints and exceptions,
placement, macros, grid, routing, DRC, LVS, power, IR drop, goals and record. The project's own checks
(`make own-checks`: scan shift through all 8 chains, four-state reset check, SLVT share, idle-power ratio,
floorplan) pass on the final layout. CI passes (`bash .ci/run`, about 20 minutes in a fresh clone).

Open: a clean-checkout `make signoff`, and hand-off views (LEF, Liberty) that no sign-off check compares yet.
`signoff/pending` records that the locked `cells` ceiling of 100,000 is twice the specification's planned 50,000.
Three mutants survive (numbers 5, 11 and 95 of the draw); `runs/mutant_survivors.rst` gives why none of them can change a port value.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Python 3 and GNU make, and
the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied here.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutant checks, the flow through placement with the floorplan check and the early sign-off, equivalence of the placed netlist, and the floorplan check on bad inputs |
| `bash tb/run.sh` | every testbench run on the RTL |
| `make final` | synthesis to GDS, netlist, parasitics and the hand-off views (LEF, Liberty per corner, SDC) in build/adm |
| `make signoff` | the whole sign-off on the final layout |

The folders: `rtl/` the design, `tb/` the testbench, model and simulation models, `constraints/` the SDC of both
modes, `flow/` one layout script per stage, `tools/` what names the tools, `signoff/` the sign-off configuration,
`doc/` the plan, interface, review and integration notes, `runs/` the run records, `scripts/` the project's own
checks and CI steps, `tests/` unit tests and bad inputs for the checks.
