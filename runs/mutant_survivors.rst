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

Mutant 11 and the proof time limit
----------------------------------

The figure of the draw over all modules is 28 or 29 of 30 for one commit, depending on the machine. Every
clean-checkout run on this machine gave 28 of 30 with survivors 5, 11 and 95, and a clean-checkout run of the same
commit on another machine gave 29 of 30 with survivors 5 and 95.

Mutant 11 passes every bench run, since it changes no port. Each of its 12 runs took 0.2 to 2.5 s of CPU against the
bench's limit of 19 s. The sign-off then tries to prove each survivor equal to the design from a start of zeros, and
a mutant that is proved equal is replaced by a new draw. The proof runs under a limit of 20 s of CPU
(``prlimit --cpu=20`` in ``mutants/proofs/proof11.log.cmd``). On this machine (Xeon at 2.0 GHz) the proof of mutant 11
needs 31 to 34 s, so it is killed before it prints anything, its log stays empty and the mutant counts as a
survivor. The recorded command, run by hand with its input kept from a mutant run, behaved as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 12 20

   * - Command
     - Other load
     - CPU (s)
     - Wall (s)
     - Result
   * - as recorded, 20 s limit
     - none added
     - 19.9
     - 20.2
     - killed, empty log
   * - 900 s limit
     - none added
     - 33.0
     - 35.1
     - equivalent
   * - 900 s limit, each step timed
     - none added
     - 33.6
     - 41.3
     - equivalent
   * - 900 s limit, four copies at once
     - the other three
     - 30.6 to 33.4
     - 31.7 to 36.0
     - equivalent

Other work kept the machine's load average between 7 and 11 throughout. Given the time, the proof ends with these
lines::

    No output failed in 7 frames.  Time =     0.01 sec
    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =     3.72 sec

Most of the time goes to the signal-correspondence step (``&scorr``, 24 s of 41 s in the timed run), and the miter
still has 92,194 AND nodes and 6,961 flops after it. Load changed the CPU time by less than 10%, so the verdict
follows the per-core speed of the machine and not its load. A machine 1.5 to 1.7 times faster per core finishes
inside the limit, proves the mutant equal and draws a replacement, which that run's benches caught. The version of
the proof tool on the other machine was not compared.

No honest change makes the figure repeat. A bench can't catch a mutant that changes no port, and ``patience = 3`` in
a copy of the configuration left the proof's limit at 20 s (same draw, same verdicts and the same three survivors,
531 s). Mutant 11 stays in the draw. The other two survivors don't depend on the limit: with 600 s of CPU, the proof
of mutant 5 ends "Networks are not equivalent" after 30 s, and that of mutant 95 was still undecided when the limit
killed it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Machine
     - All modules
     - Control logic
   * - proof of 11 over 20 s of CPU (this machine)
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - proof of 11 within 20 s of CPU
     - 29 of 30 (96.7%)
     - 19 of 20 (95.0%)

Both pass the bars of 26 of 30 and 14 of 20. Not checked: the proof of mutant 5 finds an output that differs in frame 2
from a start of zeros, which the reason in the table above does not cover, and its counterexample was not traced to a
port.
