Release 2.2: the testbench release
==================================

Release 2.2 changes the bench and nothing else. The 1.0, 1.1 and 2.1 layouts are rebuilt from their own scripts,
matched against their manifests and signed off again with the new bench. The bench of 1.0 is ``tb/adm_tb.sv``, and
that of 1.1 and the grade is the same file with ``eco/read_clear/tb.patch``. The plan's section "Release 2.2" lists
what changed, and the design review's section "Release 2.2, the testbench" lists each gap with the run that now
covers it.

Clean-checkout run clean-2.2
----------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``d03452d`` with an empty build
folder, from 04:13 to 05:20 (3,979 s). It built the 1.0 layout, the 1.1 ECO on it and the grade, then ran the three
whole sign-offs one after another, each with the own checks of its layout:

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS adm_1200: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed
   own-checks-1200: 13 passed, 0 failed

In the same clone ``make handoff MANIFEST=runs/release_1.0_rebuild_manifest.txt`` matched all 14 files, ``make
handoff-eco MANIFEST=runs/release_1.1_manifest.txt`` all 17 and ``make handoff-1200
MANIFEST=runs/release_2.1_manifest.txt`` all 17, databases and GDS included, so the three layouts are those of their
releases. The goals passed 5 of 5 on 1.0, 10 of 10 on 1.1 and 9 of 9 on the grade, among them frames a second at
4.808 G against the specification's 4.76 G. The record that the run wrote to
``runs/signoff.csv`` adds ``bench_distinct_gdesc_per_s`` on every level (4.808 on the grade, 4 on 1.0 and 1.1) and
drops the grade's old ``distinct_gdesc_per_s`` of 4.8, and every other figure is unchanged. It was committed in the
clone as ``cc81350``, with the worst-path records of ``make paths`` and ``make paths-1200``. ``signoff/pending`` is
empty in every configuration, since no new test failed on a released layout.

