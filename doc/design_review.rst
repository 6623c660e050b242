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
     - ``hot_queue``, hot_queue_rate 3.970 against at least 3.5, then four picks on one queue in one cycle, new
       and old flows mixed, against the model.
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
       slot. The plan gives the longest wait under Issue rules.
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
     - ``hot_queue``, with two queues sharing one bucket, in which the second queue's flow is dropped once it
       exceeds its share.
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

Release 1.1 makes the drop counters read-to-clear. Reading the plan and the specification of the change against the
released RTL found four more cases, and reading the 1.0 hand-off found six gaps. Each is listed below with its fix
and the run that covers it. The bench runs of rows 13 to 16 are those of the 1.1 bench on the patched RTL
(``signoff/read_clear.toml``), and the sign-off runs are named in ``runs/read_clear_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A read of an idle block is never cleared. The counters sit behind the clock gate of the decision units, which
       closes 12 edges after the last operation there. At the capture edge of a read on an idle block the gate passes
       no edge, so the counter keeps N, the next read returns N again, and the reads add up to 2N against N drops.
     - serious
     - The capture of a DROP_COUNT read is ORed into the gate's enable, so its edge reaches the counters.
     - ``apb``: traffic stopped for over 100 cycles with the gate closed, then two reads of each lane expecting N and
       0. A patched RTL without the gate term fails ``apb``, ``reset_apb`` and ``workload``.
   * - 14
     - A read that the APB reset abandons has already cleared. The request falls only at the ``pclk`` edge after
       ``presetn`` falls, so the core can capture and clear after the APB reset has begun, and the value is never
       returned. No change that adds no register can tell a completed read from an abandoned one.
     - moderate
     - The specification states that such a read loses the count it captured, and "APB reset alone" no longer says
       that the core keeps every count. The model tracks the lost count.
     - ``reset_apb``: ``presetn`` falls 1 ns before the setup edge (nothing cleared), 0.5 ns after it and just
       before the first access edge (count captured and lost), each followed by a read at the first ``pclk`` edge
       after the release, and the per-lane total of reads, lost counts and final count.
   * - 15
     - A core reset while the acknowledge crosses returns 0 without error. If ``rst_n`` falls after the capture
       while the ``pclk`` half still sees the acknowledge, the core reset clears the read word under a qualified
       crossing, and the access completes with 0 and no ``apb_slverr``. The word can also change while it is
       sampled. Release 1.0 keeps this fault.
     - moderate
     - The read word leaves the core reset, so it stays stable until the acknowledge has been seen. The
       specification gives the outcome by where the next ``pclk`` edge falls against the reset (Core reset during
       a read).
     - ``reset_core``: ``rst_n`` falls 5.8 ns after the capture edge (no ``pclk`` edge before the acknowledge
       falls: error and 0) and 6.2 ns after it (a ``pclk`` edge sees it: the captured count without error).
   * - 16
     - An error read and a core reset. It was not stated whether a DROP_COUNT read that ends with ``apb_slverr``
       during reset or initialization clears its counter.
     - minor
     - The specification states that an access ending with the error was never captured and clears nothing, and
       that every count the core reset clears is gone either way.
     - ``reset_core``: a DROP_COUNT1 read during the core reset ends with ``apb_slverr``, and the first read after
       initialization returns 0.
   * - 17
     - The README and the release record said that release 1.0 is tagged, but the repository as landed has no tag.
     - minor
     - Each release is named by its commit in the README and the run records; nothing depends on a tag.
     - README, Release 1.0 and Release 1.1.
   * - 18
     - The Liberty views cover mode func only, so the slice top cannot time scan shift and capture through the block.
     - moderate
     - Shift-mode views at SS, TT and FF, one corner a session, committed with the 1.1 views.
     - ``make check-views-shift`` in the own checks of the 1.1 layout; fails on a late ``scan_out`` arc
       (``tests/cases/view_shift_late_output.tcl``).
   * - 19
     - The sign-off's DRC runs the deck on 56 of the die's 280 windows.
     - moderate
     - Further seeds of the DRC check alone on the 1.1 layout, with the windows each covered counted from the check's
       window files (``scripts/drc_coverage.py``).
     - The DRC runs of ``runs/read_clear_eco.rst``, which give the seeds and the windows covered.
   * - 20
     - The mutant figure moves between clean-checkout runs of one commit: 28 or 29 of 30.
     - minor
     - Mutant 11 is equivalent at the ports. The sign-off's proof of it needs 31 to 34 s of CPU on this machine
       against a limit of 20 s, so on a faster machine it is proved equivalent and drawn again. The release 1.1
       record (Open items) gives the range.
     - ``runs/mutant_survivors.rst``, with the timed proofs and a repeated mutant run.
   * - 21
     - The GDS of a rebuild never matches the release manifest, because its records carry the time it was written.
     - minor
     - The GDS is written with zero time stamps, and ``make handoff MANIFEST=FILE`` compares a rebuild with a
       committed manifest.
     - Three separate writes gave the same bytes and shapes equal to the 1.0 GDS; ``make handoff-bad`` fails on a
       changed sum.
   * - 22
     - Two busy queues on one queue bank run at about 3.42 descriptors a cycle by the plan's model, and no bench run
       measured it.
     - minor
     - A bench run drives uniform flows on queues 1 and 8 at full load and fails below 3.42 less 0.05.
     - ``two_hot_queues``, 3.443 on the 1.0 and 1.1 RTL.

