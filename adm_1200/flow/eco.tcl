# Hold ECO of adm_1200 on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

set ::clock_tree_built 1
load_scenes $results_dir/6_route.odb
set block [ord::get_db_block]

# Read the extracted parasitics. The kit has one set of extraction rules, so
# the one file serves the slow and the fast scenes of both modes.
read_spef $results_dir/6_route.spef
report_stage 6_eco_before

# Remember each cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold on the extracted wires, with a small margin at every end and a
# larger one at the register-file pins
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]
register_file_hold_margin $eco_register_file_margin
repair_branch_hold $eco_hold_margin
protect_write_pins 1
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
protect_write_pins 0
repair_endpoint_hold $eco_hold_margin

# Find the new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize those cells alone, with every other cell locked where it stands
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net that a changed cell touches, and route those
# nets again, first globally and then in detail
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
if {[dict size $nets] > 0} {
  detailed_route -output_drc $reports_dir/6_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}
check_antennas -report_file $reports_dir/6_eco_antenna.rpt

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_eco
