# Timing views against the layout

source flow/settings.tcl
set view_corner [setting VIEW_CORNER SS]
set view_mode [setting VIEW_MODE func]
set check_side [setting CHECK_SIDE layout]
set views_dir [setting VIEWS_DIR $results_dir/views]
set check_dir [setting CHECK_DIR build/check_views]
set check_case [setting CHECK_CASE ""]
set started [clock milliseconds]
file mkdir $check_dir
if {$check_side ni {layout view}} {
  error "CHECK_SIDE must be layout or view, not $check_side"
}
if {$view_mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $view_mode"
}

# Name the view and the tables as flow/views.tcl names the view
if {$view_mode eq "func"} {
  set sdc_file $sdc_func
  set view_name ${design}_$view_corner
  set label $view_corner
} else {
  set sdc_file $sdc_shift
  set view_name ${design}_${view_mode}_$view_corner
  set label "$view_mode $view_corner"
}
set prefix [string map {" " _} $label]
puts "check-views: $label corner, $check_side side"

# Both sides are timed without the driving cell, as the views are written
set ::clock_tree_built 1
set ::timing_views 1

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc report_text {command} {
  sta::with_output_to_variable text $command
  return $text
}

# Keep the worse of two figures: the larger requirement or the later
# arrival for max, the earlier arrival for min
proc keep {figures key value worse} {
  upvar $figures table
  if {![dict exists $table $key] || ($worse eq "larger" ? $value > [dict get $table $key] : $value < [dict get $table $key])} {
    dict set table $key $value
  }
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

# Setup and hold requirement of an input, relative to the capturing edge at
# the clock port. A max_delay with -ignore_clock_latency leaves the capture
# latency out of the slack, and a Liberty arc can't leave it out, so it is
# added back (target arrival less target time less the latency used).
proc input_figures {port} {
  set figures {}
  foreach {path_delay name worse} {max setup larger min hold larger} {
    foreach end [find_timing_paths -from $port -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_output_delay] || [$end is_unconstrained]} {
        continue
      }
      set clock [clock_name [$end target_clk]]
      if {$clock eq ""} {
        # Path-delay ends at a pin that case analysis cuts off
        incr ::skipped_ends
        continue
      }
      set start [ps [[[$end path] start_path] arrival]]
      set slack [ps [$end slack]]
      set target_time [ps [$end target_clk_time]]
      set latency_left_out [ps [expr {[$end target_clk_arrival] - [$end target_clk_time] - [$end target_clk_delay]}]]
      if {$path_delay eq "max"} {
        set value [expr {$target_time - ($start + $slack + $latency_left_out)}]
      } else {
        set value [expr {$start - $slack + $latency_left_out - $target_time}]
      }
      keep figures "$name@$clock" $value $worse
    }
  }
  return $figures
}

# Latest or earliest arrival at a launching pin of the paths that start
# there. A pin keeps one path a clock edge, so where a path through the pin
# from an input is worse there is none, and the path is taken as it stands.
proc launch_arrival {pin transition path_delay} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $transition $path_delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[[$path start_path] pin] ne $pin} {
      continue
    }
    set arrival [ps [$path arrival]]
    if {$found eq "" || ($path_delay eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

# Clock-to-output of an output from its launching clock edge, and the delay
# from each input that reaches it without a register. A path that ignores
# the launch latency gets it back from the start pin's own arrival.
proc output_figures {port} {
  set figures {}
  foreach {path_delay worse} {max larger min smaller} {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 500 -endpoint_path_count 500 -unique_paths_to_endpoint]
    if {[llength $ends] >= 500} {
      puts "FAIL [get_name $port]: more than 500 paths end here, the search was cut short"
      incr ::failures
    }
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set start_path [[$end path] start_path]
      set start_pin [$start_path pin]
      set start [ps [$start_path arrival]]
      set arrival [ps [$end data_arrival_time]]
      if {[$start_pin is_top_level_port]} {
        keep figures "$path_delay<[get_full_name $start_pin]" [expr {$arrival - $start}] $worse
        continue
      }
      # Take the launching edge and the start pin's transition from the path's tag
      set tag [$start_path tag]
      set clock [$end source_clk]
      set edge 0.0
      if {$clock ne "NULL"} {
        set edge [ps [lindex [$clock waveform] [expr {[lindex $tag 4] eq "^" ? 0 : 1}]]]
      }
      set transition [expr {[string index [lindex $tag 2] 0] eq "^" ? "rise" : "fall"}]
      set launch [launch_arrival $start_pin $transition $path_delay]
      set latency_left_out [expr {$launch eq "" ? 0.0 : $launch - $start}]
      keep figures "$path_delay@[clock_name $clock]" [expr {$arrival - $edge + $latency_left_out}] $worse
    }
  }
  return $figures
}

