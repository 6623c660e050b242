Timing closure of the 1.2 GHz grade
===================================

The grade ``adm_1200`` is the release 1.1 RTL synthesized, placed and routed on the 1.0 outline, pins and macro rows
(doc/plan.rst, The 1.2 GHz grade), first at 0.833 ns (attempts 0 to 9) and then at 0.832 ns, the longest period at or
under 1/1.2 GHz whose half period is a whole picosecond (attempt 10). This record gives the path classes of the first placed run and
each attempt that decided something, with the paths before and after. Every figure that passes through a register
file rests on its typical-only timing view and is an estimate. Slacks are func at SS for setup and func at FF for
hold, from the flow's own timer unless a sign-off run is named. Each class is named by the unit and register (or
register-file pin) at its start and end, as ``make classes-1200 CLASS_STAGE=...`` prints them.

First placed run
----------------

Synthesis at 0.833 ns gave 39,095 cells (1.0: 38,612) with 16.6% SLVT and a worst slack of -171 ps on its own wire
estimate, in the lane FIFOs behind the 16-candidate pick. The floorplan of 1.0 took the netlist at 52.3% of the
frozen core. Placement (``4_place``, ideal clocks, placement parasitics) met setup with +21.7 ps and 23.7% SLVT.
These classes lay within 150 ps of the worst:

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - Class (start to end)
     - Worst ps
     - Ends
     - Cause and fix
   * - decision product (``operand_count``, ``operand_flows`` to ``product_share``)
     - 21.7
     - 59
     - the count times the larger flow count in one stage; met, sizing in repair is enough
   * - 16-candidate pick (``entry``, ``flow_forced`` to lane ``entry``, ``iss_*``, pace and slot counters)
     - 22.7
     - 1,850
     - window, bank masks and slot reservations in one cycle; met with the lanes and the issue stage side by side as
       placed in 1.0, no fix needed
   * - flow-bank read to result (``rdata_out`` to ``res_count``)
     - 26.9
     - 192
     - read, epoch compare and select into the result register; met
   * - flow-bank loop (``rdata_out`` to ``wdata_in``)
     - 53.5
     - 768
     - the read-modify-write of the plan's budget. With ideal clocks it shows neither the clock skew at the register
       files nor hold cells; after the tree it became the worst class (attempt 0 below)
   * - fill level to decision limit (``fill_decide_q`` to ``operand_limit``)
     - 52.8
     - 71
     - threshold times (16 - fill); met
   * - flow-bank read to forwarding register, drop counter increment
     - 73.3, 73.6
     - 795
     - met
   * - queue-bank read to result and loop (``rdata_out`` to ``res_cur``, ``wdata_in``, ``forward_data``)
     - 75.1 to 103.3
     - 568
     - epoch roll and increment of the 64x64 banks; met with 75 ps or more, watched after the tree
   * - return station to decision, ports (``desc_valid`` to lane registers, reset synchronizers to ``dec_valid``
       and ``desc_ready``)
     - 68.9 to 168.3
     - 31
     - met

Attempt 0: the 1.0 flow at 0.833 ns
-----------------------------------

The 1.0 tree and hold repair ran unchanged on the grade (run ``g_a0``, stopped after the tree). After the tree and
before repair, setup was -48.5 ps and hold -59.2 ps. Repair took it to +0.1 ps and +0.9 ps with 4,300 hold cells
and 49,497 cells, and 995 flow-bank loop ends lay within 150 ps of the worst. The worst loop path of bank 1 shows the
cause:

.. code-block:: text

   306.6 ^ gen_flow_bank[1]...u_mem/rclk              register file clocked from a leaf and its own buffer
   546.4 v gen_flow_bank[1]...u_mem/rdata_out[32]      read, 239.8 ps
   888.9 v _44322_/Y (AO222x2_ASAP7_75t_L)             forwarding, carry, saturation and select
   922.4 v hold19790/Y (HB1xp67_ASAP7_75t_L)
   997.4 v hold22902/Y (HB4xp67_ASAP7_75t_L)           170 ps of hold cells on the write pin
  1059.1 v gen_flow_bank[1]...u_mem/wdata_in[34]
           slack 0.1 ps

