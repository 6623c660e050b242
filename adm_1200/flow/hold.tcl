# Register-file clocks and hold of adm_1200

# Levels of the register tree above the nearest register's leaf at which each
# register file's clock buffer is hung
set register_file_clock_lift 2

# Hold at the register-file pins is padded on the short branches of each pin's
# hold path. A hold cell on a write-data pin itself would also delay the
# bank's read-modify-write loop, which at 0.833 ns has no room for it.
set branch_hold_cell HB1xp67_ASAP7_75t_L
set branch_hold_reserve 100
set branch_hold_passes 8

# Pad each register-file input that misses the hold margin with a delay cell
# on the latest pin of its hold path whose setup slack stays the reserve clear
# of the cell's delay. Pins with no such point are left to repair_timing.
proc repair_branch_hold {margin} {
  set block [ord::get_db_block]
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
  set cell [get_lib_cells */$::branch_hold_cell]
  set added 0
  set unplaced {}
  for {set pass 1} {$pass <= $::branch_hold_passes} {incr pass} {
    set padded 0
    set missed 0
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }
      incr missed
      set end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      if {$end eq ""} {
        continue
      }
      set target ""
      foreach point [lreverse [get_property $end points]] {
        set load [get_property $point pin]
        if {[get_property $load direction] ne "input" || [get_property $load is_port]} {
          continue
        }
        set setup [get_property $load slack_max]
        if {$setup ne "" && $setup - ($margin - $slack) > $::branch_hold_reserve} {
          set target $load
          break
        }
      }
      if {$target eq ""} {
        dict set unplaced [get_full_name $pin] 1
        continue
      }
      set box [[[sta::sta_to_db_pin $target] getInst] getBBox]
      set dbu [$block getDefUnits]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins [list $target] -location $location \
        -buffer_name branch_hold -net_name branch_hold
      incr padded
    }
    incr added $padded
    puts [format "branch hold: pass %d, %d register-file pins under %.1f ps, %d cells added" $pass $missed $margin $padded]
    if {$padded == 0} {
      break
    }
  }
  puts "branch hold: $added cells added, [dict size $unplaced] pins without a branch that can take one"
}
