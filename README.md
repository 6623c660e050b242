# Igilgili-ADM admission block

`adm` is the flow-aware fair admission unit of one 3.2 Tb/s slice of a switch traffic manager. Up to four packet
descriptors enter on the west edge each cycle, and each leaves on the east edge as an admit or drop decision with
its tag, 14 cycles later when no bank is contended. The block keeps a byte count for every flow bucket in 16 flow
banks and the active-flow counts and threshold of 512 queues in 8 queue banks, all two-port register files, and
drops a packet whose flow holds more than its fair share of the queue's threshold as the buffer fills. It is
written in Verilog, implemented flat in ASAP7 at 1.0 GHz, and signed off with the `signoff` command.

![Placed adm block with its cells coloured by unit: 24 register files in two rows of MY/R0 pairs along the north and south edges, the lanes at the west end of the central band and the decision units at the east end](doc/images/adm_placed.png)

**Status: release 1.0, SIGNOFF PASS.** `make signoff` from a clean checkout of commit `f908b23` (run record
`runs/release_1.0.rst`) gave SIGNOFF PASS with 29 checks passed and the committed views equal to the ones it built,
and the project's own checks passed 7 of 7 on the same layout. `signoff run signoff/adm.toml --release` on that
layout then gave SIGNOFF PASS with nothing open. `signoff/pending` is empty. The RTL is frozen at commit `ebc359f`;
the outline is frozen in `flow/settings.tcl` (die 195.21 x 130.14 um) and the pin order in `flow/adm_pins.csv`.

## Targets and results

Figures come from the clean-checkout run (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of `f908b23`, with
an empty build folder), named "clean" below, unless the run column names another. The release run on the same
layout gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +30.2 ps (func), +553.0 ps (shift) | clean |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +6.4 ps at FF, +23.9 ps at SS (func); +7.2 and +26.4 ps (shift) | clean |
| Clock slew at the registers (TT) | <= 60 ps | 27.7 ps, skew 20.2 ps | clean |
| Latency without contention | <= 20 cycles | 14 | bench `+test=distinct` in clean |
| Throughput on distinct banks | 4.0 per cycle | 4.00 | bench `+test=distinct` in clean |
| Throughput on uniform flows | >= 3.5 per cycle | 3.887 | bench `+test=workload` in clean |
| Throughput with one hot queue | >= 3.5 per cycle | 3.970 | bench `+test=hot_queue` in clean |
| Standard cells | about 50,000 (flow banks 8 to 16) | 38,588 synthesized at 16 flow banks, 48,632 placed | clean |
| Outline | 1.5:1 at 52% utilization, die at most 25,450 um² | 195.21 x 130.14 um (25,404.6 um², 1.500), 51.9% at the floorplan | clean and the floorplan check |
| Static IR drop, 1.5 mW per register file | <= 3% | 1.46% (estimate) | clean |
| SLVT share | <= 28% of cells | 4.47% (2,175 of 48,632 cells) | own checks of clean |
| Idle power against full load | <= 15% | 4.60% (1.077 of 23.441 mW; estimate at TT) | own checks of clean |
| Coverage of lines and branches | >= 90% | 100%, 99.1% | clean |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% | clean |

Timing, power and drop figures that touch the register files rest on their typical-only Liberty and are estimates.
Against so_full3, the last whole run before the outline and pin order were frozen, every recorded figure lies within
the record check's tolerance; IR drop (1.65% to 1.46%), clock skew (18.4 to 20.2 ps) and shift setup moved more, and
`runs/release_1.0.rst` gives why. No flow-bank count from 8 to 16 reaches 50,000 cells; 16 is the legal value nearest it (plan, Sizes). The
specification's ceiling for synthesis, 100,000 cells, bounds the synthesized count in the size check.

## Worst timing paths

`runs/worst_paths.rst` holds the excerpts (clock arrivals, every stage, required time and slack), written by
`make paths` from the sign-off run folder of clean on its own layout, parasitics and Liberty.

