# Clock tree of adm_1200

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

load_scenes $results_dir/4_place.odb
set block [ord::get_db_block]

# Build the tree. The register files' clock gates are sinks of it, beside
# the registers. The platform prices clock wires at 51 ohm/um; the tree is
# routed on M5 and above, at about 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_gate_clones

# The gate behind a register-file clock pin, through the tree's buffers
proc register_file_gate {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock gate drives [$inst getName]/$pin"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {$master ni $::clock_buffers} {
      error "[$inst getName]/$pin is driven by $master, not by its clock gate"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Feed both gates of each register file from one net, so that the bank loop
# keeps its reconvergence credit up to the gates
foreach inst [$block getInsts] {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set read_gate [register_file_gate $inst rclk]
  set write_gate [register_file_gate $inst wclk]
  set read_clock [[$read_gate findITerm CLK] getNet]
  set write_pin [$write_gate findITerm CLK]
  if {[$write_pin getNet] ne $read_clock} {
    $write_gate setDoNotTouch 0
    $write_pin disconnect
    $write_pin connect $read_clock
    $write_gate setDoNotTouch 1
  }
}
puts "cts: both clock gates of each register file on one net"

# Clock the registers that launch short paths into the register files
# later, by a few buffers on their leaves, since no tap clocks the register
# files early enough
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
delay_launching_leaves $register_file_hold_target

# Clock the registers that capture the register files' read data with
# little setup slack a step later, where what they launch can pay for it
delay_read_captures $read_capture_target $read_capture_reserve

# Port budgets follow the tree
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
report_clock_skew
report_stage 5_cts_tree
save_stage 5_cts_tree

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
