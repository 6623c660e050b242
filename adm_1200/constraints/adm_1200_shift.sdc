# adm_1200 scan mode

# Test clock on the core clock pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Use the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan mode: the test clock mux clocks the APB domain from clk and the reset synchronizers are bypassed. The
# scan enable stays free, so both shift and capture are timed, among them the core to APB paths, which are
# same-clock paths here and need their hold checked.
set_case_analysis 1 [get_ports scan_mode]

# Neighbors' drivers and loads. A timing view leaves the drivers out, since its arcs would count the clock
# port's driver otherwise.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the register files, whose Liberty has a typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk]

# Scan ports, south edge
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$test -max 4000 $scan_inputs
set_input_delay {*}$test -min 0 $scan_inputs
set_output_delay {*}$test -max 4000 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# Functional ports carry no budget in this mode. The tester drives and strobes them away from the capture edges,
# so bound every path from them to one core period, as for an asynchronous input, and let each settle in a cycle.
# pclk is among them, since the test clock mux passes clk in its place.
set functional_inputs [get_ports {desc_* bm_* apb_sel apb_enable apb_write apb_addr* apb_wdata* rst_n presetn pclk} \
    -filter "direction == input"]
set_max_delay 832 -ignore_clock_latency -from $functional_inputs
# Skip their hold check. The test program must change them only between capture edges.
set_false_path -hold -from $functional_inputs

# Bound every path to a functional output to one core period, for the same reason.
set functional_outputs [get_ports {desc_ready* dec_* apb_rdata* apb_ready apb_slverr}]
set_max_delay 832 -ignore_clock_latency -to $functional_outputs
# Skip their hold check. The test program must strobe them only between capture edges.
set_false_path -hold -to $functional_outputs
