# Scan insertion on the database

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![regexp "^$::scan_swap_from\$" $from]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set to [regsub $::scan_swap_from $from $::scan_swap_to]
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
      error "no scan flop $to for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops up the west half of a stripe and back down the east half, in
# short horizontal bands, so that a chain starts and ends near the south edge.
proc order_stripe {flops band} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [inst_center $flop] 0]
  }
  set xs [lsort -integer $xs]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set row [expr {$y / $band}]
    if {$x < $split} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $flop $row $key]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list $flop $row $key]
    }
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $up]] {
    lappend order [lindex $item 0]
  }
  foreach item [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $down]] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Keep the flops of one clock net together in a chain, so that the chain
# crosses between differently gated clocks, and needs hold buffers there, only
# a few times.
proc order_chain {flops band} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered {}
  dict for {clock members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex [inst_center $flop] 0]
    }
    lappend ordered [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend order {*}[order_stripe [lindex $item 1] $band]
  }
  return $order
}

proc flop_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc drive_scan_out {index net} {
  set block [ord::get_db_block]
  set name "scan_out\[$index\]"
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm Y] connect $out_net
  [$buffer findITerm A] connect $net
  remove_dead_driver $old_net
  return $buffer
}

# Remove the tie cells and buffers that drove a scan output before stitching
proc remove_dead_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_dead_driver $input
    }
  }
}

proc stitch_chain {index flops} {
  set net [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [flop_output_net $flop]
  }
  set buffer [drive_scan_out $index $net]
  lassign [inst_center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set apb_flops {}
  foreach cell [all_registers -clock $::scan_apb_clock -cells] {
    dict set apb_flops [sta::sta_to_db_inst $cell] 1
  }
  set core {}
  set apb {}
  foreach flop [scan_flops] {
    if {[dict exists $apb_flops $flop]} {
      lappend apb $flop
    } else {
      lappend core $flop
    }
  }
  if {[llength $apb] == 0} {
    error "scan: no flop found on clock $::scan_apb_clock"
  }

  # Cut the core flops into stripes of equal count from west to east
  set by_x {}
  foreach flop $core {
    lappend by_x [list $flop [lindex [inst_center $flop] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set count [llength $by_x]
  set band [expr {round(3.0 * [$block getDefUnits])}]
  set chains {}
  for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_core_chains}]
    set last [expr {($chain + 1) * $count / $::scan_core_chains - 1}]
    set stripe {}
    foreach item [lrange $by_x $first $last] {
      lappend stripe [lindex $item 0]
    }
    lappend chains [order_chain $stripe $band]
  }
  lappend chains [order_chain $apb $band]

  # Give the chains the scan ports in order of position along the south edge
  set ports {}
  for {set index 0} {$index <= $::scan_core_chains} {incr index} {
    set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    lappend ports [list $index [[$pin getBBox] xMin]]
  }
  set ports [lsort -integer -index 1 $ports]
  set centers {}
  set position 0
  foreach chain $chains {
    set sum 0
    foreach flop $chain {
      incr sum [lindex [inst_center $flop] 0]
    }
    lappend centers [list $position [expr {$sum / [llength $chain]}]]
    incr position
  }
  set centers [lsort -integer -index 1 $centers]
  foreach port $ports center $centers {
    set chain [lindex $chains [lindex $center 0]]
    stitch_chain [lindex $port 0] $chain
    puts [format "scan: chain %d, %d flops%s" [lindex $port 0] [llength $chain] \
      [expr {[lindex $center 0] == $::scan_core_chains ? " (APB domain)" : ""}]]
  }
}