Release 2.0, the 1.2 GHz grade
------------------------------

The plan of the grade ``adm_1200`` was read against the requirements, the released plan and the 1.0 layout's
worst-path record, hunting faults against the budgets and limits. Five findings follow, each with its fix and the run
that covers it, and a sixth (28) that the first clean-checkout run of the grade, clean-2.0, brought out. The runs are
recorded in ``runs/adm_1200_closure.rst`` and ``runs/release_2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The bank-loop budget counted the 45 ps of clock reconvergence credit as margin. The read clock of flow bank 13
       arrives 46 ps after its write clock, so the credit only cancels that gap. At 0.832 ns the loop has 511 ps
       after the read, and the 1.0 netlist needs 649, a miss of 138 ps, of which 164 ps are hold cells on the write
       pin.
     - serious
     - The budget is T - 81 ps from ``rclk``. The register files are clocked two tree levels above their leaf, and
       hold at their pins is padded on the short branches only, never on a write-data pin. No write-data pin of the
       grade is driven by a delay cell, and the loop meets 0.832 ns without a faster adder or more SLVT.
     - The first placed run's path classes and attempts 0 to 10 (``g_place1``, ``g_a0`` to ``g_a10``, ``g_832``),
       setup at SS in mode func in the grade's sign-off (+12.5 ps in clean-2.0b; +10.2 ps at 0.833 ns in clean-2.0),
       and ``make check-loop-hold`` among the grade's own checks.
   * - 24
     - A station added for timing breaks the unchanged 1.1 bench, which checks each decision at s = n + 14 + w. One
       more queue-crossbar station puts the decision of a descriptor accepted at edge 100 at edge 115, and every
       decision mismatches.
     - serious
     - The grade keeps every station and cycle of 1.1. Its RTL is the 1.1 RTL file for file, with no grade patch.
     - The 1.1 bench's twelve runs at ``+period_ns=0.832`` on the grade's RTL and both netlists in clean-2.0b, all
       passing (at 0.833 ns in clean-2.0 run ``apb`` failed, finding 28). ``make equiv-1200``.
   * - 25
     - The drop-counter read interval of 4.29 s is 2\ :sup:`32` cycles at 1.0 GHz. At 0.832 ns it is 3.57 s, and a
       lane that drops every cycle and is read every 4.0 s loses 512,725,011 counts with no sign of the wrap.
     - moderate
     - The interval is given as 2\ :sup:`32` core cycles, 3.57 s in the grade.
     - doc/interface.rst (APB transfers) and doc/integration.rst (The 1.2 GHz grade).
   * - 26
     - Line rate for 64-byte frames holds on distinct banks only. 4.76 G frames a second needs 3.96 descriptors a
       cycle at 1.202 GHz, and uniform flows give 3.891 (4.68 G a second).
     - moderate
     - The grade's purpose is stated as 64-byte line rate on distinct banks, 66 bytes and up on uniform flows and
       76 bytes and up at the specification's 3.5 a cycle. The specification's goal holds distinct-bank throughput
       at 4.76 G a second.
     - Goal ``distinct_gdesc_per_s`` from ``+test=distinct`` in the grade's sign-off (4.8 in clean-2.0b),
       and ``+test=workload`` (3.891 a cycle at 0.832 ns in clean-2.0b).
   * - 27
     - The 1.0 hand-off manifest's GDS line carries the old write time stamp, so no rebuild matches it byte for byte.
     - minor
     - ``runs/release_1.0_rebuild_manifest.txt`` is the manifest of the 1.0 layout rebuilt with the fixed-stamp GDS
       writer, and later rebuilds are compared with it. It matches the release manifest in the database, DEF,
       netlist, SPEF, constraints and pin order. Its four views differ from the released ones only in their first
       line, which names the layout commit. Its GDS has the released size but another sum; the released GDS file
       was not kept, so the bytes that differ cannot be shown.
     - ``make handoff MANIFEST=runs/release_1.0_rebuild_manifest.txt`` and ``make handoff-eco
       MANIFEST=runs/release_1.1_manifest.txt`` in the clean-checkout run of release 2.0.
   * - 28
     - At 0.833 ns the unchanged 1.1 bench, whose sources fix a time precision of 1 ps, runs its clock's half period
       of 0.4165 ns as 0.417 ns, so its clock runs at 0.834 ns, slower than the grade. Run ``apb`` predicts the
       capture edge of its drop-edge reads from the ideal period, is 0.463 ns off the real edge by edge 15,507 and
       fails four timing checks; gate-level simulation fails with it, and coverage and mutants stop at it
       (clean-2.0).
     - serious
     - The grade's period is 0.832 ns (1.202 GHz), the longest period at or under 1/1.2 GHz whose half period is a
       whole picosecond, so the bench's clock runs at exactly the constrained period. The bench, its 1.1 patch and
       the specification's limits are unchanged: the limit's 0.833 ns is the longest period.
     - The locked bench's twelve runs at ``+period_ns=0.832`` on the grade's sources before any layout
       (``bench_832``), and the grade's sign-off in clean-2.0b: bench, gate-level simulation on both netlists,
       coverage and mutants.

