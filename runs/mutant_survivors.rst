Mutant survivors
================

The first mutant run left ten survivors. The testbench gained an exact ``desc_ready`` prediction, a run that drives
flow counts past 4,095, brings the epoch round to 1 after a sweep, holds lanes on flow banks whose sweep is owed and
crowds two queues onto one queue bank (``+test=limits``), and an exact wait check on the first APB access after an
APB reset. That caught seven of them (18, 25, 94, 98, 99, 104, 108), and the mutant check rose from 26 of 30 and 14 of
20 to 28 of 30 and 19 of 20 (sign-off runs so_full2 and so_full3: 93.3% and 95.0%).

Three survive. Each changes no port value, for the reasons below, and a run that compared every port at every edge
against the unmutated design (dec_data included while dec_valid is low) over the reset_core, apb, threshold and mixed
runs found no difference. No exclusion was added for them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - No.
     - Mutant
     - Why no port can show it
   * - 5
     - the reset value of ``forward_hit`` in queue bank 0 inverted
     - The flag is wrong only during reset and the cycle after it, when nothing is written to the register file. The
       word it would forward is overwritten before it can be chosen again, and the spoiled results reach the return
       crossbar only through selects built from lane valid bits, which are 0 then.
   * - 11
     - ``operand_limit[3]`` in decision lane 2 stuck at 1
     - The bit feeds only the drop compare 16 S > L, which for whole numbers equals S > floor(L / 16), so bits 3 to 0
       of L never change it.
   * - 95
     - the threshold-value register of the issue stage loads every cycle
     - In the issue cycle both designs load the same value, the bridge holds it until the write has issued, and every
       later stage carries it beside its valid bit; every use is gated by that valid bit.
