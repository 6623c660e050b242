# Timing and abstract views of adm

source [file join [file dirname [info script]] settings.tcl]

# Time one corner a session, without the neighbours' driving cell, so that
# the view of the fast corner keeps its own clock-to-output.
set view_corner [setting VIEW_CORNER SS]
set ::clock_tree_built 1
set ::timing_views 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $view_corner] $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/7_final.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $results_dir/7_final.spef

# Write the Liberty view, and the LEF abstract once
file mkdir $results_dir/views
write_timing_model -library_name ${design}_$view_corner -cell_name $design $results_dir/views/${design}_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/views/$design.lef
}
puts "views: wrote the $view_corner view"
