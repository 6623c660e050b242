# Floorplan and scan check of adm

source flow/settings.tcl
set check_db [setting CHECK_DB $results_dir/4_place.odb]

# A file of tests/cases/ spoils the loaded design, to show that the check can fail
set check_case [setting CHECK_CASE ""]

read_libraries
read_db $check_db
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tolerance 0.01
if {$check_case ne ""} {
  puts "check: applying $check_case"
  source $check_case
}

set misses 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Collect macros, cells and the core
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $macro_pattern [$master getName]]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_cell} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set stage [expr {[string match *2_floorplan* $check_db] ? "floorplan" : "placement"}]
puts [format "check: %s, core %.3f x %.3f um, %d macros, stage %s" $check_db $core_width $core_height [llength $macros] $stage]

# Outline
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_rule [setting CHECK_UTILIZATION target]
if {$stage eq "floorplan" && $utilization_rule eq "target"} {
  result utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "%.1f%% of the core, target %.0f%% +- 1" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} elseif {$stage eq "floorplan"} {
  puts [format "note utilization: %.1f%% of the frozen core, reported only; the outline test holds the core" \
    [expr {100 * $utilization}]]
} else {
  puts [format "note utilization: %.1f%% after placement, judged at the floorplan only" [expr {100 * $utilization}]]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - $aspect_ratio) <= 0.001 * $aspect_ratio}] \
  [format "die %.3f x %.3f um, width over height %.4f, target %.2f" $die_width $die_height $aspect $aspect_ratio]
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_outline [list $core_lx $core_ly $core_ux $core_uy]
set outline_ok 1
foreach have [concat $outline $core_outline] want [concat $die_box $core_box] {
  if {abs($have - $want) > 0.0005} {
    set outline_ok 0
  }
}
result outline $outline_ok "die {$outline} and core {$core_outline}, frozen die {$die_box} and core {$core_box}"

# Macros: banks by index, rows flush with the north and south core edges
set flow_banks 0
set rows {north {} south {}}
set bank_order {north {} south {}}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[um [$box yMax]] > $core_uy - 0.1} {
    set side north
  } elseif {[um [$box yMin]] < $core_ly + 0.1} {
    set side south
  } else {
    set side none
  }
  result "macro edge" [expr {$side ne "none"}] "$name lies against the [expr {$side eq "none" ? "neither" : $side}] core edge"
  if {$side eq "none"} {
    continue
  }
  regexp {(flow|queue)_bank\D*(\d+)} $name -> kind index
  if {$kind eq "flow"} {
    incr flow_banks
  }
  dict lappend rows $side [list [um [$box xMin]] $inst $kind $index]
}
set half_flow [expr {$flow_banks / 2}]
set queue_banks [expr {[llength $macros] - $flow_banks}]
set half_queue [expr {$queue_banks / 2}]
set expected {north {} south {}}
for {set index 0} {$index < $flow_banks} {incr index} {
  dict lappend expected [expr {$index < $half_flow ? "north" : "south"}] flow$index
}
for {set index 0} {$index < $queue_banks} {incr index} {
  dict lappend expected [expr {$index < $half_queue ? "north" : "south"}] queue$index
}
foreach side {north south} {
  set sorted [lsort -real -index 0 [dict get $rows $side]]
  dict set rows $side $sorted
  set order [lmap item $sorted {string cat [lindex $item 2] [lindex $item 3]}]
  result "bank order" [expr {$order eq [dict get $expected $side]}] "$side row west to east: $order"
}

# Macros: legal, inside the core, apart from each other
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    puts "  [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    set legal 0
    puts "  [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      set legal 0
      puts "  [$inst getName] overlaps [$other getName]"
    }
  }
}
result "macro legality" $legal "[llength $macros] macros fixed inside the core without overlap"

