# Register-file clocks and hold of adm_1200

# Levels of the register tree above the nearest register's leaf at which each
# register file's clock buffer is hung
set register_file_clock_lift 2

# Hold at the register-file pins is padded on the short branches of each pin's
# hold path. A hold cell on a write-data pin itself would also delay the
# bank's read-modify-write loop, which at 0.833 ns has no room for it.
set branch_hold_cells {HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set branch_hold_delays {30 80}
set branch_hold_large 15
set branch_hold_reserve 100
set branch_hold_slow_factor 3
set branch_hold_passes 12

# Pad each register-file input that misses the hold margin with a delay cell
# on the latest pin of its hold path, short of the register-file pin itself,
# whose setup slack stays the reserve clear of the cell's delay. The delay at
# the slow corner is taken as three times the missing hold at the fast one,
# and at least the cell's own (30 ps for the small cell and 80 ps for the
# large one, which goes where more than 15 ps are missing). Each pass finds every target on one timing state and
# then inserts them all. Pins with no such point are left to repair_timing.
proc repair_branch_hold {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  lassign $::branch_hold_cells small large
  set small_cell [get_lib_cells */$small]
  set large_cell [get_lib_cells */$large]
  set added 0
  for {set pass 1} {$pass <= $::branch_hold_passes} {incr pass} {
    set targets {}
    set missed 0
    set unplaced 0
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }
      incr missed
      set deficit [expr {$margin - $slack}]
      set size [expr {$deficit > $::branch_hold_large ? 1 : 0}]
      set cost [expr {max($::branch_hold_slow_factor * $deficit, [lindex $::branch_hold_delays $size])}]
      set end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      set target ""
      if {$end ne ""} {
        foreach point [lreverse [get_property $end points]] {
          set load [get_property $point pin]
          if {[get_property $load direction] ne "input" || $load eq $pin} {
            continue
          }
          set setup [get_property $load slack_max]
          if {$setup ne "" && $setup - $cost > $::branch_hold_reserve} {
            set target [get_full_name $load]
            break
          }
        }
      }
      if {$target eq ""} {
        incr unplaced
        continue
      }
      if {![dict exists $targets $target] || [dict get $targets $target] < $deficit} {
        dict set targets $target $deficit
      }
    }
    dict for {target deficit} $targets {
      set load [sta::find_pin $target]
      set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      set cell [expr {$deficit > $::branch_hold_large ? $large_cell : $small_cell}]
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name branch_hold -net_name branch_hold
    }
    incr added [dict size $targets]
    puts [format "branch hold: pass %d, %d register-file pins under %.1f ps, %d cells added, %d pins without a branch" \
      $pass $missed $margin [dict size $targets] $unplaced]
    if {[dict size $targets] == 0} {
      break
    }
  }
  puts "branch hold: $added cells added in all"
}

# Keep the tool's repairs off the write-data nets, where only the short
# branches may take hold cells. With only the nets then within 100 ps of setup
# kept from hold repair, it still put delay cells on 680 write-data pins, 155
# of them within 100 ps of setup once routed: its setup repair pads hold too,
# and a pin with more slack before a repair can end with less after it.
proc protect_write_pins {protect} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $protect
        incr count
      }
    }
  }
  if {$protect} {
    puts "branch hold: $count write-data nets kept from repair"
  }
}
