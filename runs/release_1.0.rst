Release 1.0
===========

Release 1.0 is the block at commit ``f908b23``: the RTL frozen at ``ebc359f``, the 1.5:1 outline and pin order
frozen in the flow, and the hand-off views of that layout committed in ``views/``. Two whole sign-off runs judged it,
both on one layout built from a fresh clone with an empty build folder. Both ended in SIGNOFF PASS. Commit
``3e3e1bb`` adds only the run records and the README of the release. No tag marks it, so each release is named by its
commit, and the figures of this record come from runs at ``f908b23``.

Delivered
---------

The repository at ``f908b23`` holds:

- the RTL (``rtl/``, frozen at ``ebc359f``), its reference model and self-checking testbench (``tb/``)
- the constraints of modes func and shift (``constraints/``)
- the synthesis, scan, floorplan, power-grid, placement, clock-tree, routing, ECO, final and view scripts (``flow/``,
  ``tools/``), with the frozen outline and the pin order (``flow/settings.tcl``, ``flow/adm_pins.csv``)
- the hand-off views of the release layout (``views/adm.lef``, ``views/adm_SS.lib``, ``adm_TT.lib``,
  ``adm_FF.lib``), which the sign-off's rebuilt check holds equal to the ones ``make final`` builds
- the sign-off configuration (``signoff/``), the plan, interface, design review, integration notes and idle-power
  report (``doc/``), the run records and the hand-off manifest of the release run (``runs/``)

The routed database, GDS, netlist with scan chains and SPEF are not committed. ``make final`` builds them, and
``make handoff`` gathers them with the views, constraints and pin order into ``build/handoff`` under a manifest of
sizes and SHA-256 sums.

Clean-checkout run
------------------

The first run was one command in a fresh clone of ``f908b23``, with ``build/`` linked to an empty folder:

.. code-block:: shell

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record

It synthesized, laid out and wrote the views in about 7 minutes, ran the whole sign-off in 44 minutes and then the
project's own checks. The sign-off wrote its figures to ``runs/signoff.csv``, which is committed from that clone, so
the record check had nothing to compare and is not applicable in this run. The rebuilt check found the committed
abstract equal to the one just built and no entry of the three Liberty views different. The synthesized netlist and
every layout file (placement, routing and final DEF, final netlist) came out byte for byte equal to those of the
working build folder of run so_s2a, and the 163 figures of the two runs agree, save the RTL simulation's run time.

An earlier attempt, ``make signoff SIGNOFF_FLAGS='--release --record'``, built the same layout and then stopped at
the sign-off, which refuses the two options together (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). It was stopped during the own checks, and the run above started again from
an empty build folder.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  corners      11 of 11 items passed, 385 s
   PASS  slack        42 of 42 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  crossings    10 of 10 items passed, 697 s
   PASS  equiv        6 of 6 items passed, 992 s
   PASS  routing      6 of 6 items passed, 1170 s
   PASS  macros       11 of 11 items passed, 1260 s
   PASS  rtl          7 of 7 items passed, 1456 s
   PASS  coverage     3 of 3 items passed, 1607 s
   PASS  bench        16 of 16 items passed, 1640 s
   PASS  power        4 of 4 items passed, 1956 s
   PASS  gatesim      24 of 24 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 2201 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  mutants      2 of 2 items passed, 2329 s
   PASS  exceptions   3 of 3 items passed, 2663 s
   PASS  clocks       13 of 13 items passed, 2664 s
   PASS  constrained  19 of 19 items passed, 2664 s
   PASS  sdc          23 of 23 items passed, 2665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       39 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks then ran on the same layout and passed 7 of 7. The floorplan check found the die 195.21 x 130.14 um
at 1.5000 and 51.9% utilization, and every one of the 412 signal pins at its place in the pin order. The view check
found the worst difference between a Liberty view and the flat block at 0.63 ps (SS), 0.38 ps (TT) and 0.17 ps (FF)
over 630 figures a corner. The make command exited 0 after 90 minutes, 21 of them in the gate-level simulation
build of the idle-power check.

.. code-block:: text

   PASS scan-chains: 8 chains hold all 8479 scan flops
   PASS scan-sim: 8 chains of build/adm/7_final.v shift through, in 326 s
   PASS xcheck rtl: no unknown control output after reset (2 s)
   PASS xcheck synth: no unknown control output after reset (5 s)
   PASS vt-share: 2175 of 48632 standard cells are SLVT, 4.47%, limit 28%
   PASS idle-power: idle 1.077 mW is 4.60% of full load 23.441 mW, limit 15% (estimate: typical corner, typical-only register file models)
   PASS scan chains: 8 chains hold 8479 of 8479 scan flops, APB chain 78 of 78
   PASS check-views: SS view agrees with the layout
   PASS check-views: TT view agrees with the layout
   PASS check-views: FF view agrees with the layout
   PASS check-lef: build/adm/views/adm.lef agrees with build/adm/7_final.def
   own-checks: 7 passed, 0 failed

``make own-checks-bad`` then ran in the same clone on the release layout and passed 7 of 7: each own check failed on
its bad inputs, the 1.484:1 outline, two swapped pins, a view with one late arc and an abstract with one moved pin
among them.

Release run
-----------

The second run applied the release bars to the layout and record of the first, in the same clone:

.. code-block:: shell

   signoff run signoff/adm.toml -j 8 --release --out build/signoff/adm_release

