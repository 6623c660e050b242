Release 2.3: the APB bridge repair
==================================

Release 2.3 repairs a fault of the APB bridge in every layout, as an ECO on the routed databases of 1.0, 1.1 and the
grade, and makes the bench's distinct-bank figure cover banks that never idle. The plan's section "Release 2.3"
describes the three repaired levels, and the design review's rows 42 and 43 give each fault with its case.

The fault
---------

In state P_DRAIN the bridge answered an access that came while the core was not ready (``apb_ready_q``,
``apb_slverr`` and ``p_state <= P_DONE``) and counted its quiet cycles (``p_state <= P_IDLE`` at 3 with no
acknowledge) in two separate ``if`` statements, so in a cycle where both held the later assignment won. The bridge
then stood in P_IDLE with ``apb_ready_q`` still 1, took the access phase of the access that was just completing as a
new setup phase and sent it to the core, and each later access took the answer of the one before it. ``presetn``
released about six ``pclk`` cycles before initialization ends, with accesses back to back from the second ``pclk``
edge after it, makes the two meet. A DROP_COUNT read answered so still cleared its counter, a write answered so was
still made, and an EPOCH_LEN or THRESHOLD write two accesses later completed without an error and was never made.
Every released layout carries this code.

The repair, ``eco/bridge/rtl.patch``, gives the error answer precedence: the bridge goes to P_DONE and back to
P_DRAIN, so ``apb_ready_q`` is high only in P_DONE. On the gates only bit 1 of the next state changes (bit 0 is 1
either way), so ``eco/bridge/insert.tcl`` ORs one term into the D input of ``p_state[1]``:

.. code-block:: text

   bridge.quiet_done     NOR2x1   quiet[1:0] == 3, from both QN
   bridge.drain_unready  AND4x1   p_state == P_DRAIN (both QN), no acknowledge seen, core not ready seen
   bridge.select_late    HB1xp67  apb_sel, delayed for hold at FF
   bridge.access_done    AND3x1   apb_sel, quiet_done, APB reset released
   bridge.answer_first   AO21x1   old D of p_state[1] OR (drain_unready AND access_done)

The first try had no delay cell. The port's path into the register through two gates missed hold at FF by 0.6 ps
on 1.0 and 1.1 and by 3.1 ps on the grade, and the repair stage's hold fix put in 6, 7 and 34 buffers. With the
delay cell every level met hold without repair:

.. list-table:: ECO stages, as the router times them
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Level
     - Cells added
     - Nets routed again
     - Hold at FF
     - Setup at SS, func
   * - ``adm_bridge``
     - 5
     - 14
     - +7.5 ps
     - +25.5 ps, as the start
   * - ``read_clear_bridge``
     - 5
     - 14
     - +7.5 ps
     - +25.5 ps, as the start
   * - ``adm_1200_bridge``
     - 5
     - 14
     - +7.6 ps
     - +18.6 ps, as the start

No start cell moved or was resized. The LEF of each repaired layout differs from its start's only in its first
line. The grade's delay-cell check counts 788 branch and end hold cells, as before; the ECO's delay cell belongs to
no stage that it counts.

The start layouts were rebuilt on this machine (``make final read-clear adm-1200 NUM_THREADS=8``, 11 minutes) and
matched runs/release_1.0_rebuild_manifest.txt 14 of 14, release_1.1_manifest.txt 17 of 17 and release_2.1_manifest.txt
17 of 17. A first try at the ECO builds ran with ``NUM_THREADS=4``, which is part of every stage's key, so it began
to rebuild the 1.0 layout at 4 threads, twice at once in one folder. It was stopped, the 1.0 and 1.1 layouts were
built again at 8 threads, and the manifests then matched as above.

The test
--------

Run ``reset_apb`` begins with a core reset under an APB reset. ``rst_n`` rises first, the edge at which
``desc_ready`` must rise (the 134th ``clk`` edge) is predicted from observed edges, and ``presetn`` rises 10 down to
1 ``pclk`` cycles before the last ``pclk`` edge ahead of it. Seven accesses follow back to back from the first
``pclk`` edge after ``presetn`` rises, in two rounds of reads of EPOCH_LEN, STATUS and DROP_COUNT, EPOCH_LEN writes
and THRESHOLD writes of 0. Each access must end with ``apb_slverr`` and no effect or with its own answer and its
effect: EPOCH_LEN is read back against the last write that ended without an error, and descriptors to each written
queue must all drop if its write was made and none if it was not.

