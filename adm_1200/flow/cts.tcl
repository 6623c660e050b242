# Clock tree of adm_1200

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

load_scenes $results_dir/4_place.odb
set block [ord::get_db_block]

# Take the register files off the clock nets, so that the tree builder does
# not give them a macro tree of their own; each is hung on the leaf of its
# nearest register once the tree stands. Remember that register now.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set best ""
    foreach sink [$net getITerms] {
      set register [$sink getInst]
      if {![$sink isClocked] || [string match $macro_pattern [[$register getMaster] getName]]} {
        continue
      }
      set box [$register getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register shares the clock of [$inst getName]/$pin"
    }
    lappend macro_clocks $iterm $best
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] register file clock pins taken off the tree"

# Build the tree. The platform prices clock wires at 51 ohm/um; the tree is
# routed on M5 and above, at about 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Hang the register files on the register tree, some levels above the leaf of
# their nearest register. From the leaf, with their own buffer behind it, they
# were clocked 110 ps after the registers that launch their write data, which
# took about 170 ps of hold cells on each write pin of the bank loops.
foreach {iterm register_pin} $macro_clocks {
  set net [$register_pin getNet]
  for {set level 0} {$level < $register_file_clock_lift} {incr level} {
    set driver ""
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        set driver [$sink getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $iterm connect $net
}

# Drive the two clock pins of each register file from a buffer of their own in
# the channel beside them. Hung straight on a leaf, their 50 fF slowed its edges
# past the clock slew limit, and the wire to them timed 16 ps later extracted
# than on the global routes.
set clock_offset [expr {$halo_pin_side + 1.0}]
foreach inst [$block getInsts] {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set read_clock [$inst findITerm rclk]
  set write_clock [$inst findITerm wclk]
  $write_clock disconnect
  $write_clock connect [$read_clock getNet]
  set pin_box [$read_clock getBBox]
  set side [expr {[$inst getOrient] in {R0 MX} ? -1 : 1}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDefUnits] + $side * $clock_offset}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDefUnits]}]
  insert_buffer -buffer_cell $register_file_clock_buffer \
    -load_pins [list [sta::find_pin [$inst getName]/rclk] [sta::find_pin [$inst getName]/wclk]] \
    -location [list $x $y] -buffer_name register_file_clock -net_name register_file_clock
  [[$inst findITerm rclk] getNet] setSigType CLOCK
}
puts "cts: register file clock pins driven by buffers of their own"

# Port budgets follow the tree
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
report_clock_skew
report_stage 5_cts_tree

# Repair hold at both corners and in both modes. Nearly every scan link from
# QN to the next SI misses hold at the fast corner, so free the delay cells,
# which the platform's weak-cell pattern bars, to pad them with fewer cells.
unset_dont_use [get_lib_cells $hold_cells]
register_file_hold_margin $register_file_hold_margin
repair_branch_hold $hold_margin
protect_write_pins 1
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
protect_write_pins 0
repair_endpoint_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