proc port_capacitance {port} {
  set net [get_nets -of_objects $port]
  set scene [lindex [sta::scenes] 0]
  return [expr {[$net capacitance $scene max] * 1e15}]
}

# Measure every port of the loaded top
proc measure_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set table {}
  set ports [concat [all_inputs] [all_outputs]]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      set figures {}
      set direction clock
    } elseif {$direction eq "input"} {
      set figures [input_figures $port]
    } else {
      set figures [output_figures $port]
    }
    dict set table $name [list $direction $figures]
  }

  # Take the outputs' external load off before the pin capacitance is read
  set_load 0 [all_outputs]
  foreach port $ports {
    set name [get_full_name $port]
    lassign [dict get $table $name] direction figures
    dict set table $name [list $direction [port_capacitance $port] $figures]
  }
  return $table
}

proc write_table {table path} {
  set file [open $path w]
  dict for {name entry} $table {
    puts $file [list $name {*}$entry]
  }
  close $file
}

proc read_table {path} {
  set table {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $table
}

# Read the corner's cells, register files and, on the view side, the view
set ::skipped_ends 0
set ::failures 0
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $view_corner] $macro_libs] {
  read_liberty $lib
}
set table_file $check_dir/${prefix}_$check_side.txt
file delete $table_file

if {$check_side eq "layout"} {
  # Time the flat layout with its parasitics
  read_db $results_dir/7_final.odb
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $results_dir/7_final.spef
  set table [measure_ports]
  write_table $table $table_file

  # Record the layout's clock insertion delay
  set file [open $check_dir/${prefix}_latency.txt w]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set text [report_text [list report_clock_latency -clock $clock]]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
      error "no latency in report_clock_latency for $clock"
    }
    puts $file [list $clock $early $late [mean_clock_arrival $clock]]
  }
  close $file
  puts [format "check-views: %s layout side, %d ports measured, %d path-delay ends at cut-off pins left out, %.0f s" \
    $label [dict size $table] $::skipped_ends [expr {([clock milliseconds] - $started) / 1000.0}]]
  exit [expr {$::failures > 0}]
}

# Copy the view, and spoil the copy for a bad case
set view_lib $check_dir/$view_name.lib
file copy -force $views_dir/$view_name.lib $view_lib
if {$check_case ne ""} {
  puts "check-views: applying $check_case to $view_lib"
  source $check_case
}
read_lef $views_dir/$design.lef
read_liberty $view_lib

