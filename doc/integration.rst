Integration notes
=================

The block is one flat level, ``adm``, that the slice's top level places once per slice. It connects to the classifier
on its west edge, the buffer writer on its east edge, the buffer manager on its north edge, and to the APB bus, the
scan controller, the clocks and the resets on its south edge. What the ports carry and when a transfer completes is
given in Ports and registers. This page gives what you need to place, wire and time the block at the top.

Outline
-------

The outline is frozen and committed with the flow. ``flow/settings.tcl`` holds the die and core boxes, and the
floorplan stage takes them as they stand. The plan's Floorplan section derives them from the measured area.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Value
   * - die width x height
     - 195.21 x 130.14 um (25,404.6 um²), exactly 1.5:1, 3,615 sites by 482 rows
   * - core width x height
     - 190.89 x 125.82 um, 2.16 um inside the die on every side
   * - utilization at the floorplan
     - 51.9% (6,098.8 um² of cells after the scan swap and 6,367.0 um² of register files)
   * - macros
     - 24 register files, in two rows of 12 along the north and south core edges, six channels of 15.066 um a row
   * - signal layers
     - M2 to M7, with M1 for cell pins and rails only
   * - power layers
     - M8 and M9 mesh over sparse M7 straps, with the VDD and VSS pins on M9

The LEF view obstructs M1 to M9 over the whole block, so the top routes no wire across it.

Pins
----

Every signal pin has a fixed place, given by the committed pin-order file ``flow/adm_pins.csv``. Each line names one
pin with its group, edge, layer and the position of its centre along the edge in um from the die origin (y on the
west and east edges, x on the north and south edges). Buses run in rising bit order with rising position. The
floorplan stage places every pin from the file as FIXED, and the floorplan check fails on any pin away from its place.
The table summarizes the groups. The positions are those of the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 9 14 37 7 23 10

   * - Edge
     - Group
     - Pins in order
     - Layer
     - Place
     - Pitch
   * - west
     - lane 0 to 3
     - ``desc_valid[i]``, ``desc_ready[i]``, then lane i's bits of ``desc_tag``, ``desc_length``, ``desc_queue``
       and ``desc_hash``, 65 pins a lane
     - M4
     - band between the macro rows, lane 0 at the south, y 37.692 to 92.412
     - 0.192 um
   * - east
     - lane 0 to 3
     - ``dec_valid[i]``, then lane i's 10 bits of ``dec_data``, 11 pins a lane
     - M4
     - the same band and lane order, y 41.436 to 88.668
     - 0.48 um
   * - south
     - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - mouth of the channel west of the middle one, x 79.980 to 83.244
     - 0.192 um
   * - south
     - clock
     - ``rst_n``, ``clk``
     - M5
     - middle south channel, ``clk`` at x 113.388 and ``rst_n`` 1.92 um west of it
     -
   * - south
     - APB
     - ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``,
       ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - M5
     - mouth of the channel east of the middle one, x 141.276 to 149.148
     - 0.096 um
   * - north
     - buffer manager
     - ``bm_fill[3:0]``, ``bm_tick``
     - M5
     - middle north channel, x 112.428 to 114.348
     - 0.48 um