It ended in SIGNOFF PASS with nothing open: 30 checks passed, the record check among them with all 41 figures
equal to the record that the first run wrote, and four had nothing to judge (no frozen start, no antenna rules in the
kit, no hardened level, no planted faults). ``report.json`` marks the run as a release. Its 163 figures equal the
first run's, save the RTL simulation's run time, and so do the figures of the README. It took 43 minutes, while the
first run's own checks ran beside it at 4 threads.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  electrical   13 of 13 items passed, 461 s
   PASS  parasitics   3 of 3 items passed, 466 s
   PASS  corners      11 of 11 items passed, 472 s
   PASS  slack        42 of 42 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  crossings    10 of 10 items passed, 506 s
   PASS  macros       11 of 11 items passed, 1475 s
   PASS  routing      6 of 6 items passed, 1832 s
   PASS  bench        16 of 16 items passed, 1847 s
   PASS  coverage     3 of 3 items passed, 2032 s
   PASS  rtl          7 of 7 items passed, 2118 s
   PASS  power        4 of 4 items passed, 2201 s
   PASS  gatesim      24 of 24 items passed, 2302 s
   PASS  ir           2 of 2 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 2513 s
   PASS  exceptions   3 of 3 items passed, 2516 s
   PASS  clocks       13 of 13 items passed, 2518 s
   PASS  constrained  19 of 19 items passed, 2519 s
   PASS  sdc          23 of 23 items passed, 2519 s
   PASS  mutants      2 of 2 items passed, 2583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS adm: 30 passed; not applicable: frozen, antenna, levels, faults

Figures against so_full3
------------------------

so_full3 was the last whole run before the outline and the pin order were frozen. Every figure that the record keeps
lies within the record check's tolerance of it (2%, and 2% of the period for a slack). Three figures outside the
record moved by more, and none of them comes near its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - so_full3
     - Release 1.0
     - Change
   * - setup slack, func at SS
     - +35.0 ps
     - +30.2 ps
     - -4.8 ps, within 20 ps
   * - hold slack, func at FF
     - +7.4 ps
     - +6.4 ps
     - -1.0 ps, within 20 ps
   * - die area
     - 25,333.6 um²
     - 25,404.6 um²
     - +0.3%
   * - cell area
     - 6,901.4 um²
     - 6,937.5 um²
     - +0.5%
   * - wire length
     - 309,935 um
     - 307,746 um
     - -0.7%
   * - power
     - 193.08 mW
     - 193.05 mW
     - 0.0%
   * - IR drop (not recorded)
     - 1.65%
     - 1.46%
     - -11%
   * - clock skew (not recorded)
     - 18.4 ps
     - 20.2 ps
     - +10%
   * - setup slack, shift at SS (not recorded)
     - +583.1 ps
     - +553.0 ps
     - -30 ps of a 10 ns period

The die grew by 1.35 um in width and lost 0.54 um in height, and the channels widened from 14.85 to 15.066 um. The
register files therefore moved under the M5 to M9 straps, which the grid script lays at fixed pitches from the
core's corner, and the worst drop moved to queue bank 5. The clock tree was built again for the new placement, with 309 tree cells against
389. In both layouts the worst shift setup path runs from ``rst_n`` to a clock gate's enable under the 1 ns bound of the
reset ports. These causes are read from the layouts and were not isolated by a separate run.

Hand-off
--------

``make handoff`` in the same clone, with the work tree at ``f908b23`` (the record and the path excerpts set aside),
gathered the release layout into ``build/handoff``. Its manifest is ``runs/release_1.0_manifest.txt``: 14 files, the
routed database, DEF, GDS, final netlist with scan chains, SPEF, the LEF and three Liberty views, the committed and
the written constraints of both modes and the pin order, each with its size and SHA-256. ``make paths`` on the
sign-off folder of the clean-checkout run wrote ``runs/worst_paths.rst``.

CI
--

``bash .ci/run`` in a fresh clone of ``5f7426c`` (the README and records of this release on ``f908b23``), with an
empty HOME and 8 jobs, passed 4 of 4 steps in 21 minutes: the lock, design, bench, coverage and mutant checks, the
flow through placement with the floorplan check and the early sign-off, equivalence of the placed netlist, and the
floorplan check on its bad inputs.

Not run or not closed
---------------------

- DRC ran on the sign-off command's sample of 56 of the die's 280 windows in both runs.
- Timing through the register files, all power figures and the IR drop rest on typical-only register-file models
  and the specification's 1.5 mW a register file, so they are estimates.
- Three mutants survive (5, 11 and 95), as in so_full3; ``runs/mutant_survivors.rst`` gives the reasons.
- The idle-power ratio is standard-cell power at TT from one seed of the workload.
- A core reset while a read's acknowledge crosses to the APB side clears the read word, so the access can complete
  with 0 and no ``apb_slverr`` (design review, row 15). Release 1.0 keeps this fault, and 1.1 fixes it.
- The Liberty views cover mode func only (1.1 adds shift views), and their arcs of the ports bounded with
  ``-ignore_clock_latency`` include the insertion delay (integration notes, Hand-off views).
- The bench did not measure two busy queues on one queue bank. The ``two_hot_queues`` run of 1.1 now does, on 1.0
  too.
- The GDS carries the time it was written, so its line of ``runs/release_1.0_manifest.txt`` never matches a rebuild.
  The other 13 lines do.
- Nothing stood in ``signoff/pending``.