The hold path to the same pin starts at ``forward_data[34]``, clocked at 196.5 ps, 110 ps before the register
file. The register files hung on the leaf of their nearest register behind a buffer of their own, as in 1.0, so
every short branch into their write pins missed hold by up to 60 ps at FF. The repair then padded the write pins,
where the hold cells also sit on the loop.

Attempt 1: register files clocked higher in the tree, hold on the short branches
---------------------------------------------------------------------------------

Two changes went in together, since both follow from attempt 0's paths (run ``g_a1``):

1. Each register file's clock buffer hangs two tree levels above the leaf of its nearest register
   (``register_file_clock_lift`` in ``adm_1200/flow/hold.tcl``). The register files are then clocked about 85 ps
   earlier at SS. The loop sees no change, since both of its ends are the same clock pin, but the write pins gain
   hold and the read data paths to registers gain setup.
2. ``repair_branch_hold`` pads each register-file input that misses the hold margin on the latest pin of its hold
   path whose setup slack stays 100 ps clear of the cell, before the tool's own hold repair.

After the tree, setup was +4.2 ps and hold -31.5 ps before repair. The branch repair added 2,857 cells in six
passes. One of them landed on a write pin with 100 ps of setup slack and, driving the pin's 9.7 fF, took 102 ps
at SS, so setup after the tree read -0.8 ps. Global route and repair gave +9.0 ps and +8.0 ps, and the routed,
extracted layout +12.0 ps and +7.6 ps, with 48,871 cells and 23.6% SLVT.

Attempt 2: never on the register-file pin
-----------------------------------------

The branch repair no longer takes the register-file pin itself, and it asks for setup slack of the reserve plus
three times the missing hold, since a cell that gives the missing hold at FF takes up to three times that at SS
(run ``g_a2``, commit ``4324337``). It added 5,398 cells in six passes. The routed layout met +18.5 ps and +7.5 ps
with 52,298 cells and 21.0% SLVT. The sign-off command's timing of this layout (``--only slack,clocks,electrical``,
run ``g_slack2``) passed 42 of 42 slack items and 13 of 13 electrical items:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup ps
     - Hold ps
   * - func SS
     - +21.4
     - +25.5
   * - func FF
     - +207.0
     - +7.3
   * - shift SS
     - +453.9
     - +25.5
   * - shift FF
     - +632.8
     - +7.3

A count of the drivers of the write pins then showed that the rule still failed: 1,395 of the 1,536 write-data
pins were driven by a delay cell, 779 of them within 100 ps of setup. The tool's own hold repair, which runs after
the branch repair, had padded the pins that six passes left short.

Attempt 3: branch repair to convergence, near-critical write pins kept from repair
---------------------------------------------------------------------------------

The branch repair ran up to twelve passes and took the large delay cell (HB4xp67, counted as 80 ps at SS) where
more than 15 ps were missing, and the write-data nets within 100 ps of setup were kept from the tool's hold repair
(run ``g_a3``, a trial of the scripts before ``226267c``, at six threads). The repair converged, from 1,575 pins
short in the first pass to one in the twelfth, with 4,876 cells. The routed layout met +12.4 ps and +7.5 ps with
52,594 cells and 21.2% SLVT, but 680 write-data pins were still driven by a delay cell, 155 of them within 100 ps of
setup. The tool's setup repair, which pads hold as well, had run before the nets were kept from it, and a pin with
more than 100 ps of slack before a repair could end with less after it.

Attempt 4: every write-data net kept from the tool's repairs
------------------------------------------------------------

Every write-data net was kept from the tool's repairs, from the setup repair after the tree to the hold repair of
the routed ECO (commit ``226267c``). The trial at six threads (``g_a4``) and the build at eight (``g_a5``) gave the
same layout: +12.9 ps and +7.7 ps, 53,140 cells, 20.5% SLVT, and all 1,536 write-data pins driven by logic. A new
own check, ``make check-loop-hold`` (``scripts/check_loop_hold.tcl``), then walked the worst setup path of every
write-data pin within 100 ps of setup and found a delay cell on 273 of them, one stage or more before the pin. The
worst loop of ``g_a5`` shows one:

