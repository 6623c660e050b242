Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 is the grade ``adm_1200``: the release 1.1 RTL, unchanged, laid out anew at 0.833 ns on the 1.0 outline,
pins and macro rows. This record gives the clean-checkout run that built and judged all three levels, the grade's
figures against release 1.1, its ``--release`` run, its hand-off and the DRC runs on further seeds. The timing
closure that led to the committed scripts is in ``runs/adm_1200_closure.rst``. Figures that pass through the register
files rest on their typical-only views and are estimates.

Clean-checkout run clean-2.0
----------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``fe4602e`` with an empty build
folder, from 00:31 to 02:57. It built the 1.0 layout, the 1.1 ECO on it and the grade, then ran the three whole
sign-offs one after another, with the own checks of 1.0 beside the 1.1 sign-off and those of 1.1 and the grade beside
the grade's:

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN adm_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed
   own-checks-1200: 10 passed, 0 failed

The run wrote the grade's record into ``runs/signoff.csv``, committed in the clone as ``e78a717``. CI (run ci_s5 in
``runs/runs.csv``) passed 8 of 8 steps at ``fe4602e`` in a fresh clone with an empty HOME.

1.0 and 1.1 unchanged
~~~~~~~~~~~~~~~~~~~~~

In the same clone, ``make handoff MANIFEST=runs/release_1.0_rebuild_manifest.txt`` matched all 14 files, and ``make
handoff-eco MANIFEST=runs/release_1.1_manifest.txt`` all 17. Against the release 1.0 manifest the database, DEF,
netlist, SPEF, the four constraint files and the pin order match (9 of 14). The four views differ there only in their
first line, which names the layout commit (``8a6ddf4`` now, ``1689a9c`` then), and the GDS, written with zero time
stamps since release 1.1, has the released size and another sum; the released GDS file was not kept, so the bytes
that differ cannot be shown.

What stays open on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout, timing, equivalence and crossing check of the grade passed, the frozen outline, ports, pins and pin
order of 1.1 among them (``frozen``, 4 of 4). Four checks stay open, listed in ``signoff/pending``:

.. code-block:: text

   OPEN  bench        15 of 16 items passed
   OPEN  gatesim      22 of 24 items passed
   ERROR coverage     run test=apb of adm_tb does not pass
   ERROR mutants      with no mutant on, run test=apb of adm_tb does not pass on the RTL as Yosys reads it

All four come from one cause in the bench, which may not change for the grade. Its sources fix a time precision of
1 ps, so at ``+period_ns=0.833`` the half period of 0.4165 ns runs as 0.417 ns and the clock at 0.834 ns. Run
``apb`` reads each drop counter on a drop edge and predicts that capture edge from the ideal period, so by edge 15,507
the prediction is 0.463 ns off the real edge and the run's four timing checks of the drop fail:

.. code-block:: text

   ERROR at 12933.370 ns (edge 15507): bench: lane 0 dropped at 12890.721 ns, not on the capture edge at 12890.258 ns

The values that those reads return pass: each read returns the count without the edge's drop and the read after it
returns 1, as a capture on the drop edge must. The other eleven runs pass on the RTL and on both netlists. Built at
100 fs instead (``make bench-fine-1200``, run bench_fine), the same bench runs its clock at exactly 0.833 ns and all
twelve runs pass, ``apb`` included; on the 1.0 RTL the same build fails 9 of 12 runs (run bench_fine_bad). Coverage and mutants stop at the failing run and were not measured on the grade;
its RTL is the 1.1 RTL, whose coverage (100% of lines, 99.1% of branches) and mutants (28 of 30, 19 of 20) clean-1.1
measured at 1.0 ns.

The grade against release 1.1
-----------------------------

