Register-file clock buffers (so_e2)
===================================

This run kept the port buffers and the routed ECO stage of the run before (port_buffers_and_eco.rst) and changed the
clock tree stage. Each register file's ``rclk`` and ``wclk`` are now driven by a ``BUFx8_ASAP7_75t_L`` of their own,
placed in the channel 3 um from the pins and hung on the leaf of the nearest register. The flow ran from the
floorplan to the views in 7.5 minutes at 8 threads, and the sign-off command then judged the routed database with
``--only slack,electrical,clocks,sdc,constrained,exceptions,routing``.

Cause
-----

The two misses that so_full1 left for the clock tree had one cause. Each register file put 50 fF of clock pins on a
leaf net built for about 35 flops. Those leaves reached 120 fF, so their edges failed the clock slew limit at the
typical corner (123 ps against 60 ps at 503 flop clock pins, those on the leaves that carried register files). The
long wire to the macro's clock pins also timed 16 ps later after extraction than on the global routes, which is why
the flow's hold repair left the write pins of ``gen_flow_bank[7]`` 2 to 3.5 ps short. A buffer beside the pins takes
both loads off the leaf and makes the wire to the pins short enough to estimate well.

Result
------

Before the ECO, the extracted hold slack at the fast corner was +6.6 ps, so the routed database no longer missed
anywhere. The ECO stage then padded 106 endpoints that met hold narrowly, with 85 hold cells, and routed 174 nets
again without a violation. Every item of the checks that ran passed. The checks failed only on the rows of
``signoff/pending`` under which nothing fails any longer.

.. code-block:: text

   6_eco_before: func_fast setup WNS 275.1 ps, hold WNS 6.6 ps
   [INFO RSZ-0032] Inserted 85 hold buffers.
   7_final: func_slow setup WNS 30.3 ps, hold WNS 26.1 ps
   7_final: func_fast setup WNS 275.1 ps, hold WNS 7.6 ps
   PASS  routing      6 of 6 items passed, 659 s
   FAIL  electrical   13 of 14 items passed, 357 s
           fail pending/port_buffers: nothing fails under the pending row adm:electrical:port_buffers: remove the row
   FAIL  slack        42 of 44 items passed, 360 s
           fail pending/hold/func/FF: nothing fails under the pending row adm:slack:hold/func/FF: remove the row
   FAIL  clocks       13 of 15 items passed, 1823 s
           fail pending/slew/func/TT: nothing fails under the pending row adm:clocks:slew/func/TT: remove the row
   PASS  constrained  19 of 19 items passed, 1823 s
   PASS  sdc          23 of 23 items passed, 1823 s
   PASS  exceptions   3 of 3 items passed, 1822 s

========================================  ==================  ==================
Sign-off figure                           so_full1            so_e2
========================================  ==================  ==================
setup slack, func at SS                   +21.6 ps            +35.0 ps
hold slack, func and shift at FF          -3.5 ps (8 ends)    +7.4 ps
clock-pin slew at TT (limit 60 ps)        123.1 ps            28.9 ps
clock skew                                59.7 ps             18.4 ps
port skew                                 52.2 ps             10.9 ps
ports without a buffer                    220                 0
router violations                         0                   0
wire length                               307,730 um          309,935 um
standard-cell area (no fill or taps)      6,781.3 um2         6,901.4 um2
========================================  ==================  ==================

The 120 um2 of extra cell area are the 326 port buffers, the 24 clock buffers and the added hold cells. SLVT stayed
at 5.2% of the cells. The flow's extraction read hold at the fast corner 0.2 ps better than sign-off's (+7.6 against
+7.4 ps), where the run before had differed by 1.4 ps.

Not checked
-----------

Only the seven checks named above ran. DRC, LVS, equivalence of the routed netlist, the gate-level simulations,
power and IR drop were not run on this database and are left to the next whole run. The placed netlist was proved
equal to the RTL (``make equiv``), the floorplan check passed, all eight scan chains of the routed netlist shift
through (``make scan-sim``), and the SLVT share is 5.22% (``make vt-share``).