.. code-block:: text

   234.7 ^ gen_flow_bank[15]...u_mem/rclk
   474.5 v gen_flow_bank[15]...u_mem/rdata_out[16]     read, 239.8 ps
   792.3 ^ _53307_/CON (FAx1_ASAP7_75t_SL)              forwarding and eight full adders
   860.5 v _53316_/Y (AO221x1_ASAP7_75t_SL)
   901.7 v hold18562/Y (HB2xp67_ASAP7_75t_L)            41 ps of the tool's hold repair inside the loop
   957.8 v gen_flow_bank[15]...u_mem/wdata_in[16]
           slack 30.0 ps

With the write-data net kept, the tool's hold repair buffers a single load further up the loop instead, and it pads
the result and forwarding registers that share the loop's logic.

Attempts 5 to 8: the loop logic kept from the tool
--------------------------------------------------

Four trials narrowed the cause, each judged by the loop check on the routed layout against ``g_a5``:

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 12 14

   * - Run
     - Kept from the tool's repairs
     - Loops with a delay cell
     - Setup ps
     - Hold FF ps
   * - ``g_a5``
     - write-data nets, from before the setup repair
     - 273
     - +12.9
     - +7.7
   * - ``g_a6``
     - the same, with the branch repair run before the tool's setup repair
     - 316
     - +12.3
     - +7.1
   * - ``g_a7``
     - also the nets on the worst setup path of each pin within 100 ps of setup
     - 99
     - +6.5
     - +6.9
   * - ``g_a8``
     - the nets on the worst setup path of every write-data pin
     - 64
     - +7.7
     - +7.0
   * - ``g_a9``
     - every net of the logic cone behind the write-data pins, back to registers and register-file outputs
     - (not checked)
     - +12.5
     - -3.4

In ``g_a7`` 70 of the 99 cells went in after the tree, while their loop still had more than 100 ps. In ``g_a8`` the
cells sat on other inputs of the loop's gates, whose paths became the worst only once padded. Keeping the whole
cone stopped this, but left 24 scan links short of hold at FF: each scan input shares its net with a register
output inside a kept cone, so the tool could not buffer it.

Attempt 9: ends padded at their own pins
----------------------------------------

``repair_endpoint_hold`` pads every end that still misses hold once the tool has repaired what it may, with a delay
cell right at its own pin, which delays no other load (run ``g_a10``, commit ``32d337f``). It added 78 cells after
the tree and 14 on global routes. The branch repair added 5,147 cells after the tree and 88 on global routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ps
     - Hold FF ps
     - Cells
     - SLVT
   * - after the tree and repair
     - +6.2
     - +0.7
     - 49,223
     - 18.7%
   * - global route, repaired
     - +1.0
     - +7.7
     - 50,917
     - 20.9%
   * - routed and extracted (``7_final``)
     - +3.9
     - +7.3
     - 50,956
     - 20.9%

The loop check passes: none of the 630 write-data pins within 100 ps of setup has a delay cell on its worst setup
path, and no write-data pin is driven by one. The worst loop, of flow bank 8, now reads:

.. code-block:: text

   228.1 ^ gen_flow_bank[8]...u_mem/rclk              register file clocked two levels above the leaf
   467.9 v gen_flow_bank[8]...u_mem/rdata_out[16]      read, 239.8 ps
   525.2 ^ _50406_/Y (NAND2x1_ASAP7_75t_SL)             forwarding, 57 ps
   795.5 v _50433_/CON (FAx1_ASAP7_75t_SL)              eight full adders, 270 ps
   926.2 v _50443_/Y (AO221x2_ASAP7_75t_SL)             saturation and select, 131 ps
   927.0 v gen_flow_bank[8]...u_mem/wdata_in[16]        no delay cell
           slack 52.8 ps

