Integration notes
=================

The block is one flat level, ``adm``, that the slice's top level places once per slice. It connects to the classifier
on its west edge, the buffer writer on its east edge, the buffer manager on its north edge, and to the APB bus, the
scan controller, the clocks and the resets on its south edge. The port list, budgets and transfer rules are in Ports
and registers.

Outline
-------

The outline is a rectangle 1.5 times as wide as tall, sized for 52% utilization from the measured cell area as the
plan's Floorplan section derives it. It is fixed at RTL freeze and does not change afterwards. The figures below
are those of the layout at 16 flow banks.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Value
   * - die width x height
     - 193.86 x 130.68 um (25,334 um²)
   * - core width x height
     - 189.54 x 126.36 um, 2.16 um inside the die on every side
   * - macros
     - 24, in two rows of 12 along the north and south core edges
   * - signal layers
     - M2 to M7, with M1 for cell pins and rails only
   * - power layers
     - M8 and M9 mesh over sparse M7 straps, with the VDD and VSS pins on M9

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Neighbor
   * - west
     - ``desc_valid``, ``desc_hash``, ``desc_queue``, ``desc_length``, ``desc_tag``, ``desc_ready``
     - classifier
   * - east
     - ``dec_valid``, ``dec_data``
     - buffer writer
   * - north
     - ``bm_fill``, ``bm_tick``
     - buffer manager, across the slice
   * - south
     - ``apb_*``, ``scan_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - APB bus, scan controller, clock and reset sources

The north and south pins stand at the mouths of the channels between the macro pairs, on M5. The west and east
pins are on M4. ``clk`` stands at x = 112.67 um on the south edge, at the mouth of the south channel between flow
banks 14 and 15, which is the channel nearest the middle. The six region clock gates sit in that channel beside it.
The order of the other pins along each edge and their coordinates are set by the floorplan stage and given by the
LEF view.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in function and at 100 MHz during scan shift. ``pclk`` runs at 100 MHz and is asynchronous
to ``clk``. Port budgets count from the mean clock arrival at the block's registers, so the top must balance its own
registers at these ports against the block's insertion delay, which the Liberty views carry.

``rst_n`` and ``presetn`` are active low and asynchronous, and the block synchronizes each in its own domain. The top
needs no synchronizer of its own. Note that ``desc_ready`` and ``dec_valid`` fall as soon as ``rst_n`` falls, and
``apb_ready`` as soon as ``presetn`` falls, through the reset synchronizer's asynchronous clear. The neighbors see
these outputs drop in the middle of a cycle.

In function, ``scan_mode`` and ``scan_en`` must be held at 0. During shift both are 1, the eight chains run on
``clk``, and the APB domain is clocked from ``clk`` through the test clock mux. The functional ports carry no budget
in shift, as the Scan section of Ports and registers describes.

Hand-off views
--------------

``make final`` runs every stage that it needs and writes the views into ``build/adm/``. The Liberty views are written
one corner per session, from constraints without the driving cell of the clock port. With several corners loaded at
once, a view takes the slow corner's clock-to-output, which hides hold misses at the top. A driving cell on the clock
port would add its delay to every arc.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - File
     - Contents
   * - GDS
     - ``7_final.gds``
     - merged layout
   * - LEF
     - ``views/adm.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``views/adm_SS.lib``, ``views/adm_TT.lib``, ``views/adm_FF.lib``
     - timing model of each corner
   * - netlist
     - ``7_final.v``
     - routed netlist with the scan chains stitched
   * - SPEF
     - ``7_final.spef``
     - extracted parasitics
   * - SDC
     - ``7_final.sdc``
     - constraints that the block was closed with

The constraints of both modes, func and shift, stand in ``constraints/``.

Static IR drop
--------------

The specification's limit is a static drop of 3% on VDD and on VSS, with 1.5 mW drawn by every macro. The block is
one level, so it takes the whole 3%, measured from its M9 supply pins as ideal sources. Any drop in the slice's grid
above those pins adds to the block's and is not part of this figure.

Estimates
---------

The kit gives both SRAM macros a typical Liberty view only, and the constraints derate them by 10% at every corner.
Every timing figure on a path that starts or ends at an SRAM pin is therefore an estimate at SS and at FF. This covers
the bank loop from read data (218 ps after the read clock) through forwarding, epoch compare and add to the write
pins, the read address and enable paths from the flow crossbar station and the queue crossbar, hold into the timed
input pins of every macro, and the block's worst slack whenever its worst path touches a macro. The idle-power ratio
counts only standard-cell power, but the nets into the macros carry the pin capacitance of the typical view, so the
ratio is marked as an estimate too. The drop figure rests on the specification's 1.5 mW per macro and not on a macro
model. No path from or to a port touches a macro pin, so the port arcs of the Liberty views do not rest on the SRAM
model.
