# Igilgili-ADM admission block

`adm` is the flow-aware fair admission unit of one 3.2 Tb/s slice of a switch traffic manager. Up to four packet
descriptors enter on the west edge each cycle, and each leaves on the east edge as an admit or drop decision with
its tag, 14 cycles later when no bank is contended. The block keeps a byte count for every flow bucket in 16 flow
banks and the active-flow counts and threshold of 512 queues in 8 queue banks, all two-port register files, and
drops a packet whose flow holds more than its fair share of the queue's threshold as the buffer fills. It is
written in Verilog, implemented flat in ASAP7 at 1.0 GHz (releases 1.0 and 1.1) and as a 1.2 GHz grade, `adm_1200`
(release 2.0), on the same outline and pins, and judged with the `signoff` command.

![Placed adm block with its cells coloured by unit: 24 register files in two rows of MY/R0 pairs along the north and south edges, the lanes at the west end of the central band and the decision units at the east end](doc/images/adm_placed.png)

**Status: release 2.1 of the 1.2 GHz grade `adm_1200` is signed off at 0.832 ns.** The clean-checkout run clean-2.1
(`make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit `bcec866`, record committed as
`24e4a60`) gave SIGNOFF PASS on all three configurations: `adm` (1.0, 29 checks passed), `read_clear` (1.1, 30) and
`adm_1200` (30), with the own checks 7 of 7, 8 of 8 and 13 of 13, and the 1.0 and 1.1 layouts rebuilt unchanged
against their manifests. `signoff run signoff/adm_1200.toml --release` on that layout at `24e4a60` then gave SIGNOFF PASS with nothing open (31 passed, record 43 of 43), and `signoff/pending` is empty. Release 2.1 gates each register-file clock pin with its own enable and meets
the register files' hold in the clock tree: against release 2.0 it takes 44% less power on the workload (129.7 mW
against 232.7 mW) and 4,483 fewer cells, within every goal of the plan. Release 2.0 still builds from its own commit
`aa71f6b` (below). DRC covers 203 of the die's 280 windows on the 2.1 layout (the default draw and seeds 1 to 16 all pass), so the die as a whole has not
passed the deck (Open items).

## Release 2.1: power and area recovery of the grade

Release 2.1 is a new layout of the grade `adm_1200` at the same 0.832 ns, on the same outline, ports, pin shapes, pin
order, macro rows and pipeline stations, and with the locked bench unchanged. It replaces the 2.0 layout as the
grade's release. Two costs of 2.0 came from the register files, and 2.1 removes both:

- Each register-file clock pin is gated with its own enable: `rclk` with the net on `ren_in` and `wclk` with the net
  on `wen_in`, in the register-file wrappers (`adm_1200/rtl.patch`, applied by make after the 1.1 patch). The
  register-file model charges 1.345 pJ on every clock edge whatever the enables, and a bank reads and writes on a
  quarter to a half of the workload's cycles.
- The register files' hold is met by the clock tree instead of delay cells. The gates are sized to ICGx8DC and
  placed beside the pins, and the registers that launch short paths into a register file are clocked later by a few
  clock buffers on their leaves, because no tap reaches the far banks early enough (design review, row 29).
- A stage after the hold ECO takes SLVT cells back to LVT wherever every path through them keeps 20 ps of setup at
  SS.

`doc/plan.rst` (Release 2.1) gives the estimate made on the 2.0 layout and the goals, and
`runs/adm_1200_closure.rst` the six attempts that led to this layout. The saving is a figure of the kit's
register-file model. A compiled register file that gates its own clock on its enables would already save most of
it, and the clock gates would then save mostly the tree and wire to its pins.

The figures come from the clean-checkout run "clean-2.1" (`make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a
fresh clone of commit `bcec866`, record committed as `24e4a60`), and the grade's `--release` run on its layout (SIGNOFF PASS, 31 passed, nothing open).The 2.0 column is clean-2.0b's.

