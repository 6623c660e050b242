# Igilgili-ADM admission block

`adm` is the flow-aware fair admission unit of one 3.2 Tb/s slice of a switch traffic manager. Up to four packet
descriptors enter on the west edge each cycle, and each leaves on the east edge as an admit or drop decision with
its tag, 14 cycles later when no bank is contended. The block keeps a byte count for every flow bucket in 16 flow
banks and the active-flow counts and threshold of 512 queues in 8 queue banks, all two-port register files, and
drops a packet whose flow holds more than its fair share of the queue's threshold as the buffer fills. It is
written in Verilog, implemented flat in ASAP7 at 1.0 GHz, and signed off with the `signoff` command.

![Placed adm block: 24 register files in two rows of MY/R0 pairs along the north and south edges, logic in the central band](doc/images/adm_placed.png)

**Status: not signed off.** The last whole sign-off run (run record `runs/signoff_full1.rst`) passed 23 checks and
failed six; the open items stand in `signoff/pending`. The RTL is frozen at commit `ebc359f`, with a die of
193.86 x 130.68 um (25,334 um²).

## Targets and results

Figures come from the whole sign-off run so_full1 (routed layout of the flow commit `d48929d`, RTL of `ebc359f`)
unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +21.6 ps (func), +596 ps (shift) | so_full1 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | -3.5 ps at FF on 8 register-file pins (open) | so_full1 |
| Clock slew at the registers (TT) | <= 60 ps | 123 ps behind the region gates (open) | so_full1 |
| Latency without contention | <= 20 cycles | 14 | bench `+test=distinct` |
| Throughput on distinct banks | 4.0 per cycle | 4.00 | bench `+test=distinct` |
| Throughput on uniform flows | >= 3.5 per cycle | 3.887 | bench `+test=workload` |
| Throughput with one hot queue | >= 3.5 per cycle | 3.970 | bench `+test=hot_queue` |
| Standard cells | about 50,000 (flow banks 8 to 16) | 38,588 at 16 flow banks | so_full1 (synthesis) |
| Static IR drop, 1.5 mW per register file | <= 3% | 1.65% (estimate: typical-only register-file models) | so_full1 |
| Utilization and aspect at the floorplan | 52%, 1.5 | 52.0%, 1.500 | `make check-floorplan` |
| SLVT share | <= 28% of cells | 3.7% at placement | layout run of 08:32, 16 banks |
| Idle power against full load | <= 15% | not yet measured | `make idle-power` |
| Coverage of lines and branches | >= 90% | 100%, 99.1% | so_full1 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off mutants run after commit `3e866cc` |

Timing and power figures that touch the register files rest on their typical-only Liberty and are estimates.

## What is closed and what is open

Closed: the full-size RTL with its testbench and reference model (12 runs, every decision checked at its cycle),
lock, design, bench, coverage, mutants, gate-level simulation, equivalence and RTL checks, setup in both modes at
every corner, placement, grid, routing, DRC, LVS, IR drop and power, the floorplan check, and the RTL freeze.

Open, each in `signoff/pending`: port buffers on 220 ports, 3.5 ps of hold at the fast corner, clock slew behind the
region gates, and the crossing and unread-input entries added after the run, which wait for the next whole run. The
project's own scripts for the scan shift, the four-state check, the SLVT share and the idle-power ratio are being
brought into `make own-checks`.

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
