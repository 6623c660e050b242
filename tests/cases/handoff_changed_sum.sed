# Sum of the final netlist changed, and an SF Liberty view that the hand-off lacks
/^layout\/7_final\.v /s/ [0-9a-f]\{64\}$/ 0000000000000000000000000000000000000000000000000000000000000000/
$a\
views/adm_SF.lib 825761 bf445eabb810c8c35f4a5d29047a488b4bbd16e713ba830b56086baca59870de
