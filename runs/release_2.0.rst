Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 is the grade ``adm_1200``: the release 1.1 RTL, unchanged, laid out anew at 0.832 ns (1.202 GHz) on the
1.0 outline, pins and macro rows. It is signed off: the clean-checkout run clean-2.0b gave SIGNOFF PASS on all three
configurations with every own check passing, and the grade's ``--release`` run passed with nothing open. This record
gives that run, the grade's figures against release 1.1, the release run, the hand-off and the DRC runs on further
seeds, and then the first attempt at 0.833 ns, clean-2.0, and why it did not sign off. The timing closure that led to
the committed scripts is in ``runs/adm_1200_closure.rst``. Figures that pass through the register files rest on their
typical-only views and are estimates.

The bench at 0.832 ns
---------------------

Before any layout, the locked bench ran on the grade's sources at ``+period_ns=0.832`` with its own 1 ps precision
(``signoff run signoff/adm_1200.toml --only bench``, run bench_832 at ``29d46bd``). All twelve runs passed, ``apb``
included; the only failing item was the stale pending row of run ``apb``, which the check asks to remove. The half
period of 0.832 ns is 416 ps, so the bench's clock runs at exactly the constrained period. Uniform flows gave 3.891 a
cycle, distinct banks 4.00, one hot queue 3.967, two hot queues 3.424, and the latency was 14 cycles.

Clean-checkout run clean-2.0b
-----------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``901f92a`` with an empty build
folder, from 04:41 to 06:59. It built the 1.0 layout, the 1.1 ECO on it and the grade, then ran the three whole
sign-offs one after another, with the own checks of 1.0 beside the 1.1 sign-off and those of 1.1 and the grade beside
the grade's:

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS adm_1200: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed
   own-checks-1200: 10 passed, 0 failed

The run rewrote the grade's record in ``runs/signoff.csv`` (those of 1.0 and 1.1 came out unchanged), committed in the
clone as ``aa71f6b``. The grade's layout equals that of the working run g_832 byte for byte (DEF and GDS compared).
``signoff/pending`` is empty. CI (run ci_s6 in ``runs/runs.csv``) passed 8 of 8 steps in 20 minutes in a fresh clone
with an empty HOME, with the grade's flow through placement at 0.832 ns.

1.0 and 1.1 unchanged
~~~~~~~~~~~~~~~~~~~~~

In the same clone, ``make handoff MANIFEST=runs/release_1.0_rebuild_manifest.txt`` matched all 14 files, and ``make
handoff-eco MANIFEST=runs/release_1.1_manifest.txt`` all 17, as in clean-2.0.

Frozen table and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's sign-off holds the outline, ports, pin shapes and pin order to the 1.1 layout in its ``[frozen]`` table
and proves its netlist equal to its RTL, which in release 2.0 is the 1.1 RTL file for file. ``make own-checks-1200``
runs the 1.1 own checks on the grade (scan shift through every chain, the four-state reset check, SLVT share, idle
power from the workload at 0.832 ns, the floorplan check with the utilization reported against the frozen outline, the
views of both modes against the flat block, the LEF against the DEF) and adds the abstract's footprint and pins
against the 1.1 layout and the loop check. The grade's views stand in ``views/adm_1200/``.

The grade against release 1.1
-----------------------------