The bench's figures are the same on the RTL, the synthesized netlist and the final netlist of each configuration
(bench and gatesim checks of clean-2.2, every run passed, 12 on the RTL and 24 on the netlists):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``adm`` (1.0)
     - ``read_clear`` (1.1)
     - ``adm_1200``
   * - uniform, distinct, hot queue, two hot queues (per cycle)
     - 3.887, 4.00, 3.970, 3.443
     - 3.887, 4.00, 3.970, 3.443
     - 3.891, 4.00, 3.967, 3.424
   * - latency without contention
     - 14 cycles
     - 14 cycles
     - 14 cycles
   * - ``distinct_gdesc_per_s``
     - 4.000
     - 4.000
     - 4.808 (the specification's 4.76 at least)
   * - workload decisions and drops
     - 16,676, 274
     - 16,676, 274
     - 16,881, 262

The STATUS read check and run clean-2.2b
----------------------------------------

After clean-2.2 the bench gained one check, that the STATUS read at the end of the core reset's initialization takes
its setup phase on the first ``pclk`` edge after the bench sees ``desc_ready`` high, and ``make bench-bad`` gained four
cases (the table below). No stimulus changed. ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` then ran again in a
fresh clone of ``7b2c938`` with an empty build folder, from 08:00 to 10:29 (8,929 s, beside CI run ci_s9 and on a
slower machine than clean-2.2's):

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS adm_1200: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed
   own-checks-1200: 13 passed, 0 failed

In the same clone the three layouts matched their manifests (14, 17 and 17 files). The record left
``runs/signoff.csv`` unchanged, so every recorded figure equals clean-2.2's. Coverage is the same (100% and 99.09% on
1.0, 100% and 99.55% on 1.1, 99.70% and 98.66% on the grade), and so are the grade's mutants (29 of 30 and 19 of 20,
survivors 6 and 96). On 1.0 and 1.1 mutant 11 survived this time, so both read 28 of 30 (survivors 5 and 11) and 19
of 20 (95 and 96), against the specification's 26 of 30. The release 1.1 record (Open items) gives the cause: the
sign-off's proof that mutant 11 changes no port value needs more CPU time than its limit on a slower machine.
``signoff/pending`` stays empty.

``signoff run signoff/adm_1200.toml --release -j 8`` on that layout at ``7b2c938`` gave SIGNOFF PASS, 31 passed,
goals 9 of 9 and record 43 of 43, from 10:32 to 11:27 (3,309 s, run release_2.2b).

The STATUS check counted from the port, and run clean-2.2c
----------------------------------------------------------

The check of the STATUS read at the end of initialization counted ``pclk`` edges from the bench's own sample of
``desc_ready``, so at 1.0 ns a read on the second edge after the port's rise passed (design review row 41). The bench
now counts ``pclk`` edges when ``desc_ready`` itself leaves all low and starts the read on that change. Two bad cases
were added, ``status-access-after-sample`` at 1.0 ns and ``drop-edge-ideal-period-reset-core`` at 0.833 ns (section
"Weaknesses of the new bench"), and ``make bench-bad`` failed all 20 cases with their own messages through the
sign-off's bench check (run b22c_bad_all). The grade's copy of the sources is now keyed on the bench as well. A
working build had kept its old bench after a change of ``tb/``, while a fresh clone always copies the current one,
so no clean-checkout run was affected.

This run was made on a replaced machine, with an empty build folder and no tool cache. CI at ``ad11157`` passed 15
of 15 steps in 869 s (run ci_s10a). ``make final read-clear adm-1200 NUM_THREADS=8`` rebuilt the three layouts in
19 minutes 49 s, and all 14, 17 and 17 files matched their manifests (run layouts_2.2c).

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` then ran in a fresh clone of ``3590188`` with an empty build
folder, from 12:47 to 15:14 (8,873 s, beside runs ci_s10 and b22c_bad_all and DRC seeds):

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS adm_1200: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed
   own-checks-1200: 13 passed, 0 failed

In the same clone the three layouts matched their manifests again (14, 17 and 17 files), and the record left
``runs/signoff.csv`` unchanged. Coverage is that of clean-2.2b on every configuration. The mutant draws read:

==============  ================  ==================  ==========================
Configuration   All mutants       Control mutants     Survivors
==============  ================  ==================  ==========================
1.0             28 of 30          19 of 20            5, 11 and 95
1.1             28 of 30          19 of 20            5, 11 and 96
grade           28 of 30          19 of 20            6, 11 and 96
==============  ================  ==================  ==========================

Mutant 11 survived on the grade for the first time, for the cause that the record of the mutant survivors gives (the
proof that it changes no port value runs out of CPU time on a slower machine). The specification asks for 26 of 30
and 14 of 20. ``signoff/pending`` stays empty. CI at ``3590188`` passed 15 of 15 steps in 1,028 s (17 minutes 8 s,
run ci_s10), beside the clean run. The README's figures come from clean-2.2c and its release run.

``signoff run signoff/adm_1200.toml --release -j 8`` on that layout at ``3590188`` gave SIGNOFF PASS, 31 passed,
goals 9 of 9 and record 43 of 43, from 15:23 to 16:19 (3,359 s, run release_2.2c). Its figures equal release_2.2b's
(setup +13.4 ps in func at SS, hold +7.4 ps at FF, power 129.73 mW, IR drop 1.10%, coverage 99.70% and 98.66%,
frames a second 4.808 G), but for the mutants above.

The new checks and their bad cases
----------------------------------

Every new check has a bad case, a copy of the grade's sources with one file changed by a sed of ``tests/cases``. Its
make target runs one test through the sign-off's bench check and passes only when that run fails with the check's own
message. ``make bench-bad`` runs them three at a time and passes only when all 20 do. ``make bench-bad-sim`` runs the
same cases, with the same seds and messages, in the four-state simulator, after each test that they use has passed on
the unchanged sources. The rows marked (clean-2.2b) and (clean-2.2c) were added after clean-2.2, as the sections on runs
clean-2.2b and clean-2.2c above describe.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Check
     - Run
     - Bad case (``make bench-bad-...``)
     - What the bad case changes
   * - the first access after the core reset takes its setup phase on the first ``pclk`` edge after ``rst_n``
       rises
     - ``reset_core``
     - ``core-reset-late-access``
     - the bench places it one ``pclk`` edge late
   * - every lane offers on the first edge with ``desc_ready`` high after the core reset
     - ``reset_core``
     - ``core-reset-lane-idle``
     - the bench leaves lane 1 idle
   * - every lane is ready on the first edge after the core reset at which any lane is
     - ``reset_core``
     - ``lane-ready-late``
     - the RTL makes lane 0 ready one edge late
   * - a descriptor taken on that first edge is decided like any other
     - ``reset_core``
     - ``lane-first-lost``
     - the RTL loses lane 0's first descriptor
   * - STATUS read without ``apb_slverr`` shows initialization done
     - ``reset_core``
     - ``status-init-low``
     - the RTL reads bit 0 as 0 and takes core ready without its synchronizer
   * - the STATUS read at the end of initialization takes its setup phase on the first ``pclk`` edge after
       ``desc_ready`` rises (clean-2.2b, counted from the port itself since clean-2.2c)
     - ``reset_core``
     - ``status-access-late``
     - the bench places it one ``pclk`` edge late
   * - the same check at 1.0 ns (clean-2.2c)
     - ``reset_core``
     - ``status-access-after-sample``
     - the bench starts the read after its own sample of ``desc_ready``, which at 1.0 ns comes after a ``pclk`` edge
   * - a read across a core reset with a ``pclk`` edge in the acknowledge window returns the captured count without
       ``apb_slverr`` (a check of release 1.1, bad case in clean-2.2b)
     - ``reset_core``
     - ``ack-window-word-reset``
     - the RTL clears the read word in the core reset, as release 1.0 did
   * - a read across a core reset with no ``pclk`` edge in the acknowledge window ends with ``apb_slverr`` and 0 (a
       check of release 1.1, bad case in clean-2.2b)
     - ``reset_core``
     - ``ack-window-ack-kept``
     - the RTL keeps the acknowledge up through the core reset
   * - the same two checks, placed by counted ``clk`` edges against the capture edge (clean-2.2b)
     - ``reset_core``
     - ``ack-window-placement``
     - the bench drops ``rst_n`` one ``clk`` edge off in both cases, which swaps the two outcomes
   * - the first access after an APB reset takes its setup phase on the first ``pclk`` edge after ``presetn``
       rises
     - ``reset_apb``
     - ``apb-reset-late-access``
     - the bench places it two edges after
   * - every lane offers in the first cycle after ``presetn`` rises
     - ``reset_apb``
     - ``apb-reset-lane-idle``
     - the bench leaves lane 2 idle
   * - a DROP_COUNT read cut by ``presetn`` after its setup edge and before its capture edge reads 0 afterwards
     - ``reset_apb``
     - ``apb-reset-no-capture``
     - the RTL does not capture the read under the APB reset
   * - a read cut on a busy bridge loses one of the counts that the interface allows
     - ``reset_apb``
     - ``busy-read-no-loss``
     - the model allows no loss
   * - the model's loss for each phase of the cut
     - ``reset_apb``
     - ``model-reset-no-loss``
     - the model counts every cut read as cut before its setup edge
   * - a read on a busy bridge is really cut
     - ``reset_apb``
     - ``busy-read-not-cut``
     - the bench cuts it only after it completes
   * - a drop-edge read's drop falls on the capture edge counted from observed ``clk`` edges
     - ``apb``
     - ``drop-edge-late``
     - the bench offers the lone descriptor one edge late
   * - the capture edge is counted, not predicted from the ideal period
     - ``apb``
     - ``drop-edge-ideal-period``
     - the bench predicts it from the ideal period, at 0.833 ns
   * - the same count in the core resets placed against the acknowledge window (clean-2.2c)
     - ``reset_core``
     - ``drop-edge-ideal-period-reset-core``
     - the bench predicts it from the ideal period, at 0.833 ns
   * - each register-file clock pin of the grade pulses only in cycles whose enable is high, outside shift
     - every run of the grade
     - ``bench-gate-open-1200`` (and ``gatesim-gate-open-1200`` on the netlist, not in ``make bench-bad``)
     - the RTL holds the flow banks' write gates open

``make bench-bad`` passed 14 of 14 in CI run ci_s8, 18 of 18 in CI run ci_s9b and 20 of 20 in run b22c_bad_all. Each case takes 90 to 320 s on
the machines used, most of it the bench's compile. ``make bench-bad-sim`` passed 18 of 18 in 39 s (run b22b_sim), and
its first run ended 17 passed, 1 failed, since the open-gate case looked for a BENCH FAIL line. In the simulator the
register-file model's error fails the run while the bench itself ends with BENCH PASS, so the case now looks for that
error in the 128x64 model of the flow banks.

The ``distinct`` run prints ``FIGURE distinct_gdesc_per_s``, decisions over the time between the observed ``clk``
edges that open and close its window. No bench check judges it. The grade's limit of at least 4.76 does, in the
sign-off.

The workload
------------

The ``workload`` run keeps its stimulus. The power-up reset now falls on the first falling ``clk`` edge instead of at
0.2 ns, which leaves every later event where it was. Every FIGURE line of every configuration matches clean-2.1's
row in ``runs/signoff.csv`` (16,881 decisions and 262 drops on the grade, 16,676 and 274 on 1.0 and 1.1), apart from
the grade's frames a second, which the bench now counts itself (4.808 G against the 4.8 G that 2.1 derived). The
power and idle figures are therefore those of release 2.1.

Coverage
--------

.. list-table:: Coverage of lines and branches in clean-2.2 (the same in run b22_cov)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - before
     - clean-2.2
     - unreached
   * - ``adm`` (1.0)
     - 100%, 99.1% (clean-1.1)
     - 100% (663 of 663), 99.09% (217 of 219)
     - 2 branches
   * - ``read_clear`` (1.1)
     - 100%, 99.1% (clean-1.1)
     - 100% (664 of 664), 99.55% (223 of 224)
     - 1 branch
   * - ``adm_1200`` (the grade)
     - 99.70%, 98.21% (clean-2.1)
     - 99.70% (662 of 664), 98.66% (221 of 224)
     - 2 lines, 3 branches

The grade gains one branch and stays under the figures of 1.0 ns. Its unreached items:

- ``adm_apb.v`` of the grade's patched sources, lines 261 and 262 (the ``if``) and line 227 (its ``else``), the orphan
  path: a threshold write whose request falls while it waits for issue. At 0.832 ns it cannot be reached. The write is
  taken on the third ``clk`` edge after the setup edge and issued within 9 cycles, so it is done by the 12th edge (9.98
  ns). ``presetn`` can drop the request at the next ``pclk`` edge at the earliest (10 ns), which the core sees two
  ``clk`` edges later (about 10.8 ns). At 1.0 ns the two times are 12 ns against 11 to 12 ns, which is why 1.0 and 1.1
  reach it. This reason was found by reading the RTL and the bench's timing, and no proof of it was run.
- ``adm_queue_bank.v`` of the patched sources, line 157 (the saturated sum, line 156 of ``rtl/adm_queue_bank.v``). It
  cannot be reached in any configuration, and 1.0 and 1.1 miss it too: the current-flow count grows only when a bucket
  turns current, at most once a bucket an epoch, and 8,192 buckets stay under the saturation point of 16,383.

The second unreached branch of 1.0 is ``rtl/adm_apb.v`` line 95, the ``else`` of the settled wait after an APB reset.

Mutants
-------

.. list-table:: Mutants caught, all modules and control logic, in clean-2.2 (the same in run b22_mut)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - before
     - clean-2.2
     - survivors
   * - ``adm`` (1.0)
     - 28 of 30, 19 of 20 (clean-1.1)
     - 29 of 30, 19 of 20
     - 5, 95
   * - ``read_clear`` (1.1)
     - 28 of 30, 19 of 20 (clean-1.1)
     - 29 of 30, 19 of 20
     - 5, 96
   * - ``adm_1200`` (the grade)
     - 28 of 30, 19 of 20 (clean-2.1)
     - 29 of 30, 19 of 20
     - 6, 96

The 1.0 and 1.1 draws catch 29 of 30 because mutant 11 was proved equal within the proof's time limit and drawn again,
as the release 1.1 record (Open items) explains, not because of the new bench. Mutant 3 of the grade's draw, a
register-file clock gate held open, is now caught by ``+test=threshold`` through the gate check. Mutant 6 of the
grade's draw and 5 of the 1.0 draw, the inverted reset constant of queue bank 0's ``forward_hit``, are traced to a
port and bounded by proofs (``make mutant-trace`` and ``make mutant-proof``). The mutant shows only in the drop bit of
``dec_data`` while ``dec_valid`` is low, seven edges after ``rst_n`` falls, which the interface leaves free, so it
stays a survivor. The record of the mutant survivors gives the trace, the proofs, what they assume and what they leave
out. Mutants 95 and 96 keep their written reason.

Clock periods
-------------

The grade's bench, built as the sign-off's bench check builds it and with the gate check on, ran every test at each
period below (run b22_periods). Every run passed, at every period with a whole-picosecond half period. The bench works
in steps of 1 ps, so 0.833 ns runs as 0.834 ns, and the old failure of the ``apb`` run there does not recur.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Period
     - Runs passed
     - ``distinct_gdesc_per_s``
     - ``uniform_rate``
   * - 0.832 ns
     - 12 of 12
     - 4.808
     - 3.891
   * - 0.833 ns
     - 12 of 12
     - 4.796
     - 3.883
   * - 0.834 ns
     - 12 of 12
     - 4.796
     - 3.883
   * - 0.836 ns
     - 12 of 12
     - 4.785
     - 3.883
   * - 0.9 ns
     - 12 of 12
     - 4.444
     - 3.894
   * - 1.0 ns
     - 12 of 12
     - 4.000
     - 3.887

Weaknesses of the new bench
---------------------------

- The STATUS check after the core reset cannot fail on the released bridge. The read on the first ``pclk`` edge
  after ``desc_ready`` rises always ends with ``apb_slverr``, because core ready crosses through two ``pclk``
  flops and ``desc_ready`` rises one ``clk`` edge after it. Its bad case needs a bridge that takes core ready
  without the synchronizer.
- The check that this STATUS read lands on the first ``pclk`` edge after ``desc_ready`` rises (added in clean-2.2b)
  counted from the bench's own sample of ``desc_ready``, taken just before each ``clk`` edge, so at 1.0 ns a read
  on the second ``pclk`` edge after the port's rise passed. Since run b22c_place the bench counts ``pclk`` edges
  when the port itself leaves all low and starts the read on that change, and at 1.0 ns the read must take the
  ``pclk`` edge that falls before the bench's sample. The bad case ``status-access-after-sample`` starts the read
  after the sample again and fails at 1.0 ns, where the bench before b22c_place passes the same run.
- ``drop-edge-ideal-period`` breaks the capture-edge count, which only the ``apb`` and ``reset_core`` runs use.
  Since run b22c_place it also runs on ``reset_core`` at 0.833 ns (``drop-edge-ideal-period-reset-core``). There
  the count runs about ten ``clk`` edges ahead, so the core reset meant to leave no ``pclk`` edge in the
  acknowledge window falls after the read has returned its word, and that check fails. The reset meant to leave
  an edge in the window also falls after the read, whose word is then the expected one, so that check does not
  fail on this case. The other ten runs pass with the sed, since they never use the count.
- The model keeps at most 256 sets of allowed losses and drops the rest, which can only make a run fail that should
  pass, never the reverse.
- ``make gatesim-gate-open-1200`` needs the grade's synthesized and final netlists, so it is not part of ``make
  bench-bad`` or CI.
- CI runs the bad cases in the four-state simulator, not through the sign-off's bench check, which is left to ``make
  bench-bad`` at a release. The simulator and the sign-off's Verilator build could in principle differ on a case;
  all 20 fail in both with a line that matches the same pattern (runs b22c_bad_all and ci_s10).

DRC on further seeds
--------------------

On the layout of the working build (which matches ``runs/release_2.1_manifest.txt``), seeds 17 to 24 of the DRC
check alone (``signoff run signoff/adm_1200.toml --only drc --seed N -j 2``) passed, 965 to 1,116 s each (run
drc_21b). Their window folders were counted against the 77 windows that the release 2.1 record lists as never
checked (``runs/drc_21_not_covered_seeds1-16.txt``):

.. code-block:: text

   drc-coverage: earlier runs (runs/drc_21_not_covered_seeds1-16.txt): 203 of 280 covered
   drc-coverage: build/drc_21/seed17: 56 windows, 56 distinct, 1 new, 204 of 280 covered
   drc-coverage: build/drc_21/seed22: 56 windows, 56 distinct, 4 new, 215 of 280 covered
   drc-coverage: build/drc_21/seed24: 56 windows, 56 distinct, 1 new, 219 of 280 covered
   drc-coverage: 219 of 280 windows (78.2%)

The eight seeds added 1, 4, 1, 1, 1, 4, 3 and 1 new windows. The 61 windows never checked, 33 of them in the die's
outer columns and rows:

.. code-block:: text

   0,2 0,10 0,11 0,12 0,13 1,5 1,7 1,13 2,13 3,0 3,2 3,3 3,10 3,11 3,13 5,13 6,0 6,1 6,2 6,3 6,10 6,11
   6,12 7,13 9,0 9,1 9,3 9,12 9,13 10,0 10,1 10,6 10,10 10,12 10,13 12,0 12,6 12,7 12,12 12,13 13,0 13,1
   13,2 13,10 13,11 13,13 14,13 16,2 16,13 18,5 19,1 19,2 19,3 19,4 19,6 19,7 19,8 19,9 19,10 19,11 19,13

Seeds 25 to 30 ran on the layout of a new working build, rebuilt by ``make adm-1200 NUM_THREADS=8`` and matched
against all 17 files of the manifest, three at a time with ``-j 2`` each (run drc_21c). Every seed passed, in 1,996 to
2,482 s on a busier and slower machine. They were counted from the list above, which
``runs/drc_21_not_covered_seeds1-24.txt`` now holds:

.. code-block:: text

   drc-coverage: earlier runs (runs/drc_21_not_covered_seeds1-24.txt): 219 of 280 covered
   drc-coverage: build/drc_21/seed25: 56 windows, 55 distinct, 1 new, 220 of 280 covered
   drc-coverage: build/drc_21/seed28: 56 windows, 56 distinct, 1 new, 224 of 280 covered
   drc-coverage: build/drc_21/seed30: 56 windows, 56 distinct, 0 new, 224 of 280 covered
   drc-coverage: 224 of 280 windows (80.0%)

The six seeds added 1, 2, 1, 1, 0 and 0 new windows. The 56 windows never checked, 31 of them in the die's outer
columns and rows:

.. code-block:: text

   0,2 0,10 0,11 0,12 0,13 1,7 1,13 2,13 3,0 3,2 3,3 3,10 3,11 3,13 5,13 6,0 6,1 6,2 6,3 6,10 6,12 7,13
   9,0 9,1 9,3 9,12 9,13 10,0 10,1 10,10 10,12 10,13 12,6 12,7 12,12 12,13 13,0 13,1 13,2 13,10 13,11
   13,13 14,13 16,2 16,13 18,5 19,1 19,2 19,3 19,4 19,6 19,7 19,8 19,10 19,11 19,13

Each new seed draws its windows afresh, so most of its 56 fall on windows already checked, and the count grows by a
window or two a seed. The sign-off's draw cannot be aimed at the windows left.

CI
--

CI ran at ``d03452d`` in a fresh clone with an empty HOME, with six groups side by side, beside DRC runs of two seeds
(run ci_s8). All 15 steps passed in 18 minutes 14 s. The longest group was the bench's bad cases (1,093 s), then the
1.1 bench with its coverage and mutants (609 s) and the grade's (582 s).

With the four bad cases added after clean-2.2, CI no longer fitted on the machine of this run, which is slower than
that of ci_s8. Run ci_s9a, with the bad cases four at a time beside three DRC runs, passed in 29 minutes, and run
ci_s9b, three at a time with nothing else running, in 27 minutes (the 18 cases took 1,642 s, 226 to 321 s each).
Nearly all of a case's time is the C++ compile of the sign-off's bench check, while the test itself runs in seconds.
CI therefore runs the cases in the four-state simulator (``make bench-bad-sim``), which reads the copied sources
directly. Run ci_s9 at ``f5ab662``, in a fresh clone with an empty HOME and beside the clean-2.2b run at 8 threads,
passed all 15 steps in 13 minutes 52 s:

.. code-block:: text

   ci: step function passed in 822 s
   ci: step function_read_clear passed in 823 s
   ci: step flow passed in 468 s
   ci: step flow_1200 passed in 477 s
   ci: step function_1200 passed in 831 s
   ci: step bench-bad-sim passed in 65 s
   ci: 15 passed, 0 failed

Seeds 31 to 39 ran on the layout of the working build of clean-2.2c's machine, which matched all 17 files of the
manifest (run layouts_2.2c), two or three at a time with ``-j 2`` each (run drc_21d). Every seed passed, in 1,866 to
2,105 s. They were counted from the 56 windows above, which ``runs/drc_21_not_covered_seeds1-30.txt`` now holds:

.. code-block:: text

   drc-coverage: earlier runs (runs/drc_21_not_covered_seeds1-30.txt): 224 of 280 covered
   drc-coverage: build/drc_21/seed31: 56 windows, 56 distinct, 2 new, 226 of 280 covered
   drc-coverage: build/drc_21/seed36: 56 windows, 56 distinct, 2 new, 234 of 280 covered
   drc-coverage: build/drc_21/seed39: 56 windows, 56 distinct, 1 new, 235 of 280 covered
   drc-coverage: 235 of 280 windows (83.9%)

The nine seeds added 2, 2, 2, 1, 1, 2, 0, 0 and 1 new windows. The 45 windows never checked are kept in
``runs/drc_21_not_covered_seeds1-39.txt``.

Worst paths of the grade
------------------------

``make paths-1200`` in the clean-2.2 clone wrote ``runs/worst_paths_adm_1200.rst`` from the grade's sign-off run,
beside the 1.0 record ``runs/worst_paths.rst`` that ``make paths`` wrote again from the same run (its slacks are
unchanged, and its header now names the two constraint files and the last commit of the layout's inputs). Each mode
and corner is timed in a session of its own, with the port delays that the sign-off run used:

.. code-block:: text

   Session   Check  Here (ps)  Sign-off
   func/SS   setup  +13.5      +13.4
   func/SS   hold   +26.7      +26.7
   func/FF   hold   +7.4       +7.4
   shift/SS  setup  +426.1     +426.1

The grade's worst setup path runs from ``desc_valid[0]`` into ``gen_lane[0].u_lane.queue_q[8]``, and its worst hold
path at FF lies between two ``forward_data`` registers of queue bank 5.

The release run
---------------

``signoff run signoff/adm_1200.toml --release -j 8 --out build/release_2.2`` ran in the clean-2.2 clone at the record
commit ``cc81350``, from 05:21 to 05:40 (1,147 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS adm_1200: 31 passed; not applicable: antenna, levels, faults

Its figures are those of clean-2.2: setup in func at SS, TT and FF +13.4, +131.2 and +195.9 ps, in shift +426.1,
+553.2 and +622.4 ps, hold +26.7, +14.0 and +7.4 ps in both modes, power 129.73 mW, IR drop 1.10%, coverage 99.70%
and 98.66%, mutants 29 of 30 (survivor 6) and 19 of 20 (survivor 96), and frames a second 4.808 G.

What stays open
---------------

- The grade's coverage stays under that of 1.0 ns (99.70% of lines and 98.66% of branches against 100% and 99.1%).
  The orphan path of the bridge is not reached at 0.832 ns for the reason given above, which rests on reading the
  RTL and no proof, and the saturated sum of a queue bank is reached in no configuration. No exclusion was added.
- Mutants 6 and 96 of the grade, 5 and 95 of 1.0, and 5 and 96 of 1.1 survive, each with its written reason in the
  record of the mutant survivors. Mutant 11 also survives on a machine where its proof runs out of CPU time, as it
  did on all three in clean-2.2c. The proofs of the ``forward_hit`` mutant are not one proof of the whole block, and
  they leave out the APB side.
- The weaknesses of the new bench listed above.
- DRC covers 235 of the die's 280 windows on the 2.1 layout (83.9%, run drc_21d), so the die as a whole has not
  passed the deck.
- The open items of release 2.1 that the bench does not touch stay as that record gives them: the router's own hold
  repair and the power model of the register files.