Lane i's pins are centred on the i-th quarter of the band between the macro rows, counted from the south, so the
classifier's and the buffer writer's lanes wire straight across when they keep the same order. The middle south
channel lies between flow banks 14 and 15, and the six region clock gates stand in it beside ``clk``. Every pin shape
is 0.024 um wide and reaches 0.084 um into the die from its edge. When the ports or the outline change, ``make
pin-order`` writes the file again from ``scripts/pin_order.py``, and the new file is committed with the change.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean clock arrival at the block's registers, with 0 as
the minimum for hold. The block was closed with every input driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 4 fF, in both modes. A weaker driver or a heavier load takes its extra delay out of the budget. The
Liberty views give the pin capacitance and the arcs as tables over slew and load, so timing at the top can use the
real drivers and loads. Every connected port but ``clk`` and ``pclk`` has a ``BUFx2_ASAP7_75t_L`` beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 17 17

   * - Ports
     - Edge
     - Clock, mode
     - Input delay
     - Output delay
   * - ``desc_valid``, ``desc_hash``, ``desc_queue``, ``desc_length``, ``desc_tag``
     - west
     - ``clk``, func
     - 450 ps
     -
   * - ``desc_ready``
     - west
     - ``clk``, func
     -
     - 450 ps
   * - ``dec_valid``, ``dec_data``
     - east
     - ``clk``, func
     -
     - 500 ps
   * - ``bm_fill``, ``bm_tick``
     - north
     - ``clk``, func
     - 550 ps
     -
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - south
     - ``pclk``, func
     - 4.0 ns
     -
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - south
     - ``pclk``, func
     -
     - 4.0 ns
   * - ``scan_in``, ``scan_en``
     - south
     - ``clk``, shift
     - 4.0 ns
     -
   * - ``scan_out``
     - south
     - ``clk``, shift
     -
     - 4.0 ns
   * - ``rst_n``, ``presetn``
     - south
     - none
     - at most 1.0 ns to the reset synchronizer, no hold check
     -

``apb_ready`` is ANDed with ``apb_enable`` inside the block, so there is a combinational arc from ``apb_enable`` to
``apb_ready`` of about 0.12 ns at SS. The two 4.0 ns budgets cover it within the 10 ns ``pclk`` period. The functional
ports carry no budget in mode shift, and the scan ports none in mode func.

Clocks and clock insertion
--------------------------

``clk`` runs at 1.0 GHz in mode func and at 100 MHz in mode shift. ``pclk`` runs at 100 MHz and is asynchronous to
``clk``. Because the port budgets count from the mean clock arrival at the block's registers, you must balance the
neighbours' registers at these ports against the block's clock insertion delay. Each Liberty view holds it as the
earliest and the latest arrival at a register clock pin (``min_clock_tree_path`` and ``max_clock_tree_path`` of
``clk`` and ``pclk``), in a table over the slew at the clock pin. The figures below are those of the committed views
(``views/``), written from the layout of commit ``1689a9c``, for a rising edge without slew at the pin. The latest
arrival includes the register files' read clock pins. ``make check-views`` prints them with the mean arrival at the
registers, which the port budgets count from.

.. list-table:: Clock insertion delay from the Liberty views, layout of commit 1689a9c
   :header-rows: 1
   :widths: 22 15 15 16 16 16

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``clk`` mean at registers
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS (0.63 V, 100 C)
     - 181.1 ps
     - 278.7 ps
     - 195.2 ps
     - 78.6 ps
     - 86.3 ps
   * - TT (0.70 V, 25 C)
     - 135.9 ps
     - 204.7 ps
     - 145.7 ps
     - 59.0 ps
     - 64.4 ps
   * - FF (0.77 V, 0 C)
     - 109.9 ps
     - 163.4 ps
     - 118.1 ps
     - 48.3 ps
     - 52.4 ps

Release 1.1
-----------

Release 1.1 changes the register map in one place: DROP_COUNT0 to DROP_COUNT3 are read-to-clear. A read returns the
lane's drops since the previous read and restarts the counter from the drop counted at the read's capture edge, so
the values read plus the final count add up to the lane's drops since the core reset. Software must read each lane
at least every 4.29 s at 1 GHz so that a lane that drops in every cycle cannot wrap unseen. A read that an APB reset
abandons after its setup phase loses the count it captured. Ports and registers gives the exact rules, the release
1.0 behaviour beside each, and the outcome of a core reset while a read's acknowledge crosses.

Nothing else changes at the ports. The outline, pin places, pin order, clock tree, scan chains and every start cell's
place are those of release 1.0, and the port budgets and clock insertion are unchanged within the figures of the
release 1.1 sign-off run. No register was added. Inside the block, the bridge's read word is no longer cleared by the
core reset, and the clock gate of the decision units opens for the capture edge of a drop-counter read.

