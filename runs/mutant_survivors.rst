Mutant survivors
================

The first mutant run left ten survivors. The testbench gained an exact ``desc_ready`` prediction, a run that drives
flow counts past 4,095, brings the epoch round to 1 after a sweep, holds lanes on flow banks whose sweep is owed and
crowds two queues onto one queue bank (``+test=limits``), and an exact wait check on the first APB access after an
APB reset. That caught seven of them (18, 25, 94, 98, 99, 104, 108), and the mutant check rose from 26 of 30 and 14 of
20 to 28 of 30 and 19 of 20 (sign-off runs so_full2 and so_full3: 93.3% and 95.0%).

Three survive. None changes a port value that the interface defines, for the reasons below, and a run that compared
every port at every edge against the unmutated design (dec_data included while dec_valid is low) over the reset_core,
apb, threshold and mixed runs found no difference. No exclusion was added for them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - No.
     - Mutant
     - Why no port can show it
   * - 5
     - the reset value of ``forward_hit`` in queue bank 0 inverted
     - The flag is wrong only at reset edges and in the cycle after the last one, when nothing is written to the
       register file. It shows at one port, in the drop bit of ``dec_data`` in a cycle with ``dec_valid`` low, after a
       core reset in traffic, and proofs show that no valid decision, count or other port changes (section below).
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

In run clean-2.2c, on a replaced machine, mutant 11 survived in the grade's draw as well, so the grade read 28 of 30
(survivors 6 and 11) for the first time. The grade's mutant 11 is the same fault, in line 56 of its patched
``adm_decide.v``, and the reason in the table above holds for it unchanged.

In run clean-2.3, on the repaired sources of the three levels and on another machine, the proof of mutant 11 ended
within its limit on all three, so each level caught 29 of 30 and 19 of 20, with survivors 5 and 95 (1.0), 5 and 96
(1.1) and 6 and 96 (grade).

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

Both pass the bars of 26 of 30 and 14 of 20. The proof of mutant 5, which finds an output that differs in frame 2
from a start of zeros, is traced to a port in the section below.

The grade's draw
----------------

The grade's patched RTL gives its own draw of 30 mutants, 20 of them in control logic. Three survived in release 2.1
(run release_2.1): 3, 6 and 96. Mutant 6 is the ``forward_hit`` reset fault below, and mutant 96 is mutant 95 of the
1.0 draw (``thr_issue_now`` stuck at 1 in ``rtl/adm_issue.v`` line 384), which survives for the reason in the table
above.

Mutant 3 ties ``SE`` of a register-file clock gate at 1 (``rtl/adm_clock_gate.v`` line 10, at the write gate of flow
bank 5), so the gate passes every clock edge and no value at any port changes. The interface specifies that the
gates pass only enabled edges, and in release 2.2 the bench checks it: in the grade's configuration each register
file's model counts the edges on its clock pins and fails any pulse in a cycle whose enable was low while
``scan_en`` is low, from the first release of ``rst_n`` on. The check is on in the grade's bench on the RTL and on
both netlists, and off for 1.0 and 1.1, whose register files have no gates. ``make bench-gate-open-1200`` (the flow
banks' write gates held open in the RTL) and ``make gatesim-gate-open-1200`` (flow bank 3's write gate enable tied
high in the synthesized netlist) must fail with the check's message.

.. list-table:: The grade's draw before and after the check
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - release_2.1 (bench of 1.1)
     - 28 of 30
     - 19 of 20
     - 3, 6, 96
   * - b22_mut (bench of 2.2)
     - 29 of 30
     - 19 of 20
     - 6, 96

In run b22_mut mutant 3 was caught by ``+test=threshold``. The 1.0 draw gave 29 of 30 and 19 of 20 with survivors 5
and 95, and the 1.1 draw 29 of 30 and 19 of 20 with survivors 5 and 96, as in release 2.1.

The forward_hit reset survivors
-------------------------------

