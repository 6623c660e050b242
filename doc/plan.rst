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
module ``adm``, placed flat in ASAP7 and clocked at 1.0 GHz. At the planned 12 flow banks it holds about 50,000
standard cells and 20 SRAM macros.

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
FLOW_BANKS is the sizing parameter. It may take any value from 8 to 16 and is planned at 12. After the first
synthesis it is set to the value whose cell count comes nearest 50,000, since each flow bank with its share of the
crossbars adds about 1,600 cells.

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

A cycle model of the issue rules with uniformly hashed flows gives these rates in descriptors per cycle:

.. list-table:: Planned throughput
   :header-rows: 1
   :widths: 46 18 18 18

   * - Traffic
     - 8 banks
     - 12 banks
     - 16 banks
   * - random queues
     - 3.73
     - 3.85
     - 3.89
   * - one hot queue
     - 3.97
     - 3.99
     - 4.00
   * - queue numbered port x 8 + class, one class
     - 3.78
     - 3.89
     - 3.92

Traffic whose four lanes always find distinct flow banks and distinct queue banks runs at 4.0 per cycle, which is
line rate for 80-byte frames. 3.5 per cycle is line rate for frames of 96 bytes and up.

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
reserved slot, a lane's oldest entry is picked within four cycles plus one cycle for each forced operation that
reserves one of its banks.

Epoch and sweep
---------------

The epoch timer counts ``bm_tick`` pulses after a register at the north edge. Its 16-bit tick count goes up at every
edge at which the registered tick is 1 and the advance is not yet due. With EPOCH_LEN not 0, the advance is due when
the count reaches EPOCH_LEN. The epoch advances at the first edge at which the advance is due and no bank owes a
sweep visit. At that edge the tick count returns to 0, every flow bank comes to owe 10 visits and every queue bank 5.
EPOCH_LEN = 0 stops the epoch. The reset value of EPOCH_LEN is 1024.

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
threshold and count.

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

Data flows from west to east along the long side of the block. The macros stand in two rows along the north and the
south edges of the core. The north row holds flow banks 0 to FLOW_BANKS/2 - 1 and then queue banks 0 to 3, and the
south row holds the other flow banks and then queue banks 4 to 7, flow banks to the west. In each row the macros are
paired, MY then R0, so that the two pin edges of a pair face one channel between them and the blank backs of
neighboring pairs abut. With an odd count one macro stands alone with its own channel. Each bank's read-modify-write
logic is placed in its channel against its pins, and every macro carries a halo that is wider on its pin edge. The
placement script finds the macros by instance name, places them by bank index and derives every position from
FLOW_BANKS.

The central band between the rows holds the lanes at the west end, the issue arbiter beside them, the crossbar
stations along the middle and the decision units at the east end. The queue crossbar is the longest reach, from the
westmost flow bank to the eastmost queue bank of the other row, about 230 um over three stations.

The main sizes follow from the measured standard-cell area A\ :sub:`cells` (after the scan swap):

.. list-table:: Derivation of the outline
   :header-rows: 1
   :widths: 26 74

   * - Size
     - Rule
   * - macro area
     - A\ :sub:`macro` = FLOW_BANKS x 8.36 x 33.6 + 8 x 8.36 x 28.0 um², which is 12 x 280.90 + 8 x 234.08 =
       5,243.4 um² at 12 flow banks
   * - core area
     - (A\ :sub:`cells` + A\ :sub:`macro`) / 0.52
   * - core height H
     - square root of (core area / 1.5), snapped to the 0.27 um rows
   * - core width W
     - 1.5 x H, snapped to the 0.054 um sites
   * - longer row
     - n = ceil(FLOW_BANKS / 2) + 4 macros, in ceil(n / 2) channels
   * - channel width
     - (W - 8.36 n) / ceil(n / 2), at least 12 um
   * - central band
     - H - 2 x 33.6 between the flow banks, 11.2 um more between the queue banks

