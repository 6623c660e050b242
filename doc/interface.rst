Ports and registers
===================

The block takes up to four descriptors a cycle on the west edge and returns one decision for each on the east edge,
on the same lane. The buffer manager sends the fill level and the epoch tick on the north edge, and software reaches
the registers through an APB port on the south edge. Every rule of the function, the pipeline and the issue stage
that these behaviours rest on is given in the plan of the Igilgili-ADM admission block. This page gives what is seen
at the ports.

Ports
-----

Lane i of a bus is bits [i*W +: W], where W is the width of one lane. Budgets are the delay outside the block,
counted from the mean clock arrival at the block's registers, with 0 as the minimum for hold. Every port is driven by
a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 9 15 40

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``desc_valid``
     - in
     - 4
     - west
     - ``clk``
     - input 0.45 ns, mode func
   * - ``desc_hash``
     - in
     - 128 (4 x 32)
     - west
     - ``clk``
     - input 0.45 ns, mode func
   * - ``desc_queue``
     - in
     - 36 (4 x 9)
     - west
     - ``clk``
     - input 0.45 ns, mode func
   * - ``desc_length``
     - in
     - 56 (4 x 14)
     - west
     - ``clk``
     - input 0.45 ns, mode func
   * - ``desc_tag``
     - in
     - 32 (4 x 8)
     - west
     - ``clk``
     - input 0.45 ns, mode func
   * - ``desc_ready``
     - out
     - 4
     - west
     - ``clk``
     - output 0.45 ns, mode func
   * - ``dec_valid``
     - out
     - 4
     - east
     - ``clk``
     - output 0.50 ns, mode func
   * - ``dec_data``
     - out
     - 40 (4 x 10)
     - east
     - ``clk``
     - output 0.50 ns, mode func
   * - ``bm_fill``
     - in
     - 4
     - north
     - ``clk``
     - input 0.55 ns, mode func
   * - ``bm_tick``
     - in
     - 1
     - north
     - ``clk``
     - input 0.55 ns, mode func
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - south
     - ``pclk``
     - input 4.0 ns, mode func
   * - ``apb_addr``
     - in
     - 12
     - south
     - ``pclk``
     - input 4.0 ns, mode func
   * - ``apb_wdata``
     - in
     - 32
     - south
     - ``pclk``
     - input 4.0 ns, mode func
   * - ``apb_rdata``
     - out
     - 32
     - south
     - ``pclk``
     - output 4.0 ns, mode func
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - south
     - ``pclk``
     - output 4.0 ns, mode func
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk``
     - input 4.0 ns, mode shift
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - ``clk``
     - input 4.0 ns, mode shift, 0 in mode func
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk``
     - output 4.0 ns, mode shift
   * - ``clk``
     - in
     - 1
     - south
     -
     - 1.0 ns in mode func, 10 ns in mode shift
   * - ``pclk``
     - in
     - 1
     - south
     -
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - in
     - 1 each
     - south
     - none
     - asynchronous, active low, at most 1.0 ns to the reset synchronizer

Every pin stands at the place that the pin-order file ``flow/adm_pins.csv`` gives it, on the edge in the table. On
the west and east edges the lanes follow each other from lane 0 at the south to lane 3 at the north, and each lane's
pins stand together, on the west edge in the order valid, ready, tag, length, queue and hash, with buses in rising bit
order from south to north. The integration notes give every group and its place.

Lane i of ``dec_data`` is {drop, new_flow, tag[7:0]}, so drop is bit 10i+9 and new_flow bit 10i+8. The block reads
hash bits [31:16] and [8:0] of each lane and ignores bits [15:9].

Descriptors
-----------