Resets and ready
----------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and asynchronous, and the block
synchronizes each in its own domain, so the top needs no synchronizer of its own. Each reset is asserted at once and
released two edges of its own clock after the port rises.

``desc_ready`` and ``dec_valid`` fall as soon as ``rst_n`` falls, and ``apb_ready`` as soon as ``presetn`` falls,
through the asynchronous clear of the reset synchronizer. The neighbours therefore see these outputs drop in the
middle of a cycle, and no transfer completes at an edge at which the reset is low. After a core reset the block
initializes every bank before ``desc_ready`` rises, and until then an APB access completes with ``apb_slverr`` high.
An APB reset alone leaves the core running, and the next access completes without error. Ports and registers gives the
exact behaviour of each reset, the edge at which ``desc_ready`` rises and the time that an access takes.

Scan
----

The block has eight chains on ``clk``: seven core chains of 1,200 flops (one of them 1,201) and one chain of the 78
flops of the APB domain, 8,479 scan flops in all. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. The chains are
stitched after placement, so the layout sets which port pair serves the APB chain, and Ports and registers gives it
for each layout under Scan. Shift runs at 100 MHz, about 12 us a pattern.

.. list-table::
   :header-rows: 1
   :widths: 16 8 38 38

   * - Port
     - Width
     - Mode shift
     - Mode func
   * - ``scan_mode``
     - 1
     - held at 1
     - held at 0
   * - ``scan_en``
     - 1
     - 1 while the chains shift, 0 for a capture edge
     - held at 0
   * - ``scan_in``
     - 8
     - chain inputs, 4.0 ns input budget on ``clk``
     - unused
   * - ``scan_out``
     - 8
     - chain outputs, 4.0 ns output budget on ``clk``
     - unused
   * - ``clk``
     - 1
     - test clock, 10 ns
     - core clock, 1.0 ns

In mode shift a test clock mux feeds ``clk`` to the APB domain, the reset synchronizers are bypassed and every clock
gate passes the clock while ``scan_en`` is high, so ``pclk`` is unused. The tester must hold the functional inputs and
both resets steady while the chains shift, and may change or strobe the functional ports only between capture edges.

Supply and IR drop
------------------

The block's VDD and VSS pins are the M9 straps of its mesh, 1.6 um wide, one of each net every 10.8 um, running the
height of the core. The grid below them has rails on M1 and M2, straps on M5, M6 and M7, and the M8 and M9 mesh.

The specification's limit is a static drop of 3% on VDD and on VSS, with 1.5 mW drawn by every register file. The
block is one level, so it takes the whole 3%, measured from its M9 pins as ideal sources. The release layout
(commit ``1689a9c``) measured 1.46% on VDD and 1.43% on VSS, an estimate since it rests on the specification's macro power and not on a macro model. Any drop in
the slice's grid above those pins adds to the block's and is not part of this figure.

Hand-off views
--------------

``make final`` runs every stage that it needs and writes the layout and the views into ``build/adm``.
``make handoff`` then gathers the hand-off into ``build/handoff`` with a manifest, ``MANIFEST.txt``, that gives every
file's size and SHA-256 and the commit of the checkout, marked ``-dirty`` when the work tree has changes. The target
fails when any file is missing.

