Idle power
==========

The block stops the clock of every region that has no work. Six region clock gates stand at the clock entry and cut
the core clock to the lanes and issue stage, to each row of flow banks, to each row of queue banks, and to the back
end of the pipeline. When descriptors stop, only the ungated trunk and the APB domain keep their clocks, and the
regions open for a few cycles after each epoch advance to make their sweep visits. The specification limits
standard-cell power in that state, with the epoch timer running, to 15% of full-load power at the same clock.

``make idle-power`` measures this ratio from simulated activity of the final netlist. It also splits the power of
each window by cell class, by unit and by clock, so that you can see where idle power goes.

Region clock gates
------------------

Every gate is an ``ICGx1_ASAP7_75t_L`` behind the ``adm_clock_gate`` wrapper, with ``scan_en`` on its test enable.
The floorplan stage fixes all six at the clock entry, in the south channel nearest the middle of the core, which lies
between flow banks 14 and 15. In the release layout (commit ``1689a9c``) the gates stand at x = 112.91 um, one in every
second row from y = 2.43 um to y = 5.13 um, directly above the ``clk`` pin at x = 113.39 um. The root buffer of the
core clock stands beside them, so each gated subtree starts at the root and an idle region stops its whole subtree.

.. csv-table:: Region clock gates and what they clock (register and tree-cell counts of the release layout)
   :header: "Gate", "Clock in the tables", "Units", "Registers", "Tree cells"
   :widths: 22 14 40 12 12

   "``u_gate_front``", "front", "lanes, issue arbiter with the sweep pace counters, flow crossbar station", 2465, 73
   "``u_gate_flow_north``", "flow_north", "flow banks 0 to 7 and their register files", 992, 38
   "``u_gate_flow_south``", "flow_south", "flow banks 8 to 15 and their register files", 992, 41
   "``u_gate_queue_north``", "queue_north", "queue banks 0 to 3 and their register files", 896, 37
   "``u_gate_queue_south``", "queue_south", "queue banks 4 to 7 and their register files", 896, 35
   "``u_gate_back``", "back", "queue crossbar, return crossbar, decision units with their drop counters", 2006, 55

Each register file hangs on a leaf of its own row's gated tree through its own clock buffer, so the register files of
a closed row see no clock edge either. A gate is enabled while an operation enters or is inside its region, in reset,
during initialization and for two cycles after it. The front gate's enable also covers a sweep visit owed, an epoch
advance and a pending threshold write, because the sweep pace counters and the threshold slot sit in the issue
stage. Each bank row stays open for three cycles after the last operation leaves the crossbar station ahead of it,
and the back end for eleven, so that the drop counters see the edge after the last decision.

What stays clocked at idle
--------------------------

The trunk of ``clk`` ahead of the gates and all of ``pclk`` are never gated. The registers on them are listed below,
with their power in the idle window of the run under Measured figures.

.. csv-table:: Registers on ungated clocks
   :header: "Clock", "Group", "Registers", "Contents", "Idle mW"
   :widths: 10 18 10 50 12

   "trunk", "epoch timer", 20, "tick count and epoch", 0.025
   "trunk", "APB bridge, core half", 90, "handshake state, request synchronizer, read data, EPOCH_LEN, pending threshold write", 0.114
   "trunk", "top-level control", 52, "three core reset synchronizers, seven region reset copies, ``bm_tick`` and ``bm_fill`` input registers, fill copy for the decision units, initialization state, accepted-descriptor bits, gate enable history", 0.066
   "pclk", "APB bridge, APB half", 84, "APB state, request address and data, read data, acknowledge and ready synchronizers, APB reset synchronizer", 0.011

The trunk also holds 24 clock tree cells (0.161 mW at idle) and the six gates (0.003 mW), and the APB clock has seven
tree cells including the test clock mux (0.006 mW). The core half of the APB bridge is the largest ungated group
because its 90 registers see every edge of the 1 GHz clock.

The gated regions do not stay shut at idle. Every epoch advance makes each flow bank owe 10 sweep visits and each
queue bank 5, and the visits pass through the same pipeline as descriptors, so they open the front gate, the bank rows
on their way and the back end. In the run below an epoch is 512 cycles (EPOCH_LEN 64 at one tick in 8 cycles), and the
gates were enabled for 1.6% to 3.2% of the idle window.

Running the check
-----------------

Run the check on the final layout with:

.. code-block:: shell

   make idle-power

It reads ``7_final.v``, ``7_final.spef`` and ``7_final.sdc`` from ``RESULTS_DIR`` (``build/adm``) and works in
``POWER_DIR`` (``build/power``). Set both on the command line to run on a copy of a layout while the flow rewrites
``build/adm``. The check copies the three files first and works on the copy throughout. It takes these steps:

#. Builds the testbench with the final netlist, the cell models of the TT Liberty and the project's models of the ICG
   and the register files, in Verilator with 4 threads. The build takes about 20 minutes on a loaded machine and is
   reused while its sources are unchanged.
#. Runs ``+test=workload`` once to find the two windows from the testbench's figures ``load_start_ns``,
   ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``, then runs it again with one net dump for each window, and
   fails if the second run moves a window.
#. Converts each dump into a dump of cell pins (``scripts/pin_dump.py``) and computes the window's power with OpenSTA
   at TT with the final parasitics and constraints (``scripts/window_power.tcl``). At least 95% of the cell pins must
   get their activity from the dump.
#. Writes the power of every instance with its class, splits it by unit and clock, and checks that the classes add up
   to the groups of the design report.
#. Judges the ratio of standard-cell power, idle against full load, against the specification's 15%.

The check fails when the workload run fails, a window is missing or empty, a report or one of its rows cannot be read,
an instance of the netlist is missing from the instance report, or the classes do not match the report's groups.
``make idle-power-bad`` shows it failing on an idle window at 30% of full load (``tests/cases/idle_power_busy``) and on
an instance report short of one row (``tests/cases/idle_power_truncated``).

.. csv-table:: Products in POWER_DIR
   :header: "File", "Contents"
   :widths: 28 72

   "``breakdown.csv``", "standard-cell power of each window by unit, class and clock: cells, internal, switching, leakage and total power in mW"
   "``gates.csv``", "fraction of each window in which each region gate was enabled"
   "``load_power.rpt``, ``idle_power.rpt``", "the design power report of each window"
   "``load_instances.csv``, ``idle_instances.csv``", "power, class and output pins of every instance, in W"
   "``workload_pass1.log``, ``workload_pass2.log``", "the two testbench runs"
   "``load.vcd``, ``idle.vcd``", "the net dumps of the two windows"

Measured figures
----------------

The figures below come from the idle-power check of the release run: the own checks of ``make signoff`` in a fresh
clone of commit ``f908b23`` (run record ``runs/release_1.0.rst``), which ran ``make idle-power`` on a copy of the
release layout's final netlist, parasitics and constraints. The tables follow the check's printed tables row for row, so you can replace them from
the output of a new run.

.. csv-table:: The run
   :header: "Item", "Value"
   :widths: 30 70

   "testbench run", "``+test=workload +period_ns=1 +verilator+rand+reset+2 +verilator+seed+1``"
   "full-load window", "3963.5 to 7963.5 ns (4,000 cycles of uniform load on all four lanes, 3.887 descriptors a cycle)"
   "idle window", "8278.5 to 12278.5 ns (4,000 cycles, starting 25 cycles after the last decision)"
   "traffic settings", "EPOCH_LEN 64, a ``bm_tick`` pulse every 8 cycles, 48 thresholds, 1,024 flows, ``bm_fill`` starting at 6 and drifting"
   "annotation", "191,854 cell pins, 5,256 of them without activity in the dump (97.3% annotated)"
   "corner", "TT Liberty of the cells and the register files, final parasitics"

.. csv-table:: Standard-cell power by class
   :header: "Class", "Full load mW", "Idle mW", "Idle / full load"
   :widths: 34 22 22 22

   "clock tree", 4.441, 0.295, "6.7%"
   "clock gates", 0.014, 0.003, "18.7%"
   "registers", 13.301, 0.518, "3.9%"
   "logic", 5.689, 0.261, "4.6%"
   "all standard cells", 23.445, 1.077, "4.59%"

The check judges the totals of the design report: idle 1.077 mW is 4.60% of full load 23.441 mW, against the
specification's limit of 15%, so it passes. The classes add up to 4 uW more than the report's total row at full load.
Registers dominate full-load power, while at idle the ungated trunk and its tree carry a third of what remains.
Leakage is 0.222 mW of the idle figure.

.. csv-table:: Standard-cell power by unit (the last three columns split the idle figure)
   :header: "Unit", "Cells", "Full load mW", "Idle mW", "Registers", "Logic", "Tree and gates"
   :widths: 22 10 14 12 14 14 14

   "lanes", 6337, 3.750, 0.074, 0.055, 0.020, 0.000
   "issue", 785, 0.643, 0.011, 0.009, 0.002, 0.000
   "flow crossbar", 1516, 1.102, 0.021, 0.017, 0.004, 0.000
   "flow banks", 15194, 3.586, 0.141, 0.075, 0.066, 0.000
   "queue crossbar", 2517, 1.710, 0.043, 0.035, 0.008, 0.000
   "queue banks", 7793, 2.914, 0.068, 0.044, 0.024, 0.000
   "return crossbar", 1909, 1.267, 0.029, 0.024, 0.005, 0.000
   "decision units", 4391, 1.596, 0.053, 0.029, 0.024, 0.000
   "epoch and sweep", 1512, 0.424, 0.046, 0.038, 0.008, 0.000
   "APB bridge", 641, 0.128, 0.128, 0.125, 0.002, 0.000
   "top-level control", 137, 0.070, 0.067, 0.066, 0.001, 0.000
   "clock gates", 39, 0.014, 0.003, 0.000, 0.000, 0.003
   "clock tree", 309, 4.441, 0.295, 0.000, 0.000, 0.295
   "port buffers", 387, 0.081, 0.057, 0.000, 0.057, 0.000
   "unassigned", 5165, 1.720, 0.041, 0.000, 0.041, 0.000