With the planning estimate of 6,000 um² of cells at 12 flow banks, the core comes to 21,622 um², or 180.1 x 120.1
um. Each row then holds 10 macros in 5 channels of 19.3 um, and the central band is 52.9 um tall. At 13 to 16 flow
banks the longer row holds 11 or 12 macros in 6 channels, and the channels shrink to about 15 um. The outline is
fixed at RTL freeze from the measured area. The floorplan check holds the placed design to 52% utilization, the 1.5
aspect, the 12 um channel minimum, the pin sides and the macro orientations.

.. list-table:: Sizes of the first synthesis
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Plan estimate
     - Measured
   * - FLOW_BANKS
     - 12
     - to be measured at the first synthesis
   * - standard cells
     - 48,000
     - to be measured at the first synthesis
   * - standard-cell area after the scan swap
     - 6,000 um²
     - to be measured at the first synthesis
   * - core (W x H)
     - 180.1 x 120.1 um
     - to be measured at the first synthesis
   * - channel width
     - 19.3 um
     - to be measured at the first synthesis
   * - central band
     - 52.9 um
     - to be measured at the first synthesis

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

The clock pin stands on the south edge at the mouth of the middle channel. Six region clock gates are placed near
the root so that an idle region stops its whole subtree. They serve the lanes with the issue stage, the flow banks
of each row, the queue banks of each row, and the queue and return crossbars with the decision units. The epoch
timer, the sweep counters, the core half of the APB bridge and the input registers of ``bm_fill`` and ``bm_tick``
stay on the ungated trunk. The SRAM clock pins join the register tree rather than a macro tree of their own.

A region's gate is open while an operation enters or is inside the region, while the core is in reset and until
initialization is done. Synchronous resets and initialization writes need clock edges, which is why the gates are
held open then. A region's valid bits are cleared by a clock edge before its gate closes, so that no stale valid
repeats when the gate opens again. Every gate is an ``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``, so all
gates pass the clock during shift.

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

The block has eight chains. Seven core chains of about 1,000 flops each are stitched by location after global
placement, and one chain holds the APB-domain flops behind the test clock mux. Shift runs at 100 MHz on ``clk``, about
10 us a pattern. No chain ends on a synchronizer's first stage. The scan ports stand in the RTL with their outputs
tied low until the chains are stitched.

The shift constraints leave ``scan_en`` free. Capture paths are then timed as well as shift paths, including the
crossings between the core and APB domains, which the test mux turns into paths on ``clk`` at 10 ns. Their hold is
repaired at both corners.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. Rails run on M1 and M2 along the rows. Straps on M5 cross
the macros to reach their M4 supply pins, M6 carries straps above them, and a mesh on M8 and M9 carries the block's
VDD and VSS pins on M9. The static drop must stay within 3% on VDD and on VSS with 1.5 mW drawn by every macro. The
block is one level, so it takes the whole 3%.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 26 20 24

   * - Target
     - Specification's limit
     - Plan
     - Measured by
   * - clock at SS (0.63 V, 100 C), hold at SS and FF, uncertainty 30 ps setup and 10 ps hold, 5% OCV
     - 1.0 ns
     - stations, one-cycle bank loops
     - sign-off timing
   * - latency without contention
     - at most 20 cycles
     - 14
     - bench ``+test=distinct``, figure latency_cycles
   * - rate on distinct banks
     - 4.0 per cycle
     - 4.0
     - bench ``+test=distinct``, figure distinct_rate
   * - rate on uniformly hashed flows
     - at least 3.5 per cycle
     - 3.85
     - bench ``+test=workload``, figure uniform_rate
   * - rate with all traffic on one queue
     - at least 3.5 per cycle
     - 3.99
     - bench ``+test=hot_queue``, figure hot_queue_rate
   * - standard cells
     - about 50,000
     - 48,000
     - first synthesis, then FLOW_BANKS
   * - SLVT share
     - at most 28% of cells
     - LVT base
     - project script
   * - idle power, descriptors stopped, epoch timer running
     - at most 15% of full load
     - region clock gates
     - project script, from the two windows of the workload run
   * - static IR drop
     - 3% on VDD and VSS
     - M8 and M9 mesh
     - sign-off ir
   * - outline
     - 52% utilization, 1.5 aspect
     - derived outline
     - floorplan check