Lane i takes a descriptor at every rising edge of ``clk`` at which ``desc_valid[i]`` and ``desc_ready[i]`` are both
high. ``desc_ready`` comes from a register, so it never depends on ``desc_valid`` in the same cycle, and the block
sets no rule on ``desc_valid`` or the data in cycles without a transfer. A lane holds up to eight waiting
descriptors. During a cycle let F be the number of entries in the lane's FIFO, I be 1 when its input register holds
a descriptor, R be the ready register and P be 1 when the lane is picked in that cycle. At the next edge the ready
register loads 1 when initialization is done and F + I + R - P is at most 7, and 0 otherwise. ``desc_ready[i]`` is
this register ANDed with the output of the core reset synchronizer. The transfer at the edge at which ready falls
still fits. A lane that is picked in every cycle therefore takes a descriptor in every cycle. When the four lanes
always find distinct flow banks and distinct queue banks that have idle slots for their sweep visits, ``desc_ready``
stays high. A bank that takes a descriptor in every cycle gives a pick slot to each sweep visit that it owes, up to
15 an epoch for a lane's flow bank and queue bank together (the plan, Pipeline), and ``desc_ready`` of a lane on it
can then fall. ``desc_ready`` is low during the core reset and until initialization is done.

Decisions
---------

Every accepted descriptor gets exactly one decision, on its own lane and carrying its tag, unless a core reset comes
first. ``dec_valid[i]`` is high for one cycle per decision and there is no backpressure. The buffer writer samples
the decision at edge s = n + 14 + w, where n is the edge that accepted the descriptor and w is the number of cycles
it waited in its lane window beyond its first candidate cycle. Decisions on one lane leave in the order in which the
issue stage picked them. A descriptor may pass older ones of its lane that are on other flow banks, so decisions can
leave in another order than the descriptors came in. Descriptors of one lane on one flow bank, and therefore the
descriptors of one flow on one lane, keep their order.

new_flow is 1 when the descriptor found its bucket aged out and started it, which also counted one new active flow
on its queue. drop follows the decision rule of the plan, with the fill level described below.

Fill level and tick
-------------------

``bm_fill`` is sampled at every edge. A decision sampled at edge s uses the value of ``bm_fill`` sampled at edge s-5.

Every edge at which ``bm_tick`` is sampled high brings one tick, so a tick held high for k cycles brings k ticks. The
first tick counted after a core reset is the one sampled at the fourth rising edge of ``clk`` after ``rst_n`` rises,
so ticks during initialization count. A tick sampled at edge t is counted at edge t+1. The advance is due whenever
EPOCH_LEN is not 0 and the count is at least EPOCH_LEN, and ticks are not counted while it is due. A write of
EPOCH_LEN at or below the ticks already counted in the epoch therefore makes it due at once.

The epoch advances at the first edge at which the advance is due and no bank owed a sweep visit in the cycle before.
With nothing owed, a tick sampled at edge t that completes EPOCH_LEN advances the epoch at edge t+2. Operations that
enter the issue register at edge t+2 carry the old epoch, and those at edge t+3 and later carry the new one. When
visits are still owed, the advance waits. If the last owed visit enters the issue register at edge x, the earliest
advance is at edge x+1.

APB transfers
-------------

The APB port follows APB3 on ``pclk``. A setup phase (``apb_sel`` high, ``apb_enable`` low) is followed by an access
phase (``apb_sel`` and ``apb_enable`` high) that lasts until ``apb_ready`` is high. ``apb_rdata`` and ``apb_slverr``
are valid in the cycle in which ``apb_ready`` is high. ``apb_ready`` is ANDed with ``apb_enable``, so it is never high
in a setup phase. Every access crosses to the core clock and back, so it takes several ``pclk`` cycles, and accesses
are handled one at a time in the order they come. An access on an idle bridge completes at the fourth edge of its
access phase, or the fifth for a threshold write that waits for its slot, and every access completes within 16 edges
of its access phase. A register read or write completes once the core has done it. A threshold write completes once
the write has been issued into the pipeline, which happens within 9 core cycles even when its queue bank is busy in
every cycle.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 18 8 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - EPOCH_LEN
     - RW
     - 1024
     - ticks per epoch in bits [15:0], 0 stops the epoch
   * - 0x004
     - STATUS
     - RO
     - 0x10
     - bit 0 initialization done, bits [7:4] current epoch
   * - 0x010, 0x014, 0x018, 0x01C
     - DROP_COUNT0 to DROP_COUNT3
     - RC
     - 0
     - drops decided on lanes 0 to 3 since the last read, 32 bits, wrapping (read-to-clear from release 1.1;
       read-only and never cleared by a read in release 1.0)
   * - 0x800 to 0xFFC
     - THRESHOLD[q]
     - WO
     - 0x3FFFFFF
     - threshold of queue q = (address - 0x800) >> 2 in bits [25:0]

