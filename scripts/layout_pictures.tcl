# Layout pictures of adm

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [setting PICTURES_STAGE final]
set pictures_dir [file normalize [setting PICTURES_DIR doc/images]]
set work_dir [file normalize [setting PICTURES_WORK build/pictures]]
set prefix [setting PICTURES_PREFIX adm]
file mkdir $pictures_dir $work_dir
set width 1200
set font DejaVu-Sans

set layer_colors {M2 #5078ff M3 #ff4848 M4 #40d040 M5 #ffa428 M6 #28d8d8 M7 #e060e0}

# Units by hierarchy prefix, in legend order
set units {
  lanes {^gen_lane} #4e9fff lanes
  issue {^u_issue[.]} #ffd400 "issue arbiter"
  flow_xbar {^u_xbar_flow[.]} #ff8c1a "flow crossbar"
  flow_bank {^gen_flow_bank} #3cd04c "flow-bank logic"
  queue_xbar {^u_xbar_queue[.]} #e040e0 "queue crossbar"
  queue_bank {^gen_queue_bank} #20d0d0 "queue-bank logic"
  return_xbar {^u_xbar_return[.]} #ff4040 "return crossbar"
  decide {^gen_decide} #a878ff "decision units"
  apb {^u_apb[.]} #d8b070 "APB bridge"
  clock_gates {^u_gate_} #ffffff "clock gates"
}
# The grade's register-file clock gates first, where the layout has them
if {[setting PICTURES_REGISTER_FILE_GATES 0]} {
  set units [concat {register_file_gates {[.]u_(read|write)_gate[.]} #ff1493 "register-file clock gates"} $units]
}
set other_color #6c6c6c
set repair_pattern {^(hold|rebuffer|input|output|load_slew|split|repeater|wire|max_cap|max_length|fanout|clkbuf|register_file_clock|scan_out_buffer)[0-9_]}
set logic_pattern {^(_[0-9]+_|remap[0-9]+)$}
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc run {args} {
  if {[catch {exec -ignorestderr {*}$args} message]} {
    error "pictures: [lindex $args 0] failed: $message"
  }
}

# Label each register file by its bank, F for flow and Q for queue
proc label_banks {size} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {flow_bank\D*(\d+)} $name -> index]} {
      set text F$index
    } elseif {[regexp {queue_bank\D*(\d+)} $name -> index]} {
      set text Q$index
    } else {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    add_label -position [list $x $y] -anchor center -color white -size $size $text
  }
}

# Start from a view with only the layout's outline, macros and labels
proc plain_view {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
}

proc save {file {image_width ""}} {
  if {$image_width eq ""} {
    set image_width $::width
  }
  file delete $file
  save_image -area $::view_area -width $image_width $file
  if {![file exists $file]} {
    error "pictures: no image written to $file"
  }
}

# Name the edges that the data enters and leaves by, west and east
proc edge_bands {file west east} {
  run convert $file -background black -gravity West -splice 34x0 -gravity East -splice 34x0 \
    -font $::font -pointsize 17 -fill white \
    -gravity West -annotate 270x270+24+0 $west \
    -gravity East -annotate 90x90+24+0 $east $file
}

# Append a legend of colour swatches and a note under them
proc legend {file entries note pointsize {columns 4}} {
  set image_width [exec identify -format %w $file]
  set column_width [expr {$image_width / $columns}]
  set row_height [expr {round($pointsize * 1.8)}]
  set rows [expr {([llength $entries] / 2 + $columns - 1) / $columns}]
  set note_lines [expr {$note eq "" ? 0 : [llength [split $note \n]]}]
  set height [expr {($rows + $note_lines) * $row_height + $pointsize / 2}]
  set draw [list -size ${image_width}x$height xc:black -font $::font -pointsize $pointsize]
  set position 0
  foreach {color text} $entries {
    set x [expr {($position % $columns) * $column_width + $pointsize}]
    set y [expr {($position / $columns) * $row_height + $pointsize / 2}]
    set swatch [expr {round($pointsize * 1.2)}]
    lappend draw -fill $color -draw "rectangle $x,$y [expr {$x + $swatch}],[expr {$y + $swatch}]"
    lappend draw -fill white -annotate +[expr {$x + $swatch + $pointsize / 2}]+[expr {$y + $swatch - 2}] $text
    incr position
  }
  if {$note ne ""} {
    lappend draw -fill #c0c0c0 -annotate +$pointsize+[expr {$rows * $row_height + $pointsize + 2}] $note
  }
  run convert {*}$draw $::work_dir/legend.png
  run convert $file $::work_dir/legend.png -append $file
}