The fault appears at one point of the sweep, 7 cycles before, on every configuration:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sources
     - Unrepaired
     - With the repair
   * - 1.0 at 1.0 ns
     - BENCH FAIL, 5 errors
     - all 12 runs pass
   * - 1.1 at 1.0 ns
     - BENCH FAIL, 5 errors
     - all 12 runs pass
   * - grade at 0.832 ns
     - BENCH FAIL, 3 errors
     - all 12 runs pass

.. code-block:: text

   ERROR at 1763.370 ns (edge 1762): apb_slverr on 004 while the core is ready
   ERROR ...: access 5 (read of 004) after presetn rose 7 pclk cycles before initialization ended: accesses are
     handled one at a time in order, and each completes with its own answer
   ERROR at 1923.370 ns: EPOCH_LEN reads 259 after the accesses at the end of initialization, expected 1024: a write
     that ends with apb_slverr is never made, and one that ends without it is made

The bad case ``bench-bad-bridge-drain-precedence`` turns the repair back into two ``if`` statements on the repaired
grade and must fail with the EPOCH_LEN message.

DROP_COUNT reads with drops counted could not be placed in this window. The core reset clears the counters and sets
every threshold to all ones, and writes during initialization end with an error, so no drop can be counted before
the window. A DROP_COUNT read that is wrongly captured there clears a counter that is 0, which no check can see.

The distinct-bank figure
------------------------

Run ``distinct`` measured 4.00 on banks that rotate every cycle, and printed the case of lane i on flow bank i and
queue bank i with no bound. ``distinct_rate`` and ``distinct_gdesc_per_s``, which the specification's goals take,
are now the lower of the two cases. The fixed case runs 8 whole epochs (EPOCH_LEN 256, a tick every 4 cycles, 8,192
cycles after 300 of warm-up) and is held to the plan's bound of one lost pick slot for each of the 15 sweep visits
that its banks owe an epoch, to no lost descriptor and to the latency limit.

.. list-table:: Bench figures with the repair, the same in both simulators
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Sources
     - Rotating
     - Rotating G/s
     - Fixed
     - Fixed G/s
     - Bound
     - Fixed latency
   * - 1.0 at 1.0 ns
     - 4.000
     - 4.000
     - 3.966
     - 3.963
     - 3.941
     - 20
   * - 1.1 at 1.0 ns
     - 4.000
     - 4.000
     - 3.966
     - 3.963
     - 3.941
     - 20
   * - grade at 0.832 ns
     - 4.000
     - 4.808
     - 3.966
     - 4.764
     - 3.941
     - 20

So ``bench_distinct_rate`` reads 3.966 against the specification's 4.0 on every level, a miss listed in
``signoff/pending``. The grade's frames a second read 4.764 G against 4.76 G. The bad case
``bench-bad-fixed-bank-sweep-often`` owes sweep visits twice an epoch and forces them after 16 busy cycles, in the
RTL and the model alike, and must fail the bound (3.924 against 3.941).

Clean-checkout run clean-2.3
----------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``a187de3`` with an empty build
folder, from 02:51 to 04:59 (2 h 8 min). It built the three start layouts and the three repaired ones, then ran the
three whole sign-offs one after another, each with the own checks of its layout:

