Third whole sign-off run (so_full3)
===================================

The third whole run judged the same routed layout as so_full2 (layout of commit ``405e884``) with the corrected
shift-mode crossing entry of commit ``b28c0df``. It ended in SIGNOFF PASS: 29 checks passed and five had nothing to
judge (no frozen start, no antenna rules in the kit, no committed views, no hardened level, no planted faults). The
figures equal those of so_full2 (setup +35.0 ps at SS, hold +7.4 ps at FF, clock slew 28.9 ps, IR drop 1.65%), and
the record check held all 41 of them to runs/signoff.csv.

The project's own checks (``make own-checks``) ran on the same final netlist and layout and passed 5 of 5: all eight
chains shift, no control output is unknown after reset, SLVT is 5.22% of cells, and idle power is 4.52% of full load
(an estimate at TT).

Not run: ``make signoff`` from a clean checkout in one go. The flow stages and this run were made on the working
build folder. Power, IR drop and register-file paths rest on typical-only register-file models, and DRC ran on the
command's sample of windows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  electrical   13 of 13 items passed, 295 s
   PASS  slack        42 of 42 items passed, 299 s
   PASS  crossings    10 of 10 items passed, 299 s
   PASS  corners      11 of 11 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  rtl          7 of 7 items passed, 1216 s
   PASS  coverage     3 of 3 items passed, 1352 s
   PASS  bench        16 of 16 items passed, 1400 s
   PASS  routing      6 of 6 items passed, 1476 s
   PASS  power        4 of 4 items passed, 1564 s
   PASS  macros       11 of 11 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1739 s
   PASS  gatesim      24 of 24 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 1804 s
   PASS  mutants      2 of 2 items passed, 1893 s
   PASS  exceptions   3 of 3 items passed, 1975 s
   PASS  clocks       13 of 13 items passed, 1975 s
   PASS  constrained  19 of 19 items passed, 1975 s
   PASS  sdc          23 of 23 items passed, 1976 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
