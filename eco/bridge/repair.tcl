# APB bridge repair: timing repair on the routed change

if {[info exists ::env(BRIDGE_SETTINGS)] && $::env(BRIDGE_SETTINGS) ne ""} {
  source $::env(BRIDGE_SETTINGS)
} else {
  source flow/settings.tcl
}

set ::clock_tree_built 1
load_scenes $results_dir/8_route.odb
set block [ord::get_db_block]
read_spef $results_dir/8_route.spef
report_stage 8_repair_before

# Remember each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair only a miss of the ECO hold margin. The start layout met every
# check with more, and a repair run on a clean layout would still resize
# cells far from the four new gates.
set setup_worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -max -scene $scene}]]
set hold_worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -min -scene $scene}]]
puts [format "eco repair: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]
remove_fillers
global_route -start_incremental
if {$setup_worst < 0} {
  repair_timing -setup
}
if {$hold_worst < $eco_hold_margin} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# Find the new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "eco repair: [llength $changed] new or resized cells"

# Legalize those cells alone, with every other cell locked where it stands
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets of the changed cells again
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
puts "eco repair: [dict size $nets] nets to route again"
set handle [open $reports_dir/8_repair_nets.txt w]
puts $handle [join [lsort [dict keys $nets]] \n]
close $handle
global_route -end_incremental
if {[dict size $nets] > 0} {
  detailed_route -output_drc $reports_dir/8_repair_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
}
check_antennas -report_file $reports_dir/8_repair_antenna.rpt

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_repair
