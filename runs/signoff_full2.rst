Second whole sign-off run (so_full2)
====================================

The second whole run judged the layout with port buffers, a clock buffer for each register file and the routed
hold ECO stage (commit ``405e884``), with the crossing and unread-input entries in the configuration. It was run
with ``--record``, so its figures are the baseline in runs/signoff.csv. 27 checks passed.

The only failure was one crossing entry. The shift-mode entry that lists the functional inputs held by the tester
named ``apb_enable``, which since the access-phase change reaches only the gate of ``apb_ready`` and no flop, so the
entry matched no crossing. It was dropped from the entry; a third whole run checks the result.

.. list-table:: Before and after the port buffers, clock buffers and ECO
   :header-rows: 1

   * - Figure
     - so_full1
     - so_full2
   * - setup slack, func at SS
     - +21.6 ps
     - +35.0 ps
   * - setup slack, shift at SS
     - +596.3 ps
     - +583.1 ps
   * - hold slack, FF
     - -3.5 ps
     - +7.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 123.1 ps
     - 28.9 ps
   * - clock skew
     - 59.7 ps
     - 18.4 ps
   * - ports without a buffer
     - 220
     - 0
   * - placed cells, cell area
     - 46,761, 6,781.3 um2
     - 48,040, 6,901.4 um2
   * - static IR drop
     - 1.65%
     - 1.65%
   * - mutants caught (all, control)
     - 86.7%, 85.0%
     - 93.3%, 95.0%

Power (193.1 mW, 168.5 mW of it the register files' Liberty figure) and the drop rest on typical-only register-file
models and are estimates. DRC ran on the command's sample of windows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 95 s
   FAIL  crossings    9 of 10 items passed, 278 s
           fail other/desc_valid: apb_enable: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        42 of 42 items passed, 410 s
   PASS  corners      11 of 11 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  macros       11 of 11 items passed, 1049 s
   PASS  equiv        6 of 6 items passed, 1162 s
   PASS  bench        16 of 16 items passed, 1163 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  rtl          7 of 7 items passed, 1431 s
   PASS  routing      6 of 6 items passed, 1742 s
   PASS  power        4 of 4 items passed, 1794 s
   PASS  gatesim      24 of 24 items passed, 1967 s
   PASS  ir           2 of 2 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  exceptions   3 of 3 items passed, 2577 s
   PASS  clocks       13 of 13 items passed, 2578 s
   PASS  constrained  19 of 19 items passed, 2578 s
   PASS  sdc          23 of 23 items passed, 2578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       39 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL adm (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