To check a rebuild against a released layout, you give the committed manifest, as in
``make handoff MANIFEST=runs/release_1.0_manifest.txt``. Every gathered file must then match it in size and SHA-256,
and the target fails with a FAIL line for each file that differs, is missing or is not listed. The GDS is written
with zero time stamps in its library and structure records, so a rebuild from the same DEF gives the same bytes. The
GDS of release 1.0 was written before this and carries the time it was written, so its line of the 1.0 manifest
never matches a rebuild. A rebuild at the release commit matches the other 13 lines. At a later commit the four
views differ as well, in their first line alone, which names the last commit that changed the layout's scripts (in
the clean-checkout run of release 1.1, the database, DEF, netlist, SPEF, the four constraint files and the pin order
of the 1.0 layout matched the release 1.0 manifest). ``make handoff-bad`` shows the
comparison failing on a copy of the written manifest with one sum changed and one file added.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Built as
     - Contents
   * - database
     - ``build/adm/7_final.odb``, ``7_final.def``, ``7_final.gds``
     - routed layout, and the GDS with the cells and register files merged in
   * - netlist
     - ``build/adm/7_final.v``
     - routed netlist with the scan chains stitched, without tap and fill cells
   * - parasitics
     - ``build/adm/7_final.spef``
     - extracted parasitics
   * - LEF
     - ``build/adm/views/adm.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``build/adm/views/adm_SS.lib``, ``adm_TT.lib``, ``adm_FF.lib``
     - timing model of mode func at each corner
   * - constraints
     - ``constraints/adm_func.sdc``, ``constraints/adm_shift.sdc``, ``build/adm/7_final.sdc``,
       ``build/adm/7_final_shift.sdc``
     - the constraints of both modes, as committed and as the flow wrote them
   * - pin order
     - ``flow/adm_pins.csv``
     - place of every signal pin

The committed constraints take the mean clock arrival from a helper of the sign-off command. The two that the flow
writes refer each budget to the clock pin of the register nearest that mean instead, so they read without it.

The Liberty views are written one corner per session, from the func constraints without the driving cell. With
several corners loaded at once, a view takes the slow corner's clock-to-output, which hides hold misses at the top,
and a driving cell on the clock port would add its delay to every arc. Each view holds the setup and hold
requirement of every timed input, the clock-to-output of every output, the ``apb_enable`` to ``apb_ready`` arc, the
pin capacitances, the clock insertion delay and the minimum period and pulse width of both clocks. It leaves out
these:

- Mode shift, in the func views. The scan ports appear there only with the 1 ns bounds of mode func. Release 1.1
  adds shift views, described below; for release 1.0 you time scan at the top from the netlist, the parasitics and
  the shift constraints.
- The APB-to-core crossing. It lies inside the block, bounded to one core period and checked by the sign-off
  crossing check, so the views give ``clk`` and ``pclk`` no arc between them. Treat them as asynchronous at the top.
- Unused inputs and mode pins. ``scan_mode``, ``scan_en`` and the inputs that the block never reads (hash bits 9 to
  27 of each lane, ``apb_addr[1:0]`` and ``apb_wdata[31:26]``) have no arc. ``rst_n`` and ``presetn`` have a setup
  arc from their 1 ns bound and no hold arc.

- The clock latency inside the block for the ports bounded by ``set_max_delay -ignore_clock_latency`` (``rst_n``,
  ``presetn``, ``scan_in`` and ``scan_out``). A Liberty arc always counts from the clock port, so the view's arcs of
  these ports include the insertion delay that the constraint leaves out, and a top that uses the same exception
  reads them 150 to 210 ps apart from flat timing (the ``rst_n`` setup arc shows -151 ps at SS). ``make check-views``
  adds the latency back on the flat side before it compares them.

Release 1.1 also has shift views (library ``adm_shift_SS`` and so on, cell ``adm``), written in the same way from the
shift constraints, one corner per session and without the driving cell. They time every port on ``clk`` at 10 ns
with ``scan_mode`` held at 1. Each holds the setup and hold requirement of ``scan_in`` and ``scan_en`` and the
clock-to-output of ``scan_out``, the setup arcs of the functional inputs and resets from their 1 ns bound, and the
clock-to-output of the functional outputs. The APB outputs are among them, because the test clock mux clocks the APB
domain from ``clk``. The bypassed reset synchronizers open arcs from ``rst_n`` to ``desc_ready`` and ``dec_valid``,
and the views also hold these and the arcs from ``apb_enable`` and ``presetn`` to ``apb_ready``. They give the pin
capacitances and the insertion delay, minimum period and pulse width of ``clk`` (the minimum period is that of the
register paths, as in the func views). They leave out ``pclk`` and ``scan_mode``, which have no arc, and every hold
requirement of the functional ports, which the shift constraints do not check. The functional outputs still carry
early arcs, so you apply the shift constraints' hold exceptions to them at the top. As in mode func, the arcs of the
ports bounded with ``-ignore_clock_latency`` include the insertion delay.

