# Register-file clocks and hold of adm_1200

# Levels of the register tree above the nearest register's leaf at which
# each register file's two clock gates are hung
set register_file_clock_lift 3

# Hold at the register-file pins is padded on the short branches of each pin's
# hold path. A hold cell on a write-data pin itself would also delay the
# bank's read-modify-write loop, which at 0.832 ns has no room for it.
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

# Keep the tool's repairs off the write-data nets and off every net in the
# logic cone behind them, back to the registers and register-file outputs, so
# that only the branch repair pads hold there. Keeping less let the tool's
# hold repair, which buffers single loads further up when a net is kept, put
# delay cells inside the loops: with the write-data nets alone 316 loops
# within 100 ps of setup ended with one, and with the nets of each pin's worst
# setup path 64. The branch repair runs first, since a pin it leaves short is
# padded further up its loop.
set protected_nets {}
proc protect_write_pins {protect} {
  if {!$protect} {
    foreach net $::protected_nets {
      $net setDoNotTouch 0
    }
    set ::protected_nets {}
    return
  }
  set nets {}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set sequential 0
      foreach input [$driver getITerms] {
        if {[$input isClocked]} {
          set sequential 1
        }
      }
      if {$sequential} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set ::protected_nets [dict values $nets]
  foreach net $::protected_nets {
    $net setDoNotTouch 1
  }
  puts "branch hold: [llength $::protected_nets] nets of the write-data pins and their logic cones kept from repair"
}

# Pad the ends that still miss hold once the tool has repaired what it may,
# each right at its own pin. These are scan links and registers that share a
# net with a kept logic cone, such as the scan input behind a forwarding
# register, where the tool cannot buffer the shared net.
proc repair_endpoint_hold {margin} {
  set cell [get_lib_cells */[lindex $::branch_hold_cells 0]]
  set dbu [[ord::get_db_block] getDefUnits]
  set added 0
  for {set pass 1} {$pass <= $::branch_hold_passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set pins {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[string match $::macro_pattern [[$inst getMaster] getName]]} {
        continue
      }
      dict set pins [get_full_name $pin] $pin
    }
    dict for {name pin} $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name end_hold -net_name end_hold
    }
    incr added [dict size $pins]
    puts "end hold: pass $pass, [dict size $pins] ends under $margin ps padded at their pins"
    if {[dict size $pins] == 0} {
      break
    }
  }
  puts "end hold: $added cells added in all"
}

# Registers whose short paths into a register-file pin miss this hold slack
# at the fast corner are clocked later, by one clock buffer on their leaf for
# each step of the delay that they lack
set register_file_hold_target 12
set late_leaf_buffer BUFx4_ASAP7_75t_L
set late_leaf_step 12
set late_leaf_stages 4

proc delay_launching_leaves {target} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }

  # Find each launching register's largest lack
  set lacks {}
  set ends [find_timing_paths -path_delay min -scene func_fast -to $pins -group_path_count 100000 \
    -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max $target]
  foreach end $ends {
    set start [get_property $end startpoint]
    set inst [[sta::sta_to_db_pin $start] getInst]
    if {[string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set lack [expr {$target - [get_property $end slack]}]
    set name [$inst getName]
    if {![dict exists $lacks $name] || [dict get $lacks $name] < $lack} {
      dict set lacks $name $lack
    }
  }

  # Group their clock pins by leaf and by the steps that they lack
  set groups {}
  dict for {name lack} $lacks {
    set inst [[ord::get_db_block] findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock_pin $iterm
      }
    }
    set steps [expr {min($::late_leaf_stages, int(ceil($lack / $::late_leaf_step)))}]
    dict lappend groups [list [[$clock_pin getNet] getName] $steps] "$name/[[$clock_pin getMTerm] getName]"
  }

  # Put the steps in front of each group
  set cell [get_lib_cells */$::late_leaf_buffer]
  set added 0
  dict for {key clock_pins} $groups {
    set steps [lindex $key 1]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $cell -load_pins [lmap pin $clock_pins {sta::find_pin $pin}] \
        -buffer_name late_leaf -net_name late_leaf
      incr added
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match late_leaf* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts [format "late leaves: %d registers launching into the register files under %.1f ps of hold, %d buffers on %d leaves" \
    [dict size $lacks] $target $added [dict size $groups]]
}

# Registers that capture a register file's read data with less than this
# setup slack at the slow corner are clocked one step later, where what they
# launch keeps the reserve. After the tree the placement's wires read these
# paths some 35 ps better than the extracted layout does.
set read_capture_target 60
set read_capture_reserve 80

proc delay_read_captures {target reserve} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::macro_pattern [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set ends [find_timing_paths -path_delay max -scene func_slow -through $pins -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  set groups {}
  set kept 0
  foreach end $ends {
    set inst [[sta::sta_to_db_pin [get_property $end endpoint]] getInst]
    if {[string match $::macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin ""
    set launch_slack ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock_pin $iterm
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && ($launch_slack eq "" || $slack < $launch_slack)} {
          set launch_slack $slack
        }
      }
    }
    if {$clock_pin eq "" || $launch_slack eq "" || $launch_slack < $reserve} {
      incr kept
      continue
    }
    dict lappend groups [[$clock_pin getNet] getName] "[$inst getName]/[[$clock_pin getMTerm] getName]"
  }
  set cell [get_lib_cells */$::late_leaf_buffer]
  dict for {net clock_pins} $groups {
    insert_buffer -buffer_cell $cell -load_pins [lmap pin [lsort -unique $clock_pins] {sta::find_pin $pin}] \
      -buffer_name late_capture -net_name late_capture
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match late_capture* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts [format "late captures: %d registers under %.1f ps of setup from read data, %d leaves delayed a step, %d kept for what they launch" \
    [llength $ends] $target [dict size $groups] $kept]
}
