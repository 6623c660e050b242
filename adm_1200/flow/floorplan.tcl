# Floorplan of adm_1200

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_func
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Swap flops for scan flops
swap_scan_flops

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set flow_macros {}
set queue_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![string match $macro_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  if {[regexp {flow_bank\D*(\d+)} $name -> index]} {
    lappend flow_macros [list $index $inst]
  } elseif {[regexp {queue_bank\D*(\d+)} $name -> index]} {
    lappend queue_macros [list $index $inst]
  } else {
    error "macro $name belongs to no bank"
  }
}
set flow_macros [lsort -integer -index 0 $flow_macros]
set queue_macros [lsort -integer -index 0 $queue_macros]
if {$flow_banks ne "" && [llength $flow_macros] != $flow_banks} {
  error "found [llength $flow_macros] flow-bank macros, FLOW_BANKS is $flow_banks"
}
set flow_banks [llength $flow_macros]
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d flow, %d queue)" \
  $cell_area $macro_area [llength $flow_macros] [llength $queue_macros]]

# Take the frozen outline and report the utilization it leaves
lassign $die_box die_lx die_ly die_ux die_uy
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $core_width $core_height [expr {100.0 * $utilization}]]
if {$utilization > $utilization_limit} {
  error [format "the netlist fills %.1f%% of the frozen core, above %.0f%%; the outline is not resized" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_limit}]]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Split the banks into the north and south rows
set north_flow [expr {$flow_banks / 2}]
set north_queue [expr {[llength $queue_macros] / 2}]
set north [concat [lrange $flow_macros 0 [expr {$north_flow - 1}]] [lrange $queue_macros 0 [expr {$north_queue - 1}]]]
set south [concat [lrange $flow_macros $north_flow end] [lrange $queue_macros $north_queue end]]

# Derive the channel width from the longer row
set channel_width $core_width
foreach row [list $north $south] {
  set widths 0.0
  foreach item $row {
    set widths [expr {$widths + [um [[[lindex $item 1] getMaster] getWidth]]}]
  }
  set channels [expr {([llength $row] + 1) / 2}]
  set width [snap_down [expr {($core_width - $widths) / $channels}] $site_width]
  if {$width < $channel_width} {
    set channel_width $width
  }
}
if {$channel_width < $min_channel} {
  error [format "channel width %.3f um is below %.1f um" $channel_width $min_channel]
}
puts [format "floorplan: channel width %.3f um" $channel_width]

# Place each row as MY and R0 pairs whose pin edges face one channel between them.
# A lone macro at the end of an odd row is R0 with its own channel to the west.
set channels {}
foreach side {north south} {
  set x $core_lx
  set row [set $side]
  set count [llength $row]
  for {set position 0} {$position < $count} {incr position} {
    set inst [lindex [lindex $row $position] 1]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    if {$side eq "north"} {
      set y [snap_down [expr {$core_uy - $height}] $macro_y_grid]
    } else {
      set y $core_ly
    }
    if {$position % 2 == 0 && $position == $count - 1} {
      lappend channels [list $side $x [expr {$x + $channel_width}]]
      set x [expr {$x + $channel_width}]
      set orientation [lindex $pair_orientations 1]
    } else {
      set orientation [lindex $pair_orientations [expr {$position % 2}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $width}]
    if {$position % 2 == 0 && $position != $count - 1} {
      lappend channels [list $side $x [expr {$x + $channel_width}]]
      set x [expr {$x + $channel_width}]
    }
  }
}

# Keep M5 off the pin edges. The pins lie on M4 at the very edge, and vias
# dropped onto them from M5 tracks that run along the edge left the detailed
# router with shorts it could not clear; from the channel side on M4 they route clean.
set keepout_layer [[ord::get_db_tech] findLayer $pin_edge_keepout_layer]
set keepout [expr {round($pin_edge_keepout * $dbu)}]
foreach item [concat $north $south] {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  odb::dbObstruction_create $block $keepout_layer [expr {$edge - $keepout}] [$box yMin] [expr {$edge + $keepout}] [$box yMax]
}

# Cut rows around the macros, wider on the pin sides, and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_pin_side -halo_width_y $halo_core_side

# Find the middle channel of the south row, where the clock enters
set clock_channel {}
set core_mid [expr {($core_lx + $core_ux) / 2}]
foreach channel $channels {
  lassign $channel side x1 x2
  if {$side ne "south"} {
    continue
  }
  set distance [expr {abs(($x1 + $x2) / 2 - $core_mid)}]
  if {$clock_channel eq "" || $distance < $best} {
    set clock_channel $channel
    set best $distance
  }
}
lassign $clock_channel side clock_x1 clock_x2
set clock_x [expr {($clock_x1 + $clock_x2) / 2}]

# Place every pin where the pin-order file puts it
set pin_file [open $pin_order]
set pin_count 0
set listed {}
while {[gets $pin_file line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name group edge layer position
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin order names $name, which is no port"
  }
  switch $edge {
    west { set location [list $die_lx $position] }
    east { set location [list $die_ux $position] }
    south { set location [list $position $die_ly] }
    north { set location [list $position $die_uy] }
    default { error "pin $name has no edge $edge" }
  }
  set size [expr {$layer eq $pin_layer_horizontal ? $pin_size_horizontal : $pin_size_vertical}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend listed $name
  incr pin_count
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    error "port [$bterm getName] is missing from $pin_order"
  }
}
puts "floorplan: $pin_count pins placed from $pin_order"

# Find the register files' own clock gates, one on each clock pin
set register_file_gates {}
foreach inst [$block getInsts] {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set driver ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $clock_gate_cell} {
      error "[$inst getName]/$pin is not driven by a $clock_gate_cell"
    }
    lappend register_file_gates $inst $pin $driver
  }
}

# Place the region clock gates at the clock entry, inside the middle channel
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && $inst ni $register_file_gates} {
    lappend gates $inst
  }
}
set row_index 1
foreach gate $gates {
  set width [um [[$gate getMaster] getWidth]]
  set x [expr {round(($core_lx + [snap [expr {$clock_x - $width / 2 - $core_lx}] $site_width]) * $dbu)}]
  set y [expr {round(($core_ly + $row_index * $row_height) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x <= [$box xMax]} {
      $gate setOrient [$row getOrient]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
  incr row_index 2
}
puts "floorplan: [llength $gates] clock gates placed at x [format %.2f $clock_x]"

# Size each register file's two gates to drive its clock pin within the slew
# limit, and place them one above the other in the channel beside the pins.
# The gate of the netlist, an ICGx1, gave the pin a 268 ps edge at SS.
set gate_master [[ord::get_db] findMaster $register_file_gate_cell]
foreach {macro pin gate} $register_file_gates {
  $gate swapMaster $gate_master
  set pin_box [[$macro findITerm rclk] getBBox]
  set width [um [$gate_master getWidth]]
  set side [expr {[$macro getOrient] in {R0 MX} ? -1 : 1}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set x [expr {$side < 0 ? $pin_x - $register_file_gate_offset - $width : $pin_x + $register_file_gate_offset}]
  set row_offset [expr {$pin eq "rclk" ? 0 : 1}]
  set y [expr {$core_ly + (int(floor(($pin_y - $core_ly) / $row_height)) + $row_offset) * $row_height}]
  set x [expr {round(($core_lx + [snap [expr {$x - $core_lx}] $site_width]) * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x <= [$box xMax]} {
      $gate setOrient [$row getOrient]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
}
puts "floorplan: [expr {[llength $register_file_gates] / 3}] register-file clock gates sized to $register_file_gate_cell and placed beside their pins"

save_stage 2_floorplan
