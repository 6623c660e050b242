# Routing of adm_1200

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

set ::clock_tree_built 1
load_scenes $results_dir/5_cts.odb
set block [ord::get_db_block]

# Route globally on M2 to M7 and repair on the global routes
global_route -congestion_report_file $reports_dir/6_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]
register_file_hold_margin $register_file_hold_margin
repair_branch_hold $hold_margin
protect_write_pins 1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
protect_write_pins 0
repair_endpoint_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_global_repaired

# Route in detail and check antennas
detailed_route -output_drc $reports_dir/6_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $reports_dir/6_antenna.rpt

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_route

# Extract the routed wires for the ECO, after the database is written, since
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_route.spef