.. code-block:: text

   SIGNOFF OPEN adm_bridge (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN read_clear_bridge (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN adm_1200_bridge (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   own-checks-adm_bridge: 8 passed, 0 failed
   own-checks-read_clear_bridge: 8 passed, 0 failed
   own-checks-adm_1200_bridge: 13 passed, 0 failed

The one open item on each level is ``bench_distinct_rate`` at 3.966 against 4.0, which ``signoff/pending`` lists;
every other goal passed, among them the ECO's change (5 cells added, none removed, moved or resized, 14 nets) and the
grade's frames a second at 4.764 G against 4.76 G. In the same clone the start layouts matched
``release_1.0_rebuild_manifest.txt`` 14 of 14, ``release_1.1_manifest.txt`` 17 of 17 and ``release_2.1_manifest.txt`` 17
of 17, and ``make handoff-LEVEL`` of each repaired layout gave the same 17 files as the working build, whose manifests
are committed as ``release_2.3_adm_bridge_manifest.txt``, ``release_2.3_read_clear_bridge_manifest.txt`` and
``release_2.3_adm_1200_bridge_manifest.txt``. The record added the three new levels to ``runs/signoff.csv`` and changed
no other row.

.. list-table:: Figures of clean-2.3
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``adm_bridge``
     - ``read_clear_bridge``
     - ``adm_1200_bridge``
   * - setup, func at SS
     - +30.2 ps
     - +30.2 ps
     - +13.4 ps (estimate)
   * - hold
     - +6.5 ps
     - +6.5 ps
     - +7.4 ps
   * - distinct rate (rotating, fixed)
     - 3.966 (4.000, 3.966)
     - 3.966 (4.000, 3.966)
     - 3.966 (4.000, 3.966), 4.764 G/s
   * - uniform, hot queue
     - 3.887, 3.970
     - 3.887, 3.970
     - 3.891, 3.967
   * - coverage, lines and branches
     - 100%, 99.09%
     - 100%, 99.56%
     - 99.70%, 98.67%
   * - mutants caught
     - 29 of 30, 19 of 20 (survivors 5, 95)
     - 29 of 30, 19 of 20 (survivors 5, 96)
     - 29 of 30, 19 of 20 (survivors 6, 96)
   * - power on the workload (estimate)
     - 193.1 mW
     - 193.1 mW
     - 129.7 mW
   * - IR drop, VDD (estimate)
     - 1.46%
     - 1.46%
     - 1.10%
   * - idle against full load (estimate)
     - 4.60%
     - 4.60%
     - 4.46%

Mutant 11, which survived every draw of clean-2.2c where its proof ran out of CPU time, was caught on all three
levels here. The unreached branches are those of release 2.2 at their new line numbers: on 1.0 line 89 of the repaired
``adm_apb.v`` (the ``else`` of the settled wait after an APB reset, line 95 before the repair) and the queue bank's
saturated sum, and on the grade the bridge's orphan path (lines 264 and 265 and the ``else`` of line 230) and the saturated sum.

CI
--

Run ci_s11a, in a fresh clone of ``a187de3`` with an empty HOME beside clean-2.3, passed all 16 steps in 36 minutes
47 s, and failed only on the script's count of 15 steps, which the new step that makes the repaired sources raised;
``3af3d05`` counts 16. The benches with coverage and mutants of 1.1 and the grade took 2,206 and 2,170 s, against
1,027 s in release 2.2.

Run ci_s11, in a fresh clone of ``8dd1f17`` with an empty HOME, nearly alone on the machine (``make bench`` ran beside
it for its first 6 minutes), passed 16 of 16 steps in 39 minutes 18 s. The 1.0 bench with coverage and mutants took
847 s, and those of 1.1 and the grade 2,339 and 2,354 s. Most of that is the sign-off's build of the bench: for 1.1
and the grade its ``Vbench_adm_tb__0.cpp`` is 11.0 MB and compiles from 05:04 to 05:29, where that of 1.0 is 6.6 MB
and compiles in about 4 minutes. The runs themselves take seconds. CI therefore misses its aim of 20 minutes, and the
bench's code was not restructured to shorten the build in this release.

Bad cases
---------

``make bench-bad-sim`` passed 22 of 22 on the repaired grade. One older case had to change. ``ack-window-ack-kept``
took the acknowledge out of the core reset, which also left it unknown from power-up in the four-state simulator.
The repaired drain tests ``!ack_seen``, which is unknown there, so the bridge stayed in P_DRAIN, the first STATUS read
hung and the run stopped before the check that the case is for. The case now keeps an acknowledge that is 1 and
clears one that was never set, which is what its name says, and fails with its own message again. On the unrepaired
grade the old case still fails with that message.

Weaknesses
----------

- The sweep finds the fault at one of its ten points, and the two rounds of accesses are arranged around the fourth
  access, which is the one answered at the end of the drain. Another placement would fail other checks of the run.
- The fixed phase's latency check has never been seen to fail (the phase sits at 20, the limit), and the explicit
  THRESHOLD check of the new case is met first by the model's mismatch on the unrepaired bridge.
- The model lets a write that ends with ``apb_slverr`` take effect up to its completion. The new checks are stricter
  than the model there.
- The ECO's delay cell is not counted by the grade's delay-cell check.