Release 2.1, power and area recovery of the grade
-------------------------------------------------

The plan's section for release 2.1 was read against the requirements, the grade's sign-off and closure records, its
RTL and scripts, and the register files' model and Liberty, hunting faults against the budgets. Four findings follow,
each with its fix and the run that covers it. The runs are recorded in ``runs/adm_1200_closure.rst`` and
``runs/release_2.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The tree cannot clock the far register files early by moving their tap. The row gates stand at the root beside
       the ``clk`` pin, the launching bank registers see the edge at about 200 ps at SS, and 60 ps of skew at FF is
       about 115 ps at SS. The north row's pins would need their edge some 30 ps after the row gate, through a gate
       and some 200 um of route, so the far banks keep their short branches short of hold and the delay-cell and
       cell goals fail.
     - serious
     - Where the tap cannot reach the skew, the launching registers' leaves are made later by clock buffers, its cost
       on the paths out of those registers listed in the estimate. The goals come from each register file's
       reachable arrival.
     - The estimate in the plan (section "Release 2.1"), attempts 12 and 13 of the closure record, which failed as
       the finding says, and attempts 14 to 16; ``make skew-1200`` and ``make delay-cells-1200`` on the layout of
       clean-2.1 (788 branch and end cells against 6,806).
   * - 30
     - The RTL's clock gate cannot drive a register-file clock pin. An ICGx1 driving 25 fF takes about 130 ps with a
       268 ps edge at SS against the 60 ps slew limit, and separate read and write gates cost the bank loop
       reconvergence credit.
     - moderate
     - The floorplan sizes each gate to ICGx8DC and places the two gates of a register file side by side beside its
       pins. The tree puts both on one net and may put one buffer behind a gate.
     - Clock slew and slack in the grade's sign-off of clean-2.1; ``make check-rf-gates`` and ``make
       check-regfile-gates`` on its layout and netlist; the loops by path class in the closure record.
   * - 31
     - A goal on the SLVT share moves the wrong way. Removing some 5,000 LVT delay cells at 11,451 SLVT cells gives
       24.3% against 2.0's 21.95%, and the early clock frees little SLVT.
     - moderate
     - The goal is a count of at most 11,451 SLVT cells, with the specification's 28% share. A stage after the hold
       ECO takes SLVT cells back to LVT where their paths keep 20 ps of setup.
     - ``make vt-share`` with the grade's goals on the layout of clean-2.1 (3,121 SLVT cells, 6.54%).
   * - 32
     - The plan budgeted the setup that register-to-register-file paths lose at the wrong corner, from mixed runs:
       clock-to-output at SS is 59 to 85 ps, not 45, and the arrivals came from older attempts.
     - minor
     - The losses are taken at SS from the 0.832 ns layout (g_832), per bank, with the paths that lose skew and the
       enable paths listed before the tap was chosen.
     - The estimate in the plan; ``make skew-1200`` on the layout of clean-2.1 (register into register file at
       least +27.9 ps at SS, enables +287 ps or more).

