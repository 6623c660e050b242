Release 1.1
===========

Release 1.1 is the block at commit ``b236bb2``: release 1.0 with read-to-clear drop counters, made as a functional
ECO on the routed 1.0 database (``runs/read_clear_eco.rst``), the 1.0 hand-off gaps closed, and the views of both
modes of the ECO layout committed in ``views/read_clear/``. Later commits add only run records and documents. No tag
marks the release; it is named by its commit.

Summary
-------

Release 1.1 makes DROP_COUNT0 to DROP_COUNT3 read-to-clear, so that software can tell a wrap from a quiet lane. The
interface specification gives the rules with the release 1.0 behaviour beside each, and the integration notes
(Release 1.1) give what the slice top sees. The change was made as a release takes one. Make applies the patches
``eco/read_clear/rtl.patch`` and ``tb.patch`` to a copy of the sources in ``build/read_clear/src``, the patched RTL is
synthesized only as the reference for equivalence, and ``eco/read_clear/insert.tcl``, ``repair.tcl`` and
``final.tcl`` change the routed 1.0 database by script. ``runs/read_clear_eco.rst`` records the estimate, what was
inserted and where, and the figures before and after.

The bench gained a run for two busy queues on one queue bank (``+test=two_hot_queues``, 3.443 descriptors a cycle
against the plan's model of 3.42, failing below 3.37), which was added to the 1.0 bench as well. The merged-pick
checks moved into the ``hot_queue`` run to keep within twelve runs. The 1.1 bench adds reads in mid-traffic on every
lane with a per-lane total of reads, lost counts and final count, reads of an idle block, a read on a drop edge,
back-to-back reads, core and APB resets around a read, and accesses in the first cycle after each reset (design
review, rows 13 to 22).

Clean-checkout run (clean-1.1)
------------------------------

One command in a fresh clone of ``b236bb2``, with ``build/`` linked to an empty folder, built both layouts and judged
both:

.. code-block:: shell

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record

Synthesis and the 1.0 layout with its views took 6.5 minutes, and the patched sources, the reference synthesis, the
ECO stages and the ECO views 4 more. The sign-off of ``signoff/adm.toml`` took 45 minutes. The sign-off of
``signoff/read_clear.toml`` followed in 41 minutes, with the 1.0 own checks beside it, and then the own checks of
the ECO layout. Both sign-offs wrote their figures to ``runs/signoff.csv`` (40 rows each), which is committed from
that clone.

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed

The 1.0 layout came out byte for byte equal to the release 1.0 layout: its database, DEF, netlist and SPEF match
``runs/release_1.0_manifest.txt``, as do the four constraint files and the pin order. Its GDS (written now with zero
time stamps) and the four views (whose first line names the last layout commit, now ``8a6ddf4``) differ from that
manifest, as ``make handoff MANIFEST=runs/release_1.0_manifest.txt`` reports. The ECO layout and its GDS, netlist
and SPEF came out byte for byte equal to those of the working run so_rc3, so the figures of
``runs/read_clear_eco.rst`` hold for this run too.

Excerpt of the ECO sign-off:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  bench        16 of 16 items passed, 1314 s
   PASS  gatesim      24 of 24 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2045 s
   PASS  goals        10 of 10 items passed, 0 s
       cells_added pass 151 (at most 215)
       cells_removed pass 2 (at most 2)
       cells_moved pass 0 (at most 2)
       cells_resized pass 0 (at most 10)
       nets_rerouted pass 313 (at most 420)

.. list-table:: Main figures of clean-1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 layout
     - 1.1 layout
   * - setup func SS, shift SS
     - +30.2 ps, +553.0 ps
     - +30.2 ps, +552.9 ps
   * - hold func FF and SS, shift FF and SS
     - +6.4, +23.9, +7.2, +26.4 ps
     - +6.4, +23.9, +7.2, +26.4 ps
   * - clock slew, skew (TT)
     - 27.7 ps, 20.2 ps
     - 27.7 ps, 20.3 ps
   * - IR drop
     - 1.46%
     - 1.46%
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - two busy queues on one queue bank
     - 3.443
     - 3.443
   * - idle against full load (own check)
     - 4.60% (1.077 of 23.441 mW)
     - 4.60% (1.078 of 23.444 mW)
   * - latency; rates on distinct banks, uniform flows and one hot queue
     - 14 cycles; 4.00, 3.887, 3.970
     - 14 cycles; 4.00, 3.887, 3.970
   * - standard cells
     - 38,588 synthesized at 16 flow banks, 48,632 placed
     - 48,781 after the ECO
   * - SLVT share (own check)
     - 4.47% (2,175 of 48,632)
     - 4.46% (2,175 of 48,781)
   * - outline, utilization at the floorplan
     - 195.21 x 130.14 um (25,404.6 um², 1.500), 51.9%
     - the same

Release run
-----------

In the same clone, on the same layout and with the record that clean-1.1 wrote:

.. code-block:: shell

   signoff run signoff/read_clear.toml --release -j 8 --out build/signoff/read_clear_release

It ran every check again, the record check included, beside the own checks of the ECO layout, in 34 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS read_clear: 31 passed; not applicable: antenna, levels, faults

Then ``make handoff-eco`` gathered the 1.1 hand-off, 17 files with the shift views, and its manifest is
``runs/release_1.1_manifest.txt``. The manifest names the commit as ``b236bb2...-dirty`` because the record run had
rewritten ``runs/signoff.csv`` in the clone; that file is committed here as written.

CI
--

``bash .ci/run`` with the 1.1 bench and mutants passed 6 of 6 steps in a fresh clone of ``b236bb2`` with an empty
HOME (run ci_s4 in ``runs/runs.csv``).

Further DRC seeds
-----------------

The sign-off's DRC check runs the deck on 56 of the die's 280 windows of 10 um, and the same 56 in every run without
``--seed`` (the default draw of so_rc3 and of clean-1.1 are the same windows). The check was run alone on the 1.1
layout of so_rc3, which is byte for byte the layout of clean-1.1, with seeds 1 to 10, each with its own folder
(``signoff run signoff/read_clear.toml --only drc --seed N``, with ``-j 3`` to ``-j 5``, 13 to 27 minutes each;
seeds 8 to 10 ran side by side after the release run). Every run passed its 258 rules. The check's log does not name
its windows, but each window's clipped GDS is kept in the run folder, and ``scripts/drc_coverage.py`` places each by
the extent of its clipped layers:

.. code-block:: text

   drc-coverage: build/so_rc3: 56 windows, 56 distinct, 56 new, 56 of 280 covered
   drc-coverage: build/drc_seeds/seed1: 56 windows, 56 distinct, 35 new, 91 of 280 covered
   drc-coverage: build/drc_seeds/seed2: 56 windows, 56 distinct, 21 new, 112 of 280 covered
   drc-coverage: build/drc_seeds/seed3: 56 windows, 56 distinct, 16 new, 128 of 280 covered
   drc-coverage: build/drc_seeds/seed4: 56 windows, 56 distinct, 15 new, 143 of 280 covered
   drc-coverage: build/drc_seeds/seed5: 56 windows, 56 distinct, 5 new, 148 of 280 covered
   drc-coverage: build/drc_seeds/seed6: 56 windows, 56 distinct, 9 new, 157 of 280 covered
   drc-coverage: build/drc_seeds/seed7: 56 windows, 56 distinct, 13 new, 170 of 280 covered
   drc-coverage: build/drc_seeds/seed8: 56 windows, 56 distinct, 7 new, 177 of 280 covered
   drc-coverage: build/drc_seeds/seed9: 56 windows, 56 distinct, 3 new, 180 of 280 covered
   drc-coverage: build/drc_seeds/seed10: 56 windows, 56 distinct, 7 new, 187 of 280 covered
   drc-coverage: 187 of 280 windows (66.8%)

Each seed added fewer new windows, so the draw is not spread evenly over the die, and covering it this way would take
many more runs than the session had. These 93 windows (column, row, from the south-west corner) were never checked:

0,0 0,2 0,3 0,10 0,11 0,12 0,13 1,4 1,5 1,6 1,7 1,13 2,0 2,8 2,13 3,0 3,2 3,3 3,11 3,13 5,0 5,13 6,0 6,1 6,2 6,3 6,10 6,11 6,12 7,0 7,2 7,10 7,11 7,13 8,13 9,1 9,3 9,12 9,13 10,0 10,1 10,2 10,3 10,4 10,6 10,10 10,11 10,12 10,13 11,6 11,8 11,13 12,0 12,2 12,6 12,7 12,9 12,12 12,13 13,0 13,1 13,2 13,3 13,10 13,11 13,12 13,13 14,13 15,13 16,0 16,2 16,12 16,13 17,13 18,3 18,5 18,6 18,7 18,10 18,13 19,1 19,2 19,3 19,4 19,5 19,6 19,7 19,8 19,9 19,10 19,11 19,12 19,13

A first run of seed 4 was stopped to free the cores for the clean-checkout run and started again from an empty
folder.

Open items
----------

These items of releases 1.0 and 1.1 stay open.

- Timing through the register files, the power figures and the IR drop rest on the kit's typical-only register-file
  Liberty and on the specification's 1.5 mW a register file, so they are estimates. The idle-power ratio is
  standard-cell power only, at TT, from one seed of the workload.
- DRC: each sign-off run checks 56 of the die's 280 windows of 10 um, and the default draw is the same in every run.
  On the 1.1 layout the default draw and ten further seeds covered 187 of the 280 windows (66.8%), and the 93 windows
  listed above were never checked. The die as a whole has not passed the deck.
- The mutant figure can vary between machines: 28 or 29 of 30 (93.3% or 96.7%) over all modules, 19 of 20 for
  control logic. Mutant 11 changes no port value, and the sign-off's proof of that needs 31 to 34 s of CPU here
  against its limit of 20 s. A machine with faster cores can prove it equivalent within the limit and draw another
  mutant in its place, which is the likely cause of a 29 of 30 seen elsewhere. That run's files were not available,
  so this is inferred (``runs/mutant_survivors.rst``). Survivors 5, 11 and 95 (96 in the 1.1 draw) are explained
  there. For mutant 5 the proof finds an output that differs two cycles after a start of all zeros, which that
  record's reasoning does not cover, and it was not traced to a port.
- Both views of each mode leave out hold arcs of the functional ports in mode shift, and their arcs of ports bounded
  with ``-ignore_clock_latency`` include the insertion delay (integration notes, Hand-off views).
- The 1.1 bench takes an idle bridge to mean eight ``pclk`` cycles after the last access or the APB reset, as the
  specification now defines it, and no run aborts a read with an APB reset on a busy bridge, where the lane's total
  would be unknown to the bench. The capture edge of the second of two back-to-back reads is left free in the model.
- The path record's timer reads output-port paths up to 30 ps apart from sign-off, and no recorded path ends at an
  output port. Unit colours and the unit power split of unnamed logic are inferred from fanout, and the congestion
  picture is OpenROAD's global route, not the router's.
- ``signoff/pending`` is empty.