The grade's figures come from the ``--release`` run on the clean-2.0b layout, whose record matched that of clean-2.0b
in all 43 items, and from the grade's own checks in clean-2.0b; those of 1.1 from clean-1.1 (runs/release_1.1.rst).
Slacks are sign-off's worst in each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 GHz grade
     - Release 1.1
   * - period of ``clk`` in mode func
     - 0.832 ns
     - 1.0 ns
   * - port budgets
     - 375, 417 and 459 ps (45.1%, 50.1% and 55.2% of 0.832 ns), met
     - 450, 500 and 550 ps, met
   * - setup, func SS / TT / FF
     - +12.5 / +151.3 / +205.3 ps
     - +30.2 / +208.1 / +273.1 ps
   * - hold, func SS / TT / FF
     - +25.3 / +13.0 / +6.4 ps
     - +23.9 / +14.9 / +6.4 ps
   * - setup, shift SS / TT / FF
     - +489.5 / +594.4 / +648.3 ps
     - +552.9 / +687.5 / +765.3 ps
   * - hold, shift SS / TT / FF
     - +25.3 / +13.0 / +7.1 ps
     - +26.4 / +14.9 / +7.2 ps
   * - worst setup path, func SS
     - flow bank 5 read data to its result register ``res_count[0]`` (bank read to result)
     - flow bank 13 read data to its write data (bank loop)
   * - worst hold path, func FF
     - ``apb_wdata[5]`` to ``u_apb.req_wdata[5]``
     - ``apb_addr[7]`` to ``u_apb.req_addr[7]``
   * - clock slew at the registers, skew, latency
     - 24.6 ps, 23.8 ps, 198.7 ps
     - 27.7 ps, 20.3 ps, 203.2 ps
   * - cells synthesized (sign-off's count), placed
     - 39,366, 52,175
     - 38,296 (the patched RTL), 48,781
   * - SLVT share
     - 21.95% (11,451 of 52,175)
     - 4.46%
   * - cell area, utilization of the core with the register files
     - 7,218 um², 57.1%
     - 6,951 um², 56.0%
   * - utilization at the floorplan
     - 52.4%
     - 51.9%
   * - wire length
     - 307,892 um
     - 310,047 um
   * - power in the workload window (register files at the specification's figure)
     - 232.7 mW, 201.8 mW of it in the register files
     - 193.1 mW, 168.5 mW of it in the register files
   * - standard-cell power at TT, full load and idle, idle ratio
     - 29.604 mW, 1.417 mW, 4.79%
     - 23.444 mW, 1.078 mW, 4.60%
   * - static IR drop
     - 1.75% (12.3 mV)
     - 1.46% (10.2 mV)
   * - bench: uniform, distinct, hot queue, two hot queues, latency
     - 3.891, 4.00, 3.967, 3.424, 14 cycles
     - 3.887, 4.00, 3.970, 3.443, 14 cycles
   * - frames a second on distinct banks (goal ``distinct_gdesc_per_s``, at least 4.76 G)
     - 4.8 G by the specification's 1.2 G cycles a second (4.81 G at 1.202 GHz)
     - no goal
   * - bench runs passed on the RTL and on both netlists
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 99.70%, 98.21%
     - 100%, 99.1%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20 (survivors 5, 11, 96)
     - 28 of 30, 19 of 20
   * - DRC, LVS, equivalence, crossings, frozen outline and pins
     - pass
     - pass

The worst setup path is now a flow-bank read into its result register; the bank loops keep +49 ps or more on the
flow's global-route estimate, and none of the 615 write-data pins within 100 ps of setup has a delay cell on its worst
setup path (``check-loop-hold``). The grade holds its register-file hold with 6,730 delay cells on short branches and
76 at end pins, which with the faster clock adds 3,394 cells over 1.1. Power scales with the clock as the plan
expected, and the idle ratio stays near 4.6%.

The grade's coverage is below that of 1.1 at 1.0 ns: at 0.832 ns the bench no longer reaches three branches of the APB
bridge (``adm_apb.v`` lines 97, 227 and 261: the quiet count after a settled bridge, and the orphan and unseen-request
branches of the core half's handshake) or the saturated sum of a queue bank (``adm_queue_bank.v`` line 156). The
bench places its resets and APB accesses at fixed times in ns, so their phase against the core clock moves with the
period. Both figures pass the specification's 90%.

The release run
---------------

``signoff run signoff/adm_1200.toml --release`` ran on the clean-2.0b layout in the same clone after the record
commit (07:09 to 07:52):

.. code-block:: text

   PASS  record       43 of 43 items passed
   SIGNOFF PASS adm_1200: 31 passed; not applicable: antenna, levels, faults

Release 2.0 is signed off.

Hand-off
--------

``make handoff-1200`` in the clone, at the clean commit ``aa71f6b``, gathered the grade's database, DEF, GDS, netlist
and SPEF, its abstract and the Liberty views of both modes at SS, TT and FF, its constraints of both modes and the pin
order under ``runs/release_2.0_manifest.txt``, 17 files. ``make handoff-1200 MANIFEST=runs/release_2.0_manifest.txt``
on the working build of g_832 matched all 17, the database included.

DRC on further seeds
--------------------

The sign-off's DRC check draws 56 of the die's 280 windows of 10 um, the same in every run. On the grade's layout the
check ran alone with seeds 1 to 10 (``signoff run signoff/adm_1200.toml --only drc --seed N -j 2`` with an own
``--out``, on the working layout of g_832, which is byte for byte the clean-2.0b layout), 29 to 42 minutes each beside
the clean-checkout and release runs (run drc_g832). Every run passed its rules. Placed from the check's window files by
``scripts/drc_coverage.py``, the default draw of the release run and seeds 1 to 10 covered 184 of the 280 windows
(65.7%), each seed adding 36, 21, 14, 16, 6, 8, 10, 9, 2 and 6 new windows; the 96 windows they left are kept in
``runs/drc_grade_not_covered_seeds1-10.txt``.

Run drc_g832b ran on a replaced machine. It rebuilt the grade from the committed files (``make adm-1200
NUM_THREADS=8``, about 6 minutes), and ``make handoff-1200 MANIFEST=runs/release_2.0_manifest.txt`` matched all 17
files of the release manifest, the database and GDS included. On that layout:

- The default draw and seeds 11 to 16 ran side by side at ``-j 2`` each, finishing within 48 minutes.
- Seeds 17 to 23 ran the same way after them, 964 to 1,019 s of DRC each.
- Every run passed.
- The default draw covered the same 56 windows as before (none new).

``make drc-coverage-1200`` runs ``scripts/drc_coverage.py --not-covered-before
runs/drc_grade_not_covered_seeds1-10.txt``. Because the earlier runs' window folders are gone, it counts their 184
windows as covered and then adds the new runs. Seeds 11 to 23 added 5, 2, 6, 3, 3, 2, 1, 3, 0, 1, 1, 4 and 2 windows.
That gives 217 of the 280 windows (77.5%). These 63 windows (column, row, from the south-west corner, 20 columns by
14 rows) were never checked, and the die as a whole has not passed the deck:

.. code-block:: text

   0,0 0,2 0,10 0,11 0,12 0,13 1,5 1,7 1,13 2,13 3,0 3,2 3,3 3,11 3,13 5,13 6,0 6,1 6,2 6,3 6,10 6,11 6,12 7,13
   9,1 9,3 9,10 9,13 10,0 10,1 10,10 10,12 10,13 12,0 12,6 12,7 12,12 12,13 13,0 13,1 13,2 13,3 13,10 13,11 13,12
   13,13 14,13 16,2 16,12 16,13 18,5 18,6 19,1 19,2 19,3 19,4 19,6 19,7 19,8 19,9 19,10 19,11 19,13

First attempt: clean-2.0 at 0.833 ns
------------------------------------

The grade first ran at 0.833 ns. ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
``fe4602e`` (00:31 to 02:57) gave SIGNOFF PASS on 1.0 (29 passed) and 1.1 (30 passed) and SIGNOFF OPEN
on the grade (26 passed; open: bench, coverage, mutants, gatesim), with the own checks 7 of 7, 8 of 8 and 10 of 10; its
``--release`` run gave SIGNOFF FAIL on the same four checks (27 passed, record 43 of 43). Setup was +10.2 ps at SS and
hold +6.4 ps at FF in mode func.

All four open checks came from one cause in the bench, which may not change for the grade. Its sources fix a time
precision of 1 ps, so at ``+period_ns=0.833`` the half period of 0.4165 ns ran as 0.417 ns and the clock at 0.834 ns.
Run ``apb`` reads each drop counter on a drop edge and predicts that capture edge from the ideal period, so by edge
15,507 the prediction was 0.463 ns off the real edge and the run's four timing checks of the drop failed:

.. code-block:: text

   ERROR at 12933.370 ns (edge 15507): bench: lane 0 dropped at 12890.721 ns, not on the capture edge at 12890.258 ns

The values that those reads returned passed. Gate-level simulation failed the same run on both netlists, and coverage
and mutants stopped at it. Built at 100 fs (``make bench-fine-1200``, run bench_fine) the same bench passed all twelve
runs at exactly 0.833 ns, and failed 9 of 12 on the 1.0 RTL (run bench_fine_bad); these two targets stay as the record
of the diagnosis and are not sign-off items. The fix is the grade's period of 0.832 ns (design review, finding 28).
The hand-off of that layout, gathered at ``ed0de90``, stands in the history of ``runs/release_2.0_manifest.txt``
before this record. On that layout the default draw and DRC seeds 1 to 6 covered 155 of the 280 windows (55.4%).
