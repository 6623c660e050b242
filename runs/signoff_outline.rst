Whole sign-off on the 1.5:1 outline (so_s2a)
============================================

The first layouts sized the core, not the die, to 1.5:1, which gave a die of 193.86 x 130.68 um (1.484:1), and left
the pin order to the pin placer. Commit ``bc9537d`` froze the outline as a committed input (die 195.21 x 130.14 um,
25,404.6 um², core at 51.9%) and placed every pin from the committed pin-order file ``flow/adm_pins.csv``. The flow
ran from the floorplan to the views in about 8 minutes at 8 threads on the unchanged synthesized netlist, and the
whole sign-off run so_s2a judged the result on the working build folder. It ended in SIGNOFF PASS: 29 checks passed
and five had nothing to judge (no frozen start, no antenna rules in the kit, no committed views yet, no hardened
level, no planted faults). The record check held all 41 figures to the so_full2 record.

.. list-table::
   :header-rows: 1

   * - Figure
     - so_full3 (1.484:1 die, placer's pins)
     - so_s2a (1.5:1 die, committed pin order)
   * - setup at SS, func
     - +35.0 ps
     - +30.2 ps
   * - hold at FF, func
     - +7.4 ps
     - +6.4 ps
   * - setup at SS, shift
     - +583.1 ps
     - +553.0 ps
   * - clock slew at the registers
     - 28.9 ps
     - 27.7 ps
   * - IR drop
     - 1.65%
     - 1.46%
   * - placed cells
     - 48,040
     - 48,632
   * - die area
     - 25,334 um²
     - 25,405 um²

Setup lost 4.8 ps. Its worst path is still a flow bank's read-modify-write loop (bank 13 now, bank 15 before), from
the register file's read data to its write data, where three hold buffers stand in front of the write pin. The lane
pins now sit in fixed groups rather than where the placer wanted them, and repair placed 592 more cells. The worst FF
hold path moved to the APB address inputs (``apb_addr[7]``). The worst drop, 10.2 mV on VDD, lies at queue bank 5.
The cause of the lower drop was not analysed.

A ``--release`` run on the same folder (so_rel1) was stopped after 31 minutes, with every check it had finished
passing, to give the cores to the clean-checkout run. It is not counted.