Against attempt 0 the loop lost its 170 ps of hold cells and kept its ripple carry; 459 ps after the read of the
512 ps that the budget gives. The sign-off command's timing of this layout (``--only slack,electrical``,
run ``g_a10_slack``) reads +10.2 ps of setup at SS and +6.4 ps of hold at FF in mode func, and +465.8 ps and +6.4 ps
in mode shift. The worst paths are now the 16-candidate pick into the threshold-write issue register (+1.0 ps on
global-route estimates) and the decision product, not the bank loops, whose worst write-data pin has +52.8 ps.
Neither a faster adder nor more SLVT was needed in the loops, so the plan's fixes 2 and 3 were not applied.

Attempt 10: the grade at 0.832 ns
---------------------------------

At 0.833 ns the unchanged 1.1 bench, which keeps its own time precision of 1 ps, ran its clock at 0.834 ns, and its
run ``apb`` failed four timing checks of its drop-edge reads (runs/release_2.0.rst, clean-2.0). At 0.832 ns the half
period is 416 ps, so the bench's clock runs at exactly the constrained period; the locked bench passes all twelve runs
there on the grade's sources, ``apb`` included (run ``bench_832``, before any layout). The grade's constraints,
design clock and idle-power period moved to 0.832 ns at commit ``29d46bd``; the port budgets stay at 375, 417 and
459 ps, and every script of attempt 9 stayed as it was. The grade was then rebuilt from synthesis (run ``g_832``,
``make adm-1200 NUM_THREADS=8``).

Synthesis at 0.832 ns gave 39,390 cells (attempt 9: 39,071) with 19.7% SLVT; the floorplan took them at 52.4% of the
core. The flow's own timer, func at SS for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ps
     - Hold FF ps
   * - placed (``4_place``, ideal clocks)
     - +14.8
     - (ideal)
   * - after the tree, before repair
     - -6.4
     - -41.6
   * - after the tree and repair
     - +0.3
     - +2.3
   * - routed and extracted (``7_final``)
     - +10.6
     - +7.3

The branch repair added 6,625 cells after the tree in twelve passes and 105 on global routes; the end padding added 63
after the tree and 13 on global routes. The path classes of the placed run (``make classes-1200
CLASS_STAGE=4_place``) are those of the first placed run at 0.833 ns in another order: the 16-candidate pick into the
threshold-write issue register is worst at +14.8 ps, then the flow-bank read into ``res_count`` (+23.0 ps) and the
decision product (+23.5 ps). On the routed layout (``CLASS_STAGE=7_final``, global-route estimates) the worst classes
are the flow-bank read into ``res_count`` (+7.4 ps, 192 ends), the pick into ``iss_thr_qword`` (+7.5 ps) and the
decision product (+9.6 ps); the flow-bank loops read +49.3 ps (768 ends) and the queue-bank loops +88.3 ps (108 ends).
Nothing missed, so no script changed.

The grade's sign-off in the clean-checkout run clean-2.0b, on this layout byte for byte, reads +12.5 ps of setup at SS
and +6.4 ps of hold at FF in mode func, and +489.5 ps and +7.1 ps in mode shift; its worst setup path is the read of
flow bank 5 into ``res_count[0]``. The loop check passes: none of the 615 write-data pins within 100 ps of setup has a
delay cell on its worst setup path.

Release 2.1: the register files' hold met by the tree
-----------------------------------------------------