Release 2.2, the testbench
--------------------------

Release 2.1 signed off every configuration with the bench of release 1.1, which left the gaps below. Each is listed
with its failing case, the fix in the bench or the interface, and the run that now covers it. No layout changed. The
runs are recorded in ``runs/release_2.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The bench placed its resets and APB accesses at fixed times in ns, so their phase against ``clk`` moved with
       the period. At 0.832 ns an access in the first cycle after a reset ends was no longer certain, and the grade's
       coverage fell to 99.70% of lines and 98.21% of branches against 100% and 99.1% at 1.0 ns.
     - moderate
     - Every reset and APB access is placed by counting observed edges of its own clock. After each reset alone, in
       mid-traffic, every lane offers a descriptor in the first cycle and an APB access takes its setup phase on the
       first ``pclk`` edge, and the bench fails if either lands later. The grade's unreached branches are named in
       the release 2.2 record with their reasons.
     - ``reset_core`` and ``reset_apb`` in every configuration of clean-2.2; ``make bench-bad`` (the access one
       ``pclk`` edge late and a lane idle after each reset, a lane ready late or its first descriptor lost after
       the core reset); the grade's bench at 0.832, 0.833, 0.834, 0.836, 0.9 and 1.0 ns (run b22_periods).
   * - 34
     - An APB reset that aborts a DROP_COUNT read on a busy bridge was never run, and the interface did not say what
       the lane's read-to-clear total is then, so drops could be lost unseen.
     - serious
     - The interface states the outcome by where ``presetn`` falls (nothing taken, taken before or after the
       capture edge), exactly on an idle bridge and as a stated set of outcomes on a busy one. The bench cuts a read
       on every lane at each of those phases and checks the lane's words read, lost counts and final count.
     - ``reset_apb`` of the 1.1 bench and the grade's in clean-2.2; ``make bench-bad`` (a read not captured under
       ``presetn``, a model that allows no loss, a busy-bridge read cut only after it completes).
   * - 35
     - Drop-edge reads predicted their capture edge from the ideal period, which failed the ``apb`` run of the grade
       at 0.833 ns.
     - moderate
     - The capture edge is counted from the observed ``clk`` edges after the setup edge.
     - ``apb`` in clean-2.2 and at the periods of run b22_periods, every one with a whole-picosecond half period;
       ``make bench-bad`` (the descriptor one edge late, and the old prediction at 0.833 ns).
   * - 36
     - The grade's goal on frames a second multiplied the per-cycle rate by 1.2 G cycles a second, 0.16% under the
       grade's own clock.
     - minor
     - The ``distinct`` run prints ``FIGURE distinct_gdesc_per_s``, decisions over the time between the window's
       observed clock edges, and the grade's limits take it.
     - ``distinct`` of the grade in clean-2.2 against the specification's 4.76.
   * - 37
     - A register-file clock gate held open (mutant 3 of the grade's draw) survived, because no run looked at the
       register files' clock pins.
     - moderate
     - In the grade's configuration the bench checks, on the RTL and both netlists, that each register-file clock
       pin pulses only in cycles whose enable is high, outside shift.
     - The grade's mutant check in clean-2.2; ``make bench-gate-open-1200`` and ``make gatesim-gate-open-1200``.
   * - 38
     - The reset constant of a queue bank's ``forward_hit`` inverted (mutant 5 of the 1.0 draw, 6 of the grade's)
       survived, and the proof's counterexample had never been traced to a port.
     - minor
     - The counterexample is traced to the drop bit of ``dec_data`` while ``dec_valid`` is low, seven edges after
       ``rst_n`` falls, and proofs by induction show that no valid decision, count or other port changes. The
       mutant stays a survivor, since the interface leaves that bit free.
     - ``make mutant-trace`` and ``make mutant-proof`` with their bad cases; the record of the mutant survivors.
   * - 39
     - The two checks of a core reset during a DROP_COUNT read, one with a ``pclk`` edge in the acknowledge window
       and one with none, had no bad case, so neither had been seen to fail.
     - minor
     - Three bad cases: the bridge's read word cleared by the core reset as in release 1.0, the acknowledge kept up
       through the core reset, and the bench's ``rst_n`` fall placed one ``clk`` edge off, which swaps the two
       outcomes.
     - ``make bench-bad-ack-window-word-reset``, ``-ack-window-ack-kept`` and ``-ack-window-placement`` in
       ``make bench-bad``, in CI.
   * - 40
     - The STATUS read placed on the first ``pclk`` edge after ``desc_ready`` rises at the end of a core reset was
       never checked to land there.
     - minor
     - The bench notes the ``pclk`` edge count where it first sees ``desc_ready`` high and fails when the read takes
       its setup phase on a later edge. It counts from its own sample, so at 1.0 ns a ``pclk`` edge between the
       port's rise and that sample is not counted.
     - ``reset_core`` in every configuration of clean-2.2b; ``make bench-bad-status-access-late``.
   * - 41
     - The check of row 40 counted from the bench's sample of ``desc_ready`` before the next ``clk`` edge. At 1.0 ns
       a ``pclk`` edge falls between the port's rise and that sample, so a read on the second edge after the rise
       passed.
     - minor
     - The bench counts ``pclk`` edges when ``desc_ready`` leaves all low, starts the read on that change and fails
       when it lands later than the first edge after it.
     - ``reset_core`` at 1.0 ns in run b22c_bench_adm; ``make bench-bad-status-access-after-sample`` at 1.0 ns (run
       b22c_place).

