First whole sign-off run (so_full1)
===================================

The first whole sign-off ran on the routed database of the 16-bank layout, with the RTL and constraints of commit
``d48929d`` (the flow's first complete pass). It failed on six checks and passed 23. Setup met in both modes at every
corner (+21.6 ps at SS after extraction), so the remaining misses are structural and local.

Cause and fix
-------------

``structure`` listed 84 unread inputs. All of them are unused by the specification: at 16 flow banks the bank index
is the top four bits of the hash, so hash bits 9 to 27 of each lane take no part, and the register map leaves the
byte-address bits and the data bits above bit 25 unused. They are now allowed in the configuration with that reason.

``crossings`` had no entries yet. The drafts matched the plan's scheme (two-flop synchronizers on the request,
acknowledge and core-ready flag, held data on both sides, reset synchronizers), and the entries now stand in the
configuration. In shift mode every functional input is held by the tester.

``electrical`` found 220 ports without a buffer, and ``clocks`` found clock slew of 123 ps at the typical corner
behind the region gates, against 60 ps. ``slack`` missed hold by 3.5 ps at the fast corner on eight register-file
pins. These go to the layout: port buffers at placement, more drive behind each region gate in the tree, and a
routed ECO stage for the last hold picoseconds.

Report lines
------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 75 s
   FAIL  structure    5 of 6 items passed, 80 s
           fail unread_input: 84 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1], apb_wdata[26], apb_wdata[27], apb_wdata[28] and 79 more
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  parasitics   3 of 3 items passed, 736 s
   FAIL  electrical   12 of 13 items passed, 736 s
           fail port_buffers: 220 ports meet logic with no buffer or pad between: apb_addr[11], apb_addr[5], apb_addr[6], apb_addr[9], apb_enable and 215 more
   FAIL  slack        40 of 42 items passed, 739 s
           fail hold/func/FF: -0.003464 ns (at least 0), gen_flow_bank[7].u_flow_bank.write_valid$_DFF_P_/QN to gen_flow_bank[7].u_flow_bank.u_sram.u_mem/wen_in; 8 of 18788 endpoints miss, by 0.01753 ns 
           fail hold/shift/FF: -0.003464 ns (at least 0), gen_flow_bank[7].u_flow_bank.write_valid$_DFF_P_/QN to gen_flow_bank[7].u_flow_bank.u_sram.u_mem/wen_in; 8 of 27276 endpoints miss, by 0.01753 ns
   PASS  corners      11 of 11 items passed, 739 s
   PASS  bench        15 of 15 items passed, 1530 s
   PASS  macros       11 of 11 items passed, 1530 s
   PASS  coverage     3 of 3 items passed, 1548 s
   PASS  power        4 of 4 items passed, 1879 s
   PASS  rtl          7 of 7 items passed, 1880 s
   PASS  routing      6 of 6 items passed, 1936 s
   FAIL  crossings    2 of 4 items passed, 2002 s
           fail unlisted/func: 706 crossings with no [[crossing]] entry: init_done_all (clk) to u_apb.u_sync_ready.meta (pclk), presetn (asynchronous) to u_reset_sync_apb.stable (pclk), rst_n (asynchrono
           fail unlisted/shift: 547 crossings with no [[crossing]] entry: apb_addr[9] (asynchronous) to u_apb.req_addr[9] (clk), apb_sel (asynchronous) to u_apb.req_write (clk), apb_wdata[9] (asynchronou
   PASS  gatesim      22 of 22 items passed, 2173 s
   PASS  exceptions   3 of 3 items passed, 2216 s
   FAIL  clocks       11 of 13 items passed, 2222 s
           fail slew/func/TT: 123.12 ps (at most 60), gen_flow_bank[1].u_flow_bank.init_word[0]$_DFFE_PP_/CLK; 503 of 8493 pins over
           fail slew/shift/TT: 123.12 ps (at most 60), gen_flow_bank[1].u_flow_bank.init_word[0]$_DFFE_PP_/CLK; 503 of 8493 pins over
   PASS  constrained  19 of 19 items passed, 2223 s
   PASS  sdc          23 of 23 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 2377 s
   PASS  mutants      2 of 2 items passed, 2491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL adm (not signed off): 23 passed; failed: structure, crossings, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of this run: synthesized cells 38,588, die 25,334 um2, cell area 6,781.3 um2, power 193.08 mW on the
workload window (an estimate, since the register files have typical-only models), setup slack +21.6 ps, hold slack
-3.5 ps. The ``record`` check had no baseline yet. DRC ran on a sample of the windows, as the command does for a die
of this size.
