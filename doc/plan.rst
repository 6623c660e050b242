Igilgili-ADM admission block
============================

The design
----------

The block decides, for every packet descriptor that the classifier hands it, whether the buffer writer admits or
drops the packet. It is the flow-aware fair admission unit of one 3.2 Tb/s slice, and a 25.6 Tb/s switch carries
eight of them. For every flow bucket it keeps a byte count in the current epoch, and for every queue it keeps a
threshold and the number of active flows in the current and the previous epoch. A packet is dropped when its flow
holds more than its fair share of the queue's threshold, and the share shrinks as the common packet buffer fills.

Up to four descriptors enter on the west edge in each cycle. Each decision leaves on the east edge, on the lane its
descriptor came in on, a fixed number of cycles after the descriptor was picked. The block is one level with top
module ``adm``, placed flat in ASAP7 and clocked at 1.0 GHz. With its 16 flow banks it holds 38,612 standard cells
and 24 SRAM macros.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Copies
     - Contents
   * - ``adm_lane``
     - 4
     - input register, index computation, 8-entry FIFO, registered ready
   * - ``adm_issue``
     - 1
     - pick from 16 candidates with bank masks, sweep and threshold-write slots, epoch stamp
   * - ``adm_xbar_flow``
     - 1
     - lanes to flow banks, one station
   * - ``adm_flow_bank``
     - FLOW_BANKS
     - SRAM wrapper, read-modify-write with forwarding, sweep pointer, initialization
   * - ``adm_xbar_queue``
     - 1
     - flow banks to 8 queue banks, up to four merged picks per queue bank, two stations
   * - ``adm_queue_bank``
     - 8
     - SRAM wrapper, read-modify-write with forwarding, epoch roll, threshold write, sweep, initialization
   * - ``adm_xbar_return``
     - 1
     - queue banks to the four lanes, one station
   * - ``adm_decide``
     - 4
     - product, fill scaling, compare, output register, drop counter
   * - ``adm_epoch``
     - 1
     - tick counter, epoch advance held while a sweep is behind
   * - ``adm_apb``
     - 1
     - APB slave on ``pclk``, four-phase request and acknowledge, registers in the core domain

The SRAMs, clock gates, synchronizers, the test clock mux and the reset synchronizers stand behind the wrappers
``adm_sram_flow``, ``adm_sram_queue``, ``adm_clock_gate``, ``adm_sync``, ``adm_clock_mux`` and ``adm_reset_sync``.
FLOW_BANKS is the sizing parameter. Any value from 8 to 16 is legal, and the block uses 16, the legal value whose
cell count comes nearest 50,000. The trial synthesis that chose it is given under Floorplan.

Pipeline
--------

Every bank operation is issued by the issue stage, stamped there with the current epoch, and passes through one fixed
pipeline. This holds for descriptors, sweep visits and threshold writes alike. Once a descriptor has been picked
nothing stalls it, because all contention is settled at issue. Operations on one bank therefore keep issue order, and
their stamps never go backward.

The table counts rising edges of ``clk`` from edge n, at which the descriptor is accepted (``desc_valid`` and
``desc_ready`` both high). It gives the earliest edges. Every cycle that a descriptor waits in its lane window beyond
its first candidate cycle moves all later edges by one.

.. list-table:: Registers along the pipeline
   :header-rows: 1
   :widths: 14 18 68

   * - Edge
     - Unit
     - Register loaded
   * - n
     - lane
     - input register with the raw descriptor
   * - n+1
     - lane
     - FIFO entry with flow bank, word, bucket, queue bank, queue word and units
   * - n+2
     - issue
     - issue register with the epoch stamp
   * - n+3
     - flow crossbar
     - station in the central band
   * - n+4
     - flow bank
     - SRAM read, with address and enable driven from the station
   * - n+5
     - flow bank
     - SRAM write of the updated word, bank result register
   * - n+6, n+7
     - queue crossbar
     - two stations
   * - n+8
     - queue bank
     - SRAM read
   * - n+9
     - queue bank
     - SRAM write of the updated word, queue result register
   * - n+10
     - return crossbar
     - station toward the east edge
   * - n+11, n+12
     - decision
     - product and scaled threshold
   * - n+13
     - decision
     - output register, which drives ``dec_valid`` and ``dec_data``

The buffer writer samples the decision at edge n+14, so the latency without contention is 14 cycles. A descriptor
that enters the issue register at edge i is sampled at edge i+12. The specification's limit is 20 cycles, which
leaves room for six more stations should placement ask for them. Each bank drives its SRAM write pins
combinationally from the read data in the cycle after the read, through forwarding, epoch compare and add. This
loop must close in one cycle against the macro's pins.

A cycle model of the issue rules with uniformly hashed flows gives the planned rates in descriptors per cycle
below. The last column holds the rates that the testbench measured on the RTL at 16 flow banks with seed 1, each
with the run that measured it.

.. list-table:: Throughput
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Traffic
     - 8 banks
     - 12 banks
     - 16 banks
     - measured, 16 banks
   * - random queues
     - 3.73
     - 3.85
     - 3.89
     - 3.887, ``+test=workload``
   * - one hot queue
     - 3.97
     - 3.99
     - 4.00
     - 3.970, ``+test=hot_queue``
   * - queue numbered port x 8 + class, one class
     - 3.78
     - 3.89
     - 3.92
     -

Four per cycle is line rate for 80-byte frames, and 3.5 per cycle for frames of 96 bytes and up. Traffic whose four
lanes always find distinct flow banks and distinct queue banks runs at 4.0 per cycle while those banks have idle
slots for their sweep visits, as when the lanes' banks rotate every cycle, where ``+test=distinct`` measures 4.000.