# Orientation: pairs of MY then R0, pin edges facing one channel, backs abutting
set orientation_ok 1
set channel_ok 1
set widths {}
set channels {}
foreach side {north south} {
  set row [dict get $rows $side]
  set count [llength $row]
  for {set position 0} {$position < $count} {incr position} {
    set inst [lindex [lindex $row $position] 1]
    set lone [expr {$position % 2 == 0 && $position == $count - 1}]
    set want [expr {$lone ? [lindex $pair_orientations 1] : [lindex $pair_orientations [expr {$position % 2}]]}]
    if {[$inst getOrient] ne $want} {
      set orientation_ok 0
      puts "  [$inst getName] is [$inst getOrient], the pairing asks for $want"
    }
  }
  # Each pin edge must face open core for at least a channel width
  foreach item $row {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    if {$pins_west} {
      set edge [um [$box xMin]]
      set facing $core_lx
      foreach other $row {
        set o [[lindex $other 1] getBBox]
        if {[um [$o xMax]] <= $edge + 1e-3 && [um [$o xMax]] > $facing} {
          set facing [um [$o xMax]]
        }
      }
      set width [expr {$edge - $facing}]
      set channel [list $side $facing $edge]
    } else {
      set edge [um [$box xMax]]
      set facing $core_ux
      foreach other $row {
        set o [[lindex $other 1] getBBox]
        if {[um [$o xMin]] >= $edge - 1e-3 && [um [$o xMin]] < $facing} {
          set facing [um [$o xMin]]
        }
      }
      set width [expr {$facing - $edge}]
      set channel [list $side $edge $facing]
    }
    lappend widths $width
    if {$channel ni $channels} {
      lappend channels $channel
    }
    if {$width < $min_channel} {
      set channel_ok 0
      puts [format "  pins of %s face %.3f um of free core" [$inst getName] $width]
    }
  }
  # Backs of neighbouring pairs abut
  set paired [expr {$count - $count % 2}]
  for {set position 1} {$position + 1 < $paired} {incr position 2} {
    set left [[lindex [lindex $row $position] 1] getBBox]
    set right [[lindex [lindex $row [expr {$position + 1}]] 1] getBBox]
    if {[$right xMin] != [$left xMax]} {
      set orientation_ok 0
      puts [format "  %s row: pair backs %.3f um apart" $side [um [expr {[$right xMin] - [$left xMax]}]]]
    }
  }
}
result "macro orientation" $orientation_ok "pairs $pair_orientations with pins toward one channel, backs abutting"
result "channel width" $channel_ok [format "narrowest channel %.3f um, at least %.1f um" [tcl::mathfunc::min {*}$widths] $min_channel]

# Halos: no row and no placed cell inside a macro's keep-out
proc keepout {inst} {
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set west [expr {$pins_west ? $::halo_pin_side : $::halo_core_side}]
  set east [expr {$pins_west ? $::halo_core_side : $::halo_pin_side}]
  return [list [expr {[um [$box xMin]] - $west + 1e-3}] [expr {[um [$box yMin]] - $::halo_core_side + 1e-3}] \
    [expr {[um [$box xMax]] + $east - 1e-3}] [expr {[um [$box yMax]] + $::halo_core_side - 1e-3}]]
}
proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2}]
}
set keepouts [lmap inst $macros {keepout $inst}]
set intruders 0

# Each pin edge also keeps M5 off
set edge_keepouts 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $pin_edge_keepout_layer} {
    continue
  }
  foreach inst $macros {
    set macro [$inst getBBox]
    set edge [expr {[$inst getOrient] in {R0 MX} ? [$macro xMin] : [$macro xMax]}]
    if {[$box xMin] < $edge && [$box xMax] > $edge && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
      incr edge_keepouts
    }
  }
}
result "pin edge keep-outs" [expr {$edge_keepouts == [llength $macros]}] \
  "$edge_keepouts of [llength $macros] macro pin edges kept free of $pin_edge_keepout_layer"

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps $keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
      incr intruders
      puts "  row [$row getName] enters a macro keep-out"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $macro_pattern [$master getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
      incr intruders
      puts "  [$inst getName] lies in a macro keep-out"
    }
  }
}
result "halos" [expr {$intruders == 0}] \
  [format "%d intruders in keep-outs of %.1f um on pin sides and %.1f um elsewhere" $intruders $halo_pin_side $halo_core_side]

# Pins: each port on its edge, the clock at the mouth of the middle south channel
set pins_ok 1
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    set pins_ok 0
    puts "  $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  switch -glob $name {
    desc_* { set want west }
    dec_* { set want east }
    bm_* { set want north }
    default { set want south }
  }
  if {$edge ne $want} {
    set pins_ok 0
    puts "  $name is on the $edge edge, not the $want"
  }
  if {$name eq "clk"} {
    set clock_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
}
result "pin sides" $pins_ok "desc_* west, dec_* east, bm_* north, all else south"
set south_channels [lsort -real -index 1 [lmap channel $channels {expr {[lindex $channel 0] eq "south" ? $channel : [continue]}}]]
set middle {}
set core_mid [expr {($core_lx + $core_ux) / 2}]
foreach channel $south_channels {
  if {$middle eq "" || abs(([lindex $channel 1] + [lindex $channel 2]) / 2 - $core_mid) < abs(([lindex $middle 1] + [lindex $middle 2]) / 2 - $core_mid)} {
    set middle $channel
  }
}
result "clock pin" [expr {$clock_x ne "" && $middle ne "" && $clock_x > [lindex $middle 1] && $clock_x < [lindex $middle 2]}] \
  "clk at x [expr {$clock_x eq "" ? "none" : [format %.2f $clock_x]}], middle south channel [lrange $middle 1 2]"