| Figure | Goal of 2.1 | 2.1 (clean-2.1) | 2.0 (clean-2.0b) |
|---|---|---|---|
| Setup at SS, func; shift | >= +10 ps | +13.4 ps; +426.1 ps | +12.5 ps; +489.5 ps |
| Hold at FF / SS, func and shift | >= +5 ps | +7.4 / +26.7 ps in both modes | +6.4 / +25.3 ps (func), +7.1 / +25.3 ps (shift) |
| Cells put in for hold (branch repair and end padding) | <= 1,700 | 788 | 6,806 |
| Standard cells, final | <= 48,781 | 47,692 (38,958 synthesized) | 52,175 (39,366 synthesized) |
| Total power on the workload | <= 174.5 mW (25% lower) | 129.7 mW (44% lower), register-file clock pins 52.8 mW | 232.7 mW, register-file clock pins 155.2 mW |
| Standard-cell power at TT, full load; idle ratio | <= 29.604 mW; <= 15% | 29.077 mW; 4.46% | 29.604 mW; 4.79% |
| SLVT cells | <= 11,451, share <= 28% | 3,121 (6.54%) | 11,451 (21.95%) |
| Static IR drop (1.8 mW a register file) | <= 3% | 1.10% | 1.75% |
| Clock slew at the registers; skew | <= 60 ps | 33.7 ps; 97.6 ps, built on purpose | 24.6 ps; 23.8 ps |
| Bench, latency, rates | all 12 runs; as the limits ask | 12 of 12 on the RTL and both netlists; 14 cycles; 4.00, 3.891, 3.967 | the same |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 | 99.70% / 98.21%; 28 of 30, 19 of 20 | the same |
| DRC, LVS | pass | pass | pass |

The router's own hold repair grew from 1,402 to 2,528 cells, because a register clocked later also captures later,
so across all kinds the layout puts in 3,316 cells for hold against 8,208 (runs/release_2.1.rst).

The gates change the RTL, so the grade's netlist is proven equal to its patched RTL, and the patched RTL is compared
with the 1.1 RTL in two parts (`make equiv-1200`): the 1.1 netlist is proven equal to a copy of the grade's RTL with
the gates bypassed, which shows that the patch changes nothing but the register files' clock pins, and each
register-file wrapper with the model built as logic is proven equal to its bypassed copy. The proofs hold `scan_en`
low and do not decide that a gate ever withholds an edge or the timing of its enable, so the locked bench on the RTL
and on both netlists remains the check of the gated clocks. Two own checks hold each register-file clock pin behind
its own gate on that pin's enable, through at most one buffer: `check-regfile-gates` on the netlist and
`check-rf-gates` on the routed database. Each fails on its bad case.

Release 2.0 stays buildable from its own commit. In a separate checkout of `aa71f6b`, `make adm-1200 NUM_THREADS=8`
and then `make handoff-1200 MANIFEST=FILE`, with FILE this tree's `runs/release_2.0_manifest.txt`, match all 17 files
(run rebuild_r20). The manifest file at `aa71f6b` itself is that of the first attempt at 0.833 ns, and another thread
count gives another layout.

## Release 2.0: the 1.2 GHz grade

The grade `adm_1200` runs `clk` at 1.2 GHz so that four descriptors a cycle carry line rate for 64-byte frames on
distinct banks (4.76 G frames a second), at a period of 0.832 ns (1.202 GHz) so that the 1 ps bench runs its clock at
exactly that period. It keeps the function of release 1.1, the ports and their names, the
195.21 x 130.14 um outline, the pin order, the macro rows and every pipeline station, so the slice top can place
either grade in the same spot and the 1.1 bench runs on it unchanged. `doc/plan.rst` (The 1.2 GHz grade) derives
its budgets, `doc/interface.rst` gives its port budgets and the drop-counter read interval of 2^32 core cycles
(3.57 s), and `doc/integration.rst` what the slice top sees. The grade's constraints, settings and stage scripts
stand in `adm_1200/`, which the 1.0 and 1.1 builds never read. In release 2.0 its RTL was the 1.1 RTL file for file,
with no grade patch; release 2.1 adds the register-file clock gates (above).