When a lane sends to one flow bank and one queue bank in every cycle, those banks never idle. A bank does one
read-modify-write per cycle and every word must be rewritten within 13 epochs (Epoch and sweep), so each visit that
such a bank owes takes a pick slot once it has been busy for 64 cycles. A lane then loses at most the 15 slots an
epoch that its flow bank and queue bank owe, and its rate is at least 4 x (1 - 15 / E) for an epoch of E cycles. With
lane i on flow bank i and queue bank i, EPOCH_LEN 256 and a tick every 4 cycles (E = 1,024, bound 3.941), the same run
measures 3.966 per cycle over 8 epochs, with a worst latency of 20 cycles, and ``desc_ready`` falls in some cycles.
This misses the specification's four per cycle across distinct banks. The figure ``distinct_rate`` that the
specification's goal takes is the lower of the two cases, so the sign-off shows the miss, which stands in
``signoff/pending``. The loss per lane falls as the epoch grows (4 x 15 / E).

Known limit
~~~~~~~~~~~

Two queues on one queue bank can share a cycle only if they are the same queue. When the traffic is concentrated on
two busy queues that fall on the same queue bank, the block takes 3.42 descriptors per cycle, below the 3.5 of the
uniform case. The specification accepts this. The queue-bank index folds all nine queue bits, so the usual numbering
spreads the queues of one class over the banks.

Function in figures
-------------------

.. list-table:: Index and unit fields of a descriptor
   :header-rows: 1
   :widths: 20 56 24

   * - Field
     - Value
     - Bits
   * - flow bank
     - (hash[31:16] x FLOW_BANKS) >> 16
     - 4
   * - flow word
     - hash[6:0]
     - 7
   * - bucket
     - hash[8:7]
     - 2
   * - queue bank
     - queue[2:0] ^ queue[5:3] ^ queue[8:6]
     - 3
   * - queue word
     - queue[8:3]
     - 6
   * - units
     - (length + 63) >> 6, and 1 for a length of 0
     - 9 (1 to 256)

The queue bank and queue word together name exactly one of the 512 queues.

Epoch
   The epoch is 4 bits and steps through 1 to 15, then back to 1. It is 1 after the core reset. The epoch before 1
   is 15. A tag of 0 marks an empty bucket or queue word.

Flow bucket
   Bucket b of a flow word is bits [16b+15:16b], holding {tag[3:0], count[11:0]} with the count in 64-byte units. A
   descriptor stamped e finds its bucket with tag e and adds its units, saturating at 4095. A bucket with any other
   tag has aged out. It restarts at the descriptor's units with tag e, and the descriptor counts as a new flow. The
   other three buckets are written back unchanged.

Queue word
   A queue word holds the threshold in bits [25:0], the current flows in [39:26], the previous flows in [53:40] and
   the tag in [57:54]. Bits [63:58] are 0. Every operation stamped e first rolls the word. A tag equal to e leaves it
   as it is. A tag equal to the epoch before e moves current to previous and clears current. Any other tag clears
   both. The tag then becomes e, and the threshold is kept.

Queue operations
   A group of merged picks on one queue rolls the word and adds its new flows to current, saturating at 16383. The
   new flows count in ascending lane number, so lane l sees the rolled current plus the new flows of the lanes of
   the group up to and including l. A threshold write rolls the word and replaces the threshold. A sweep visit only
   rolls the word.

Decision
   A descriptor is dropped when count x max(current, previous, 1) x 16 > threshold x (16 - fill). The count is the
   bucket's count after this descriptor's update, and current is the value that this descriptor's lane sees. The
   floor of 1 is there because a queue that receives a descriptor has at least one active flow, even when its flow
   found the bucket already current. The fill is the 4-bit ``bm_fill``, taken at the edge that Ports and registers
   gives under Fill level and tick. Each lane counts its drops in a 32-bit counter that wraps.

Issue rules
-----------

The issue stage holds a rotating lane pointer ``rot`` (2 bits, 0 after reset), one pending threshold write with its
wait counter, and for every flow bank and queue bank a count of owed sweep visits and a starve counter. In every
cycle it applies these steps in order:

1. Reservations, from registered state. A pending threshold write whose wait counter is at least 8 (THR_FORCE)
   reserves its queue bank. A bank whose sweep is forced, which means it owes visits and its starve counter is at
   least 64 (SWEEP_FORCE), reserves itself for a sweep visit. When a forced threshold write and a forced sweep name
   the same queue bank, the write takes the slot and the sweep stays forced.
2. Picks. The lanes are taken in the order rot, rot+1, rot+2, rot+3 (mod 4). Each lane picks at most one entry,
   the oldest entry p of its window for which all three conditions hold:

   a. its flow bank is not reserved and not used by a pick of a lane taken earlier in this cycle;
   b. its queue bank is not reserved, and every earlier pick in this cycle on that queue bank names the same queue
      word;
   c. no older entry of the same window has the same flow bank.

3. Other operations. A pending threshold write that is not forced issues if no pick uses its queue bank and no forced
   sweep has reserved it. Every bank that owes visits and has no forced reservation issues a sweep visit if no pick
   and no threshold write uses it. Forced operations issue in the slots they reserved. A bank takes at most one
   operation per cycle.
4. Rotation. ``rot`` advances by one at the end of every cycle in which at least one lane window is non-empty.
5. Stamp. Every operation issued in the cycle carries the current epoch.

A lane's window holds the oldest four entries of its FIFO, or fewer when it holds fewer. An entry written to the
FIFO at edge n+1 is a candidate in the cycle that ends at edge n+2. Picks on one queue in one cycle merge into a
single queue-bank operation.

A bank's starve counter is 0 while the bank owes nothing and returns to 0 whenever it issues a sweep visit. In every
other cycle in which the bank owes visits it counts up, saturating. The threshold wait counter counts the cycles that
a write is pending and clears when it issues.

Rule c keeps the descriptors of one flow on one lane in order, because they share a flow bank. Because every lane
with entries comes first in the order at least once in four cycles, and its oldest entry then loses only to a
reserved slot, a lane's oldest entry is picked within four cycles plus four cycles for each forced operation that
reserves one of its banks.

Epoch and sweep
---------------

