Read-to-clear ECO
=================

Release 1.1 makes the four drop counters read-to-clear and takes the bridge's read word out of the core reset
(doc/interface.rst, APB transfers and Resets). The change is a functional ECO on the routed 1.0 database: the
patched RTL in ``eco/read_clear/rtl.patch`` is synthesized only as the reference for equivalence, and
``eco/read_clear/insert.tcl`` adds the gates to the 1.0 layout by script.

Estimate
--------

The estimate was worked out from the RTL change and the 1.0 netlist before the first ECO run.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Cells
     - Derivation
   * - capture of a DROP_COUNT read
     - 4
     - ``c_state`` idle, request seen, core ready, a read and word address bits [9:2] equal to 1 are 15 register
       outputs, all inverted (every register has only QN): two AND5, one NOR3 and one AND3
   * - lane select
     - 2
     - inverters for address bits 2 and 3
   * - clock gate of the back region
     - 1
     - an OR2 ahead of the gate's enable, since the counters sit behind it
   * - clear of each lane
     - 4 x 35
     - a NAND3 for the lane's keep signal, an AND2 on each of the 31 upper counter bits' D inputs, and for bit 0 an
       AO21 that takes the capture edge's drop (NOR3 and AND2 with the counter's own reset)
   * - read word out of the core reset
     - -2
     - the OR2 that adds the reset to the load condition and the AND2 that clears the data in reset are removed,
       and their loads joined to their other inputs. The capture term itself keeps its reset, as in the RTL
   * - buffers
     - up to 12
     - each keep signal drives 33 inputs over the 32 counter bits, about two buffers a lane
   * - total
     - 147 added, 2 removed, up to 12 buffers
     - no register is added, so the clock tree and the scan chains stay as they are

Nets: each new gate drives a new net (147), the 128 counter D nets and the clock gate's enable net lose their load
to the new gate, the two removed gates' nets go and their four input nets gain the loads, and about 24 register
outputs gain an input. That is about 300 nets to route again, with up to 12 more for buffers. The goals of
``signoff/read_clear.toml`` bound these from the estimate with a margin of about 35%: at most 215 cells added, 2
removed, 2 moved (the removed gates, which the placement check counts), 10 resized and 420 nets rerouted.

What the ECO did
----------------

``make read-clear`` runs three stages on ``build/adm/7_final.odb`` and its SPEF, each saving a database:

1. ``8_insert`` and ``8_route`` (``eco/read_clear/insert.tcl``). It finds the counter, bridge and gate registers by
   their RTL names, adds the 147 gates of the estimate, places each at the mean of the cells it connects to and
   legalizes them with every start cell locked. For the read word it traces the bridge's reset from ``rst_trunk``
   through buffers and inverters into the word's input cone and finds three gates that take it. ``_50090_`` (OR2,
   load or reset) and ``_50091_`` (AND2, data and not reset) feed only the read word and are removed; ``_50088_``
   (core ready and not reset) also feeds ``init_settled`` and the state machine and keeps its reset, which leaves
   the capture blocked in reset as the RTL has it. The script stops if the structure differs. It then destroys the
   wires of the 301 touched nets, routes them globally and in detail (0 violations after the second pass, no
   antenna violation) and extracts.
2. ``8_repair`` (``eco/read_clear/repair.tcl``). On the extracted wires, repair found 4 slew violations, one on
   each lane's keep net (31 AND2, an AO21 and a NOR3 on one NAND3), and added a BUFx2 to each. No setup end failed.
   The worst hold slack was 7.5 ps against the 1.0 ECO's margin of 2 ps, so hold repair was not run; a first try
   that ran it anyway padded 10 ends that met hold on paths the change never touched, and that was taken out of
   the script. The 8 nets of the buffers were routed again.
3. ``7_final`` in ``build/read_clear`` (``eco/read_clear/final.tcl``): database, netlist, constraints and SPEF
   under the 1.0 names, then the GDS and the views of both modes.

The new cells lie in a 36 x 56 um area east of the centre, beside the four decision units' drop counters, with the
capture decode near the bridge and the OR at the back region's clock gate (``doc/images/read_clear_eco.png``).

.. image:: ../doc/images/read_clear_eco.png
   :width: 450

