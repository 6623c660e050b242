# Vt recovery of adm_1200 on the routed database

source [file join [file dirname [info script]] settings.tcl]

# Every path through a cell taken back to LVT keeps 20 ps of setup at the slow
# corner. The goal is +10 ps signed off, and the routed figures of this flow
# have read within a few ps of sign-off's, so the other 10 ps cover that gap.
set vt_setup_margin 20

# A hold end that the ECO left under 10 ps may not lose any slack, and no
# other end may fall under 10 ps, twice the hold goal of +5 ps.
set vt_hold_margin 10

# Slack that two timings of one unchanged path may differ by
set vt_slack_noise 0.001

# Batch sizes
set vt_first_batch 1024
set vt_largest_batch 4096
set vt_smallest_batch 16

set ::clock_tree_built 1
load_scenes $results_dir/6_eco.odb
set block [ord::get_db_block]
set setup_scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *_slow]
set hold_scenes [lmap scene [sta::scenes] {$scene name}]

# Extract the routed wires. A database read from disk comes out of extraction
# unchanged, so the swaps are saved on the wires as they were routed.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_vt.spef
read_spef $results_dir/6_vt.spef
report_stage 6_vt_before
report_power -scene func_slow > $reports_dir/6_vt_before_power.rpt

# Leakage of the standard cells at the slow corner, in mW: the design's total
# less that of the register files, from the groups that design_power lists
proc cell_leakage {} {
  set power [sta::design_power [sta::find_scene func_slow]]
  return [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}]
}
set leakage_before [cell_leakage]
set start_time [clock seconds]

# Shapes of a master that the routed wires can touch
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  set terms {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[box_list [$mpin getGeometry]]
    }
    lappend terms [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  lappend shape [lsort -index 0 $terms] [lsort [box_list [$master getObstructions]]]
  return $shape
}

# Boxes on routing and cut layers; the implant layers differ between flavors
proc box_list {boxes} {
  set list {}
  foreach box $boxes {
    if {[$box isVia]} {
      set layer [[$box getTechVia] getName]
    } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] in {ROUTING CUT}} {
      set layer [[$box getTechLayer] getName]
    } else {
      continue
    }
    lappend list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $list
}

# Find the LVT twin of an SLVT master, or nothing when none matches it
proc lvt_twin {name} {
  if {![regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    return ""
  }
  set twin ${stem}L
  set master [[ord::get_db] findMaster $name]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL" || [footprint $master] ne [footprint $twin_master]} {
    puts "vt: $twin has no footprint of $name, which stays"
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] != [llength [get_lib_cells -quiet */$name]]} {
    puts "vt: $twin lacks a timing view of $name, which stays"
    return ""
  }
  return $twin
}

# Collect the clock network
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $net] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# Find the SLVT logic cells that may change. Cells on a clock net stay, since
# a swap there would move the tree's skew.
set twins {}
set candidates {}
set slvt_cells 0
set left_on_clock 0
set left_without_twin 0
set left_untouchable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_SL $name] || $name in $fill_cells || $name eq $tap_cell} {
    continue
  }
  incr slvt_cells
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr left_on_clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr left_untouchable
    continue
  }
  if {![dict exists $twins $name]} {
    dict set twins $name [lvt_twin $name]
  }
  if {[dict get $twins $name] eq ""} {
    incr left_without_twin
    continue
  }
  lappend candidates $inst
}
puts "vt: $slvt_cells SLVT logic cells, [llength $candidates] may change; $left_on_clock on clock nets,\
  $left_without_twin without a twin and $left_untouchable kept untouched stay"

proc swap {insts flavor} {
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    set cell [expr {$flavor eq "lvt" ? [dict get $::twins $name] : [dict get $::slvt_of $name]}]
    replace_cell [sta::find_instance [$inst getName]] [sta::find_liberty_cell $cell]
  }
}
set slvt_of {}
dict for {slvt lvt} $twins {
  if {$lvt ne ""} {
    dict set slvt_of $lvt $slvt
  }
}

# Worst setup slack through a cell's outputs
proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc omit {list items} {
  set drop {}
  foreach item $items {
    dict set drop $item 1
  }
  set kept {}
  foreach item $list {
    if {![dict exists $drop $item]} {
      lappend kept $item
    }
  }
  return $kept
}

proc short_cells {insts} {
  set short {}
  foreach inst $insts {
    if {[setup_slack $inst] < $::vt_setup_margin} {
      lappend short $inst
    }
  }
  return $short
}

