# Placement of adm_1200

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

load_stage $results_dir/3_pdn.odb

# Give each tied pin its own tie cell
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_} $master -> kind]} {
    dict set tie_ports $master/[expr {$kind eq "HI" ? "H" : "L"}] 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation $tie_separation [get_lib_pins */$port]
}

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location, with the APB domain found in func
set_mode func
stitch_scan_chains
global_connect
write_def $results_dir/4_place_global.def

# Buffer the ports beside their pins
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Stop if a port other than the clocks still meets logic directly. The clocks
# get their root buffers from the tree.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered [$bterm getName]
      break
    }
  }
}
if {[llength $unbuffered] > 0} {
  error "[llength $unbuffered] ports have no buffer, such as [lindex $unbuffered 0]"
}
puts "place: every port but the clocks has a buffer"

# Legalize and repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
estimate_parasitics -placement
report_stage 4_place
puts [format "4_place: func_slow setup TNS %.1f ps" [sta::total_negative_slack -max -scene func_slow]]

# Fail on an endpoint that neither mode constrains
set unconstrained {}
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  foreach line [split $text \n] {
    if {[string match "  *" $line]} {
      lappend endpoints [string trim $line]
    }
  }
  if {$mode eq "func"} {
    set unconstrained $endpoints
  } else {
    set unconstrained [lmap endpoint $unconstrained {expr {$endpoint in $endpoints ? $endpoint : [continue]}}]
  }
}
set_mode func
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] endpoints are constrained in no mode, such as [lindex $unconstrained 0]"
}
puts "4_place: every endpoint is constrained in func or shift"

save_stage 4_place
write_verilog -remove_cells [list $tap_cell] $results_dir/4_place.v