# Pins: each at its place in the pin-order file
set pin_file [open $pin_order]
set listed {}
set misplaced 0
while {[gets $pin_file line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name group edge layer position
  lappend listed $name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    incr misplaced
    puts "  $name is listed but not placed"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  switch $edge {
    west { set ok [expr {[$box xMin] == [$die xMin] && abs($y - $position) < 0.0005}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && abs($y - $position) < 0.0005}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $position) < 0.0005}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && abs($x - $position) < 0.0005}] }
    default { set ok 0 }
  }
  if {!$ok || [[$box getTechLayer] getName] ne $layer} {
    incr misplaced
    puts [format "  %s is on %s at (%.3f, %.3f), the pin order puts it on %s at %s %.3f" $name \
      [[$box getTechLayer] getName] $x $y $layer $edge $position]
  }
}
close $pin_file
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[$bterm getName] ni $listed} {
    incr misplaced
    puts "  [$bterm getName] is missing from $pin_order"
  }
}
result "pin order" [expr {$misplaced == 0 && [llength $listed] == $signal_pins}] \
  "$misplaced of $signal_pins pins away from their place in $pin_order"

# Supply: straps on M8 and M9, block supply pins on M9
foreach net_name [expr {$stage eq "floorplan" ? {} : {VDD VSS}}] {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  set pin_layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  result "supply $net_name" [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict keys $pin_layers] eq "M9"}] \
    "straps on [lsort [dict keys $layers]], block pins on [dict keys $pin_layers]"
}

# Supply pins: every cell on VDD and VSS once the grid stands
if {$stage eq "placement"} {
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  result "supply pins" [expr {$unconnected == 0}] "$unconnected supply pins on no net"
}

# Routing layers: signals and clocks on M1 to M7 only
proc layer_range_ok {range} {
  lassign [split $range -] low high
  return [expr {[regexp {^M([1-7])$} $low -> l] && [regexp {^M([1-7])$} $high -> h] && $l <= $h}]
}
set stored [expr {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == 7}]
result "routing layers" [expr {$stored && [layer_range_ok $signal_layers] && [layer_range_ok $clock_layers] && [lindex [split $signal_layers -] 1] eq "M7"}] \
  "signals $signal_layers, clocks $clock_layers, layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer] in the database, top signal layer M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
result "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire shapes above M7"

# Scan chains: each from scan_in[i] to scan_out[i], balanced, every scan flop on one
proc chain_next {net {inverted 0}} {
  # Follow repair and hold buffers and inverter pairs to the next scan input
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next [expr {$inverted ? "inverted" : $inst}]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master -> kind]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend next {*}[chain_next $out [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $next
}

proc chain_end {net {inverted 0}} {
  # Follow buffers, hold buffers and inverter pairs to a scan output
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && !$inverted} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set end [chain_end $out [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        if {$end ne ""} {
          return $end
        }
      }
    }
  }
  return ""
}
if {$stage eq "placement"} {
  set apb_flops {}
  foreach cell [all_registers -clock $scan_apb_clock -cells] {
    dict set apb_flops [sta::sta_to_db_inst $cell] 1
  }
  set scan_total 0
  set apb_total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_total
      if {[dict exists $apb_flops $inst]} {
        incr apb_total
      }
    }
  }
  set chains_ok 1
  set on_chains 0
  set core_lengths {}
  set apb_length 0
  for {set index 0} {$index <= $scan_core_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set apb 0
    set end ""
    while {$net ne "NULL"} {
      set next [chain_next $net]
      if {[llength $next] == 0} {
        set end [chain_end $net]
        break
      }
      if {[llength $next] > 1 || "inverted" in $next} {
        set chains_ok 0
        puts "  chain $index forks or inverts at [$net getName]"
        break
      }
      set flop [lindex $next 0]
      incr length
      if {[dict exists $apb_flops $flop]} {
        incr apb
      }
      if {$length > $scan_total} {
        set chains_ok 0
        puts "  chain $index loops"
        break
      }
      set net [[$flop findITerm QN] getNet]
    }
    incr on_chains $length
    if {$end ne "scan_out\[$index\]"} {
      set chains_ok 0
      puts "  chain $index ends at '$end'"
    }
    if {$apb == $length && $length > 0} {
      incr apb_length $length
      puts "  chain $index: $length flops of the APB domain"
    } elseif {$apb == 0} {
      lappend core_lengths $length
      puts "  chain $index: $length core flops"
    } else {
      set chains_ok 0
      puts "  chain $index mixes $apb APB-domain flops with [expr {$length - $apb}] core flops"
    }
  }
  set balanced 0
  if {[llength $core_lengths] == $scan_core_chains} {
    set low [tcl::mathfunc::min {*}$core_lengths]
    set high [tcl::mathfunc::max {*}$core_lengths]
    set balanced [expr {$low > 0 && $high - $low <= 0.02 * $high + 1}]
  }
  result "scan chains" [expr {$chains_ok && $apb_length == $apb_total && $on_chains == $scan_total}] \
    "[expr {$scan_core_chains + 1}] chains hold $on_chains of $scan_total scan flops, APB chain $apb_length of $apb_total"
  result "chain lengths" $balanced "[llength $core_lengths] core chains of lengths $core_lengths"
}

if {$misses > 0} {
  puts "check: $misses checks missed"
  exit 1
}
puts "check: all checks passed"