| Path | Mode, corner | Startpoint | Endpoint | Slack |
|---|---|---|---|---|
| Worst setup | func, SS | flow bank 13 register file, read data | the same register file, write data | +30.1 ps |
| Worst hold | func, FF | `apb_addr[7]` | `u_apb.req_addr[7]` | +6.7 ps (sign-off's worst: +6.4 ps) |
| Worst hold | func, SS | `apb_sel` | `u_apb.p_drain` | +24.9 ps (sign-off's worst: +23.9 ps) |
| Worst setup | shift, SS | `rst_n` | enable of the south queue-bank clock gate | +553.3 ps |
| Worst hold | shift, FF | `u_xbar_return.read_qselect[18]` | `u_xbar_return.rt_thr[96]` | +7.2 ps |
| Worst hold | shift, SS | `gen_flow_bank[2]` forward hit | `gen_flow_bank[2]` init word | +26.5 ps |
| Flow-bank read-modify-write loop | func, SS | flow bank 13 read data, through forwarding, epoch compare and add | flow bank 13 write data | +30.1 ps (the worst setup path) |
| Flow crossbar station to the farthest flow bank | func, SS | `u_xbar_flow.fop_sweep[0]` | flow bank 0 register file, 76.1 um from its station registers | +455.1 ps |

The record times one mode and corner a session with the router's timer. Its worst slacks agree with sign-off's
within 2 ps, and where its worst path differs from sign-off's the table gives both slacks.

## Release 1.0

Release 1.0 is the block at commit `f908b23`, tagged `v1.0` on the commit that adds its run records and this
README. Every figure above comes from runs at `f908b23`.

Delivered in the repository:

- the RTL (`rtl/`, frozen at `ebc359f`), its reference model and self-checking testbench (`tb/`)
- the constraints of modes func and shift (`constraints/`)
- the synthesis, scan, floorplan, power-grid, placement, clock-tree, routing, ECO, final and view scripts (`flow/`,
  `tools/`), with the frozen outline and the pin order (`flow/settings.tcl`, `flow/adm_pins.csv`)
- the hand-off views of the release layout (`views/adm.lef`, `views/adm_SS.lib`, `adm_TT.lib`, `adm_FF.lib`),
  which the sign-off's rebuilt check holds equal to the ones `make final` builds
- the sign-off configuration (`signoff/`), the plan, interface, design review, integration notes and idle-power
  report (`doc/`), the run records and the hand-off manifest of the release run (`runs/`)

The routed database, GDS, netlist with scan chains and SPEF are not committed: `make final` builds them and
`make handoff` gathers them with the views, constraints and pin order into `build/handoff`, under a manifest of
sizes and SHA-256 sums. `runs/release_1.0_manifest.txt` is the manifest of the release layout.

Closed: every sign-off check in both runs (lock, rebuilt, design, bench, coverage, mutants, gate-level simulation,
size, equivalence, RTL, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, setup and hold in both modes at SS, TT and FF, clocks, electrical limits, constraints and exceptions,
goals; record in the release run), the project's own checks 7 of 7 (scan shift through all 8 chains, four-state
reset check, SLVT share, idle-power ratio, floorplan with outline and pin order, Liberty views against the flat
block, LEF against the DEF), each seen to fail on its bad inputs (`make own-checks-bad`), and CI (`bash .ci/run`
in a fresh clone with an empty HOME).

Open or estimates, stated plainly:

- Timing through the register files, the power figures and the IR drop rest on the kit's typical-only register-file
  Liberty and on the specification's 1.5 mW a register file; they are estimates. The idle-power ratio is
  standard-cell power only, at TT, from one seed of the workload.
- DRC runs the flow's deck on the sign-off command's sample of windows (56 of the die's 280), not on the whole die.
- Three mutants survive (5, 11 and 95 of the draw); `runs/mutant_survivors.rst` gives why none changes a port value, and why a machine with faster cores proves 11 equal and reports 29 of 30.
- Two busy queues on one queue bank run at about 3.42 descriptors a cycle by the plan's cycle model; the testbench
  does not measure that case (integration notes, Estimates and known limits).
- The Liberty views cover mode func only, and their arcs of the ports bounded with `-ignore_clock_latency` include
  the insertion delay (integration notes, Hand-off views).
- Nothing stands in `signoff/pending`.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Python 3 and GNU make, and
the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied here.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutant checks, the flow through placement with the floorplan check and the early sign-off, equivalence of the placed netlist, and the floorplan check on bad inputs |
| `bash tb/run.sh` | every testbench run on the RTL |
| `make final` | synthesis to GDS, netlist, parasitics and the hand-off views (LEF, Liberty at SS, TT and FF) in build/adm |
| `make signoff` | `make final`, the whole sign-off (`SIGNOFF_FLAGS=--release` or `--record` adds options) and the own checks |
| `make own-checks` | scan shift through all 8 chains, four-state reset check, SLVT share, idle-power ratio, floorplan and pin order, Liberty views against the flat block, LEF against the DEF |
| `make own-checks-bad` | each own check on its bad inputs in tests/cases, where each must fail |
| `make handoff` | the routed database, GDS, netlist, SPEF, views, constraints and pin order in build/handoff with a SHA-256 manifest, compared with a committed one when MANIFEST=FILE is given |
| `make paths` | the worst-path record `runs/worst_paths.rst` from a sign-off run folder (`SIGNOFF_OUT`) |
| `make pictures` | the pictures in doc/images from the final and clock-tree layouts |
| `make pin-order` | the pin-order file `flow/adm_pins.csv` from the frozen outline and the ports |

The folders: `rtl/` the design, `tb/` the testbench, model and simulation models, `constraints/` the SDC of both
modes, `flow/` one layout script per stage with the frozen outline and pin order, `views/` the committed hand-off
views, `tools/` what names the tools, `signoff/` the sign-off configuration, `doc/` the plan, interface, review,
integration notes and idle-power report, `runs/` the run records, `scripts/` the project's own checks and CI steps,
`tests/` unit tests and bad inputs for the checks.

The pictures in doc/images show the placement coloured by unit (`adm_units.png`), the routed signal and clock wiring
(`adm_routed.png`) and the global-route congestion of the clock-tree database (`adm_congestion.png`); `make pictures`
draws them, and the plan's Floorplan section shows them against the floorplan.
