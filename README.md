# Igilgili-ADM admission block

`adm` is the flow-aware fair admission unit of one 3.2 Tb/s slice of a switch traffic manager. Up to four packet
descriptors enter on the west edge each cycle, and each leaves on the east edge as an admit or drop decision with
its tag, 14 cycles later when no bank is contended. The block keeps a byte count for every flow bucket in 16 flow
banks and the active-flow counts and threshold of 512 queues in 8 queue banks, all two-port register files, and
drops a packet whose flow holds more than its fair share of the queue's threshold as the buffer fills. It is
written in Verilog and implemented flat in ASAP7, at 1.0 GHz (releases 1.0 and 1.1) and as the 1.2 GHz grade
`adm_1200` (releases 2.0 to 2.2) on the same outline and pins, and it is judged with the `signoff` command.

![Placed 2.1 layout of the grade adm_1200, coloured by unit: 16 flow banks and 8 queue banks in two rows along the north and south edges, the lanes at the west end of the central band, the decision units at the east end, and the register-file clock gates beside the macros' clock pins](doc/images/adm_1200_placed.png)

## Status

Release 2.2 (the testbench release) signs off all three layouts again with a new bench, which places every reset
and APB access on observed clock edges, checks the first cycle after each reset, cuts DROP_COUNT reads with an APB
reset at each phase and checks the grade's register-file clock gates. The layouts are those of releases 1.0, 1.1 and
2.1, rebuilt from their own scripts and matched against their manifests.

| Release | Content | Commit | Record |
|---|---|---|---|
| 1.0 | the block at 1.0 GHz | `f908b23` | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | read-to-clear drop counters, as an ECO on the 1.0 layout | `b236bb2` | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 2.0 | the 1.2 GHz grade at 0.832 ns | `aa71f6b` | [runs/release_2.0.rst](runs/release_2.0.rst) |
| 2.1 | the grade with a clock gate on every register-file clock pin and the register files' hold met by the clock tree | `bcec866`, record `24e4a60` | [runs/release_2.1.rst](runs/release_2.1.rst) |
| 2.2 | the testbench release, no layout change | `3590188` (run clean-2.2c; earlier runs clean-2.2 at `d03452d`, record `cc81350`, and clean-2.2b at `7b2c938`) | [runs/release_2.2.rst](runs/release_2.2.rst) |

No tag marks a release, so each is named by its commit.

## Targets and results

The figures are those of the grade in release 2.2. Run clean-2.2c is `make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of commit `3590188`, with the final bench, on a replaced machine. Its record
left `runs/signoff.csv` as the earlier run clean-2.2 at `d03452d` had written it (committed as `cc81350`). The layout
is that of release 2.1, matched file by file against its manifest. Figures that pass through the register files
rest on their typical-only Liberty and on the specification's 1.8 mW a register file, so they are marked as
estimates.

| Target | Specification | Release 2.2 | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 0.832 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +13.4 ps (func, estimate), +426.1 ps (shift) | clean-2.2c at `3590188` |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +7.4 / +26.7 ps in both modes | clean-2.2c at `3590188` |
| Clock slew at the registers | <= 60 ps | 33.7 ps, skew 97.6 ps (built on purpose) | clean-2.2c at `3590188` |
| Port budgets | 375, 417 and 459 ps (45.1%, 50.1% and 55.2% of 0.832 ns) | met in the setup figure above, port registers within 11.7 ps of their mean arrival (limit 41.6 ps, run clean-2.1 on the same layout) | clean-2.2c at `3590188` |
| Latency without contention | <= 20 cycles, exactly 14 for the bench | 14 cycles on the RTL and both netlists | clean-2.2c at `3590188` |
| Throughput on distinct banks | 4.0 per cycle | 4.00 | clean-2.2c at `3590188` |
| Throughput on uniform flows | >= 3.5 per cycle | 3.891 | clean-2.2c at `3590188` |
| Throughput with one hot queue | >= 3.5 per cycle | 3.967 | clean-2.2c at `3590188` |
| Frames a second on distinct banks | >= 4.76 G, counted by the bench | 4.808 G | clean-2.2c at `3590188` |
| Bench runs | all 12 pass | 12 of 12 on the RTL and on both netlists | clean-2.2c at `3590188` |
| Coverage of lines and branches | >= 90% | 99.70%, 98.66% | clean-2.2c at `3590188` |
| Mutants caught | 26 of 30 and 14 of 20 (85% and 70%) | 28 of 30, 19 of 20 (29 of 30 in clean-2.2b) | clean-2.2c at `3590188` |
| Standard cells | about 50,000 (100,000 synthesized at most) | 38,958 synthesized, 47,692 final | clean-2.2c at `3590188` |
| Outline | the 1.0 outline, die at most 25,450 um² | 195.21 x 130.14 um (25,404.6 um²), 55.7% of the core with all cells | clean-2.2c at `3590188` |
| Static IR drop, 1.8 mW a register file | <= 3% | 1.10% (estimate) | clean-2.2c at `3590188` |
| SLVT share | <= 28% of cells | 6.54% (3,121 cells) | own checks of clean-2.2c at `3590188` |
| Idle power against full load | <= 15% | 4.46% (1.298 of 29.077 mW, estimate at TT) | own checks of clean-2.2c at `3590188` |
| Power on the sign-off workload | <= 174.5 mW (goal of release 2.1) | 129.7 mW (estimate) | clean-2.2c at `3590188` |
| DRC, LVS | pass | pass (DRC on the default draw of 56 of the 280 windows) | clean-2.2c at `3590188` |

## Closed and open

Closed in release 2.2:

- SIGNOFF PASS of `adm` (29 checks passed), `read_clear` (30) and `adm_1200` (30, goals 9 of 9) in clean-2.2c with the
  new bench, with the own checks 7 of 7, 8 of 8 and 13 of 13, and the 1.0, 1.1 and 2.1 layouts matched against
  their manifests, on a machine whose build folder and tool caches started empty. `signoff/pending` is empty: no new
  test failed on a released layout.
- SIGNOFF PASS of `signoff run signoff/adm_1200.toml --release` at `3590188` (run release_2.2c, 31 passed, record 43
  of 43), as at `cc81350` and `7b2c938` before the last two bench changes.
- Every reset and APB access of the bench counted on observed clock edges, the first cycle after each reset
  checked, DROP_COUNT reads cut by an APB reset on every lane at each phase and checked against the interface's
  statement, drop-edge reads passing at every whole-picosecond half period tried (0.832 to 1.0 ns), frames a second
  counted by the bench, and a bad case for each new check (20 cases, `make bench-bad` through the sign-off's bench
  check and `make bench-bad-sim` in the simulator, 20 of 20 each, runs b22c_bad_all and ci_s10)
  ([release 2.2](runs/release_2.2.rst)).
- Mutant 3 of the grade (a register-file clock gate held open) caught by the register-file gate check, and the
  `forward_hit` reset mutant traced to its port and bounded by proofs
  ([mutant survivors](runs/mutant_survivors.rst)).
- The grade's worst-path record, [runs/worst_paths_adm_1200.rst](runs/worst_paths_adm_1200.rst), from clean-2.2.
- CI at `3590188` (run ci_s10, 15 of 15 steps in 17 minutes 8 s beside clean-2.2c), with the bad cases in the
  simulator.

Open, with where each is detailed:

- The grade's coverage, 99.70% of lines and 98.66% of branches, stays under the 100% and 99.1% of 1.0 ns. The
  bridge's orphan path cannot be reached at 0.832 ns, and a queue bank's saturated sum in no configuration
  ([release 2.2, Coverage](runs/release_2.2.rst#coverage)).
- Three mutants survive on each configuration in clean-2.2c (grade 6, 11 and 96), each with its written reason.
  Mutant 11 survives only where the proof that it changes no port runs out of CPU time
  ([mutant survivors](runs/mutant_survivors.rst)).
- Weaknesses of the new bench, among them a STATUS check that cannot fail on the released bridge and a late-window
  check that the ideal-period case does not fail
  ([release 2.2, Weaknesses of the new bench](runs/release_2.2.rst#weaknesses-of-the-new-bench)).
- DRC covers 235 of the die's 280 windows on the 2.1 layout (83.9%, run drc_21d), so the die as a whole has not
  passed the deck
  ([release 2.2, DRC on further seeds](runs/release_2.2.rst#drc-on-further-seeds)).
- The router's own hold repair puts in 2,528 cells against 1,402 in release 2.0
  ([release 2.1, The grade against release 2.0](runs/release_2.1.rst#the-grade-against-release-2-0)).
- The power saved is a figure of the kit's register-file model, which charges every clock edge whatever the enables
  (register-file clock pins 52.8 mW against 155.2 mW, [release 2.1, Power](runs/release_2.1.rst#power)).

The open items of the earlier releases stay in their records, under "Not run or not closed" of release 1.0, "Open
items" of release 1.1 and "What stays open" of release 2.1. The record of release 1.1 also gives why the mutant
figure of 1.0 and 1.1 reads 28 or 29 of 30.

## Building and signing off

You need the `signoff` command, OpenROAD, KLayout, Verilator, Python 3 and GNU make, and the synthesis,
place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and no kit file is copied here.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the early checks of every level and the flows through placement, as CI runs them |
| `bash tb/run.sh` | every testbench run on the RTL |
| `make bench-bad` | the bench's bad cases, each of which must fail with its check's message |
| `make bench-bad-sim` | the same cases in the simulator, in under a minute, as CI runs them |
| `make signoff` | every level from a clean checkout (1.0, the 1.1 ECO and the grade), the whole sign-off of each and its own checks |
| `make adm-1200` | the grade's synthesis and layout, GDS and views of both modes in build/adm_1200 |
| `make signoff-1200` | `make adm-1200`, the grade's sign-off and its own checks |
| `make handoff-1200` | the grade's hand-off in build/handoff_adm_1200, compared with MANIFEST=FILE when given |

[doc/flow.rst](doc/flow.rst) lists every make target and the folders of the repository. The plan
([doc/plan.rst](doc/plan.rst)) derives the sizes and budgets, [doc/interface.rst](doc/interface.rst) specifies the
ports and registers, [doc/integration.rst](doc/integration.rst) gives what the slice top needs, and
[doc/design_review.rst](doc/design_review.rst) keeps the review findings. The run records stand in
[runs/](runs/README.rst), with `runs/runs.csv` as the table of runs, and
[runs/worst_paths.rst](runs/worst_paths.rst) and [runs/worst_paths_adm_1200.rst](runs/worst_paths_adm_1200.rst) as the
worst timing paths of the 1.0 layout and of the grade.
