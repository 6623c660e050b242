Port buffers and the routed hold ECO
====================================

This was the first layout run after the whole sign-off run so_full1. It added three things to the flow: a buffer on
every port at placement, 6 ps more hold margin at the register-file clock pins in the hold repairs after the tree and
on the global routes, and a stage ``6_eco`` that repairs hold on the routed database with its extracted parasitics.
The flow ran from placement to the views in 6 minutes at 8 threads.

Cause
-----

so_full1 found 220 ports that met logic directly. The flow had never buffered its ports, so every input drove its
first gates (mostly ``AO32x1`` input muxes) and every output was driven by the inverter after its register.

The eight hold misses all ended at the write pins of ``gen_flow_bank[7]``. Its register file hung its clock pins
directly on the leaf net ``clknet_leaf_28``, together with the register file of bank 6 and 34 flops, about 120 fF.
The wire from the leaf buffer to ``wclk`` timed 35.7 ps on the global routes and 51.5 ps once extracted, so the
capture clock came 16 ps later than the hold repair had assumed. The flow's own extraction read this path 1.4 ps
better than sign-off's (-2.1 against -3.5 ps on the database of so_full1), which accounts for the rest.

Fix and result
--------------

``buffer_ports`` inserted 236 input and 90 output buffers after global placement and before repair, so that the
buffers are placed beside their pins and sized with everything else. The clocks get their root buffers from the
tree, and the two ports held by case analysis (``scan_en``, ``scan_mode``) were buffered as well.

The extra margin at the register-file pins did not reach the cause. The same path, with the same two hold cells,
still missed by 2.0 ps before the ECO. The ECO stage closed it: 202 hold cells, 389 nets routed again and no router
violation left.

.. code-block:: text

   6_eco_before: func_fast setup WNS 277.9 ps, hold WNS -2.0 ps
   gen_flow_bank[7].u_flow_bank.u_sram.u_mem/wen_in (fakeregfile_128x64)  223.05  221.04   -2.01 (VIOLATED)
   [INFO RSZ-0032] Inserted 202 hold buffers.
   eco: 389 nets to route again
   7_final: func_fast setup WNS 277.9 ps, hold WNS 7.8 ps

========================================  ============  ===================  ==================
Figure (flow's extraction)                16-bank run   this run, before     this run, after
                                          of so_full1   the ECO              the ECO
========================================  ============  ===================  ==================
setup WNS, func at SS                     +16.8 ps      +27.3 ps             +24.0 ps
hold WNS, func at FF                      -2.1 ps       -2.0 ps              +7.8 ps
cells (without fill)                      46,761        47,127               47,329
ports without a buffer                    220           0 (clocks aside)     0 (clocks aside)
router violations                         0             0                    0
========================================  ============  ===================  ==================

Not checked
-----------

No sign-off ran on this database, and the clock slew at the typical corner was left as it was. The next run
(register_file_clock_buffers.rst) replaced it.
