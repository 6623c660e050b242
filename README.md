# Igilgili-ADM admission block

`adm` is the flow-aware fair admission unit of one 3.2 Tb/s slice of a switch traffic manager. Up to four packet
descriptors enter on the west edge each cycle, and each leaves on the east edge as an admit or drop decision with
its tag, 14 cycles later when no bank is contended. The block keeps a byte count for every flow bucket in 16 flow
banks and the active-flow counts and threshold of 512 queues in 8 queue banks, all two-port register files, and
drops a packet whose flow holds more than its fair share of the queue's threshold as the buffer fills. It is
written in Verilog and implemented flat in ASAP7, at 1.0 GHz (releases 1.0 and 1.1) and as the 1.2 GHz grade
`adm_1200` (releases 2.0 to 2.2) on the same outline and pins, and it is judged with the `signoff` command. Release
2.3 repairs the APB bridge of all three layouts by an ECO on each routed database.

![Placed 2.1 layout of the grade adm_1200, coloured by unit: 16 flow banks and 8 queue banks in two rows along the north and south edges, the lanes at the west end of the central band, the decision units at the east end, and the register-file clock gates beside the macros' clock pins](doc/images/adm_1200_placed.png)

## Status

Release 2.3 repairs a fault of the APB bridge in all three layouts, as an ECO on each routed database: `adm_bridge`
on 1.0, `read_clear_bridge` on 1.1 and `adm_1200_bridge` on the grade, five cells each. These are the delivered
layouts. **None of them is signed off**: each gives SIGNOFF OPEN, with every check passed but one goal, the
specification's four descriptors per cycle on distinct banks. The bench now measures that figure on banks that never
idle as well, where the sweep takes pick slots and the block gives 3.966 per cycle; it stands in `signoff/pending`.
The start layouts of releases 1.0, 1.1 and 2.1 are built unchanged as the ECOs' start and matched against their
manifests, but are no longer signed off, since their bridge carries the fault.

| Release | Content | Commit | Record |
|---|---|---|---|
| 1.0 | the block at 1.0 GHz | `f908b23` | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | read-to-clear drop counters, as an ECO on the 1.0 layout | `b236bb2` | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 2.0 | the 1.2 GHz grade at 0.832 ns | `aa71f6b` | [runs/release_2.0.rst](runs/release_2.0.rst) |
| 2.1 | the grade with a clock gate on every register-file clock pin and the register files' hold met by the clock tree | `bcec866`, record `24e4a60` | [runs/release_2.1.rst](runs/release_2.1.rst) |
| 2.2 | the testbench release, no layout change | `3590188` (run clean-2.2c) | [runs/release_2.2.rst](runs/release_2.2.rst) |
| 2.3 | the APB bridge repair as an ECO on the 1.0, 1.1 and 2.1 layouts; the distinct-bank figure over banks that never idle | `a187de3` (run clean-2.3), record `8dd1f17` | [runs/release_2.3.rst](runs/release_2.3.rst) |

No tag marks a release, so each is named by its commit.

## Targets and results

The figures are those of the repaired grade `adm_1200_bridge` in run clean-2.3: `make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of commit `a187de3` with an empty build folder, 02:51 to 04:59 (2 h 8 min).
Figures that pass through the register files rest on their typical-only Liberty and on the specification's 1.8 mW a
register file, so they are marked as estimates. The 1.0 GHz layouts' figures stand in the
[release 2.3 record](runs/release_2.3.rst).

| Target | Specification | Release 2.3, grade | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 0.832 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | +13.4 ps (func, estimate) | clean-2.3 at `a187de3` |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +7.4 ps | clean-2.3 at `a187de3` |
| Clock slew at the registers | <= 60 ps | 33.7 ps | clean-2.3 at `a187de3` |
| Port budgets | 375, 417 and 459 ps (45.1%, 50.1% and 55.2% of 0.832 ns) | met in the setup figure above, port registers within 11.7 ps of their mean arrival (limit 41.6 ps) | clean-2.3 at `a187de3` |
| Latency without contention | <= 20 cycles, exactly 14 for the bench | 14 cycles on the RTL and both netlists | clean-2.3 at `a187de3` |
| **Throughput on distinct banks** | **4.0 per cycle** | **3.966, missed** (4.000 on banks that rotate every cycle, 3.966 with each lane fixed on its own banks, EPOCH_LEN 256, a tick every 4 cycles) | clean-2.3 at `a187de3` |
| Throughput on uniform flows | >= 3.5 per cycle | 3.891 | clean-2.3 at `a187de3` |
| Throughput with one hot queue | >= 3.5 per cycle | 3.967 | clean-2.3 at `a187de3` |
| Frames a second on distinct banks | >= 4.76 G, counted by the bench | 4.764 G (4.808 G on rotating banks) | clean-2.3 at `a187de3` |
| Bench runs | all 12 pass | 12 of 12 on the RTL and on both netlists | clean-2.3 at `a187de3` |
| Coverage of lines and branches | >= 90% | 99.70%, 98.67% | clean-2.3 at `a187de3` |
| Mutants caught | 26 of 30 and 14 of 20 (85% and 70%) | 29 of 30, 19 of 20 | clean-2.3 at `a187de3` |
| Standard cells | about 50,000 (100,000 synthesized at most) | 38,704 synthesized, 47,697 final | clean-2.3 at `a187de3` |
| Outline | the 1.0 outline, die at most 25,450 um² | 195.21 x 130.14 um (25,404.6 um²) | clean-2.3 at `a187de3` |
| Static IR drop, 1.8 mW a register file | <= 3% | 1.10% (estimate) | clean-2.3 at `a187de3` |
| SLVT share | <= 28% of cells | 6.54% (3,121 cells) | own checks of clean-2.3 at `a187de3` |
| Idle power against full load | <= 15% | 4.46% (1.298 of 29.077 mW, estimate at TT) | own checks of clean-2.3 at `a187de3` |
| Power on the sign-off workload | <= 174.5 mW (goal of release 2.1) | 129.7 mW (estimate) | clean-2.3 at `a187de3` |
| ECO change against the 2.1 layout | at most 7 cells added, none moved, resized or removed, 19 nets | 5 cells, 14 nets, nothing moved | clean-2.3 at `a187de3` |
| DRC, LVS | pass | pass (DRC on the default draw of 56 of the 280 windows) | clean-2.3 at `a187de3` |

## Closed and open

Closed in release 2.3:

- The APB bridge no longer sends an access that it answered with `apb_slverr` to the core, nor carries an answer
  into the next access. The bench's `reset_apb` run sweeps `presetn` across the last ten `pclk` cycles of
  initialization with accesses back to back, fails on the unrepaired sources of all three configurations and passes
  on the repaired ones ([release 2.3, The test](runs/release_2.3.rst#the-test)).
- The repair stands on the 1.0, 1.1 and grade layouts as an ECO of five cells and 14 nets each, with nothing moved,
  proved equal to the repaired RTL and timed as its start (design review row 42).
- In clean-2.3 every check of `adm_bridge`, `read_clear_bridge` and `adm_1200_bridge` passed (29 each) but the goal
  on distinct-bank throughput, which is pending, and the own checks passed 8 of 8, 8 of 8 and 13 of 13. The three
  start layouts matched their manifests 14/14, 17/17 and 17/17 in the same clone, and each repaired layout's
  hand-off is equal file for file to that of the working build.
- The distinct-bank figure that the goals take covers banks that never idle, with a bound checked by the bench and
  a bad case for it (design review row 43).
- `make bench-bad-sim` 22 of 22, and both new cases through the sign-off's bench check (run b23_bad_new). `make
  bench` passes all 12 runs on the repaired 1.0 sources.
- The documents' figures on the first access after a short APB reset, the oldest entry's wait, the access at the
  first edge after an APB reset, the APB scan chain, the first tick counted, reads at a changing register, a core
  reset during a write, the length of initialization and the time of an access.

Open, with where each is detailed:

- **Throughput on distinct banks, 3.966 against 4.0 per cycle** (`signoff/pending`, all three levels). A bank does
  one read-modify-write per cycle and every word must be rewritten within 13 epochs, so a bank that takes a
  descriptor in every cycle gives pick slots to the sweep, at most 15 an epoch for a lane (plan, Pipeline). 4.0
  holds where the banks have idle slots. The grade's frames a second (4.764 G) pass the 4.76 G goal by 0.004 G in
  that case.
- CI passes (run ci_s11 at `8dd1f17`, 16 of 16 steps) but takes 39 minutes 18 s, against the aim of 20 minutes. The
  sign-off's build of the 1.1 and grade benches compiles a 11 MB C++ file for about 25 minutes, against 4 minutes for
  the 1.0 bench, since the new cases were added ([release 2.3, CI](runs/release_2.3.rst#ci)).
- The grade's coverage, 99.70% of lines and 98.67% of branches, stays under the 100% and 99.1% of 1.0 ns
  ([release 2.2, Coverage](runs/release_2.2.rst#coverage)).
- Survivors 5 or 6 and 95 or 96 on each level, each with its written reason
  ([mutant survivors](runs/mutant_survivors.rst)).
- Weaknesses of the new case: it finds the fault at one point of its sweep, and DROP_COUNT reads with drops counted
  cannot be placed in its window ([release 2.3, Weaknesses](runs/release_2.3.rst#weaknesses)), besides those of the
  release 2.2 bench ([release 2.2](runs/release_2.2.rst#weaknesses-of-the-new-bench)).
- DRC covers 235 of the die's 280 windows on the 2.1 layout (run drc_21d), and the default draw of 56 windows on
  the repaired grade, so the die as a whole has not passed the deck. The two windows that hold the five new cells
  (column 14, rows 0 and 1, of 10 um windows) were in that draw and passed; windows beside them that the 14 nets may
  cross were not all drawn.
- The router's own hold repair of 2,528 cells and the register-file power, timing and IR estimates of release 2.1
  ([release 2.1](runs/release_2.1.rst)).
- `signoff run --release` was not run on the repaired layouts: with a goal open its bars cannot pass.

The open items of the earlier releases stay in their records.

## Building and signing off

You need the `signoff` command, OpenROAD, KLayout, Verilator, Python 3 and GNU make, and the synthesis,
place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and no kit file is copied here.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the early checks of every level and the flows through placement, as CI runs them |
| `make bench` | every testbench run on the repaired 1.0 sources (`bash tb/run.sh DIR` on the sources in DIR) |
| `make bench-bad` | the bench's bad cases, each of which must fail with its check's message |
| `make bench-bad-sim` | the same cases in the simulator, in under a minute, as CI runs them |
| `make signoff` | every level from a clean checkout (1.0, the 1.1 ECO and the grade, each with the bridge repair), the whole sign-off of each repaired layout and its own checks |
| `make adm_1200_bridge` | the grade's layout (`make adm-1200`) and the bridge repair on it, GDS and views of both modes in build/adm_1200_bridge |
| `make signoff-adm_1200_bridge` | `make adm_1200_bridge`, its sign-off and its own checks |
| `make handoff-adm_1200_bridge` | its hand-off in build/handoff_adm_1200_bridge, compared with MANIFEST=FILE when given |

[doc/flow.rst](doc/flow.rst) lists every make target and the folders of the repository. The plan
([doc/plan.rst](doc/plan.rst)) derives the sizes and budgets, [doc/interface.rst](doc/interface.rst) specifies the
ports and registers, [doc/integration.rst](doc/integration.rst) gives what the slice top needs, and
[doc/design_review.rst](doc/design_review.rst) keeps the review findings. The run records stand in
[runs/](runs/README.rst), with `runs/runs.csv` as the table of runs, and
[runs/worst_paths.rst](runs/worst_paths.rst) and [runs/worst_paths_adm_1200.rst](runs/worst_paths_adm_1200.rst) as the
worst timing paths of the 1.0 layout and of the grade.