Mutant 5 of the 1.0 draw and mutant 6 of the grade's draw are one fault. The reset value of ``forward_hit`` in queue
bank 0 is 1 instead of 0 (``rtl/adm_queue_bank.v`` line 106, line 107 of the grade's patched copy). In a run of the
mutant check for this record, the 1.0 draw caught 29 of 30 (mutant 11 was proved equal within the limit this time and
replaced) and 19 of 20, with survivors 5 and 95. The grade's draw caught 28 of 30 and 19 of 20, with survivors 3, 6
and 96. Neither figure changes here, because the mutant is shown to change only a value that the interface leaves
free.

How the mutant reaches a port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag makes the bank take the word written at the last edge in place of the register file's read word. The mutant
sets it at every edge at which the bank's reset is high, and it stays set for one cycle after the last one. A read of
the same word right after the reset cannot see it, because the bank then writes all 64 words and blocks reads while
it does, and ``desc_ready`` rises about 130 edges after the reset ends.

The mutant shows at the first reset edge of a core reset in traffic. A read that the bank takes at that edge gets the
threshold of the word written at the same edge. The return crossbar's select register has no reset, so it still
routes that bank to the read's lane for one more cycle. The wrong threshold then passes through the limit, the
product and the decision register, none of which is reset, and leaves as the drop bit of ``dec_data``. The valid
bits along that path are reset by then, so ``dec_valid`` is low in that cycle.

``make mutant-trace`` shows this on the ports (``tests/port_trace_tb.sv``, run by ``scripts/port_trace.sh`` on the
RTL and on a copy with ``tests/cases/queue_forward_hit_reset.sed`` applied). After a core and APB reset and
initialization, queue 9 gets a threshold of 1000 and queue 0 keeps its reset value of all ones. Both queues are words
of queue bank 0. Lane 0 offers a descriptor of one flow in every cycle, 16,383 bytes long, to queues 0 and 9 in turn.
Then ``rst_n`` falls 0.1 of a period before an edge and stays low for 10 edges. The design and the mutant differ at
exactly one edge and in one port:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Configuration
     - Period
     - First edge with ``rst_n`` low
     - Edge that differs
     - ``dec_data`` of the design
     - ``dec_data`` of the mutant
   * - adm (1.0)
     - 1.0 ns
     - 408
     - 415
     - ``00000000c0``
     - ``00000002c0``
   * - adm_1200
     - 0.832 ns
     - 426
     - 433
     - ``00000000c0``
     - ``00000002c0``

Lane 0 carries tag 0xc0, a descriptor to queue 0 that the design admits and the mutant drops by queue 9's threshold.
``dec_valid`` is 0000 in both, and ``desc_ready``, ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` agree at every
edge.

The sign-off's proof starts from zeros, where the reset synchronizers read as asserted. The bank's reset therefore
rises at the first edge and the flag at the second, and in frame 2 the register file's write data carries the
forwarded word while its write enable is low. The proof's outputs are not named in its files, so this output was
found from the RTL. A bounded check of the bank pair from zeros, with the bank's reset low in frame 0 and high after
it, fails on the register file's write data in step 2, which agrees. Nothing is written in that frame, and the
difference that lasts is the one traced above.

The interface defines ``dec_data`` only in a cycle in which ``dec_valid`` is high, and a descriptor cut off by a core
reset gets no decision (Decisions, and Resets). A testbench check that fails on this mutant would have to judge
``dec_data`` while ``dec_valid`` is low, which the specification leaves free, so no test was added. The bench's 12 runs
pass on the mutant, which is why the sign-off keeps it as a survivor.

Proof that nothing else changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proof`` runs three proofs by k-induction, each on 1.0 and on the grade's patched RTL. The first two
(``scripts/mutant_proof.py``, harnesses in ``tests/formal/``) build the design and the mutant as two flattened copies
with every input shared, start both from one common state that is otherwise free, and keep every register of the two
copies equal except those named below. The reset state and every state reached from it are such common states. The
mutant has the sed applied to every queue bank, which covers bank 0 of both draws.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Proof
     - Claim
     - Registers allowed to differ
   * - queue bank
     - The register file's enables agree, and its address and data whenever enabled. ``init_done``, ``res_cur`` and
       ``res_prev`` agree always, and ``res_thr`` unless the reset was high at the edge before the last.
     - ``forward_hit``, only right after a reset edge. ``forward_data``, one edge later. ``res_thr``.
   * - return path
     - Return crossbar and the four decision units, fed with any queue bank's threshold changed in the cycles that
       the queue bank proof allows. ``dec_valid_q`` and the drop counters agree always, and each lane's
       ``dec_data_q`` whenever its ``dec_valid_q`` is high.
     - The crossbar's thresholds and each lane's limit, product limit and ``dec_data_q``, each only while its own
       valid bit is 0.

The register file is cut, and both copies take one free read word in every cycle. This holds because the queue bank
proof shows equal enables, addresses and data, so the two register files hold the same words.

The first two proofs count edges of their own region clock, so the third (``scripts/reset_window_proof.py``) joins
them on the whole block. It flattens ``adm`` once, turns each clock gate into a load enable of the registers behind
it (a gate passes an edge when its enable or ``scan_en`` is high), and leaves the activity terms of the gate enables
free, so that only the reset and initialization terms can hold a gate open. It proves two claims from any start:

- After the first edge, the reset of both queue bank rows equals the return path's reset.
- At every reset edge and at the 8 edges after each one, the queue bank gates and the return path's gate pass the
  edge. The copies can differ only up to the second edge after the last reset edge, so the queue banks and the return
  path see the same edges there and the first two proofs join.

The rest is read from ``rtl/adm.v``. Queue bank results feed only the return crossbar, the return path feeds only
``dec_valid``, ``dec_data`` and the drop counters that APB reads, and ``init_done`` agrees. Every port except
``dec_data`` therefore agrees at every edge, and ``dec_data`` agrees in every lane and cycle in which ``dec_valid`` is
high.

The proofs cover the functional mode on ``clk``, with ``scan_en`` free. The APB half on ``pclk`` is left out, because
it reads only the drop counters and the core's ready flag, both of which agree. The return path's products need the z3
solver, because Yices had not finished the base case after 30 minutes. The proofs that ``make mutant-proof-bad`` runs
must fail, and ``make mutant-trace-bad`` must find a differing valid decision. These are run on a bank that forwards
the last write to every word (``tests/cases/queue_forward_hit_any_word.sed``), on a return crossbar whose read-stage
valid bits are not reset (``tests/cases/return_read_valid_unreset.sed``) and on region gates that are held open only
while the reset is high (``tests/cases/hold_open_no_init.sed``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Command
     - adm (1.0)
     - adm_1200
   * - queue bank proof
     - ``make mutant-proof``
     - proved, depth 8, 1 s
     - proved, depth 8, 1 s
   * - return path proof
     - ``make mutant-proof``
     - proved, depth 2, 23 to 26 s
     - proved, depth 2, 21 to 26 s
   * - reset and gates of the block
     - ``make mutant-proof``
     - proved, depth 12, 8 s, 6 gates
     - proved, depth 12, 7 s, 54 gates
   * - port trace
     - ``make mutant-trace``
     - 1 edge, ``dec_data`` only, ``dec_valid`` low
     - 1 edge, ``dec_data`` only, ``dec_valid`` low
   * - bad cases of the three proofs and the trace
     - ``make mutant-proof-bad``, ``make mutant-trace-bad``
     - each fails as it must
     - not run on the grade

The mutants stay in the draws as survivors, since the bench cannot catch them. Not checked: the proofs were not run as
one proof of the whole block, and the connections between them named above were read from the RTL. The reset window
of 8 edges was checked, not the whole initialization.
