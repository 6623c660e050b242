# Path classes of a grade stage

source [file join [file dirname [info script]] settings.tcl]

set stage [setting CLASS_STAGE 4_place]
set window [setting CLASS_WINDOW 150]
set spef [setting CLASS_SPEF ""]
set out [setting CLASS_OUT $reports_dir/${stage}_classes.txt]

if {$stage ni {4_place} } {
  set ::clock_tree_built 1
}
load_stage $results_dir/$stage.odb
if {$spef ne ""} {
  read_spef $spef
} elseif {$stage in {4_place 5_cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Name a pin by its unit and register, without indices
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[.*} $name {}]"
  }
  set inst [string map {\\ {}} [file dirname $name]]
  set parts [split [regsub -all {\[[0-9]+\]} $inst {}] .]
  set cell [get_property [get_cells -quiet [file dirname [get_full_name $pin]]] ref_name]
  if {[string match fakeregfile_* $cell]} {
    return "[join [lrange $parts 0 end-1] .] register file [regsub {\[.*} [file tail $name] {}]"
  }
  set register [regsub {\$.*} [lindex $parts end] {}]
  return "[join [lrange $parts 0 end-1] .] $register"
}

# Collect every endpoint within the window of the worst, one path each
set worst [sta::worst_slack -max -scene func_slow]
set limit [expr {$worst + $window}]
set ends [find_timing_paths -path_delay max -scene func_slow -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit]
puts [format "path-classes: %s, worst %.1f ps, %d endpoints up to %.1f ps" $stage $worst [llength $ends] $limit]

# Group them by start and end unit
set classes {}
foreach end $ends {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  set key "[unit_of $from] -> [unit_of $to]"
  set slack [get_property $end slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack [get_full_name $from] [get_full_name $to]]
  }
  lassign [dict get $classes $key] count best example_from example_to
  if {$slack < $best} {
    set best $slack
    set example_from [get_full_name $from]
    set example_to [get_full_name $to]
  }
  dict set classes $key [list [incr count] $best $example_from $example_to]
}

# Write the classes, worst first
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
set handle [open $out w]
puts $handle [format "# %s: endpoints within %.0f ps of the worst (%.1f ps), func at the slow corner" $stage $window $worst]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count best example_from example_to
  set line [format "%8.1f ps %6d  %s\n             e.g. %s -> %s" $best $count $key $example_from $example_to]
  puts $handle $line
  puts $line
}
close $handle