The epoch timer counts ``bm_tick`` pulses after a register at the north edge, ticks during initialization included.
Its 16-bit tick count goes up at every edge at which the registered tick is 1 and the advance is not yet due. With
EPOCH_LEN not 0, the advance is due while the count is at least EPOCH_LEN. The epoch advances at the first edge at
which the advance is due and no bank owes a sweep visit. At that edge the tick count returns to 0, every flow bank
comes to owe 10 visits and every queue bank 5. EPOCH_LEN = 0 stops the epoch, and the count then goes on and wraps at
16 bits. The reset value of EPOCH_LEN is 1024. Ports and registers gives the exact edges.

A flow bank's sweep visit takes the word at the bank's own 7-bit sweep pointer, empties every bucket whose tag
differs from the visit's stamp, writes the whole word and moves the pointer on by one. A queue bank's visit rolls
the word at its own 6-bit pointer and writes it back. With 10 of 128 and 5 of 64 words an epoch, every word is
visited at least once in every 13 consecutive epochs. The epoch does not advance while a sweep is behind that pace,
so a stored tag is never more than 13 epochs old and never aliases a live tag after the 4-bit wrap. A visit does to
a word only what the next descriptor on it would do, so sweeps change no decision. They cost bank slots only, which
the issue rules take from idle slots first. A bank that has had no idle slot for 64 cycles loses one pick slot per
visit.

Initialization
~~~~~~~~~~~~~~