The port buffers keep 70% of their full-load power at idle because the testbench drives random values on the
descriptor buses while ``desc_valid`` is low. A classifier that holds its buses still would save most of that. The
unassigned cells are logic shared between units, and their idle power is almost all leakage.

.. csv-table:: Registers, clock tree and gates by clock (gates count under the trunk that clocks them)
   :header: "Clock", "Registers", "Tree cells", "Full load mW", "Idle mW", "Enabled, full load", "Enabled, idle"
   :widths: 16 12 12 14 12 17 17

   "trunk", 162, 30, 0.382, 0.369, "", ""
   "front", 2465, 73, 5.446, 0.128, "100.0%", "2.6%"
   "flow_north", 992, 38, 2.028, 0.057, "100.0%", "2.6%"
   "flow_south", 992, 41, 2.030, 0.058, "100.0%", "2.6%"
   "queue_north", 896, 37, 1.762, 0.034, "100.0%", "1.6%"
   "queue_south", 896, 35, 1.757, 0.033, "100.0%", "1.6%"
   "back", 2006, 55, 4.335, 0.120, "100.0%", "3.2%"
   "pclk", 84, 7, 0.017, 0.017, "", ""

The register files draw 132.442 mW at full load and 6.023 mW at idle in the same run. They are outside the ratio.

How the cells are split
-----------------------

The classes follow the groups of the design report, with the ICGs taken out of its clock group:

* clock gates: the ICG cells.
* registers: the flip-flops, as ``all_registers`` finds them.
* clock tree: every other cell whose outputs are all on the clock network, that is the tree buffers and inverters,
  the register-file clock buffers and the test clock mux of the APB domain.
* logic: everything else, port buffers and hold buffers included.

A unit is the instance-name prefix of the flat netlist. Register names keep their RTL path, so every register has a
unit. Most logic cells carry names that the synthesis and the layout tools gave them, and such a cell takes the unit of
the named cells that its outputs reach through other unnamed cells, when these all belong to one unit. Otherwise it
stays unassigned.

.. csv-table:: Units by instance-name prefix
   :header: "Unit", "Prefixes"
   :widths: 24 76

   "lanes", "``gen_lane[i].u_lane``"
   "issue", "``u_issue``, except the sweep registers"
   "flow crossbar", "``u_xbar_flow``"
   "flow banks", "``gen_flow_bank[i].u_flow_bank``, tie cells of the register-file pins included"
   "queue crossbar", "``u_xbar_queue``"
   "queue banks", "``gen_queue_bank[i].u_queue_bank``"
   "return crossbar", "``u_xbar_return``"
   "decision units", "``gen_decide[i].u_decide``"
   "epoch and sweep", "``u_epoch``, and the sweep pace, owed and forced registers of ``u_issue``"
   "APB bridge", "``u_apb``, ``u_clock_mux_apb``, ``u_reset_sync_apb``"
   "top-level control", "``u_reset_sync_core``, ``_west``, ``_east`` and the registers of ``adm`` itself"
   "clock gates", "``u_gate_*``"
   "clock tree", "``clkbuf_*``, ``register_file_clock*``"
   "port buffers", "``input*``, ``output*``, ``scan_out_buffer_*``"

The clock of a register, gate or tree cell is found by tracing its clock pin back through the tree to a region gate,
to the ``clk`` port (trunk) or to the test clock mux, which passes ``pclk`` in mode func.

What the figures leave out
--------------------------

* Register-file power is outside the ratio, which counts standard cells only, as the specification asks.
* The register files have a typical-only Liberty, whose pin capacitance loads the nets that drive them, so the ratio
  is an estimate.
* Power is computed at TT only. Leakage, a fifth of the idle figure at TT, grows at a hot corner faster than the
  dynamic part, so the ratio at a hot corner will be higher.
* The simulation has no delays, so the dumps carry no glitches.
* The figures rest on one workload and one seed. The idle window has no APB access, and the APB clock runs throughout.
* About 3% of the cell pins, mostly the bus pins of the register files, get no activity from the dump.
