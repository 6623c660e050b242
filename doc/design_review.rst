Design review
=============

Before any design work, the plan was reviewed by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it by reading and recomputed its budgets. A second review later worked
four more cases through the plan. Every fault that held is listed once below, with the fix that the specification
now carries and the run that covers it. No requirement was eased. Bench runs are named by their ``+test`` value.
Every bench run below passes on the RTL at 16 flow banks with seed 1, and the floorplan check and the scan shift
simulation pass on the layout at 16 flow banks. The whole sign-off run is ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All descriptors are for one queue, which is the normal incast case. Every candidate then names one queue
       bank, and with picks held to distinct queue banks only one issues a cycle. The FIFOs fill and ``desc_ready``
       falls.
     - serious
     - Picks on one queue share a cycle and one queue-bank read-modify-write, with new flows counted in lane order.
       The queue-bank index folds all nine queue bits.
     - ``hot_queue``, hot_queue_rate 3.970 against at least 3.5. ``merge``, with four picks on one queue in one
       cycle, new and old flows mixed, against the model.
   * - 2
     - The sweep used the live epoch. The epoch steps from 5 to 6 and the sweep rolls a queue word to tag 6 at once.
       A descriptor stamped 5 a cycle earlier reaches the word later, finds a tag that is neither its epoch nor the
       one before, and clears both counts. The queue then runs the new epoch with 1 active flow instead of 40.
     - serious
     - Every bank operation, sweep visits and threshold writes included, is issued and stamped at issue and passes
       through the same pipeline.
     - ``epoch``, with EPOCH_LEN 1 and traffic on three queues, so that the sweep visits of each new epoch meet
       descriptors stamped with the old one, decisions compared with the model cycle by cycle.
   * - 3
     - The sizing rule can choose 13 flow banks from the cell estimate. Eleven macros in one row with 18 um channels
       need 191 to 200 um in a core 184 um wide.
     - moderate
     - The channel width is derived from the core width and the longer row and must be at least 12 um. An odd count
       leaves one macro alone with its own channel. The sizing rule stays.
     - ``make check-floorplan`` in CI (channel width, bank order, orientation, pin sides) on the placed run at
       16 flow banks, whose channels are 15.066 um wide in the frozen outline.
   * - 4
     - ``rst_n`` falls just after an edge while ``desc_valid`` is high. The ready register resets only at the next
       edge, so a descriptor is accepted on the edge that clears the FIFO. ``apb_ready`` under ``presetn`` did the
       same.
     - moderate
     - ``desc_ready``, ``dec_valid`` and ``apb_ready`` are ANDed with their domain's reset synchronizer output, which
       falls at once.
     - ``reset_core`` and ``reset_apb``, each reset alone in mid-traffic, falling just before an edge with valid
       high, and an access in the first cycle after each reset ends.
   * - 5
     - A reset of the idle block finds the region clock gates closed. Synchronous resets see no edge,
       ``desc_ready`` stays high through the reset, and the initialization writes never happen.
     - moderate
     - The region clock gates are held open during reset and initialization.
     - ``reset_core``, whose last core reset finds the block idle, and the gate-level runs from random start states
       in the whole sign-off run.
   * - 6
     - A full sweep in every epoch takes slots from saturated banks. With lane i always on flow bank i and queue bank
       i, banks 0 to 3 never idle and lose 192 slots an epoch, so the rate is 4 x (1 - 192/E), 3.92 at an epoch of
       10,000 cycles.
     - moderate
     - Each word is visited at least once in every 13 epochs, about 10 flow-bank words and 5 queue words an epoch,
       and the epoch waits while a sweep is behind.
     - ``distinct``, distinct_rate 4.00 with rotating banks, and fixed_bank_rate 3.977 with lane i on flow bank i
       and queue bank i (EPOCH_LEN 256, a tick every 4 cycles, worst latency 20 cycles).
   * - 7
     - The epoch before 1 was taken as 0, the empty marker, so at every wrap each queue lost its previous count.
     - minor
     - The epoch before 1 is 15.
     - ``epoch``, across nine wraps from 15 to 1, against the model.
   * - 8
     - Eight core chains and an APB chain need nine pairs of scan ports, and the block has eight.
     - minor
     - Seven core chains of about 1,000 flops and one APB chain.
     - ``make scan-sim``, the shift simulation through all eight chains.
   * - 9
     - The pick had no fairness rule. Lane 0 sends one flow at one descriptor a cycle, all on flow bank 5, and lane 1
       sends uniform flows. With a fixed lane order, lane 1's entry for bank 5 loses every cycle while younger entries
       pass it. After about 48 arrivals all four entries of its window wait for bank 5, and lane 1 stops for as long
       as lane 0's flow lasts.
     - serious
     - The pick starts at a rotating lane and takes that lane's oldest entry first, so it yields only to a reserved
       slot. The longest wait is stated in the specification.
     - ``bank``, with that traffic. Lane 1's worst latency is 39 cycles and its ``desc_ready`` is low for at most
       3 cycles in a row.
   * - 10
     - Queues 3 and 70 start with no flows. Flow F on queue 3 makes a bucket current first. Flow G, the only flow of
       queue 70, hashes to the same bucket, is not a new flow, and leaves queue 70 at zero flows. Its product is then
       0 and G is never dropped. With 600 of the 6,144 buckets of 12 flow banks in use, about 10% of flows meet an
       occupied bucket.
     - serious
     - The decision uses max(current, previous, 1), because a queue that receives a descriptor has at least one
       active flow.
     - ``merge``, with two queues sharing one bucket, in which the second queue's flow is dropped once it exceeds
       its share.
   * - 11
     - All traffic goes to one queue, so merged picks use its queue bank in nearly every cycle. A threshold write to
       that queue only took idle slots and waited for as long as the load lasted. ``apb_ready`` stayed low, which
       also blocked reads of the drop counters.
     - moderate
     - A threshold write that has waited 8 cycles reserves its queue bank and takes the slot from the picks. It also
       wins over a forced sweep.
     - ``hot_queue``. Under full load on the hot queue, a write of its threshold completes in 6 ``pclk`` cycles and
       a DROP_COUNT read in 6.
   * - 12
     - In scan capture the test mux clocks the APB flops from ``clk``, so the crossings between the domains become
       paths between two trees of different insertion delay. Mode func treats them as asynchronous, and a shift mode
       with ``scan_en`` held at 1 times only the scan path, so their hold was never checked. A good chip could fail a
       pattern.
     - moderate
     - The shift constraints leave ``scan_en`` free, so capture paths between the domains are timed on ``clk`` at
       10 ns and their hold is repaired at both corners.
     - The shift constraints, and the sign-off timing of mode shift at SS and FF in the whole sign-off run.

The reviewers checked these and found them sound: macro sizes and pins against the kit's LEF and Liberty, the core of
about 180 x 120 um at 12 flow banks, the pipeline latency, one-deep forwarding, the arithmetic widths, the APB map,
the pin counts of each edge against its track capacity, and the crossbar reach of about 230 um over three stations.
The sizing rule later chose 16 flow banks, a count that case 3 had already covered, and the frozen core at that count
is 190.89 x 125.82 um.