# Cut the colours down to a palette, so that the picture stays small
proc shrink {source target colors} {
  run convert $source +dither -colors $colors PNG8:$target
  puts [format "pictures: wrote %s (%d KB)" $target [expr {[file size $target] / 1024}]]
}

# Read the layout
if {$stage eq "final"} {
  set def $results_dir/7_final.def
} elseif {$stage eq "congestion"} {
  set def $results_dir/5_cts.def
} elseif {$stage eq "eco"} {
  set def $results_dir/7_final.def
  set start_def [setting PICTURES_START_DEF build/adm/7_final.def]
} else {
  error "pictures: unknown stage $stage"
}
if {![file exists $def]} {
  error "pictures: $def is missing"
}
puts "pictures: reading $def"
if {$stage eq "congestion"} {
  read_libraries
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
read_def $def
set block [ord::get_db_block]
set_thread_count $threads

# Frame the die with room for the pin markers
set die [$block getDieArea]
set margin 3.0
set view_area [list [expr {[um [$die xMin]] - $margin}] [expr {[um [$die yMin]] - $margin}] \
  [expr {[um [$die xMax]] + $margin}] [expr {[um [$die yMax]] + $margin}]]
label_banks 14

if {$stage eq "congestion"} {
  # Route globally as the routing stage does, on the clock-tree database
  set_routing_layers -signal $signal_layers -clock $clock_layers
  puts "pictures: global routing on $signal_layers with $threads threads"
  set start [clock seconds]
  global_route -verbose -congestion_report_file $work_dir/congestion.rpt
  puts "pictures: global routing took [expr {[clock seconds] - $start}] s"

  # Lay the congestion map over the cells, with room east of the die for its scale
  lset view_area 2 [expr {[lindex $view_area 2] + 18}]
  plain_view
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set full $work_dir/congestion_full.png
  save $full
  gui::dump_heatmap Routing $work_dir/congestion.csv
  edge_bands $full "descriptors in" "decisions out"
  legend $full {} "Global routes on the clock-tree database, as the larger of horizontal and vertical usage over capacity on M2 to M7.\nThe register files block M2 to M4, so their areas read near full." 15
  shrink $full $pictures_dir/${prefix}_congestion.png 48
  exit
}

if {$stage eq "eco"} {
  # Find the cells that the ECO added, by name against the start layout
  set start_cells [dict create]
  set handle [open $start_def]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
      dict set start_cells $name 1
    }
  }
  close $handle
  if {[dict size $start_cells] == 0} {
    error "pictures: no cell read from $start_def"
  }
  set added {}
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $physical_pattern [[$inst getMaster] getName]] || [dict exists $start_cells $name]} {
      continue
    }
    lappend added $name
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [um [$box xMin]])}]
    set y_min [expr {min($y_min, [um [$box yMin]])}]
    set x_max [expr {max($x_max, [um [$box xMax]])}]
    set y_max [expr {max($y_max, [um [$box yMax]])}]
  }
  if {[llength $added] == 0} {
    error "pictures: the ECO layout has no cell that the start lacks"
  }
  puts [format "pictures: %d new cells within %.1f %.1f %.1f %.1f um" [llength $added] $x_min $y_min $x_max $y_max]

  # Zoom to the new cells, drawn over the placed cells and the wiring of M2 to M4
  set margin 6.0
  set view_area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  plain_view
  gui::set_display_controls "Instances/StdCells/*" visible true
  set base $work_dir/eco_base.png
  save $base 1600
  plain_view
  gui::set_display_controls "Instances/*" visible false
  foreach name $added {
    gui::highlight_inst $name 0
  }
  set mask $work_dir/eco_mask.png
  save $mask 1600
  set full $work_dir/eco_full.png
  run convert $base ( -size [exec identify -format %wx%h $base] xc:#ffd400 \
    ( $mask -fx {g - r > 0.15 ? 1 : 0} ) -alpha off -compose CopyOpacity -composite ) -compose Over -composite \
    -resize 900x $full
  set start_label [setting PICTURES_START_LABEL "cells of release 1.0"]
  set caption [setting PICTURES_ECO_CAPTION "Read-to-clear ECO, %.0f x %.0f um around the new gates: lane clears beside the drop counters, the\ncapture decode and the clock-gate OR."]
  legend $full [list #ffd400 "[llength $added] cells added by the ECO" $other_color $start_label] \
    [format $caption [expr {$x_max - $x_min + 2 * $margin}] [expr {$y_max - $y_min + 2 * $margin}]] 13 2
  shrink $full $pictures_dir/[setting PICTURES_ECO_FILE read_clear_eco.png] 48
  exit
}