The grade's figures come from clean-2.0 and its ``--release`` run on the same layout, whose timing equals it; those of
1.1 from clean-1.1 (runs/release_1.1.rst). Slacks are sign-off's worst in each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 GHz grade
     - Release 1.1
   * - period of ``clk`` in mode func
     - 0.833 ns
     - 1.0 ns
   * - setup, func SS / TT / FF
     - +10.2 / +155.3 / +208.7 ps
     - +30.2 / +208.1 / +273.1 ps
   * - hold, func SS / TT / FF
     - +25.7 / +14.2 / +6.4 ps
     - +23.9 / +14.9 / +6.4 ps
   * - setup, shift SS / TT / FF
     - +465.8 / +571.0 / +630.6 ps
     - +552.9 / +687.5 / +765.3 ps
   * - hold, shift SS / TT / FF
     - +25.7 / +14.2 / +7.3 ps
     - +26.4 / +14.9 / +7.2 ps
   * - worst setup path, func SS
     - lane 0 FIFO entry to the threshold-write issue register (16-candidate pick)
     - flow bank 13 read data to its write data (bank loop)
   * - worst hold path, func FF
     - ``apb_wdata[9]`` to ``u_apb.req_wdata[9]``
     - ``apb_addr[7]`` to ``u_apb.req_addr[7]``
   * - clock slew at the registers, skew, mean insertion
     - 30.2 ps, 25.4 ps, 204.7 ps
     - 27.7 ps, 20.3 ps, 203.2 ps
   * - cells synthesized (sign-off's count), placed
     - 39,071, 50,956
     - 38,296 (the patched RTL), 48,781
   * - SLVT share
     - 20.92%
     - 4.46%
   * - cell area, utilization of the core with the register files
     - 7,091 um², 56.5%
     - 6,951 um², 56.0%
   * - wire length
     - 307,549 um
     - 310,047 um
   * - power in the workload window (register files at the specification's figure)
     - 231.5 mW, 201.4 mW of it in the register files
     - 193.1 mW, 168.5 mW of it in the register files
   * - standard-cell power at TT, full load and idle, idle ratio
     - 29.023 mW, 1.384 mW, 4.77%
     - 23.444 mW, 1.078 mW, 4.60%
   * - static IR drop
     - 1.75% (12.3 mV)
     - 1.46% (10.2 mV)
   * - DRC, LVS, equivalence, crossings, frozen outline and pins
     - pass
     - pass

The bank loops are no longer the worst class: their worst write-data pin has +52.8 ps, and the 16-candidate pick and
the decision product lead (runs/adm_1200_closure.rst). The grade holds its register-file hold with 5,235 delay cells
on short branches and keeps every loop free of them, which with the faster clock adds 2,175 cells over 1.1. Power
scales with the clock as the plan expected, and the idle ratio stays near 4.6%.

The release run
---------------

``signoff run signoff/adm_1200.toml --release`` ran on the clean-2.0 layout in the same clone (02:57 to 03:35). It
compared the record of clean-2.0 (43 of 43 items) and passed every other check that clean-2.0 passed, but a release
counts the pending rows as failures:

.. code-block:: text

   SIGNOFF FAIL adm_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

Release 2.0 is therefore not signed off. Its hand-off is taken from this layout, the best routed database.

Hand-off
--------

``make handoff-1200`` in the clone, at ``ed0de90``, gathered the grade's database, DEF, GDS, netlist and SPEF, its
abstract and the Liberty views of both modes at SS, TT and FF, its constraints of both modes and the pin order under
``runs/release_2.0_manifest.txt``, 17 files. The grade's GDS is written with zero time stamps, and the layout of
clean-2.0 is byte for byte that of the working run g_a10 (DEF and GDS compared), so a rebuild can be compared with
that manifest (``make handoff-1200 MANIFEST=runs/release_2.0_manifest.txt``). The gathering first took the 1.0
constraint files into the grade's folder; ``ed0de90`` gives it the grade's own.

DRC on further seeds
--------------------

The sign-off's DRC check draws 56 of the die's 280 windows of 10 um, the same in every run. On the grade's layout the
check ran alone with seeds 1 to 6 (``signoff run signoff/adm_1200.toml --only drc --seed N`` with an own ``--out``,
on the working layout of g_a10, which is byte for byte the clean-2.0 layout), 30 to 37 minutes each beside the
clean-checkout and release runs. Every run passed its rules. Placed from the check's window files by
``scripts/drc_coverage.py``, the default draw and seeds 1 to 6 cover 155 of the 280 windows (55.4%), each seed adding
fewer (34, 19, 17, 16, 6, 7). 125 windows of the grade were never checked, and the die as a whole has not passed the
deck.