``make check-views`` times the flat block and each Liberty view under the same constraints at SS, TT and FF and
compares them port by port, within the larger of 2 ps and 2%. ``make check-lef`` compares the LEF view with the final
DEF. The committed copies of the LEF and Liberty views stand in ``views/`` at the top of the repository, and
``signoff/adm.toml`` lists them as rebuilt views, so the sign-off run fails when a committed view differs from the one
just built. To rebuild and check every view from a clean checkout, you run these commands in order:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Command
     - What it does
   * - ``make final``
     - synthesis, layout, GDS and the views in ``build/adm``
   * - ``make check-views``
     - each Liberty view against the flat block at SS, TT and FF
   * - ``make check-lef``
     - the LEF view against the final DEF
   * - ``make handoff``
     - the hand-off folder ``build/handoff`` with its manifest, compared with ``MANIFEST=FILE`` when given

After a layout change, copy the new views into ``views/`` and commit them with the change.

The release 1.1 layout is built by ``make read-clear`` into ``build/read_clear`` from a built 1.0 folder, with the
same file names (``7_final.odb`` and so on) and its views in ``build/read_clear/views``: the LEF, ``adm_SS.lib``,
``adm_TT.lib``, ``adm_FF.lib`` and ``adm_shift_SS.lib``, ``adm_shift_TT.lib``, ``adm_shift_FF.lib``. Their committed
copies stand in ``views/read_clear/``, which ``signoff/read_clear.toml`` lists as rebuilt views. ``make
own-checks-eco`` runs the view check of both modes and the LEF check on them, and ``make handoff-eco`` gathers the
1.1 hand-off into ``build/handoff_read_clear``. The outline, pins, pin order and obstructions of 1.1 are those of
1.0, so the LEF differs from the 1.0 one only in its first line.

The layouts to integrate are those with the APB bridge repair: ``adm_bridge`` on 1.0, ``read_clear_bridge`` on 1.1
and ``adm_1200_bridge`` on the grade. ``make LEVEL`` builds each into ``build/LEVEL`` from its built start, with the
same file names and the views of both modes, whose committed copies stand in ``views/LEVEL/``. ``make
own-checks-LEVEL`` runs the start's own checks on it, and ``make handoff-LEVEL`` gathers its hand-off into
``build/handoff_LEVEL``. The repair adds five cells in the APB bridge and moves nothing, so the outline, pins, pin
order, obstructions and clock tree are those of the start, and the LEF differs from the start's only in its first
line.

The 1.2 GHz grade
-----------------

The grade ``adm_1200`` is a second layout of the release 1.1 block, with ``clk`` at 1.2 GHz in mode func, a period of
0.832 ns (1.202 GHz).
Its LEF view has the footprint and pins of 1.1, which ``make check-lef-footprint`` holds against the 1.1 layout, so
the slice top places either grade in the same spot with the same wiring and the same pin-order file. Its ports, function, registers and latency of 14
cycles are those of release 1.1. Ports and registers gives the grade's port budgets in its own section on the grade.

The grade has its own netlist and clock tree, so you must take its clock insertion delay and its arcs from its own
Liberty views, not from those of 1.0 or 1.1. These cover modes func and shift at SS, TT and FF, and their committed
copies stand in ``views/adm_1200/``. The grade's constraints are ``adm_1200/constraints/adm_1200_func.sdc`` and
``adm_1200/constraints/adm_1200_shift.sdc``.

An L-byte frame takes L + 20 bytes on the wire, so line rate on a 3.2 Tb/s slice is 3.2e12 / ((L + 20) x 8) frames a
second. The rates per cycle are those of the RTL, which the grade shares with 1.1, as the bench measures them at the
grade's clock, and the frames a second below are these rates times 1.202e9, the grade's clock. The specification's
goal ``distinct_gdesc_per_s`` counts 1.2e9 cycles a second, 0.16% under the grade's clock, so it reads 4.80 G where
the clock gives 4.81 G.