Release 2.1 gates each register-file clock pin with its own enable (the grade's patch) and asks the tree, not delay
cells, to meet the hold of the short branches into the register files. The estimate in the plan's section
"Release 2.1" was taken first on the 2.0 layout. Every attempt below runs the patched RTL at 0.832 ns, with the gates
sized to ICGx8DC and placed beside the clock pins by the floorplan, and is judged after the tree. Figures are the
flow's own, at SS for setup and at FF for hold.

Attempt 11: the gates on the register tree, their pins asked early. The gates were left as sinks of the tree, and
each register-file clock pin was given a latency of -40 ps, then -100 ps, which the tree builder is to build as skew
and then remove. Both runs gave the same tree: the builder ignores a latency on a pin behind a gate. It balanced the
gates with the registers and put a buffer behind each gate, so the pins saw the edge 15 to 50 ps after their
launching registers at SS. Hold missed by 31.7 ps before repair, and the branch repair put in 4,052 cells.

Attempt 12: the gates three levels above the nearest register's leaf. The gates were taken off the tree and hung, as
2.0 hung its register-file buffers, three levels above the leaf of the register nearest each register file, with no
buffer of their own. Sixteen gate pins and up to 200 um of wire on an upper net slowed the tree for everyone: the far
register files saw the edge at 403 ps at SS and their launching registers at 353 ps, and hold missed by 245 ps. The
attempt was stopped after the tree.

Attempt 13: a tree of their own for the register files of each row. A buffer at each row gate drove that row's gates,
and the tree builder was run on those four nets after the register tree. Where the register tree still saw the gates
behind the buffers, it balanced against them and cloned the row gates (skew 47 ps, 2,520 branch cells). Built with the
gates off the register tree, the row trees took 104 to 162 ps from their buffers, so the register files saw the edge
no earlier than the registers, hold missed by 50 ps and the branch repair put in 7,660 cells. This is finding 19 of
the design review: no tap and route reach the far banks early enough.

Attempt 14: later leaves for the launching registers. The gates stay on the register tree as in attempt 11 (now with
no cloned gates), both gates of a register file are put on one net, and the registers whose short paths into a
register-file pin miss 12 ps of hold at FF are clocked later by one BUFx4 on their leaf for each 12 ps they lack, up
to four. 769 registers on 141 leaves took 191 buffers. The branch repair then put in 285 cells and the end padding 432.
The routed layout read +9.1 ps of setup, all of it in the flow-bank reads into ``res_count`` (179 ends under +20 ps).

Attempt 15: a later step for the registers that capture read data. On top of attempt 14, the registers that capture a
register file's read data with under 60 ps of setup after the tree are clocked one step later where what they launch
keeps 80 ps. The placement's wires read these paths about 35 ps better than the extracted layout, hence the target of
60 ps. 164 registers on 30 leaves moved. The routed layout read +17.2 ps of setup and +7.6 ps of hold at FF, with 295
branch and 493 end cells.

Attempt 16: SLVT back to LVT. The Vt stage after the hold ECO took 7,291 of the 10,412 SLVT cells back to LVT, each
where every path through it keeps 20 ps of setup at SS and no hold end loses slack under 10 ps. This is the 2.1
layout.

.. list-table:: The attempts after the tree and on the routed layout
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Attempt
     - hold FF before repair
     - branch and end cells
     - setup SS, final
     - hold FF, final
     - SLVT, final
   * - 10 (2.0, ``g_832``)
     - -41.6 ps
     - 6,806
     - +10.6 ps
     - +7.3 ps
     - 11,451
   * - 11
     - -31.7 ps
     - 4,114
     - not routed
     -
     -
   * - 12
     - -245.6 ps
     - stopped
     -
     -
     -
   * - 13, row trees
     - -21.0 and -50.2 ps
     - 2,578 and 7,718
     - not routed
     -
     -
   * - 14
     - -32.7 ps
     - 717 after the tree
     - +9.1 ps
     - +7.6 ps
     - 7,655
   * - 15
     - -32.7 ps
     - 788
     - +17.2 ps
     - +7.6 ps
     - 10,412
   * - 16 (2.1)
     - -32.7 ps
     - 788
     - +18.6 ps
     - +7.6 ps
     - 3,121

Before repair attempts 14 to 16 still miss hold at FF by 32.7 ps, in shift at a scan link and in func at ends whose
launching registers now clock early against them. These ends are what the router's hold repair pads: 2,528 cells
against 1,402 in 2.0, 1,524 of them at register ends in func and 685 at scan links. The branch and end cells serve the
register files, and across all three kinds the layout puts in 3,316 cells for hold against 8,208 in 2.0.