# Ends under a margin, with the worst slack of each
proc short_ends {delay margin scenes} {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Record the ends under the margins and the electrical misses before any swap
set setup_before [short_ends max $vt_setup_margin $setup_scenes]
set hold_before [short_ends min $vt_hold_margin $hold_scenes]
set electrical_before [electrical_misses]
puts "vt: [dict size $setup_before] ends under $vt_setup_margin ps of setup, [dict size $hold_before] under\
  $vt_hold_margin ps of hold, electrical misses (slew, capacitance, fanout) $electrical_before"

# Count the ends that lost slack under a margin
proc lost_ends {delay margin scenes before} {
  set lost 0
  dict for {pin slack} [short_ends $delay $margin $scenes] {
    if {![dict exists $before $pin] || $slack < [dict get $before $pin] - $::vt_slack_noise} {
      incr lost
    }
  }
  return $lost
}

proc design_kept {} {
  if {[lost_ends max $::vt_setup_margin $::setup_scenes $::setup_before] > 0} {
    dict incr ::misses setup
    return 0
  }
  if {[lost_ends min $::vt_hold_margin $::hold_scenes $::hold_before] > 0} {
    dict incr ::misses hold
    return 0
  }
  foreach after [electrical_misses] before $::electrical_before {
    if {$after > $before} {
      dict incr ::misses electrical
      return 0
    }
  }
  return 1
}

# Swap a set of cells and keep what holds; return the cells kept and those
# rejected. Cells whose own paths fall under the margin are put back at once.
# When the rest breaks a margin elsewhere, it is put back and tried in halves.
# The cells put back are then tried in halves too, since a path often has
# room for some of its cells but not for all of them.
proc try_cells {insts} {
  swap $insts lvt
  set short [short_cells $insts]
  swap $short slvt
  set kept [omit $insts $short]
  set rejected {}
  if {[llength $kept] > 0} {
    incr ::checks
    if {![design_kept]} {
      swap $kept slvt
      if {[llength $kept] == 1} {
        set rejected $kept
        set kept {}
      } else {
        lassign [try_halves $kept] kept rejected
      }
    }
  }
  if {[llength $insts] == 1} {
    lappend rejected {*}$short
  } elseif {[llength $short] > 0} {
    lassign [try_halves $short] kept_short rejected_short
    lappend kept {*}$kept_short
    lappend rejected {*}$rejected_short
  }
  return [list $kept $rejected]
}

proc try_halves {insts} {
  set half [expr {[llength $insts] / 2}]
  lassign [try_cells [lrange $insts 0 $half-1]] kept_first rejected_first
  lassign [try_cells [lrange $insts $half end]] kept_second rejected_second
  return [list [concat $kept_first $kept_second] [concat $rejected_first $rejected_second]]
}

# Swap in batches, largest slack first. A batch that keeps every cell lets
# the next one double, and one that loses cells halves it.
set pool $candidates
set swapped {}
set rejected 0
set short_of_margin 0
set misses {}
set batch_size $vt_first_batch
set checks 0
set round 0
while {[llength $pool] > 0} {
  incr round
  set ranked {}
  foreach inst $pool {
    set slack [setup_slack $inst]
    if {$slack >= $vt_setup_margin} {
      lappend ranked [list $inst $slack]
    } else {
      incr short_of_margin
    }
  }
  if {[llength $ranked] == 0} {
    break
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set batch [lmap item [lrange $ranked 0 $batch_size-1] {lindex $item 0}]
  set pool [lmap item [lrange $ranked $batch_size end] {lindex $item 0}]
  set lowest [lindex $ranked [expr {[llength $batch] - 1}] 1]

  lassign [try_cells $batch] kept failed
  lappend swapped {*}$kept
  incr rejected [llength $failed]
  puts [format "vt: round %d, %d cells down to %.1f ps, %d swapped, %d rejected; %d swapped in all, %d left" \
    $round [llength $batch] $lowest [llength $kept] [llength $failed] [llength $swapped] [llength $pool]]

  if {[llength $kept] == [llength $batch]} {
    set batch_size [expr {min(2 * $batch_size, $vt_largest_batch)}]
  } else {
    set batch_size [expr {max($batch_size / 2, $vt_smallest_batch)}]
  }
}

# Check every swapped cell once more on the final timing
set short [short_cells $swapped]
if {[llength $short] > 0} {
  swap $short slvt
  set swapped [omit $swapped $short]
  puts "vt: [llength $short] swapped cells fell under the margin at the end and were put back"
}
if {![design_kept]} {
  puts "vt: the swaps break a margin at the end"
  exit 1
}
set worst_swapped 1e30
foreach inst $swapped {
  set worst_swapped [expr {min($worst_swapped, [setup_slack $inst])}]
}
puts [format "vt: %d of %d SLVT logic cells taken to LVT in %d rounds and %d checks, %d s;\
  worst setup through them %.1f ps; %d had no room under the margin, %d rejected" \
  [llength $swapped] $slvt_cells $round $checks [expr {[clock seconds] - $start_time}] $worst_swapped \
  $short_of_margin $rejected]
puts "vt: checks that failed, by margin: [expr {[dict size $misses] ? $misses : "none"}]"
puts "vt: [dict size [short_ends max $vt_setup_margin $setup_scenes]] ends under $vt_setup_margin ps of setup\
  and [dict size [short_ends min $vt_hold_margin $hold_scenes]] under $vt_hold_margin ps of hold after the swaps"

# Tally the swaps by master
set tally {}
foreach inst $swapped {
  dict incr tally [[$inst getMaster] getName]
}
set report [open $reports_dir/6_vt_swaps.rpt w]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
  puts $report [format "%-28s %6d" $master $count]
}
close $report

report_stage 6_vt
report_power -scene func_slow > $reports_dir/6_vt_power.rpt
set leakage_after [cell_leakage]
puts [format "vt: standard-cell leakage at SS %.3f mW before, %.3f mW after (%.1f%%)" \
  $leakage_before $leakage_after [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}]]
save_stage 6_vt