The registers are decoded from ``apb_addr[11:2]``, so the low two address bits are ignored. Unused bits read as 0
and are ignored on write. A read of THRESHOLD returns 0, a write to a read-only register is ignored, and an address
outside the table reads 0 and ignores writes. None of these raise ``apb_slverr``. The reset values are those of the
core reset. The threshold of every queue is all ones after initialization. Because an access during initialization
ends with an error, a read of STATUS that completes without error always shows bit 0 set.

A read returns the value that its register held just before its capture edge, the one ``clk`` edge at which the core
half of the bridge takes the access. On an idle bridge this is the third rising edge of ``clk`` after the ``pclk``
edge that takes the setup phase (where the two clocks' edges do not coincide), and it always lies after the setup edge
and before the edge at which the access completes. The bridge is idle once eight ``pclk`` cycles have passed since its
last access completed or since ``presetn`` rose, with no access begun since. A write of EPOCH_LEN reaches the core
register at its capture edge. Every advance after the write has completed uses the new length.

A drop on lane i is counted at the ``clk`` edge that samples its decision, the edge at the end of the cycle in which
``dec_valid[i]`` is high with the drop bit set. From release 1.1 the drop counters are read-to-clear. A read of
DROP_COUNTi returns the count at its capture edge, which holds every drop counted before that edge, and the counter
starts again from the drop counted at that same edge: it becomes 1 if lane i counts a drop there and 0 otherwise.
Counting is modulo 2\ :sup:`32`. For every read that completes without ``apb_slverr``, the values read plus the final
count equal the lane's drops since the end of the last core reset, modulo 2\ :sup:`32`, unless an APB reset abandoned
a read in between (see Resets). A lane that drops a packet in every cycle wraps its counter after 2\ :sup:`32` core
cycles, which is 4.29 s at 1.0 GHz and 3.57 s in the 1.2 GHz grade at 0.832 ns, so you must read each lane at least that often to
tell a wrap from a quiet lane. A lane of the grade read every 4.0 s can lose 512,725,011 counts with no sign of the
wrap. A read clears its counter even when the block is idle and the clock gate of the decision units is closed,
because the capture of a DROP_COUNT read opens that gate for its edge. Writes to DROP_COUNTi are ignored, and reads of
other registers clear nothing. In release 1.0 a read of DROP_COUNTi returns the count at its capture edge and leaves
the counter running.

Requests that meet
------------------

Operations on one bank are done in issue order, one per cycle, and each one sees the word as left by every operation
issued before it. The table gives the outcome wherever requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two descriptors on one bucket in flight
     - The later one sees the bucket after the earlier one's update, also in the next cycle, when forwarding supplies
       the word. Its count includes the units of both, and it is not a new flow if the earlier one made the bucket
       current.
   * - two descriptors on one word, other buckets
     - Each updates its own bucket and neither loses the other's update.
   * - two descriptors of one lane on one flow bank
     - The older one is issued first. Two descriptors never share a flow bank in one cycle.
   * - descriptors of two lanes on one flow bank
     - They are issued in different cycles, in the order that the issue rules give. The order is fixed by the rules,
       not free.
   * - picks on one queue in one cycle
     - They merge into one queue-bank operation. New flows are added in ascending lane number, so lane l sees the
       current count after the new flows of every merged lane up to and including l.
   * - picks on two queues of one queue bank
     - They are issued in different cycles.
   * - a sweep visit and a descriptor on one word
     - The visit is an operation in issue order like any other and changes no decision.
   * - a threshold write racing descriptors to its queue
     - The write takes effect at issue and never shares its queue bank with a pick in that cycle. Descriptors issued
       before it use the old threshold and descriptors issued after it the new one. Which descriptors are issued
       after it depends on the crossing timing and is free. Once a decision has used the new value, every later
       descriptor on that queue uses it, and so does every descriptor accepted after the access completed.
   * - an epoch advance with operations in flight
     - Every operation uses the epoch stamped at its issue in both banks, even when it reaches a bank after the
       advance. A bank never sees a stamp older than one it has already seen.
   * - EPOCH_LEN = 0
     - The epoch stops and no sweep visits are owed after the last one. Buckets of the current epoch keep counting
       up to 4095, and the flow counts of every queue stay in the current epoch. The tick count goes on and wraps
       at 65,536, and it counts toward the next non-zero length that is written.
   * - a DROP_COUNTi read whose capture edge counts a drop on lane i
     - The read returns the count without that drop, and the counter restarts at 1, so the drop is in the next
       read. Bit 0 of the counter takes the increment rather than 0. (Release 1.1; in release 1.0 the counter goes on
       counting.)
   * - two DROP_COUNTi reads back to back
     - The second returns the drops counted from the first read's capture edge, that edge included, up to its own
       capture edge, which it excludes. No drop is counted twice or lost. (Release 1.1.)
   * - an APB reset during a DROP_COUNTi read
     - A read that the bridge had taken before ``presetn`` fell is captured at its capture edge and clears the
       counter, and the count it took is lost. One not yet taken clears nothing. On a busy bridge either can occur
       (see Resets, APB reset during a read).
   * - APB access while the core is in reset or initializing
     - The access completes with ``apb_slverr`` high, and ``apb_ready`` is high at the first or second edge of its
       access phase (the third for an access whose setup phase is the first ``pclk`` edge after ``presetn`` rises)
       when its setup phase comes three or more ``pclk`` cycles after ``rst_n`` fell, or during
       initialization. A read returns 0 and a write has no effect. An access that is already waiting when the core
       reset begins also ends with ``apb_slverr``, about three ``pclk`` cycles after ``rst_n`` falls. The core's
       state reaches the ``pclk`` side through a synchronizer, so an access that starts within two ``pclk`` cycles
       of a change of that state may end either way. An access that ends with ``apb_slverr`` was never captured, so
       a DROP_COUNT read that ends so clears nothing. Every count that the core reset clears is gone in either
       case.

Scan
----

In mode shift, ``scan_mode`` and ``scan_en`` are held at 1 and ``clk`` runs at 100 MHz. Every rising edge of ``clk``
moves each chain by one flop, with ``scan_in[c]`` entering chain c and ``scan_out[c]`` showing its last flop. A
capture is one edge of ``clk`` with ``scan_en`` low and ``scan_mode`` still high. In mode func both inputs must
be 0.

The chains are stitched after placement, so the layout sets which port pair serves which chain. Chains are numbered
from 0, as the scan ports are. In the layout of release 1.0, in that of release 1.1, which keeps the 1.0 stitching,
and in that of the 1.2 GHz grade, chain 5 holds the 78 flops of the APB domain, which the test clock mux then clocks
from ``clk``. Chain 7 holds 1,201 core flops and the other six chains 1,200 each. Every link runs from a flop's
inverted output, so a bit leaves a chain of odd length inverted. The synchronizer flops are on no chain.

The specification's limits give the functional ports no budget in mode shift. The constraints bound every path from
or to them by 1 ns there and check no hold on them, so the tester must change and strobe them only between capture
edges.

Resets
------

Each domain has its own reset. Each is asserted asynchronously and released two edges of its own clock after the
port rises. While ``rst_n`` is low, ``desc_ready`` and ``dec_valid`` are low, and while ``presetn`` is low,
``apb_ready`` is low. Each falls as soon as its reset is asserted, so no transfer completes at an edge at which the
reset is low.

Core reset alone
   Every core register and bank returns to its reset state. Descriptors accepted before the reset that have not been
   decided get no decision. Thresholds return to all ones, flow counts to 0, EPOCH_LEN to 1024, the drop counters to
   0 and the epoch to 1. APB accesses end with an error until initialization is done. The read word that the
   core half holds for the APB half is not reset, so a read that was captured before the reset returns its captured
   value if the acknowledge has crossed; the outcome of an access that a core reset meets is given under Core
   reset during a read below. Initialization writes every
   word once, one per cycle, and ``desc_ready`` rises at the 134th rising edge of ``clk`` after ``rst_n`` rises, in
   every configuration. The first descriptor can be taken at the 135th edge, and it is accepted like any other.

APB reset alone
   Only the ``pclk`` half of the bridge resets. The core keeps running and keeps every register and threshold, and
   every count except one that an abandoned read has already captured, and decisions go on unchanged. An access
   in progress is abandoned. A DROP_COUNTi read that it abandons can still clear its counter, as given under APB
   reset during a read below. A write that was in flight when
   ``presetn`` fell may or may not have taken effect, and either outcome is allowed. A threshold write that the core
   half has already taken is issued exactly once. The next access, even one whose setup phase falls on the first
   ``pclk`` edge after ``presetn`` rises, completes without ``apb_slverr``. The
   bridge leaves its reset two ``pclk`` edges after ``presetn`` rises and then waits for four ``pclk`` cycles in a row
   with the acknowledge low before it sends a request, so that a late acknowledge of the abandoned access is never
   taken for the new one. The first access after an APB reset therefore waits up to seven cycles longer than one on
   an idle bridge. The bridge waits in the same way after an access that a core reset cut short.

APB reset during a read
   The request of the ``pclk`` half stays up until the first ``pclk`` edge after ``presetn`` falls, and a ``pclk``
   cycle is longer than the three ``clk`` cycles from the setup edge to the capture edge. A read that the bridge has
   taken is therefore captured at its usual capture edge even when ``presetn`` falls before that edge. From release
   1.1 the capture clears the counter, and the word it takes (L below) is never returned and is lost. For every lane
   i, the words of DROP_COUNTi that complete without ``apb_slverr``, plus L of every abandoned read of the lane, plus
   its final count, equal the lane's drops since the end of the last core reset, modulo 2\ :sup:`32`. L depends on
   where ``presetn`` falls.

   .. list-table::
      :header-rows: 1
      :widths: 45 55

      * - ``presetn`` falls
        - L
      * - before the ``pclk`` edge at which the bridge takes the setup phase
        - 0, and the counter keeps every count
      * - after that edge and before the capture edge
        - the count at the capture edge, which the reset does not move
      * - at or after the capture edge, before the edge at which the access would complete
        - the count at the capture edge

   On an idle bridge the bridge takes the setup phase at its first ``pclk`` edge and the capture edge is the third
   rising edge of ``clk`` after it, so L is exact. On a busy bridge these edges are not fixed by the ports, and L is
   either 0 or the count that a capture would take at one rising edge of ``clk`` after the first ``pclk`` edge of the
   setup phase and no later than the second rising edge of ``clk`` after the first ``pclk`` edge after ``presetn``
   falls. In release 1.0 a read clears nothing, so L is always 0 and the final count holds every drop.

Core reset during a read
   The acknowledge of a captured read rises at its capture edge, and a core reset takes it down at the second rising
   edge of ``clk`` after ``rst_n`` falls. The read word is not reset, so it stays stable while the ``pclk`` half
   samples it. If a rising edge of ``pclk`` falls between the capture edge and that second ``clk`` edge, the access
   completes without ``apb_slverr`` and returns the captured value. If none does, the access ends with ``apb_slverr``
   high and ``apb_rdata`` at 0 once the loss of core ready has crossed. Where the ``pclk`` edge lies within about
   100 ps of the ``clk`` edge, either outcome can occur. A write follows the same rule, with its acknowledge rising at
   its capture edge, or for a threshold write at its issue. Either way the core reset then returns its register to the
   reset value. A DROP_COUNT read that ends with the error has cleared its counter, but the core reset clears every
   counter anyway. In release 1.0 the read word was reset too, so the first case returned 0 without ``apb_slverr``.

The 1.2 GHz grade
-----------------

The grade ``adm_1200`` runs ``clk`` at 1.2 GHz, a period of 0.832 ns (1.202 GHz) in mode func: the longest period at
or under 1/1.2 GHz whose half period is a whole picosecond, so that a testbench with a time precision of 1 ps runs its
clock at exactly that period. Its function, registers, cycle
timing and latency are exactly those of release 1.1 on this page, so every edge count above holds for it in cycles of
the faster clock. Only the budgets change. They are counted as for 1.0, from the mean clock arrival at the block's
registers with 0 as the minimum for hold, and with the same driver and load on every port. Each functional budget
keeps its share of a 0.833 ns cycle (45%, 50% and 55%), rounded up, as the specification's limits give them; of the
grade's 0.832 ns they are 45.1%, 50.1% and 55.2%.

.. list-table:: Port budgets of the 1.2 GHz grade
   :header-rows: 1
   :widths: 40 16 26 18

   * - Ports
     - Clock, mode
     - Budget in the grade
     - 1.0 and 1.1
   * - ``desc_valid``, ``desc_hash``, ``desc_queue``, ``desc_length``, ``desc_tag``
     - ``clk``, func
     - input 0.375 ns
     - 0.45 ns
   * - ``desc_ready``
     - ``clk``, func
     - output 0.375 ns
     - 0.45 ns
   * - ``dec_valid``, ``dec_data``
     - ``clk``, func
     - output 0.417 ns
     - 0.50 ns
   * - ``bm_fill``, ``bm_tick``
     - ``clk``, func
     - input 0.459 ns
     - 0.55 ns
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - ``pclk``, func
     - input 4.0 ns
     - 4.0 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``pclk``, func
     - output 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_en``
     - ``clk``, shift
     - input 4.0 ns
     - 4.0 ns
   * - ``scan_out``
     - ``clk``, shift
     - output 4.0 ns
     - 4.0 ns
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, at most 0.832 ns to the reset synchronizer
     - 1.0 ns
   * - the functional ports, in mode shift
     - ``clk``, shift
     - at most 0.832 ns, no hold check
     - 1 ns

``clk`` runs at 10 ns in mode shift and ``pclk`` at 10 ns, as in 1.0. The crossings between ``pclk`` and ``clk``
inside the block are bounded to one core period, 0.832 ns. The drop-counter read interval is counted in core cycles
and is given for both clocks under APB transfers.

From release 2.1 each register-file clock pin of the grade has a clock gate of its own: ``rclk`` is enabled by the
signal on ``ren_in`` and ``wclk`` by the signal on ``wen_in``. A gate latches its enable while ``clk`` is low, so a
pin pulses only at the rising edges whose enable was high through the low phase before them, which are exactly the
edges at which the register file reads or writes. While ``scan_en`` is high every gate is open. In the grade's
configuration the testbench checks this on the RTL and on both netlists: every pulse at ``rclk`` or ``wclk`` of every
register file, from the first release of ``rst_n`` on and while ``scan_en`` is low, must come with its enable high
before the edge, and the number of pulses checked is printed for each register file. Releases 1.0 and 1.1 have no
such gates, and their register-file clocks run whenever the region gate of their row is open.
