# APB bridge repair: final views

if {[info exists ::env(BRIDGE_SETTINGS)] && $::env(BRIDGE_SETTINGS) ne ""} {
  source $::env(BRIDGE_SETTINGS)
} else {
  source flow/settings.tcl
}

set ::clock_tree_built 1
load_scenes $results_dir/8_repair.odb

# Write the layout before extraction, which drops the router's patches
save_stage 7_final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $results_dir/7_final.v
write_sdc -mode func $results_dir/7_final.sdc
write_sdc -mode shift $results_dir/7_final_shift.sdc

# Extract and time every mode and corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_final.spef
read_spef $results_dir/7_final.spef
report_stage 7_final

# Check the supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
