Flow and make targets
=====================

The block is built by make from its own checkout and the installed tools. Every layout is rebuilt from the committed
RTL, constraints and stage scripts: the 1.0 layout from ``rtl/`` and ``flow/``, the 1.1 layout as an ECO on the
routed 1.0 database, and the 1.2 GHz grade from the 1.1 sources with the grade's own patch, constraints and stage
scripts. The delivered layouts are these three with the APB bridge repair, an ECO on each routed database. The
routed databases, GDS, netlists and SPEF are not committed. The hand-off views are, and the sign-off
holds them equal to the ones just built. The ASAP7 platform is read from ``$FLOW_HOME/platforms/asap7``.

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Contents
   * - ``rtl/``
     - the design
   * - ``tb/``
     - the testbench, reference model and simulation models
   * - ``constraints/``
     - the SDC of modes func and shift
   * - ``flow/``
     - one layout script per stage, with the frozen outline and pin order
   * - ``eco/read_clear/``
     - the release 1.1 patches and ECO scripts
   * - ``eco/bridge/``
     - the APB bridge repair: its RTL patch, ECO scripts, make include and the design descriptions of the three
       repaired levels
   * - ``adm_1200/``
     - the 1.2 GHz grade's RTL patch, constraints, settings and stage scripts
   * - ``views/``
     - the committed hand-off views of 1.0, with those of 1.1 in ``views/read_clear/``, those of the grade in
       ``views/adm_1200/`` and those of the repaired layouts in ``views/adm_bridge/``, ``views/read_clear_bridge/``
       and ``views/adm_1200_bridge/``
   * - ``tools/``
     - everything that names the synthesis, place-and-route, simulation and equivalence tools
   * - ``signoff/``
     - the sign-off configuration of each level
   * - ``doc/``
     - the plan, interface, design review, integration notes, idle-power report and this page
   * - ``runs/``
     - the run records
   * - ``scripts/``
     - the project's own checks and CI steps
   * - ``tests/``
     - unit tests and bad inputs for the checks

Test and sign-off
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``bash .ci/run``
     - the test command: lock, design, bench, coverage and mutant checks of the repaired 1.0 and 1.1 sources, the
       1.0 flow through placement with the floorplan check and the early sign-off, equivalence of the
       placed netlist, and the floorplan check on bad inputs, then the 1.2 GHz grade's flow through placement with
       its floorplan check and early sign-off, the equivalence of its placed netlist, and the register-file
       clock-gate check on its placed database with its bad case, and the lock, design, bench, coverage and mutant
       checks of the repaired grade's sources with the bench's bad cases in the simulator (``make bench-bad-sim``)
   * - ``make bench``
     - every testbench run on the repaired 1.0 sources (``bash tb/run.sh DIR`` runs them on the ``rtl/`` and ``tb/``
       of DIR, the checkout itself when DIR is not given)
   * - ``make signoff``
     - every level from a clean checkout: ``make final``, ``make read-clear``, ``make adm-1200`` and ``make
       bridge``, the whole sign-off of ``signoff/adm_bridge.toml``, ``signoff/read_clear_bridge.toml`` and
       ``signoff/adm_1200_bridge.toml`` one after another (``SIGNOFF_FLAGS=--record`` adds an option to all three),
       and the own checks of each repaired layout
   * - ``make paths``
     - the worst-path record ``runs/worst_paths.rst`` from a sign-off run folder (``SIGNOFF_OUT``)
   * - ``make paths-1200``
     - the grade's worst-path record ``runs/worst_paths_adm_1200.rst`` from ``build/signoff/adm_1200``
   * - ``make mutant-trace``, ``make mutant-proof``
     - the port trace of the ``forward_hit`` reset mutant after a core reset in traffic, and the proofs that it
       changes no valid decision, count or other port, on 1.0 and the grade (each with a ``-bad`` target that must
       fail)

Release 1.0 layout
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make final``
     - synthesis to GDS, netlist, parasitics and the hand-off views (LEF, Liberty at SS, TT and FF) in
       ``build/adm``
   * - ``make own-checks``
     - scan shift through all 8 chains, four-state reset check, SLVT share, idle-power ratio, floorplan and pin
       order, Liberty views against the flat block, LEF against the DEF
   * - ``make own-checks-bad``
     - each own check on its bad inputs in ``tests/cases``, where each must fail
   * - ``make handoff``
     - the routed database, GDS, netlist, SPEF, views, constraints and pin order in ``build/handoff`` with a
       SHA-256 manifest, compared with a committed one when ``MANIFEST=FILE`` is given
   * - ``make pictures``
     - the pictures in ``doc/images`` from the final and clock-tree layouts
   * - ``make pin-order``
     - the pin-order file ``flow/adm_pins.csv`` from the frozen outline and the ports

Release 1.1 ECO
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make read-clear``
     - the release 1.1 ECO on a built 1.0 folder: the patched sources, the reference synthesis, the ECO stages, GDS
       and views of both modes in ``build/read_clear``
   * - ``make signoff-eco``
     - ``make read-clear``, the sign-off of ``signoff/read_clear.toml`` and the own checks of the ECO layout
   * - ``make own-checks-eco``
     - the own checks on the ECO layout, with the shift views checked too
   * - ``make handoff-eco``
     - the release 1.1 hand-off in ``build/handoff_read_clear``, with the shift views, compared with
       ``MANIFEST=FILE`` when given
   * - ``make pictures-eco``
     - the zoomed picture of the cells the ECO added, ``doc/images/read_clear_eco.png``

