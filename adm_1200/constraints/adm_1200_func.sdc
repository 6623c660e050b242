# adm_1200 functional mode

# Core clock
create_clock -name clk -period 832 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Use the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in this mode: the test clock mux passes pclk to the APB domain, the reset synchronizers are in
# the path and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is held low with it, so the scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Descriptor lanes, west edge
set descriptors [get_ports {desc_valid* desc_hash* desc_queue* desc_length* desc_tag*}]
set_input_delay {*}$core -max 375 $descriptors
set_input_delay {*}$core -min 0 $descriptors
set_output_delay {*}$core -max 375 [get_ports desc_ready*]
set_output_delay {*}$core -min 0 [get_ports desc_ready*]

# Decision lanes, east edge
set decisions [get_ports {dec_valid* dec_data*}]
set_output_delay {*}$core -max 417 $decisions
set_output_delay {*}$core -min 0 $decisions

# Fill level and tick, north edge
set buffer_manager [get_ports {bm_fill* bm_tick}]
set_input_delay {*}$core -max 459 $buffer_manager
set_input_delay {*}$core -min 0 $buffer_manager

# APB requests, south edge
set apb_requests [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb -max 4000 $apb_requests
set_input_delay {*}$apb -min 0 $apb_requests

# APB responses, south edge
set apb_responses [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 4000 $apb_responses
set_output_delay {*}$apb -min 0 $apb_responses

# Bound every core to APB path to one core period. Each one is a request, acknowledge or held word of the
# four-phase handshake, so it only has to settle before the two-flop synchronizer passes the request on.
set_max_delay 832 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound every APB to core path to one core period, for the same handshake in the other direction.
set_max_delay 832 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the resets to one core period. Both are asserted asynchronously and released through a reset
# synchronizer in their own domain, so no clock edge times them.
set_max_delay 832 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous input has no hold check against either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports, once the chains are stitched and scan_in drives them
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    # Bound the scan inputs to one core period. Their values are unused in this mode and they carry no budget,
    # so they are held like asynchronous inputs, which keeps the chain heads timed.
    set_max_delay 832 -ignore_clock_latency -from [get_ports scan_in*]
    # Skip the hold check of the scan inputs, which change only in scan mode.
    set_false_path -hold -from [get_ports scan_in*]
    # Bound the scan outputs to one core period in the same way.
    set_max_delay 832 -ignore_clock_latency -to [get_ports scan_out*]
    # Skip the hold check of the scan outputs, which are strobed only in scan mode.
    set_false_path -hold -to [get_ports scan_out*]
}
