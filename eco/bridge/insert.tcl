# APB bridge repair: new gates on a routed database

# The level's own settings: those of 1.0 for 1.0 and 1.1, the grade's for the grade
if {[info exists ::env(BRIDGE_SETTINGS)] && $::env(BRIDGE_SETTINGS) ne ""} {
  source $::env(BRIDGE_SETTINGS)
} else {
  source flow/settings.tcl
}

set start_db [setting ECO_START build/adm/7_final.odb]
set start_spef [setting ECO_START_SPEF build/adm/7_final.spef]
set prefix bridge
set ::clock_tree_built 1
load_scenes $start_db
set block [ord::get_db_block]
set db [ord::get_db]

# Time the start with its extracted parasitics
read_spef $start_spef
report_stage 8_insert_before

# Remember every cell and where it stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc output_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name has no connected $pin"
  }
  return [$iterm getNet]
}

# Add a gate, its inputs given as pin net pairs, and return its output net
set added {}
set touched {}
proc add_gate {master_name name inputs output_pin} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $::prefix.$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  set out [odb::dbNet_create $::block $::prefix.${name}_y]
  [$inst findITerm $output_pin] connect $out
  dict set ::touched [$out getName] $out
  lappend ::added $inst
  return $out
}

# Find the bridge's state and its inputs. Every register has only QN, so
# p_state 0 (P_DRAIN) is both QN high, and quiet 3 is both QN low.
set state0_n [output_net {u_apb.p_state[0]$_SDFFE_PP0P_} QN]
set state1_n [output_net {u_apb.p_state[1]$_SDFFE_PP0P_} QN]
set quiet0_n [output_net {u_apb.quiet[0]$_SDFFE_PP0P_} QN]
set quiet1_n [output_net {u_apb.quiet[1]$_SDFFE_PP0P_} QN]
set ack_unseen [output_net {u_apb.u_sync_ack.stable$_DFF_P_} QN]
set core_unready [output_net {u_apb.u_sync_ready.stable$_DFF_P_} QN]
set apb_running [output_net u_reset_sync_apb.u_bypass Y]
set select_port [$block findBTerm apb_sel]
if {$select_port eq "NULL" || [$select_port getNet] eq "NULL"} {
  error "eco: no apb_sel port net"
}
set select [$select_port getNet]

# Answer before leaving the drain. In P_DRAIN, with an access set up while
# the core is not ready and the drain count at 3 with no acknowledge, the
# next state is P_DONE (bit 1 set) instead of P_IDLE. Bit 0 is 1 either way,
# and the APB reset still clears both.
set quiet_done [add_gate NOR2x1_ASAP7_75t_L quiet_done [list A $quiet0_n B $quiet1_n] Y]
set drain_unready [add_gate AND4x1_ASAP7_75t_L drain_unready \
  [list A $state0_n B $state1_n C $ack_unseen D $core_unready] Y]
# The port reaches the state register through two gates only, which is
# short of hold at the fast corner, so a delay cell stands in front
set select_late [add_gate HB1xp67_ASAP7_75t_L select_late [list A $select] Y]
set access_done [add_gate AND3x1_ASAP7_75t_L access_done [list A $select_late B $quiet_done C $apb_running] Y]
set state1 [find_inst {u_apb.p_state[1]$_SDFFE_PP0P_}]
set d_pin [$state1 findITerm D]
set d_old [$d_pin getNet]
if {$d_old eq "NULL"} {
  error "eco: p_state\[1\] has no D net"
}
set d_new [add_gate AO21x1_ASAP7_75t_L answer_first [list A1 $drain_unready A2 $access_done B $d_old] Y]
$d_pin disconnect
$d_pin connect $d_new
dict set touched [$d_old getName] $d_old

# Place each new gate at the mean of the cells it connects to
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: added [llength $added] gates, [dict size $touched] nets touched"

# Legalize the new cells alone, with every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what changed against the start
set new_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "eco: [llength $new_cells] new cells, [llength $resized] resized, [llength $moved] start cells moved"
if {[llength $moved] > 0 || [llength $resized] > 0} {
  error "eco: start cells moved or resized: [concat $moved $resized]"
}

# Route every touched net again
set rerouted 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set handle [open $reports_dir/8_insert_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
global_route -end_incremental
save_stage 8_insert

# Route the touched nets in detail and check antennas
detailed_route -output_drc $reports_dir/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $reports_dir/8_route_antenna.rpt

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 8_route

# Extract after the database is written, since extraction drops the router's
# patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
read_spef $results_dir/8_route.spef
report_stage 8_route