The 1.2 GHz grade
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make adm-1200``
     - the 1.2 GHz grade: the 1.1 sources, synthesis at 0.832 ns, the grade's floorplan to final stages, GDS and
       views of both modes in ``build/adm_1200``
   * - ``make signoff-1200``
     - ``make adm-1200``, the sign-off of ``signoff/adm_1200.toml`` and the grade's own checks
   * - ``make own-checks-1200``
     - the 1.1 own checks on the grade, the abstract's footprint and pins against the 1.1 layout, the loop check
       (``check-loop-hold``; ``check-loop-hold-bad`` shows it failing), the register-file clock gates of the final
       netlist, and those of the final database (``check-rf-gates``, every ``rclk`` and ``wclk`` behind a gate of
       its own on that pin's enable; ``check-rf-gates-bad`` shows it failing)
   * - ``make own-checks-bad-1200``
     - the grade's own checks and reports on their bad inputs in ``tests/cases``, where each must fail
   * - ``make bench-bad``
     - the bench's bad cases, each one test of the grade's bench on a copy of its sources changed by a sed of
       ``tests/cases``: the first cycle after each reset, reads cut by an APB reset, reads across a core reset on
       both sides of the acknowledge window, drop-edge reads and ``bench-gate-open-1200``. Each must fail with its
       own check's message (``bench-bad-NAME`` runs one), and ``BENCH_BAD_JOBS`` of them run at a time. Each
       compiles the bench for the sign-off's bench check, so the 20 cases take about 30 minutes.
   * - ``make bench-bad-sim``
     - the same cases with the same seds and messages in the four-state simulator, straight from the copied
       sources, in under a minute. ``bench-sim-clean-1200`` first runs each test that the cases use on the
       unchanged sources, where each must pass. CI runs this form, and ``make bench-bad`` is run for a release.
   * - ``make bench-gate-open-1200``, ``make gatesim-gate-open-1200``
     - the register-file gate check of the grade's bench on the RTL with the flow banks' write gates held open,
       and on the synthesized netlist with one write gate's enable tied high, where each must fail
   * - ``make handoff-1200``
     - the grade's hand-off in ``build/handoff_adm_1200``, compared with ``MANIFEST=FILE`` when given
   * - ``make equiv-1200``
     - the grade's placed netlist against its RTL; the 1.1 netlist against the 1.1 RTL and against a copy of the
       grade's RTL with the register-file clock gates bypassed; each register-file wrapper of the grade, with the
       register file's model, against its bypassed copy (``equiv-1200-bad`` shows both parts failing)
   * - ``make check-regfile-gates``
     - each register-file clock pin of the grade behind its own gate on that pin's enable, in the netlist
       ``REGFILE_GATES_NETLIST`` (the synthesized one by default; ``check-regfile-gates-bad`` shows it failing)
   * - ``make skew-1200``
     - each register file's clock against the registers that launch into it at SS and FF, with the slack of its
       inputs, read data and enables (``SKEW_STAGE=5_cts_tree`` for the tree before repair)
   * - ``make delay-cells-1200``
     - the grade's delay cells by the pins they serve and the stage that put them in, failing over 1,700 branch and
       end hold cells
   * - ``make power-classes-1200``
     - a sign-off run's power by class of cell (``POWER_RUN=DIR``), the register files' clock pins apart
   * - ``make classes-1200``
     - the path classes of a grade stage within 150 ps of its worst (``CLASS_STAGE=4_place``, say)
   * - ``make drc-coverage-1200``
     - the DRC windows of the grade covered by DRC runs of further seeds, counted from their window files
       (``DRC_SEED_DIRS`` and ``DRC_NOT_COVERED_BEFORE=runs/drc_21_not_covered_seeds1-16.txt`` for seeds after 16)
   * - ``make pictures-1200``
     - the pictures of the grade's routed layout, ``doc/images/adm_1200_*.png``
   * - ``make bench-fine-1200``
     - not a sign-off item: the record of the diagnosis at 0.833 ns, the grade's bench built at 100 fs, where a
       clock of 0.833 ns runs exactly (``make bench-fine-1200-bad`` shows it failing on the 1.0 RTL)

The APB bridge repair
---------------------

The repair is the same RTL patch on each layout's sources and the same ECO scripts on each routed database. LEVEL is
``adm_bridge`` (on 1.0), ``read_clear_bridge`` (on 1.1) or ``adm_1200_bridge`` (on the grade).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make LEVEL``
     - the repaired sources, their reference synthesis, the ECO stages on the start's routed database, GDS and views
       of both modes in ``build/LEVEL``, from a built start folder
   * - ``make bridge``
     - all three repaired layouts
   * - ``make bridge-src``
     - the repaired sources of all three levels alone, for the benches
   * - ``make signoff-LEVEL``
     - ``make LEVEL``, the sign-off of ``signoff/LEVEL.toml`` and the own checks of the repaired layout
   * - ``make own-checks-LEVEL``
     - the own checks of the start layout, on the repaired sources and products
   * - ``make handoff-LEVEL``
     - the repaired layout's hand-off in ``build/handoff_LEVEL``, compared with ``MANIFEST=FILE`` when given
   * - ``make pictures-bridge``
     - the zoomed picture of the cells that the repair added to the grade, ``doc/images/adm_1200_bridge_eco.png``