# Draw the signal wiring, each layer in its own colour, over macro outlines
plain_view
foreach {layer color} $layer_colors {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $color
}
set full $work_dir/routed_full.png
save $full
edge_bands $full "descriptors in" "decisions out"
set entries {}
foreach {layer color} $layer_colors {
  lappend entries $color $layer
}
legend $full $entries "Signal and clock wiring of the routed layout. Supply nets, cells and fill are hidden." 15 6
shrink $full $pictures_dir/${prefix}_routed.png 96

# Find the unit of every register and register file by its name
set unit_of [dict create]
set seeds {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp $physical_pattern $master] || [regexp $repair_pattern $name] || [regexp $logic_pattern $name]} {
    continue
  }
  set unit other
  foreach {key pattern color text} $units {
    if {[regexp $pattern $name]} {
      set unit $key
      break
    }
  }
  dict set unit_of $inst $unit
  dict incr counts $unit
  lappend seeds $inst
}
dict for {unit count} $counts {
  puts "pictures: $unit has $count cells by name"
}

# Give unnamed synthesized logic the unit of the nearest register it feeds,
# searching backward from every named cell at once. Buffers added by repair
# and the clock tree are passed through but keep no unit.
set driver [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set driver [$iterm getNet] $inst
    }
  }
}
set visited [dict create]
foreach inst $seeds {
  dict set visited $inst 1
}
set frontier {}
foreach inst $seeds {
  lappend frontier $inst [dict get $unit_of $inst]
}
set assigned 0
while {[llength $frontier] > 0} {
  set next {}
  foreach {inst unit} $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $driver $net]} {
        continue
      }
      set source [dict get $driver $net]
      if {[dict exists $visited $source]} {
        continue
      }
      dict set visited $source 1
      set name [$source getName]
      if {[regexp $logic_pattern $name]} {
        dict set unit_of $source $unit
        incr assigned
        lappend next $source $unit
      } elseif {[regexp $repair_pattern $name]} {
        lappend next $source $unit
      }
    }
  }
  set frontier $next
}
puts "pictures: $assigned logic cells took the unit of the registers they feed"

# Collect the standard cells of each unit; the register files stay outlined
set members [dict create]
dict for {inst unit} $unit_of {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    dict lappend members $unit [$inst getName]
  }
}

# Draw every cell grey, then one mask for each unit from its highlighted cells.
# Draw them at twice the width, because a highlight's outline spreads over a
# neighbouring cell at the picture's own scale.
plain_view
gui::set_display_controls "Instances/StdCells/*" visible true
gui::clear_labels
label_banks 28
set base $work_dir/units_base.png
save $base [expr {2 * $width}]
set composite [list convert $base]
foreach {unit pattern color text} $units {
  if {![dict exists $members $unit]} {
    error "pictures: no cell of $unit found"
  }
  plain_view
  gui::set_display_controls "Instances/*" visible false
  gui::clear_labels
  foreach name [dict get $members $unit] {
    gui::highlight_inst $name 0
  }
  set mask $work_dir/mask_$unit.png
  save $mask [expr {2 * $width}]
  puts "pictures: $unit has [llength [dict get $members $unit]] cells"
  lappend composite ( -size [exec identify -format %wx%h $base] xc:$color \
    ( $mask -fx {g - r > 0.15 ? 1 : 0} ) -alpha off -compose CopyOpacity -composite ) -compose Over -composite
}
set full $work_dir/units_full.png
run {*}$composite -resize ${width}x $full
edge_bands $full "descriptors in" "decisions out"

# Keep a small copy for the README before the legend goes on
set small $work_dir/placed_small.png
file copy -force $full $small

set entries {}
foreach {unit pattern color text} $units {
  lappend entries $color $text
}
lappend entries $other_color "other cells and buffers"
legend $full $entries "Registers are coloured by instance name, and synthesized logic by the nearest register it feeds." 15
shrink $full $pictures_dir/${prefix}_units.png 64

run convert $small -resize 720x $small
legend $small $entries "" 11
shrink $small $pictures_dir/${prefix}_placed.png 32