.. list-table:: Rates of the grade
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Traffic
     - Per cycle
     - Frames a second
     - Line rate for frames of
     - Line rate at that size
   * - distinct flow and queue banks, rotating every cycle (``+test=distinct``)
     - 4.0
     - 4.81 G
     - 64 bytes and up
     - 4.76 G
   * - distinct flow and queue banks, lane i on banks i, EPOCH_LEN 256, a tick every 4 cycles (``+test=distinct``)
     - 3.966
     - 4.76 G
     - 64 bytes and up
     - 4.76 G
   * - uniformly hashed flows, as the 1.1 bench measures at 0.832 ns (``+test=workload``, seed 1)
     - 3.891
     - 4.68 G
     - 66 bytes and up
     - 4.65 G
   * - the specification's limit
     - 3.5
     - 4.21 G
     - 76 bytes and up
     - 4.17 G

Line rate for 64-byte frames therefore holds on distinct banks only, and with 0.004 G to spare where those banks never
idle, so a longer epoch or traffic that rotates its banks keeps it. Software must read each drop counter of the
grade at least every 3.57 s, as Ports and registers gives under APB transfers.

The specification's static drop limit stays 3% on VDD and on VSS, taken with 1.8 mW drawn by every register file,
which is the 1.5 mW of 1.0 scaled to the clock. The block is still one level and takes the whole 3% from its M9 pins,
and any drop in the slice's grid above them adds to it.

The grade's hand-off is the same set as that of 1.1: the LEF, the Liberty views of both modes at SS, TT and FF, the
netlist, the SPEF, the constraints of both modes and the GDS, under a manifest. The 1.0 and 1.1 layouts still rebuild
unchanged from the same tree.

Release 2.1 of the grade replaces the layout of release 2.0 in the same spot, with the same ports, pins and
function. Each register-file clock pin now sits behind a clock gate of its own, so the grade draws about 130 mW on
the sign-off workload instead of about 233 mW, and the static drop falls with it. The clock tree is built with
skew on purpose, and the insertion delay at the registers grew from about 199 ps to about 246 ps at SS, so take the
latency from the 2.1 views (``runs/release_2.1_manifest.txt``) and not from those of 2.0. If you need the 2.0
layout, build it from its commit ``aa71f6b`` with ``make adm-1200 NUM_THREADS=8``, as the release 2.1 record
describes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Command
     - What it does
   * - ``make adm-1200``
     - synthesis and layout of the grade into ``build/adm_1200``
   * - ``make signoff-1200``
     - sign-off of the grade against the specification's limits for it
   * - ``make handoff-1200``
     - the grade's hand-off with its manifest

Estimates and known limits
--------------------------

The kit gives both register files a typical Liberty view only, and the constraints derate them by 10% at every corner.
Every timing figure on a path that starts or ends at a register-file pin is therefore an estimate at SS and at FF.
This covers each bank's loop from read data through forwarding, epoch compare and add to the write pins, the read
address and enable paths from the crossbar stations, hold into the timed input pins of every register file, and the
block's worst slack and the views' minimum period of ``clk`` whenever the worst path touches one. No path from or to a
port touches a register-file pin, so the port arcs of the views do not rest on that model. The idle-power ratio
counts only standard-cell power, but the nets into the register files carry the pin capacitance of the typical view,
so it is marked as an estimate too, and the drop figure rests on the specification's 1.5 mW per register file.

Picks on two different queues of one queue bank must issue in different cycles. When the traffic is concentrated on
two busy queues that share a queue bank (queues 1 and 8, for example, both on queue bank 1), the plan's cycle model
of the issue rules gives 3.42 descriptors per cycle, below the 3.5 of uniformly hashed flows. The bench measures
3.443 on queues 1 and 8 (``+test=two_hot_queues``, seed 1; seeds 1 to 8 gave 3.409 to 3.445) and fails below 3.37.
One hot queue alone runs at 3.970 (bench ``+test=hot_queue``), and the queue-bank index folds all
nine queue bits, so the usual numbering of port x 8 + class spreads the queues of one class over the banks.
