Release 2.1: power and area recovery of the grade
=================================================

Release 2.1 is a new layout of the grade ``adm_1200`` at 0.832 ns, on the outline, ports, pin shapes, pin order, macro
rows and pipeline stations of release 2.0, with the locked bench unchanged. Each register-file clock pin is gated with
its own enable (``adm_1200/rtl.patch``, which make applies after the 1.1 patch), the clock tree clocks the registers
that launch short paths into a register file later instead of padding those paths with delay cells, and a stage after
the hold ECO takes SLVT cells back to LVT. The 2.1 layout replaces the 2.0 layout as the grade's release. The plan's
section "Release 2.1" gives the estimate made on the 2.0 layout and the goals, and ``runs/adm_1200_closure.rst`` the
six attempts (11 to 16) that led to this layout.

Clean-checkout run clean-2.1
----------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``bcec866`` with an empty build
folder, from 20:47 to 22:15. It built the 1.0 layout, the 1.1 ECO on it and the grade, then ran the three whole
sign-offs one after another, with the own checks of each layout:

.. code-block:: text

   SIGNOFF PASS adm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS read_clear: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS adm_1200: 30 passed; not applicable: antenna, levels, faults, record
   own-checks: 7 passed, 0 failed
   own-checks-eco: 8 passed, 0 failed
   own-checks-1200: 13 passed, 0 failed

The run rewrote the grade's record in ``runs/signoff.csv`` (those of 1.0 and 1.1 came out unchanged), committed in the
clone as ``24e4a60``. The grade's goals (setup, hold and workload power) passed 9 of 9 with the specification's. In
the same clone ``make handoff MANIFEST=runs/release_1.0_rebuild_manifest.txt`` matched all 14 files and ``make
handoff-eco MANIFEST=runs/release_1.1_manifest.txt`` all 17. ``make handoff-1200`` at ``24e4a60`` wrote
``runs/release_2.1_manifest.txt`` (17 files), and the working layout of attempt 16 matches it, database and GDS
included. ``signoff/pending`` is empty.

The grade against release 2.0
-----------------------------