Release 2.3, the APB bridge repair
----------------------------------

Two faults found after release 2.2, one in the bridge of every layout and one in the check of the distinct-bank
rate, each with its failing case, fix and covering run. The runs are recorded in ``runs/release_2.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - An access answered with ``apb_slverr`` while the bridge drains is sent to the core afterwards. With ``presetn``
       released about six ``pclk`` cycles before initialization ends and reads back to back from the second edge
       after, the error answer to read 3 and the drain's move to P_IDLE fall in one cycle, and the later assignment
       wins. The bridge then takes read 3's access phase as a new access with ``apb_ready_q`` still high, so read 4
       ends at once with an error and read 5 returns read 3's value. A DROP_COUNT read answered so still clears its
       counter, and a write answered so is still made.
     - serious
     - The error answer takes precedence over the end of the drain, so ``apb_ready_q`` is high only in P_DONE and
       the bridge never takes a setup phase in a cycle in which it answers. It is an ECO on the 1.0, 1.1 and grade
       layouts (five cells each).
     - The ``reset_apb`` run's sweep of ``presetn`` across the last ten ``pclk`` cycles of initialization, on every
       repaired configuration; its bad case, which undoes the repair.
   * - 43
     - The distinct-bank rate was checked only on banks that rotate every cycle, so every bank had idle slots for
       its sweep visits. With lane i fixed on flow bank i and queue bank i the same run gave 3.977 and reported it
       with no bound, while the figure that the specification's goal takes read 4.00.
     - moderate
     - The figure ``distinct_rate`` (and the grade's ``distinct_gdesc_per_s``) is the lower of the rotating and the
       fixed case, measured over whole epochs. The fixed case is checked against the plan's bound of 15 lost slots
       an epoch. The miss of four per cycle stands in ``signoff/pending`` with its figure.
     - The ``distinct`` run on every repaired configuration; the bad case of the bound.