# Write a top whose ports go straight to the view's pins
set buses {}
set directions {}
foreach pin [get_lib_pins $view_name/$design/*] {
  set name [get_name $pin]
  set base $name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  if {$index ne ""} {
    dict lappend buses $base $index
  } else {
    dict set buses $base {}
  }
  dict set directions $base [get_property $pin direction]
}
dict for {base indices} $buses {
  if {[llength $indices] && [llength $indices] != [tcl::mathfunc::max {*}$indices] - [tcl::mathfunc::min {*}$indices] + 1} {
    for {set index [tcl::mathfunc::min {*}$indices]} {$index < [tcl::mathfunc::max {*}$indices]} {incr index} {
      if {$index ni $indices} {
        puts "FAIL $base\[$index\]: missing from the view"
      }
    }
    puts "FAIL check-views: $label view has gaps in $base, so no top can be written for it"
    exit 1
  }
}
set wrapper $check_dir/${design}_view_top.v
set file [open $wrapper w]
puts $file "module ${design}_view_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $file "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
puts $file "  $design u_view (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design}_view_top

# Time the view under the same constraints
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set table [measure_ports]
write_table $table $table_file

# Compare port by port
set layout_file $check_dir/${prefix}_layout.txt
if {![file exists $layout_file]} {
  puts "FAIL check-views: no layout figures in $layout_file; run the layout side first"
  exit 1
}
set layout [read_table $layout_file]
set worst_difference 0.0
set worst_item "none"
set worst_capacitance 0.0
set worst_capacitance_port "none"
set compared 0
set untimed 0
set figures_compared 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $layout] [dict keys $table]]]] {
  if {![dict exists $table $name]} {
    puts "FAIL $name: missing from the view"
    incr failures
    continue
  }
  if {![dict exists $layout $name]} {
    puts "FAIL $name: in the view, not in the layout"
    incr failures
    continue
  }
  incr compared
  lassign [dict get $layout $name] layout_direction layout_capacitance layout_figures
  lassign [dict get $table $name] view_direction view_capacitance view_figures
  set line [format "%-16s %-6s cap %7.4f %7.4f fF" $name $layout_direction $layout_capacitance $view_capacitance]
  set problems {}
  if {$layout_direction ne $view_direction} {
    lappend problems "direction $layout_direction in the layout, $view_direction in the view"
  }
  set capacitance_error [expr {$layout_capacitance > 0 ? abs($view_capacitance - $layout_capacitance) / $layout_capacitance \
    : ($view_capacitance > 0 ? 1.0 : 0.0)}]
  if {$capacitance_error > $worst_capacitance} {
    set worst_capacitance $capacitance_error
    set worst_capacitance_port $name
  }
  if {$capacitance_error > 0.02} {
    lappend problems [format "capacitance off by %.1f%%" [expr {100 * $capacitance_error}]]
  }
  set keys [lsort [lsort -unique [concat [dict keys $layout_figures] [dict keys $view_figures]]]]
  if {![llength $keys] && $layout_direction ne "clock"} {
    append line "  no checked path in both"
    incr untimed
  }
  foreach key $keys {
    if {![dict exists $view_figures $key]} {
      append line [format "  %s %.2f / -" $key [dict get $layout_figures $key]]
      lappend problems "$key timed in the layout, not in the view"
      continue
    }
    if {![dict exists $layout_figures $key]} {
      append line [format "  %s - / %.2f" $key [dict get $view_figures $key]]
      lappend problems "$key timed in the view, not in the layout"
      continue
    }
    set expected [dict get $layout_figures $key]
    set got [dict get $view_figures $key]
    set difference [expr {$got - $expected}]
    set tolerance [expr {max(2.0, 0.02 * abs($expected))}]
    append line [format "  %s %.2f / %.2f" $key $expected $got]
    incr figures_compared
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_item "$name $key"
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s differs by %.2f ps, more than %.2f" $key $difference $tolerance]
    }
  }
  puts $line
  foreach problem $problems {
    puts "FAIL $name: $problem"
    incr failures
  }
}

# Report the insertion delay of each clock as the view gives it
set latency_file $check_dir/${prefix}_latency.txt
set view_text [read [set file [open $view_lib]]]
close $file
foreach line [split [read [set file [open $latency_file]]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line clock early late mean
  set view_latency {}
  foreach type {min max} {
    set pattern "pin\\(\"$clock\"\\).*?timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[-\\d.\]+)\[,\"\]"
    if {![regexp $pattern $view_text -> value]} {
      puts "FAIL $clock: the view gives no ${type}_clock_tree_path"
      incr failures
      set value nan
    }
    lappend view_latency $value
  }
  puts [format "check-views: %s %s insertion delay, view %s to %s ps at zero slew; layout %.1f to %.1f ps with derates, mean at the registers %.1f ps" \
    $label $clock {*}$view_latency $early $late $mean]
}
close $file

puts [format "check-views: %s %d ports compared, %d figures, %d with no checked path in both, worst difference %.2f ps (%s), worst capacitance %.2f%% (%s), %.0f s" \
  $label $compared $figures_compared $untimed $worst_difference $worst_item [expr {100 * $worst_capacitance}] $worst_capacitance_port \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "FAIL check-views: $label view, $failures items outside tolerance or missing"
  exit 1
}
puts "PASS check-views: $label view agrees with the layout"