Slacks are sign-off's worst in each mode and corner. The 2.0 column is clean-2.0b's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.1 (clean-2.1)
     - 2.0 (clean-2.0b)
   * - setup func SS / TT / FF
     - +13.4 / +131.2 / +195.9 ps
     - +12.5 / +151.3 / +205.3 ps
   * - setup shift SS / TT / FF
     - +426.1 / +553.2 / +622.4 ps
     - +489.5 / +594.4 / +648.3 ps
   * - hold func SS / TT / FF
     - +26.7 / +14.0 / +7.4 ps
     - +25.3 / +13.0 / +6.4 ps
   * - hold shift SS / TT / FF
     - +26.7 / +14.0 / +7.4 ps
     - +25.3 / +13.0 / +7.1 ps
   * - cells put in for hold: branch repair and end padding
     - 788 (295 and 493)
     - 6,806 (6,730 and 76)
   * - cells of the router's hold repair
     - 2,528
     - 1,402
   * - standard cells, synthesized (sign-off's count) and final
     - 38,958 and 47,692
     - 39,366 and 52,175
   * - SLVT cells
     - 3,121 (6.54%)
     - 11,451 (21.95%)
   * - cell area, utilization of the core
     - 6,893 um², 55.7%
     - 7,218 um², 57.1%
   * - total power on the workload (register files at the specification's figure)
     - 129.7 mW, 99.4 mW of it in the register files
     - 232.7 mW, 201.8 mW of it in the register files
   * - standard-cell power at TT, full load and idle, idle ratio
     - 29.077 mW, 1.298 mW, 4.46%
     - 29.604 mW, 1.417 mW, 4.79%
   * - static IR drop
     - 1.10% (7.7 mV)
     - 1.75% (12.3 mV)
   * - clock slew at the registers, skew, latency
     - 33.7 ps, 97.6 ps, 245.7 ps
     - 24.6 ps, 23.8 ps, 198.7 ps
   * - wire length
     - 315,724 um
     - 307,892 um
   * - bench: uniform, distinct, hot queue, two hot queues, latency
     - 3.891, 4.00, 3.967, 3.424, 14 cycles
     - the same
   * - bench runs passed on the RTL and on both netlists
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 99.70%, 98.21%
     - the same
   * - mutants caught, all and control
     - 28 of 30, 19 of 20 (survivors 3, 6, 96)
     - 28 of 30, 19 of 20 (survivors 5, 11, 96)
   * - DRC, LVS, equivalence, crossings, frozen outline and pins
     - pass
     - pass

Every goal of the plan is met. Total power falls by 44%, and the standard cells are 4,483 under 2.0's count and
1,089 under 1.1's. The
clock skew of 97.6 ps is built on purpose: the registers that launch short paths into a register file see the edge
up to four buffer steps later than the rest, and those that capture read data one step later. The port registers
keep within 11.7 ps of their mean arrival, against the limit of 41.6 ps. The slew at the registers rose from 24.6 ps
to 33.7 ps, because the buffers of the later leaves are BUFx4 (limit 60 ps). The hold padding that the register files
needed is nearly gone, but the router's own hold repair grew by 1,126 cells, 1,524 of its 2,528 at register ends in
func and 685 at scan links: a register clocked later also captures later, and the paths into it from registers on
the earlier leaves need more hold. Across all three kinds the layout puts in 3,316 cells for hold against 8,208.
Setup in shift lost 63 ps to the same skew and keeps +426 ps.

Power
~~~~~

``make power-classes-1200`` on the sign-off run of clean-2.1 splits the workload's power:

.. code-block:: text

   class                          cells        mW   share
   register-file clock pins          48    52.804   40.7%
   register files, the rest          24     3.413    2.6%
   register files, fixed figure      24    43.200   33.3%
   clock gates                       54     0.187    0.1%
   clock tree                       717     6.779    5.2%
   delay cells                     3803     0.557    0.4%
   registers                       8493    15.927   12.3%
   logic                          34625     6.862    5.3%
   total                         117229   129.730

The register files' clock pins fell from 155.2 mW to 52.8 mW, the figure the estimate gave for pins clocked only
while their enables are high. This saving is a figure of the kit's register-file model, which charges 1.345 pJ on
every edge of each clock pin whatever the enables. A compiled register file that gates its own clock on its enables
would save most of it already, and the gates would then save mostly the tree and the wire to its pins. The 43.2 mW
are the specification's 1.8 mW a register file, added for the IR drop in both releases.

Register-file arrivals
~~~~~~~~~~~~~~~~~~~~~~

``make skew-1200`` on the final layout gives each register file's clock against the register that launches its
worst hold path, in ps (excerpt; flow bank 0 is the farthest from the ``clk`` pin):

.. code-block:: text

   register file                                port  scene    clock   launch     skew     hold   reg>rf    rdata
   gen_flow_bank\[0\].u_flow_bank.u_sram.u_mem  write SS      233.8    234.8      1.0     86.1     62.7
   gen_flow_bank\[0\].u_flow_bank.u_sram.u_mem  write FF      142.8    138.1     -4.7     15.9    364.3
   gen_flow_bank\[0\].u_flow_bank.u_sram.u_mem  read  SS      233.5    256.3     22.8    123.1    352.6     20.5
   gen_flow_bank\[0\].u_flow_bank.u_sram.u_mem  read  FF      142.6    150.3      7.7     36.8    545.8    232.5
   gen_queue_bank\[7\].u_queue_bank.u_sram.u_mem write SS      239.4    240.7      1.3     77.9     73.8
   gen_queue_bank\[7\].u_queue_bank.u_sram.u_mem write FF      141.7    138.3     -3.4     13.2    382.7

In 2.0 the register files saw the edge 23 to 87 ps after their launching registers at SS before repair. Over all 24
the pins now see the edge at 225 to 240 ps at SS and 134 to 146 ps at FF, from 46 ps before to 17 ps after the
register that launches their worst hold path. The worst register-to-register-file setup at SS is +27.9 ps (flow bank 13), each register file's read
data into its result registers keeps +20.0 ps or more, and the enables keep +287 ps or more at the gates. The loop
check finds no delay cell on the worst setup path of any of the 873 write-data pins within 100 ps of setup.

Equivalence and gate checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates change the RTL, so the grade's netlist is proven equal to its patched RTL, and the patched RTL is compared
with the 1.1 RTL in two parts (``make equiv-1200``). The 1.1 netlist is proven equal to a copy of the grade's RTL with
the gates bypassed, which shows that the patch changes nothing but the register files' clock pins. Each register-file
wrapper, with the register file's model built as logic, is proven equal to its bypassed copy. The proofs hold
``scan_en`` low and do not decide that a gate ever withholds an edge, nor the timing of its enable, so the locked
bench on the RTL and on both netlists remains the check of the gated clocks. Two own checks hold each register-file
clock pin behind its own gate on that pin's enable, through at most one buffer: ``make check-regfile-gates`` on the
netlist and ``make check-rf-gates`` on the routed database. Each fails on its bad case.

CI ran at ``bcec866`` in a fresh clone with an empty HOME beside the clean-checkout run (run ci_s7 in
``runs/runs.csv``) and passed 12 of 12 steps in 9 minutes 13 s, the grade's flow through placement with the gates,
its equivalence and both gate checks with their bad cases included.

The release run
---------------

``signoff run signoff/adm_1200.toml --release -j 8 --out build/release_2.1`` ran in the clean-2.1 clone at the record
commit ``24e4a60``, from 22:16 to 22:48, on the layout of clean-2.1:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS adm_1200: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of clean-2.1: setup +13.4 ps, hold +7.4 ps, 129.73 mW. Nothing was open. Release 2.1 is
signed off.

Release 2.0 from its own commit
-------------------------------

Release 2.0 was rebuilt in a separate checkout of ``aa71f6b`` with ``make adm-1200 NUM_THREADS=8``, and ``make
handoff-1200 MANIFEST=FILE``, with FILE this tree's ``runs/release_2.0_manifest.txt``, matched all 17 files (run
rebuild_r20). The manifest file at ``aa71f6b`` itself is that of the first attempt at 0.833 ns, and a build with six
threads gave another layout (16 of 17 files differ), so the thread count is part of the recipe.

DRC on further seeds
--------------------

The sign-off's DRC check draws 56 of the die's 280 windows of 10 um, the same in every run. On the 2.1 layout the
default draw and seeds 1 to 10 of the DRC check alone (``signoff run signoff/adm_1200.toml --only drc --seed N -j
2``) passed, three seeds at a time beside the clean-checkout run, 920 to 1,346 s each (run drc_21). ``make
drc-coverage-1200`` counts 181 of the 280 windows (64.6%); in the counter's order (seed 1, 10, then 2 to 9) the
seeds added 36, 23, 13, 11, 12, 7, 6, 10, 6 and 1 new windows. Seeds 11 to 16 passed too (927 to 1,128 s each) and took the count to 203 of 280 windows (72.5%). The 77
windows never checked, as column and row of 10 um from the die's lower left corner:

.. code-block:: text

   0,2 0,3 0,10 0,11 0,12 0,13 1,4 1,5 1,7 1,13 2,13 3,0 3,2 3,3 3,10 3,11 3,13 5,13 6,0 6,1 6,2 6,3
   6,10 6,11 6,12 7,0 7,10 7,13 8,13 9,0 9,1 9,3 9,12 9,13 10,0 10,1 10,6 10,10 10,12 10,13 11,7 11,8
   11,13 12,0 12,6 12,7 12,12 12,13 13,0 13,1 13,2 13,3 13,10 13,11 13,12 13,13 14,13 15,13 16,0 16,2
   16,12 16,13 18,5 18,6 18,13 19,1 19,2 19,3 19,4 19,6 19,7 19,8 19,9 19,10 19,11 19,12 19,13


What stays open
---------------

- The die as a whole has not passed the DRC deck (see above).
- The register files' timing, power and IR drop rest on their typical-only Liberty and on the specification's 1.8 mW
  a register file, and are estimates. The idle ratio is standard-cell power at TT from one seed of the workload at
  0.832 ns.
- Mutant 3 ties a register-file gate's ``SE`` at 1, which leaves the gate open and changes no value at any pin, so no
  test of function can catch it. Mutant 6 inverts a reset constant in the logic of a queue bank's ``forward_hit``
  and survives the locked bench. It needs a test of a read of the same word right after reset, which waits for a
  later release of the bench. Mutant 96 survives as in 2.0. Mutant 5 of the earlier draws is still not traced to a
  port (``runs/mutant_survivors.rst``).
- The router's hold repair puts in 2,528 cells against 1,402 in 2.0 (above).
- The proofs of ``make equiv-1200`` do not decide that a gate ever withholds an edge, nor the timing of its enable;
  the locked bench on the RTL and both netlists stands for them.
- At 0.832 ns the bench does not reach three branches of the APB bridge and the saturated sum of a queue bank, which
  it reaches at 1.0 ns (99.70% of lines and 98.21% of branches against 100% and 99.1%), because its resets and APB
  accesses sit at fixed times in ns (``runs/release_2.0.rst``).
- These bench tests wait for a later release, since the bench is locked: drop-edge reads that take the capture edge
  from observed clock edges rather than the ideal period, an APB reset aborting a read on a busy bridge, a
  descriptors-a-second figure at the run's own period beside the per-cycle rates, resets and accesses placed in core
  cycles so that the branches above are reached at any period, and a read of a queue-bank word right after reset.
- The specification's goal ``distinct_gdesc_per_s`` counts 1.2 G cycles a second, 0.16% under the grade's clock of
  1.202 GHz, so it reads 4.8 where the clock gives 4.81.
- Verilator reports 18 SYNCASYNCNET warnings on the new gates' models (the latch reads enables that flops drive);
  the sign-off's design check passes.