The frozen check of the sign-off counts the change against the 1.0 DEF: 151 cells added (147 gates and 4
buffers, within the estimate), 2 removed, none moved or resized, 313 nets rerouted (301 + 8 + the 4 buffer input
nets). Ports, pins, pin order, outline, clock tree and placement are unchanged. In the router's timer, with the
ECO layout's SPEF and one session a scene, the worst paths through the new cells have setup slack 448.5 ps at SS
(the crossing-bounded path from ``u_apb.req_write`` to ``gen_decide[3]``'s ``drop_count[0]``) and hold slack 36.5 ps
at FF (``rst_back`` to ``gen_decide[2]``'s ``drop_count[0]``).

Figures
-------

The 1.0 figures are those of the 1.0 layout's whole sign-off (run so_s2a, the layout of release 1.0), and the 1.1
figures those of the ECO layout's whole sign-off so_rc3 (commit 54aab5e). Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1
     - Change
   * - setup func SS / TT / FF
     - 30.2 / 208.3 / 273.2
     - 30.2 / 208.1 / 273.1
     - within 0.2
   * - hold func SS / TT / FF
     - 23.9 / 14.9 / 6.4
     - 23.9 / 14.9 / 6.4
     - none
   * - setup shift SS / TT / FF
     - 553.0 / 687.6 / 765.4
     - 552.9 / 687.5 / 765.3
     - within 0.1
   * - hold shift SS / TT / FF
     - 26.4 / 14.9 / 7.2
     - 26.4 / 14.9 / 7.2
     - none
   * - static IR drop (VDD)
     - 1.46%
     - 1.46%
     - none
   * - power on the workload, TT (clock)
     - 193.05 mW (5.41)
     - 193.06 mW (5.42)
     - +0.01 mW
   * - idle against full load (own check)
     - 4.60%
     - 4.60% (1.078 of 23.444 mW)
     - none
   * - cell area
     - 6,937.5 um2
     - 6,951.1 um2
     - +13.6 um2
   * - wire length
     - 307,746 um
     - 310,047 um
     - +0.7%
   * - die
     - 195.21 x 130.14 um
     - 195.21 x 130.14 um
     - none
   * - clock skew, slew (TT)
     - 20.2 ps, 27.7 ps
     - 20.3 ps, 27.7 ps
     - +0.1 ps skew

so_rc3 passed every check but ``record`` (no row for ``read_clear`` yet in ``runs/signoff.csv``): bench 16 of 16,
gate-level simulation of every run on the reference netlist and the ECO netlist from three random starts and all
ones, coverage 100% of lines and 99.1% of branches, mutants 28 of 30 and 19 of 20, equivalence of the ECO netlist
with the patched RTL's synthesis, the RTL check, crossings, frozen, goals, DRC, LVS, timing, clocks and power.
The own checks of the ECO layout (``make own-checks-eco``) passed 8 of 8: scan shift through all 8 chains, the
four-state reset check on the patched RTL and the ECO netlist, SLVT 4.46%, idle power 4.60%, the floorplan check on
the final database, the func and shift views against the flat block, and the LEF against the DEF.

Failed or left out
------------------

- The first sign-off attempt (so_rc1) stopped at the netlist reader: each new gate and its output net had the same
  name. The nets now end in ``_y``.
- The first RTL patch loaded the read word at a capture edge even in reset. The layout's capture term keeps the
  reset (``_50088_``), so the patch was changed to load only outside reset, which is also the plainer statement of
  taking the word out of the reset. Equivalence then passed.
- so_rc2 (logic, timing and layout only) ran the 1.0 bench on the new layout; its power run failed on the drop
  counter reads, as it must, and passed once the 1.1 bench patch was in.
- The own checks' floorplan check had never read a routed database: its wire test used a method that does not
  exist and had passed vacuously on the placed database, and its chain trace stopped at hold buffers. Both were
  fixed before it ran on the ECO layout.
- Mutant survivors on the patched RTL: 5 and 11 as in 1.0, and 96, the same ``thr_issue_now`` mutant as 1.0's 95.
  The draw put one mutant on the change (the read word's load condition inverted), caught by ``reset_apb``.