SRAM contents are random at power-up and after a core reset, and nothing reads a word before initialization has
written it. When the core reset ends, every flow bank writes its 128 words to 0 and every queue bank writes its 64
words with the threshold all ones (26'h3FFFFFF), both flow counts 0 and tag 0, one word per cycle. ``desc_ready``
rises once every bank has finished. Nothing is owed to the sweep after initialization.

What a reset of one domain does
-------------------------------

``rst_n`` alone returns every core register and bank to its reset state. The FIFOs and the pipeline are emptied,
so descriptors in flight get no decision. Thresholds and flow counts are initialized again, EPOCH_LEN returns to 1024,
the drop counters to 0 and the epoch to 1. The APB half keeps running and answers every access with an error until
initialization is done.

``presetn`` alone resets only the ``pclk`` half of the APB bridge. The core keeps running and keeps every register,
threshold and count, except the count of a DROP_COUNT read that the bridge had taken before ``presetn`` fell, which is
cleared and lost (Ports and registers, APB reset during a read).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 16 34

   * - Role
     - Macro
     - Count
     - Size (um)
     - Word
   * - flow bank
     - ``fakeregfile_128x64``
     - FLOW_BANKS
     - 8.36 x 33.6
     - four buckets
   * - queue bank
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - one queue

Both macros have one read port and one write port with their own clock pins, and both pins are on ``clk``. Read data
appears 218 ps after ``rclk``. Every signal pin lies on the west edge of the macro in R0, on M4. The write mask is
tied high and every write writes the whole word, which takes 64 pins of each macro out of timing and hold repair. A
read of the word being written at the same edge returns the old word. Each bank therefore forwards the last word it
wrote. An operation writes at the edge after its read, so only the operation right behind it can miss the write,
and one-deep forwarding is enough. The kit's simulation model has the wrong ports, so the project has its own. The
kit gives these macros a typical Liberty view only, so every timing figure through their pins is an estimate.

Floorplan
---------

Data flows from west to east along the long side of the block. The 24 macros stand in two rows of 12 along the north
and the south edges of the core. The north row holds flow banks 0 to 7 and then queue banks 0 to 3, and the south row
holds flow banks 8 to 15 and then queue banks 4 to 7. In each row the macros are paired, MY then R0, so that the two
pin edges of a pair face one channel between them and the blank backs of neighboring pairs abut, which gives six
channels a row. Each bank's read-modify-write logic is placed in its channel against its pins. The placement script
finds the macros by instance name, places them by bank index and derives every position from the number of
flow-bank macros in the netlist. An odd count would leave one macro alone with its own channel.

The channels carry no placement blockage. Instead, M5 is kept off a strip 0.12 um wide along the pin edge of every
macro. Vias dropped from M5 onto the M4 pins at the very edge left shorts that the router could not clear, while the
pins route clean from the channel side on M4. Standard cells keep 2 um away from the pin edge of a macro and 1 um
from its other edges.

The central band between the rows holds the lanes at the west end, the issue arbiter beside them, the crossbar
stations along the middle and the decision units at the east end. The queue crossbar is the longest reach, from the
westmost flow bank to the eastmost queue bank of the other row, about 270 um pin to pin over three stations.

Sizes
~~~~~

Trial synthesis of one RTL, with only FLOW_BANKS changed, gave these cell counts:

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - FLOW_BANKS
     - 8
     - 11
     - 12
     - 13
     - 14
     - 16
   * - cells
     - 31,141
     - 33,963
     - 34,341
     - 35,417
     - 36,491
     - 38,634

Each flow bank with its share of the crossbars adds about 940 to 1,070 cells, not the 1,600 of the planning estimate,
so every legal value falls well short of 50,000, which would take about 27 flow banks. The sizing rule therefore picks
16, the legal value nearest 50,000, and no logic is added to reach a size. Synthesis of the final RTL at 16 flow banks
gives 38,612 cells, of which 8,493 are flops, with 5,480.7 um² of standard cells and 6,237.6 um² of macros by their
Liberty area. The floorplan stage swaps the flops for scan flops and measures the standard-cell area A\ :sub:`cells`
again, and the macro area A\ :sub:`macro` comes from the LEF outlines. The outline is sized from these two areas for
52% utilization, and the die, which is the block's rectangle, is made exactly 1.5 times as wide as tall on the kit's
grid of 0.27 um rows and 0.054 um sites. A die of n rows is 0.27 n um tall and 0.405 n um wide, which is a whole
number of sites (7.5 n) only when n is even. The die therefore grows in steps of two rows, 0.81 x 0.54 um, and the
core lies 2.16 um (8 rows, 40 sites) inside it on every side. Of these steps, 482 rows come nearest 52%. 480 rows
would give 52.35% and 484 rows 51.46%.

.. list-table:: Derivation of the outline
   :header-rows: 1
   :widths: 18 44 38

   * - Size
     - Rule
     - At 16 flow banks
   * - macro area
     - A\ :sub:`macro` = FLOW_BANKS x 8.36 x 33.6 + 8 x 8.36 x 28.0 um²
     - 16 x 280.90 + 8 x 234.08 = 6,367.0 um²
   * - cell area
     - A\ :sub:`cells`, measured after the scan swap
     - 6,098.8 um²
   * - core area wanted
     - (A\ :sub:`cells` + A\ :sub:`macro`) / 0.52
     - 12,465.8 / 0.52 = 23,972.7 um²
   * - die height
     - an even number of rows, with the core area nearest the one wanted
     - 482 rows, 130.14 um
   * - die width
     - 1.5 x die height
     - 195.21 um, 3,615 sites
   * - die
     - width x height
     - 195.21 x 130.14 um, 25,404.6 um²
   * - core W x H
     - the die less 2.16 um on every side
     - 190.89 x 125.82 um, 24,017.8 um²
   * - utilization
     - (A\ :sub:`cells` + A\ :sub:`macro`) / (W x H)
     - 12,465.8 / 24,017.8 = 51.9%
   * - longer row
     - n = ceil(FLOW_BANKS / 2) + 4 macros, in ceil(n / 2) channels
     - 12 macros, 6 channels
   * - channel width
     - (W - 8.36 n) / ceil(n / 2), snapped down to the sites, at least 12 um
     - (190.89 - 100.32) / 6 = 15.095, so 15.066 um
   * - central band
     - H - 2 x 33.6 between the flow banks, 11.2 um more between the queue banks
     - 58.61 um and 69.78 um as placed

The RTL is frozen at commit ``ebc359f``, the last change to rtl/, and the outline is frozen with it. From now on an
RTL change needs a reason from a report, a review or a failing test. The outline is a committed input of the flow.
``flow/settings.tcl`` holds the die box (0 0 195.21 130.14) and the core box (2.16 2.16 193.05 127.98), and the
floorplan stage takes them as they stand instead of sizing the core from the netlist. It stops with an error when the
netlist's utilization of the frozen core lies more than one point from 52%, so an area change that would need another
outline shows at the floorplan. The specification's locked limits hold the die to at most 25,450 um².

The first layouts sized the core, not the die, to 1.5:1, which gave a die of 193.86 x 130.68 um (1.484:1). The
floorplan check now measures the aspect of the die and compares the die and core with the frozen boxes, and it fails
on that earlier outline. It also holds the floorplan to 52% utilization within one point, and the placed design to
the bank order, the macro orientations, the 12 um channel minimum, the pin-edge keep-outs, the pin sides, the place of
every pin in the pin order, the clock pin, the routing layers and the scan chains.

.. list-table:: Plan against the built block
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan estimate, 12 flow banks
     - Built, 16 flow banks
   * - standard cells
     - 48,000
     - 38,612
   * - standard-cell area after the scan swap
     - 6,000 um²
     - 6,098.8 um²
   * - core (W x H)
     - 180.1 x 120.1 um
     - 190.89 x 125.82 um
   * - channel width
     - 19.3 um
     - 15.066 um
   * - central band
     - 52.9 um
     - 58.61 um

Pins
~~~~

Every signal pin has a fixed place, written by ``scripts/pin_order.py`` (``make pin-order``) into the committed file
``flow/adm_pins.csv`` from the frozen outline, the macro sizes and the ports of the top module. The floorplan stage
places every pin from that file. The west and east pins stand on M4 in the band between the macro rows, from 36.76 um
(the south row's tallest macro and its 1 um halo) to 93.37 um (the same below the north row). The band is cut into
four quarters of 14.15 um, one a lane from lane 0 at the south, and each lane's pins are centred on its quarter. A
west lane has 65 pins (valid, ready, tag, length, queue, hash) 4 tracks apart, 0.192 um, so it takes 12.3 um of its
quarter. An east lane has 11 pins (valid and 10 data bits) 10 tracks apart, 0.48 um. The north and south pins stand on
M5 at channel mouths, where they reach the central band without crossing a macro. ``clk`` takes the middle south
channel, with ``rst_n`` beside it, the scan group the channel west of it and the APB group the channel east of it. The
APB group has 83 pins 2 tracks apart, 0.096 um, and spans 7.9 um of the 15.066 um mouth. The fill level and the tick
take the middle north channel. The script fails if a group comes within 2 um of a macro at its channel mouth, if two
pins of an edge stand closer than two tracks, or if the pins and the ports differ. The integration notes give the
groups with their positions.

Layout pictures
~~~~~~~~~~~~~~~

The pictures follow the data from the west pins through the lanes, the issue arbiter and the flow crossbar into the
bank channels, and from the queue and return crossbars through the decision units to the east pins. ``make pictures``
draws them from the final and the clock-tree layouts. Registers are coloured by instance name, and each synthesized
logic cell takes the colour of the nearest register that it feeds.

.. figure:: images/adm_units.png
   :width: 100%

   Placement coloured by unit, layout of commit ``1689a9c``.

.. figure:: images/adm_routed.png
   :width: 100%

   Routed signal and clock wiring on M2 to M7, with cells, fill and supply nets hidden.

.. figure:: images/adm_congestion.png
   :width: 100%

   Global-route congestion of the clock-tree database. The register files block M2 to M4, so their areas read full.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.0 ns in mode func, 10 ns in mode shift
     - everything but the APB slave
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - the APB slave and its half of the handshake

The clock pin stands on the south edge at the mouth of the south channel nearest the middle of the core, between
flow banks 14 and 15. Six region clock gates are fixed at the mouth of that channel beside the pin, so that an idle
region stops its whole subtree. They serve the lanes with the issue stage, the flow banks of each row, the queue
banks of each row, and the queue and return crossbars with the decision units. The epoch timer, the core half of
the APB bridge, the input registers of ``bm_fill`` and ``bm_tick`` and the per-region reset copies stay on the
ungated trunk. The sweep counters sit in the issue stage behind the gate of the lanes, whose enable includes every
event that can change them (a sweep visit owed, an advance and a pending threshold write). The SRAM clock pins are
taken off the clock net while the tree is built, so that they get no macro tree of their own. Each register file is
then hung on the leaf of its nearest register through a buffer of its own beside its clock pins, because the two
pins load 50 fF and would slow the leaf's edges past the clock slew limit.

A region's gate is open while an operation enters or is inside the region, while the core is in reset, during
initialization and for two cycles after it. Synchronous resets and initialization writes need clock edges, which is
why the gates are held open then. A region's valid bits are cleared by a clock edge before its gate closes, so that
no stale valid repeats when the gate opens again. Every gate is an ``ICGx1_ASAP7_75t_L`` whose test enable is
``scan_en``, so all gates pass the clock during shift.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and released through
a two-flop reset synchronizer in its own domain, whose output drives synchronous resets. ASAP7's scan flops have no
reset pin, so only the synchronizer flops use the kit's flops with an asynchronous reset, and these stay out of scan.
A synchronous reset acts only at the next edge, so ``desc_ready``, ``dec_valid`` and ``apb_ready`` are each ANDed
with their domain's synchronizer output, which falls as soon as the reset is asserted. No port therefore completes a
transfer while the logic behind it is in reset.

Each APB access crosses to ``clk`` by a four-phase request and acknowledge over two-flop synchronizers. Address, write
flag and data are held stable while the request is high, and read data is held stable while the acknowledge is high.
These are the only crossings between the two clocks.

In mode func, ``scan_mode`` and ``scan_en`` are 0. In mode shift both are 1 and ``clk`` runs at 100 MHz. A test
clock mux then feeds ``clk`` to the APB domain, and the reset synchronizers are bypassed.

Scan
----

The block has eight chains. After global placement the core flops are cut into seven stripes of equal count from
west to east, so the seven core chains hold 1,200 or 1,201 flops each. Inside a chain the flops are grouped by their
gated clock, so that a chain crosses between differently gated clocks, and needs hold buffers there, only a few
times. An eighth chain holds the 78 flops of the APB domain behind the test clock mux. The six synchronizer flops
and the reset synchronizers stay off the chains. Shift runs at 100 MHz on ``clk``, about 12 us a pattern. The scan
ports stand in the RTL with their outputs tied low until the chains are stitched.

The shift constraints leave ``scan_en`` free. Capture paths are then timed as well as shift paths, including the
crossings between the core and APB domains, which the test mux turns into paths on ``clk`` at 10 ns. Their hold is
repaired at both corners. The specification's limits give the functional ports no budget in mode shift, so every
path from or to them is bounded by a 1 ns maximum delay there, without a hold check.

Power grid
----------

Signals route on M2 to M7. M1 holds the cell pins and the rails and is reached only inside pins, and M8 and M9 carry
power only. Rails run on M1 and M2 along the rows. Straps on M5 cross the macros to reach their M4 supply pins, M6
carries straps above them, and a mesh on M8 and M9 carries the block's VDD and VSS pins on M9. Sparse M7 straps, one
pair every 10.8 um, connect M6 to the mesh, because M8 straps stacked directly on M6 broke the kit's via spacing and
M7 width rules. The static drop must stay within 3% on VDD and on VSS with 1.5 mW drawn by every macro. The block is
one level, so it takes the whole 3%.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 20 20

   * - Target
     - Specification's limit
     - Plan
     - Measured by
     - Measured
   * - clock at SS (0.63 V, 100 C), hold at SS and FF, uncertainty 30 ps setup and 10 ps hold, 5% OCV
     - 1.0 ns
     - stations, one-cycle bank loops
     - sign-off timing
     -
   * - latency without contention
     - at most 20 cycles
     - 14
     - bench ``+test=distinct``, figure latency_cycles
     - 14
   * - rate on distinct banks
     - 4.0 per cycle
     - 4.0 on banks with idle slots, at least 4 x (1 - 15 / E) on banks that never idle
     - bench ``+test=distinct``, figure distinct_rate (the lower of rotating and fixed banks)
     - 3.966 (missed; 4.000 on rotating banks)
   * - rate on uniformly hashed flows
     - at least 3.5 per cycle
     - 3.85
     - bench ``+test=workload``, figure uniform_rate
     - 3.887
   * - rate with all traffic on one queue
     - at least 3.5 per cycle
     - 3.99
     - bench ``+test=hot_queue``, figure hot_queue_rate
     - 3.970
   * - standard cells
     - about 50,000
     - 48,000
     - first synthesis, then FLOW_BANKS
     - 38,612 (synthesis at 16 flow banks)
   * - SLVT share
     - at most 28% of cells
     - LVT base
     - project script
     -
   * - idle power, descriptors stopped, epoch timer running
     - at most 15% of full load
     - region clock gates
     - project script, from the two windows of the workload run
     -
   * - static IR drop
     - 3% on VDD and VSS
     - M8 and M9 mesh over M7 straps
     - sign-off ir
     -
   * - outline
     - 52% utilization, 1.5 aspect
     - derived outline
     - floorplan check
     - 51.9%, 1.500 (frozen outline, at the floorplan)

The testbench figures come from the RTL at 16 flow banks with seed 1. An empty cell has no figure yet.

The 1.2 GHz grade
-----------------

The grade ``adm_1200`` runs ``clk`` at 1.2 GHz so that four descriptors a cycle carry line rate for the smallest
frames. A 64-byte frame takes 84 bytes on the wire with its preamble and inter-frame gap, so a 3.2 Tb/s slice carries
3.2e12 / (84 x 8) = 4.76 G frames a second. Four descriptors a cycle carry that at 1.19 GHz when the lanes find
distinct banks with idle slots for their sweep visits, and 3.966 a cycle (4.764 G a second at 1.202 GHz) when they
never idle. The grade's period is 0.832 ns (1.202 GHz): the longest period at or under 1/1.2 GHz whose half period
is a whole picosecond. The testbench keeps a time precision of 1 ps, so at 0.832 ns its clock runs at exactly the
constrained period; at 0.833 ns its half period of 0.4165 ns would run as 0.417 ns and its clock at 0.834 ns, slower than
the grade. The integration notes give the rates for larger frames and other traffic.

The grade is a new netlist and layout of the block of release 1.1. It keeps these from release 1.1, so you can place
either grade in the same spot of the slice:

- the function, with the read-to-clear drop counters, and every port with its name and width
- the outline of 195.21 x 130.14 um and the pin order
- the 16 flow banks and 8 queue banks in the macro rows given under Floorplan
- every register station of Pipeline, and with them the latency without contention of exactly 14 cycles

The 1.1 testbench checks every decision at its exact edge s = n + 14 + w, and it runs on the grade unchanged with
``+period_ns=0.832``. A station added for timing would move every decision one edge later and fail every check, so
none is added. Logic may be restructured inside a stage only. The grade's RTL is the 1.1 RTL. Only where a timing
report shows that the flow cannot close a path does the grade get one patch of its own, and each change in it cites
that report. The grade's constraints, settings and stage scripts stand in ``adm_1200/``, which the 1.0 and 1.1 builds
never read, so those two layouts still rebuild unchanged from the same tree.

.. list-table:: Release 1.0 and 1.1 against the 1.2 GHz grade
   :header-rows: 1
   :widths: 34 20 20 26

   * - Item
     - 1.0 and 1.1
     - 1.2 GHz grade
     - Reason
   * - ``clk`` in mode func
     - 1.000 ns
     - 0.832 ns
     - line rate for 64-byte frames, at a half period of whole picoseconds
   * - ``desc_*`` input and ``desc_ready`` output delay
     - 0.450 ns
     - 0.375 ns
     - 45% of 0.833 ns, rounded up (45.1% of 0.832 ns)
   * - ``dec_*`` output delay
     - 0.500 ns
     - 0.417 ns
     - 50% of 0.833 ns, rounded up (50.1% of 0.832 ns)
   * - ``bm_*`` input delay
     - 0.550 ns
     - 0.459 ns
     - 55% of 0.833 ns, rounded up (55.2% of 0.832 ns)
   * - bound on a crossing or an asynchronous input, both modes
     - 1.0 ns
     - 0.832 ns
     - one core period
   * - register-file power at full rate, for the static IR drop
     - 1.5 mW
     - 1.8 mW
     - dynamic power scales with the clock
   * - ``pclk``, and ``clk`` in mode shift
     - 10 ns, 10 ns
     - 10 ns, 10 ns
     - unchanged
   * - uncertainty, OCV and corners
     - 30 ps setup, 10 ps hold, 5%, setup at SS, hold at SS and FF
     - the same
     - unchanged
   * - latency without contention
     - 14 cycles
     - 14 cycles
     - the 1.1 testbench runs unchanged
   * - utilization of the core
     - 52%, set by the outline
     - reported, not set
     - the outline is frozen

Each port delay keeps its boundary's share of a 0.833 ns cycle, rounded up, as the specification's limits give them;
at 0.832 ns they are 45.1%, 50.1% and 55.2% of the cycle, which leaves the rounding to the block. The
rates per cycle, the SLVT share, the idle ratio and the IR-drop limit of 3% stay as the specification gives them. Hold
does not depend on the period, so hold at FF is the same task as in 1.0. The frozen core has room for about 260 um² of
cells beyond those of 1.0 before its utilization passes 53%, and faster adders in the 64 bucket paths could use that
up. The floorplan stage therefore reports the grade's utilization, and routability is judged at global route. The
floorplan of 1.0 stays unless a path report calls for a change, and any change keeps the outline and the pins.

The register files have a typical Liberty view only, so every figure below that passes through their pins is an
estimate.

Bank loop budget
~~~~~~~~~~~~~~~~

At 1.0 GHz the worst setup path of the 1.0 layout is the read-modify-write loop of flow bank 13, at +30.1 ps in the
worst-path record (``runs/worst_paths.rst``). In that report the read clock arrives 295.4 ps after the launching
edge and the write clock 249.2 ps after the capturing edge, 46 ps earlier. The 45 ps of clock reconvergence credit
only cancels this gap and leaves the loop no margin. With 50 ps of setup at the write pins and 30 ps of uncertainty, the
loop has T - 81 ps from ``rclk``. The table takes it to the grade's period.

.. list-table:: Loop of flow bank 13 at 0.832 ns
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period T
     - 832
   * - write clock earlier than read clock
     - -46
   * - clock reconvergence credit
     - +45
   * - uncertainty
     - -30
   * - setup at the write pins
     - -50
   * - available from ``rclk``, T - 81
     - 751
   * - read, ``rclk`` to read data
     - -240
   * - available after the read
     - 511
   * - used after the read by the 1.0 netlist
     - 649
   * - slack
     - -138

.. list-table:: The 649 ps after the read, from the 1.0 record
   :header-rows: 1
   :widths: 30 45 25

   * - Part
     - Cells
     - ps
   * - forwarding
     - AO32 and NAND2
     - 63.0
   * - carry
     - eight full adders in a ripple
     - 279.1
   * - saturation and select
     - seven gates
     - 141.5
   * - write pin
     - three hold buffers and the wire to the pin
     - 165.3

The fixes, in the order of what they can give:

1. Hold cells off the setup-critical bits, up to 164 ps. Hold at the write pins is repaired on the short branches,
   the bits that pass a bucket through unchanged, and never on a bit whose setup slack is within 100 ps.
2. A fast adder and select, up to about 200 ps of the 420 ps of carry, saturation and select. The fresh count of an
   aged-out bucket and the sum are computed side by side, the epoch compare selects between them, and saturation is
   taken from the carry out. A delay target in synthesis is tried first, and the RTL is changed only if that falls
   short.
3. SLVT on the few LVT cells left, about 30 ps, because 10 of the 17 logic cells after the read are SLVT already.

Placement gives little here, since the loop's wire after the read adds up to about 5 ps. Because the loop rests on the
typical-only register-file model, it should close with some tens of ps to spare rather than at zero. The queue-bank
loop (64x64, epoch roll and increment) and the 16-candidate pick of the issue stage are the next path classes to
watch. The first placed run of the grade lists every path class within 150 ps of its worst, with a fix for each one
that misses.

``make adm-1200`` builds the grade's layout into ``build/adm_1200``, and ``make signoff-1200`` signs it off against the
specification's limits for the grade. The README gives the current release's measured figures with the run that
made each, and the release records give those of every release.

Release 2.1
-----------

Release 2.0 signs off the grade at 0.832 ns, but two of its costs have one cause each, and both sit at the register
files. Release 2.1 recovers them on the same level, limits, outline, pins, pin order, bench and pipeline stations. Its
layout replaces 2.0 as the grade's release, and 2.0 still builds from its own commit (``aa71f6b``).

- Area. Each register file asks for 50 ps of hold on every input pin, and hold uncertainty adds 10 ps. In 2.0 the
  register files see the clock 20 to 60 ps after the registers that launch into them, so the short branches into
  their pins are padded with delay cells.
- Power. The register-file model charges 1.345 pJ on each edge of each of its two clock pins, whatever the
  enables. At 1.202 GHz that is 6.47 mW a register file and 155.2 mW for the 24, although a flow bank reads and writes
  on about a quarter of the cycles and a queue bank on about half.

The estimate below was taken from the 2.0 layout (run g_832, byte for byte the layout of clean-2.0b) before any 2.1
layout was built. ``make skew-1200``, ``make delay-cells-1200`` and ``make power-classes-1200`` make its reports.

Delay cells of 2.0
~~~~~~~~~~~~~~~~~~

.. list-table:: Delay cells of the 2.0 layout by the pin they serve and by who put them in
   :header-rows: 1
   :widths: 34 18 14 18 16

   * - Served pin
     - branch repair
     - end padding
     - the router's hold repair
     - all
   * - register-file write data
     - 5,518
     - 0
     - 0
     - 5,518
   * - register-file address
     - 1,129
     - 0
     - 280
     - 1,409
   * - register-file enable
     - 83
     - 0
     - 42
     - 125
   * - register end in func
     - 0
     - 0
     - 757
     - 757
   * - scan link in shift
     - 0
     - 76
     - 321
     - 397
   * - all
     - 6,730
     - 76
     - 1,402
     - 8,208

The clock-tree stage put in 6,625 of the branch cells, 63 of the end cells and 829 of the router's, global routing
the rest but 66, which the ECO added. The release 2.0 record counts the first two columns, 6,806 cells, as the cells
put in for hold, and 2.1 is held to the same count. Port buffers and the router's setup buffers that happen to be
delay cells (474) are no hold cells.

Clock arrivals
~~~~~~~~~~~~~~

Before repair, with the tree of 2.0, each register file's pins see the edge at SS 226 to 268 ps and at FF 130 to
166 ps. The bank registers that launch into the write pins see it at SS 204 to 220 ps (FF 116 to 130 ps), and the
crossbar stations that launch the read addresses at SS 179 to 184 ps (FF 104 to 109 ps). Hold at FF then misses by up
to 36.8 ps at a write pin and 41.6 ps at a read pin. To meet hold at FF with 8 ps to spare, the register file must
see the edge earlier, against its launching registers, by the amounts below.

.. list-table:: Skew that each register file lacks at FF before repair, 2.0 tree
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register files
     - write pins
     - read pins
     - needed
   * - flow banks 0 to 7 (far row)
     - 36.4 to 44.8 ps
     - 36.2 to 49.6 ps
     - 36 to 50 ps
   * - flow banks 8 to 15
     - 19.7 to 33.2 ps
     - 13.5 to 34.3 ps
     - 23 to 34 ps
   * - queue banks 0 to 7
     - 19.4 to 23.1 ps
     - 9.8 to 19.4 ps
     - 19 to 23 ps

The tap cannot give this (finding 19 of the design review). In the 2.0 tree the root buffer drives at FF 13 to 16 ps,
the row gates 28 to 33 ps, the first level below them 41 to 48 ps and the second 67 to 79 ps, and the leaves 116 to
130 ps. A register file's gate must go behind a tap and a route of up to 200 um, and the sized gate itself (ICGx8DC)
takes about 45 ps at SS by its Liberty at one 25 fF pin. From the first level below a row gate, with two repeated
stages of route,
the pins would see the edge at about 185 ps at SS, 20 to 35 ps before the launching bank registers but not before the
crossbar stations. That covers the queue banks and part of the near flow banks only. The rest is built by making the
launching registers' leaves later: a clock buffer on a leaf, in front of the registers that lack skew, gives about
12 ps at FF and 20 ps at SS, so two to four buffers a leaf cover the far row.

Setup that moves with the skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class below was read at SS on the 2.0 layout. A shift of 50 ps at FF is about 80 ps at SS.

.. list-table:: Setup at SS on the 2.0 layout and what the skew does to it
   :header-rows: 1
   :widths: 42 22 36

   * - Path class
     - 2.0 worst
     - with the register files 80 ps earlier, or the launchers later
   * - register into a write pin (``forward_hit`` select into the write data, fanout 64, included)
     - +124.7 ps (flow bank 8)
     - loses the skew: +45 ps or more
   * - crossbar station into a read pin
     - +287 ps and more
     - loses the skew: +200 ps or more
   * - read data into a bank register (``res_count``)
     - +10.6 ps (flow bank 5)
     - gains what the register file gains, loses what the capturing register gains
   * - bank loop, read data into the write data
     - +49 ps at global route
     - none from the skew; the gates fed from one net keep the reconvergence credit up to the gates
   * - read and write enables into the gates
     - +287.8 ps (read), +475.9 ps (write)
     - lose the gate's delay and the skew: +150 ps or more; the queue banks' enables from the second queue
       station have +377 ps or more

Power
~~~~~

.. list-table:: Power on the sign-off workload, 2.0 layout (``make power-classes-1200`` on run so_power_g832)
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - mW
     - share
   * - register-file clock pins
     - 155.2
     - 66.7%
   * - register files at the specification's 1.8 mW each
     - 43.2
     - 18.6%
   * - register files, reads and writes
     - 3.4
     - 1.5%
   * - registers
     - 15.8
     - 6.8%
   * - logic
     - 7.3
     - 3.1%
   * - clock tree
     - 7.0
     - 3.0%
   * - delay cells
     - 0.7
     - 0.3%
   * - total
     - 232.7
     -

On the workload a flow bank reads on 21 to 33% of the cycles and writes on as many, and a queue bank on 44 to 57%.
With each clock pin clocked only while its enable is high, the register files' clock pins would take 52.8 mW and the
total 130.3 mW, 44% lower. The gates hang below the row gates, so the idle figure should barely move.

Goals
~~~~~

.. list-table:: Goals of release 2.1, set from the estimate
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - 2.0 (clean-2.0b)
     - 2.1 goal
   * - setup at SS in func; hold at FF and SS in both modes
     - +12.5 ps; +6.4 / +25.3 ps
     - at least +10 ps; at least +5 ps at every corner of both modes
   * - delay cells put in for hold (branch repair and end padding)
     - 6,806
     - at most 1,700
   * - standard cells, final
     - 52,175
     - at most 48,781
   * - total power on the sign-off workload
     - 232.7 mW
     - at most 174.5 mW (25% lower); about 130 mW expected
   * - standard-cell power at TT, full load; idle ratio
     - 29.604 mW; 4.79%
     - not higher; at most 15%
   * - SLVT cells
     - 11,451 (21.95%)
     - at most 11,451; share at most 28%

The sign-off configuration of the grade holds the setup, hold and power goals, and the grade's own checks hold the
counts. IR drop, the bench's rates and latency, coverage, mutants, DRC, LVS and clock slew stay as the limits ask.

The 2.1 layout
~~~~~~~~~~~~~~

The grade's patch gates ``rclk`` with the net on ``ren_in`` and ``wclk`` with the net on ``wen_in``, with an ICGx1 in
each register-file wrapper. The floorplan sizes each gate to ICGx8DC and places the two gates of a register file one
above the other beside its clock pins. In shift the gates open on ``scan_en``, as the row gates do. The clock-tree
stage builds the tree with the gates as sinks of the register tree and puts both gates of a register file on one net.
It then clocks later, by one clock buffer a step on their leaf, the registers whose short paths into a register-file
pin miss 12 ps of hold at FF, and a step later the registers that capture a register file's read data with less than
60 ps of setup where what they launch keeps 80 ps. A stage after the hold ECO takes SLVT cells back to LVT wherever
every path through them keeps 20 ps of setup at SS. ``runs/adm_1200_closure.rst`` records each attempt.

Release 2.2
-----------

Release 2.2 changes the bench, not the layouts. The 1.0, 1.1 and 2.1 layouts are rebuilt from their own scripts,
matched against their manifests and signed off again with the new bench.

- Every reset and APB access is placed by counting observed edges of its own clock, so that a run does the same at
  1.0 ns and at 0.832 ns. After each reset alone, in mid-traffic, every lane offers a descriptor in the first cycle
  and an APB access takes its setup phase on the first ``pclk`` edge, and the bench fails if either lands later.
  The STATUS read at the end of the core reset's initialization starts when ``desc_ready`` rises and must take its
  setup phase on the first ``pclk`` edge after that rise.
- The 1.1 bench and the grade's cut a DROP_COUNT read with ``presetn`` on every lane, before the setup edge, before
  the capture edge, at it and on a busy bridge, and check the lane's words read, lost counts and final count
  against the interface's section on an APB reset during a read.
- Drop-edge reads and the core reset in the acknowledge window count their capture edge from observed ``clk`` edges.
- The ``distinct`` run prints ``FIGURE distinct_gdesc_per_s``, decisions over the time between the window's observed
  clock edges, which the grade's goal on frames a second takes.
- In the grade's configuration each register-file clock pin may pulse only in cycles whose enable is high, outside
  shift, on the RTL and both netlists.

The ``workload`` run keeps its stimulus, so the power and idle figures stay comparable with those of release 2.1.
Each new check, and each check of a core reset in the acknowledge window, has a bad case that must fail
(``make bench-bad``), and the queue banks' ``forward_hit`` reset
mutant is traced to its port and bounded by proofs (``make mutant-trace`` and ``make mutant-proof``).

Release 2.3
-----------

Release 2.3 repairs the APB bridge of every layout. In state P_DRAIN the error answer to an access that comes while
the core is not ready takes precedence over the end of the drain, so ``apb_ready_q`` is high only in P_DONE, and the
bridge never takes a setup phase in a cycle in which it answers nor carries an answer into a new access. The repair
is one RTL patch, ``eco/bridge/rtl.patch``, applied to a copy of the sources of 1.0, 1.1 and the grade, and one ECO
on each routed database, which the start layouts and their scripts leave as they are:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Start layout
     - Change
   * - ``adm_bridge``
     - 1.0 (``build/adm``)
     - an AO21 ORs the new term into the D input of ``p_state[1]``, decoded by a NOR2, an AND4 and an AND3, with a
       delay cell on ``apb_sel`` for hold at FF: 5 cells and 14 nets, no start cell moved or resized
   * - ``read_clear_bridge``
     - 1.1 (``build/read_clear``)
     - the same
   * - ``adm_1200_bridge``
     - the grade (``build/adm_1200``)
     - the same

Bit 0 of the next state is 1 either way, so only bit 1 changes, and the APB reset still clears both. The new term is
in the ``pclk`` domain, whose paths have nanoseconds of setup slack. Each level has its own sign-off configuration
with the specification's limits and a ``[frozen]`` table that holds the outline, ports, pins, pin order, clock tree
and placement of its start, and goals on the cells added (at most 7), removed, moved and resized (none) and the nets
routed again (at most 19). ``make signoff`` signs off these three levels. The start layouts are built as their start
and are no longer signed off, because their bridge carries the fault that the bench's ``reset_apb`` run now finds.

In the same release the ``distinct`` run's figure covers banks that never idle (Pipeline), and the miss of four per
cycle stands in ``signoff/pending``.