The figures below come from the clean-checkout run "clean-2.0b" (`make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of commit `901f92a`) and the grade's `--release` run on its layout
(runs/release_2.0.rst); the 1.1 column is clean-1.1's.

| Target | Specification | 1.2 GHz grade | Release 1.1 | Run |
|---|---|---|---|---|
| Setup at SS, 0.832 ns (1.1: 1.0 ns), 30 ps uncertainty, 5% OCV | slack >= 0 | +12.5 ps (func), +489.5 ps (shift) | +30.2 ps (func), +552.9 ps (shift) | clean-2.0b |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +6.4 / +25.3 ps (func), +7.1 / +25.3 ps (shift) | +6.4 / +23.9 ps (func), +7.2 / +26.4 ps (shift) | clean-2.0b |
| Clock slew at the registers (TT) | <= 60 ps | 24.6 ps, skew 23.8 ps | 27.7 ps, skew 20.3 ps | clean-2.0b |
| Port budgets | 375, 417 and 459 ps (45.1%, 50.1%, 55.2% of 0.832 ns) | met in the setup figure above | met | clean-2.0b |
| Latency without contention | <= 20 cycles, exactly 14 for the unchanged bench | 14 | 14 | bench in clean-2.0b |
| Throughput on distinct banks | 4.0 per cycle, 4.76 G a second | 4.00, 4.8 G a second by the specification's 1.2 G cycles (4.81 G at 1.202 GHz) | 4.00 | bench in clean-2.0b |
| Throughput on uniform flows | >= 3.5 per cycle | 3.891 | 3.887 | bench in clean-2.0b |
| Throughput with one hot queue | >= 3.5 per cycle | 3.967 | 3.970 | bench in clean-2.0b |
| Bench runs | all 12 pass | 12 of 12 on the RTL and on both netlists | 12 of 12 | clean-2.0b |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.70% / 98.21%; 28 of 30, 19 of 20 | 100% / 99.1%; 28 of 30, 19 of 20 | clean-2.0b |
| Standard cells | about 50,000 | 39,366 synthesized, 52,175 final | 38,296 synthesized, 48,781 final | clean-2.0b |
| Outline and utilization | the 1.0 outline; utilization reported | 195.21 x 130.14 um; 52.4% at the floorplan, 57.1% of the core with all cells | 51.9% at the floorplan | clean-2.0b |
| Static IR drop, 1.8 mW a register file (1.1: 1.5) | <= 3% | 1.75% (estimate) | 1.46% (estimate) | clean-2.0b |
| SLVT share | <= 28% of cells | 21.95% (11,451 of 52,175 cells) | 4.46% | own checks of clean-2.0b |
| Idle power against full load | <= 15% | 4.79% (1.417 of 29.604 mW, estimate at TT) | 4.60% (1.078 of 23.444 mW) | own checks of clean-2.0b |

Timing closed in the flow's scripts alone, with no change to the RTL. The first placed run listed every path class
within 150 ps of its worst (runs/adm_1200_closure.rst); after the clock tree the flow-bank read-modify-write loops
became the worst class, as the plan's budget foretold. Their cause was the register files' clock: hung on the leaf
of their nearest register behind a buffer of their own, they were clocked 110 ps after the registers that launch
their write data, and the 1.0 flow padded that hold with about 170 ps of delay cells on the critical write pins. The
grade clocks each register file two tree levels higher and pads hold at its pins only on the short branches, where
setup keeps 100 ps beyond the cell, and it keeps the tool's own repairs off the write-data nets and their logic
cones (`adm_1200/flow/hold.tcl`). No write-data pin is driven by a delay cell, and `make check-loop-hold` finds none on
the worst setup path of any of the 615 write-data pins within 100 ps of setup. The loops then met the clock with
their ripple adders and without more SLVT, so the plan's second and third fixes were not needed; the worst paths are
now a flow-bank read into its result register, the 16-candidate pick and the decision product. Closing took nine
attempts at 0.833 ns after the 1.0 flow's run. All but one met timing (that one left 24 scan links short of hold),
and from the second on they served the plan's rule against hold cells on near-critical loops. The tenth attempt
rebuilt the grade at 0.832 ns with the same scripts, and it met timing at once.

The grade's sign-off holds the outline, ports, pin shapes and pin order to the 1.1 layout in its `[frozen]` table and
proves its netlist equal to its RTL; in release 2.0 that RTL was the 1.1 RTL file for file. `make own-checks-1200` runs the 1.1 own
checks on the grade (scan shift through every chain, the four-state reset check, SLVT share, idle power from the
workload at 0.832 ns, the floorplan check with the utilization reported against the frozen outline, the views of both
modes against the flat block, the LEF against the DEF) and adds the abstract's footprint and pins against the 1.1
layout and the loop check. Its views stand in `views/adm_1200/`, and `make handoff-1200` gathers LEF, Liberty of
both modes at SS, TT and FF, netlist, SPEF, SDC and GDS under a manifest (runs/release_2.0_manifest.txt). CI adds the
grade's flow through placement with the floorplan check and the early sign-off, and the equivalence of its placed
netlist (8 of 8 steps in 20 minutes, run ci_s6). `make bench-fine-1200` and `make bench-fine-1200-bad` build the
bench at 100 fs; they are the record of the diagnosis at 0.833 ns and not sign-off items.

## Targets and results of release 1.1

Figures come from the clean-checkout run "clean-1.1": `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a fresh
clone of commit `b236bb2` with an empty build folder, which built and signed off the 1.0 layout and the 1.1 ECO layout
in one command (runs/release_1.1.rst). The table gives the 1.1 layout's figures, which equal the 1.0 layout's except
where the cell says so; runs/read_clear_eco.rst has both side by side.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +30.2 ps (func), +552.9 ps (shift; 1.0: +553.0) | clean-1.1 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +6.4 ps at FF, +23.9 ps at SS (func); +7.2 and +26.4 ps (shift) | clean-1.1 |
| Clock slew at the registers (TT) | <= 60 ps | 27.7 ps, skew 20.3 ps (1.0: 20.2) | clean-1.1 |
| Latency without contention | <= 20 cycles | 14 | bench `+test=distinct` in clean-1.1 |
| Throughput on distinct banks | 4.0 per cycle | 4.00 | bench `+test=distinct` in clean-1.1 |
| Throughput on uniform flows | >= 3.5 per cycle | 3.887 | bench `+test=workload` in clean-1.1 |
| Throughput with one hot queue | >= 3.5 per cycle | 3.970 | bench `+test=hot_queue` in clean-1.1 |
| Two busy queues on one queue bank (known limit) | plan's model 3.42 per cycle | 3.443 | bench `+test=two_hot_queues` in clean-1.1 |
| Standard cells | about 50,000 (flow banks 8 to 16) | 38,588 synthesized at 16 flow banks, 48,632 placed in 1.0; 48,781 after the ECO | clean-1.1 |
| Outline | 1.5:1 at 52% utilization, die at most 25,450 um² | 195.21 x 130.14 um (25,404.6 um², 1.500), 51.9% at the floorplan | clean-1.1 and the floorplan check |
| Static IR drop, 1.5 mW per register file | <= 3% | 1.46% (estimate) | clean-1.1 |
| SLVT share | <= 28% of cells | 4.46% (2,175 of 48,781 cells; 1.0: 4.47%) | own checks of clean-1.1 |
| Idle power against full load | <= 15% | 4.60% (1.078 of 23.444 mW; 1.0: 1.077 of 23.441; estimate at TT) | own checks of clean-1.1 |
| Coverage of lines and branches | >= 90% | 100%, 99.1% | clean-1.1 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% (can read 96.7% on faster machines, see Open items) | clean-1.1 |
| ECO size (1.1 only) | goals from the estimate | 151 cells added, 2 removed, 0 moved, 0 resized, 313 nets rerouted | clean-1.1 |

Timing, power and drop figures that touch the register files rest on their typical-only Liberty and are estimates.
The 1.0 layout of clean-1.1 is byte for byte the one of release 1.0, and its figures equal those of the 1.0 record.
No flow-bank count from 8 to 16 reaches 50,000 cells; 16 is the legal value nearest it (plan, Sizes). The
specification's ceiling for synthesis, 100,000 cells, bounds the synthesized count in the size check.

## Worst timing paths

`runs/worst_paths.rst` holds the excerpts (clock arrivals, every stage, required time and slack), written by
`make paths` from the sign-off run folder of clean on its own layout, parasitics and Liberty. They are the paths of
the 1.0 layout. The release 1.1 ECO touches none of them: its worst slacks equal 1.0's within 0.2 ps, and the worst
paths through the new cells have +448.5 ps of setup at SS and +36.5 ps of hold at FF (runs/read_clear_eco.rst).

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

## Release 1.1

Release 1.1 makes the four per-lane drop counters DROP_COUNT0 to DROP_COUNT3 read-to-clear, so that software can tell
a wrap from a quiet lane. A read returns the drops since the previous read and restarts the counter from the drop
counted at its capture edge; a lane must be read at least every 4.29 s. `doc/interface.rst` (APB transfers, Requests
that meet, Resets) gives the rules with the release 1.0 behaviour beside each, and `doc/integration.rst` (Release
1.1) what the slice top sees. At the ports and in the register map nothing else changes. Inside the block the bridge's
read word is no longer cleared by the core reset, so a read whose acknowledge has crossed returns its captured value
(1.0 returned 0 without error there), and the clock gate of the decision units opens for the capture edge of a
drop-counter read, so that a read of an idle block clears too. No register was added.

The change was made as a release takes one: the patches `eco/read_clear/rtl.patch` and `tb.patch` are applied by make
to a copy of the sources in `build/read_clear/src`, the patched RTL is synthesized only as the reference for
equivalence, and `eco/read_clear/insert.tcl`, `repair.tcl` and `final.tcl` change the routed 1.0 database by script.
The ECO added 151 cells (147 gates and 4 buffers, against an estimate of 147 and up to 12), removed the 2 gates that
fed the core reset into the read word, moved and resized none, and rerouted 313 nets; `signoff/read_clear.toml` holds
these to goals and keeps 1.0's ports, pins, pin order, outline, clock tree and placement in its `[frozen]` table.
Timing, IR drop and power moved by under 0.2 ps, 0.01 mW and 0.7% of wire length. `runs/read_clear_eco.rst` records
the estimate, what was inserted and where (with `doc/images/read_clear_eco.png`), and the figures before and after.

The 1.1 hand-off is the ECO layout in `build/read_clear` (`make read-clear`), with views of both modes committed in
`views/read_clear/`: the LEF and Liberty views of mode func and, new in 1.1, of mode shift at SS, TT and FF. `make
handoff-eco` gathers it under a manifest, and `runs/release_1.1_manifest.txt` is the manifest of the release run.
The GDS is now written with zero time stamps, so a rebuild can be compared with a manifest (`make handoff-eco
MANIFEST=runs/release_1.1_manifest.txt`).

Closed in 1.1: both sign-offs of the clean-checkout run clean-1.1 (every check of release 1.0 plus, for the ECO,
frozen, goals on the change, equivalence of the ECO netlist with the patched RTL's synthesis, the 1.1 bench with
gate-level simulation of the ECO netlist, and mutants on the patched RTL), the `--release` run of
`signoff/read_clear.toml` on that layout (SIGNOFF PASS, 31 passed, record 42 of 42, nothing open), the own checks on
both layouts including the shift views against the flat block, and CI with the 1.1 bench and mutants (6 of 6 steps in
a fresh clone with an empty HOME, run ci_s4 in runs/runs.csv).

The bench gained a run for two busy queues on one queue bank (`+test=two_hot_queues`, 3.443 descriptors a cycle
against the plan's model of 3.42, failing below 3.37), added to the 1.0 bench as well, and the merged-pick checks moved
into the `hot_queue` run to keep within twelve runs. The 1.1 bench adds reads in mid-traffic on every lane with a
per-lane total of reads, lost counts and final count, reads of an idle block, a read on a drop edge, back-to-back
reads, core and APB resets around a read and accesses in the first cycle after each reset (`doc/design_review.rst`,
rows 13 to 22).

## Open items and estimates

The 1.2 GHz grade, release 2.1:

- DRC on the 2.1 layout: the default draw and seeds 1 to 10 of the DRC check alone passed and cover 181 of the
  die's 280 windows (64.6%), and seeds 11 to 16 passed too and take it
  to 203 (72.5%). The 77 windows never checked are listed in runs/release_2.1.rst, and the die as a whole has not
  passed the deck. On the 2.0 layout 217 windows were covered by 23 seeds.
- The grade's timing, power and IR figures rest on the typical-only register-file Liberty and on the specification's
  1.8 mW a register file, and are estimates. The power saved by the clock gates is a figure of the kit's model, which
  charges every clock edge whatever the enables; a compiled register file that gates its own clock would save most
  of it already. The idle ratio is standard-cell power at TT from one seed of the workload at 0.832 ns.
- The router's own hold repair puts in 2,528 cells against 1,402 in 2.0, at register ends and scan links behind the
  later leaves (runs/release_2.1.rst).
- Mutant survivors on the grade are 3, 6 and 96. Mutant 3 holds a register-file gate open, which changes no value at
  any pin. Mutant 6 inverts a reset constant in a queue bank's forwarding and needs a bench test of a read right after
  reset, which waits for a later release of the bench. Mutant 5 of the earlier draws is still not traced to a port.
- `make equiv-1200` does not decide that a gate ever withholds an edge or the timing of its enable; the locked bench
  on the RTL and both netlists stands for it.
- At 0.832 ns the bench no longer reaches three branches of the APB bridge and the saturated sum of a queue bank,
  which it reaches at 1.0 ns (coverage 99.70% of lines and 98.21% of branches against 100% and 99.1%): its resets and
  APB accesses sit at fixed times in ns, so their phase against the core clock moves with the period
  (runs/release_2.0.rst).
- Bench tests that wait for a later release, since the bench is locked: drop-edge reads that take the capture edge
  from observed clock edges rather than the ideal period; an APB reset aborting a read on a busy bridge; a
  descriptors-a-second figure at the run's own period beside the per-cycle rates; resets and accesses placed in core
  cycles, so that the branches above are reached at any period; and a read of a queue-bank word right after reset.
- The specification's goal `distinct_gdesc_per_s` counts 1.2 G cycles a second, 0.16% under the grade's clock of
  1.202 GHz, so it reads 4.8 where the clock gives 4.81.

Releases 1.0 and 1.1:

- Timing through the register files, the power figures and the IR drop rest on the kit's typical-only register-file
  Liberty and on the specification's 1.5 mW a register file; they are estimates. The idle-power ratio is
  standard-cell power only, at TT, from one seed of the workload.
- DRC: each sign-off run checks 56 of the die's 280 windows of 10 um, and the default draw is the same in every run.
  On the 1.1 layout, ten further seeds of the DRC check alone (`--only drc --seed 1` to `10`) passed, and with the
  default draw they covered 187 of the 280 windows (66.8%), counted from the check's window files by
  `scripts/drc_coverage.py`. Each seed added fewer new windows (35 down to 3 to 7), so 93 windows, listed in
  runs/release_1.1.rst, were never checked. The die as a whole has not passed the deck.
- The mutant figure can vary between machines: 28 or 29 of 30 (93.3% or 96.7%) over all modules, 19 of 20 for
  control logic. Mutant 11 changes no port value, and the sign-off's proof of that needs 31 to 34 s of CPU here
  against its limit of 20 s. A machine with faster cores can prove it equivalent within the limit and draw another
  mutant in its place, which is the likely cause of a 29 of 30 seen elsewhere; that run's files were not available,
  so this is inferred (`runs/mutant_survivors.rst`). Survivors 5, 11 and 95 (96 in the 1.1 draw) are explained there.
  Mutant 5, and mutant 6 of the grade's draw, show only in the drop bit of `dec_data` while `dec_valid` is low, after a
  core reset in traffic (`make mutant-trace`), and `make mutant-proof` proves that they change no valid decision,
  count or other port. The bench can't catch them, so they stay survivors.
- Both views of each mode leave out hold arcs of the functional ports in mode shift, and their arcs of ports bounded
  with `-ignore_clock_latency` include the insertion delay (integration notes, Hand-off views).
- The 1.1 bench takes an idle bridge to mean eight `pclk` cycles after the last access or the APB reset, as the
  specification now defines it, and no run aborts a read with an APB reset on a busy bridge, where the lane's total
  would be unknown to the bench. The capture edge of the second of two back-to-back reads is left free in the model.
- The path record's timer reads output-port paths up to 30 ps apart from sign-off; no recorded path ends at an
  output port. Unit colours and the unit power split of unnamed logic are inferred from fanout, and the congestion
  picture is OpenROAD's global route, not the router's.
- `signoff/pending` is empty.

## Release 1.0

Release 1.0 is the block at commit `f908b23`; commit `3e3e1bb` adds only its run records and the README. No tag
marks it, so each release is named by its commit here and in its run record. The figures of this section come from
runs at `f908b23`.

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

Open in release 1.0, stated plainly (the items that release 1.1 closes say so):

- A core reset while a read's acknowledge crosses to the APB side clears the read word, so the access can complete
  with 0 and no `apb_slverr` (design review, row 15). Release 1.0 keeps this fault; 1.1 fixes it.
- The Liberty views cover mode func only (1.1 adds shift views), and their arcs of the ports bounded with
  `-ignore_clock_latency` include the insertion delay (integration notes, Hand-off views).
- The bench did not measure two busy queues on one queue bank; the `two_hot_queues` run now does, on 1.0 too.
- The GDS carries the time it was written, so its line of `runs/release_1.0_manifest.txt` never matches a rebuild;
  the other 13 lines do.
- DRC ran on the sign-off's sample of 56 of the die's 280 windows.
- Nothing stood in `signoff/pending`.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Python 3 and GNU make, and
the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is copied here.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutant checks of release 1.0 and, on the patched RTL, of release 1.1, the flow through placement with the floorplan check and the early sign-off, equivalence of the placed netlist, and the floorplan check on bad inputs, then the 1.2 GHz grade's flow through placement with its floorplan check and early sign-off, the equivalence of its placed netlist, and the register-file clock-gate check on its placed database with its bad case |
| `bash tb/run.sh` | every testbench run on the RTL |
| `make final` | synthesis to GDS, netlist, parasitics and the hand-off views (LEF, Liberty at SS, TT and FF) in build/adm |
| `make signoff` | every level from a clean checkout: `make final`, `make read-clear` and `make adm-1200`, the whole sign-off of `signoff/adm.toml`, `signoff/read_clear.toml` and `signoff/adm_1200.toml` one after another (`SIGNOFF_FLAGS=--record` adds an option to all three), and the own checks of each layout |
| `make adm-1200` | the 1.2 GHz grade: the 1.1 sources, synthesis at 0.832 ns, the grade's floorplan to final stages, GDS and views of both modes in build/adm_1200 |
| `make signoff-1200` | `make adm-1200`, the sign-off of `signoff/adm_1200.toml` and the grade's own checks |
| `make own-checks-1200` | the 1.1 own checks on the grade, the abstract's footprint and pins against the 1.1 layout, the loop check (`check-loop-hold`; `check-loop-hold-bad` shows it failing), the register-file clock gates of the final netlist, and those of the final database (`check-rf-gates`, every `rclk` and `wclk` behind a gate of its own on that pin's enable; `check-rf-gates-bad` shows it failing) |
| `make own-checks-bad-1200` | the grade's own checks and reports on their bad inputs in tests/cases, where each must fail |
| `make skew-1200` | each register file's clock against the registers that launch into it at SS and FF, with the slack of its inputs, read data and enables (`SKEW_STAGE=5_cts_tree` for the tree before repair) |
| `make delay-cells-1200` | the grade's delay cells by the pins they serve and the stage that put them in, failing over 1,700 branch and end hold cells |
| `make power-classes-1200` | a sign-off run's power by class of cell (`POWER_RUN=DIR`), the register files' clock pins apart |
| `make handoff-1200` | the grade's hand-off in build/handoff_adm_1200, compared with MANIFEST=FILE when given |
| `make classes-1200` | the path classes of a grade stage within 150 ps of its worst (`CLASS_STAGE=4_place`, say) |
| `make equiv-1200` | the grade's placed netlist against its RTL; the 1.1 netlist against the 1.1 RTL and against a copy of the grade's RTL with the register-file clock gates bypassed; each register-file wrapper of the grade, with the register file's model, against its bypassed copy (`equiv-1200-bad` shows both parts failing) |
| `make check-regfile-gates` | each register-file clock pin of the grade behind its own gate on that pin's enable, in the netlist `REGFILE_GATES_NETLIST` (the synthesized one by default; `check-regfile-gates-bad` shows it failing) |
| `make bench-fine-1200` | not a sign-off item: the record of the diagnosis at 0.833 ns, the grade's bench built at 100 fs, where a clock of 0.833 ns runs exactly (`make bench-fine-1200-bad` shows it failing on the 1.0 RTL) |
| `make pictures-1200` | the pictures of the grade's routed layout, `doc/images/adm_1200_*.png` |
| `make read-clear` | the release 1.1 ECO on a built 1.0 folder: the patched sources, the reference synthesis, the ECO stages, GDS and views of both modes in build/read_clear |
| `make signoff-eco` | `make read-clear`, the sign-off of `signoff/read_clear.toml` and the own checks of the ECO layout |
| `make own-checks-eco` | the own checks on the ECO layout, with the shift views checked too |
| `make own-checks` | scan shift through all 8 chains, four-state reset check, SLVT share, idle-power ratio, floorplan and pin order, Liberty views against the flat block, LEF against the DEF |
| `make own-checks-bad` | each own check on its bad inputs in tests/cases, where each must fail |
| `make handoff` | the routed database, GDS, netlist, SPEF, views, constraints and pin order in build/handoff with a SHA-256 manifest, compared with a committed one when MANIFEST=FILE is given |
| `make paths` | the worst-path record `runs/worst_paths.rst` from a sign-off run folder (`SIGNOFF_OUT`) |
| `make handoff-eco` | the release 1.1 hand-off in build/handoff_read_clear, with the shift views, compared with MANIFEST=FILE when given |
| `make pictures` | the pictures in doc/images from the final and clock-tree layouts |
| `make pictures-eco` | the zoomed picture of the cells the ECO added, `doc/images/read_clear_eco.png` |
| `make pin-order` | the pin-order file `flow/adm_pins.csv` from the frozen outline and the ports |

The folders: `rtl/` the design, `tb/` the testbench, model and simulation models, `constraints/` the SDC of both
modes, `flow/` one layout script per stage with the frozen outline and pin order, `eco/read_clear/` the release 1.1
patches and ECO scripts, `adm_1200/` the 1.2 GHz grade's constraints, settings and stage scripts, `views/` the
committed hand-off views (`views/read_clear/` those of 1.1, `views/adm_1200/` those of the grade), `tools/` what names the tools, `signoff/` the sign-off configuration, `doc/` the plan, interface, review,
integration notes and idle-power report, `runs/` the run records, `scripts/` the project's own checks and CI steps,
`tests/` unit tests and bad inputs for the checks.

The pictures in doc/images show the placement coloured by unit (`adm_units.png`), the routed signal and clock wiring
(`adm_routed.png`) and the global-route congestion of the clock-tree database (`adm_congestion.png`); `make pictures`
draws them, and the plan's Floorplan section shows them against the floorplan.
