# Timing and abstract views of adm

source [file join [file dirname [info script]] settings.tcl]

# Time one corner a session, without the neighbours' driving cell, so that
# the view of the fast corner keeps its own clock-to-output.
set view_corner [setting VIEW_CORNER SS]
set view_mode [setting VIEW_MODE func]
set views_dir [setting VIEWS_DIR $results_dir/views]
if {$view_mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $view_mode"
}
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
read_sdc [expr {$view_mode eq "func" ? $sdc_func : $sdc_shift}]
set_propagated_clock [all_clocks]
read_spef $results_dir/7_final.spef

# Replace the writer's own first line by the generator and the layout's commit,
# the last commit that changed the design, constraints or flow
set layout_commit [setting LAYOUT_COMMIT unknown]
proc stamp_view {path title open close} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub {^(#|/\*) generated-by:[^\n]*\n} $text {} text
  set file [open $path w]
  puts $file "$open $title, written by flow/views.tcl from the layout of commit $::layout_commit$close"
  puts -nonewline $file $text
  close $file
}

# Write the Liberty view. Mode func keeps the plain names.
file mkdir $views_dir
if {$view_mode eq "func"} {
  set view_name ${design}_$view_corner
  set title "Timing view of $design at $view_corner"
} else {
  set view_name ${design}_${view_mode}_$view_corner
  set title "Timing view of $design in mode $view_mode at $view_corner"
}
set lib_file $views_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $lib_file
stamp_view $lib_file $title "/*" " */"
puts "views: wrote the $view_mode timing view at $view_corner"
if {$view_corner ne "SS" || $view_mode ne "func"} {
  exit
}

# Write the abstract once, every layer in use closed over the die. Keep the
# pins under the cover: the router reaches them there, while cut-outs around
# them left it spacing errors at the cover's edges in a trial top.
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Allow the block to be mirrored, not turned, since its pins lie on layers
# of one direction. The writer gives no symmetry, which allows R0 alone.
set file [open $lef_file]
set text [read $file]
close $file
if {[regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text] != 1} {
  error "views: no CLASS BLOCK line in $lef_file"
}
set file [open $lef_file w]
puts -nonewline $file $text
close $file
stamp_view $lef_file "Abstract of $design" "#" ""
puts "views: wrote the abstract"
