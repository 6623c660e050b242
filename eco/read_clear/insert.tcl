# Read-to-clear ECO: new gates on the 1.0 routed database

source flow/settings.tcl

set start_db [setting ECO_START build/adm/7_final.odb]
set prefix read_clear
set ::clock_tree_built 1
set start_spef [setting ECO_START_SPEF build/adm/7_final.spef]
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

# Net on a register's inverted output. Every register of the layout is a
# DFFHQN or SDFH cell, which has only QN.
proc register_qn {name} {
  set iterm [[find_inst $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name has no connected QN"
  }
  return [$iterm getNet]
}

proc register_d {name} {
  return [[find_inst $name] findITerm D]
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

# Move an input pin to another net. The clock gates are dont_touch, so that
# nothing else resizes or moves them; the mark is lifted for the move alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

# Decode the capture of a drop-counter read in the bridge's core half:
# c_state idle, request seen, core ready, a read, word address 0x004 to 0x007
set idle0 [register_qn {u_apb.c_state[0]$_DFFE_PP_}]
set idle1 [register_qn {u_apb.c_state[1]$_DFFE_PP_}]
set no_write [register_qn {u_apb.req_write$_DFFE_PP_}]
set no_request [register_qn {u_apb.u_sync_req.stable$_SDFF_PP0_}]
set not_ready [register_qn {init_done_all$_DFF_P_}]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [register_qn "u_apb.req_addr\[$bit\]\$_DFFE_PP_"]
}
set upper_a [add_gate AND5x1_ASAP7_75t_L drop_read_upper_a \
  [list A $idle0 B $idle1 C $no_write D $address_n(5) E $address_n(6)] Y]
set upper_b [add_gate AND5x1_ASAP7_75t_L drop_read_upper_b \
  [list A $address_n(7) B $address_n(8) C $address_n(9) D $address_n(10) E $address_n(11)] Y]
set lower [add_gate NOR3x1_ASAP7_75t_L drop_read_lower [list A $no_request B $not_ready C $address_n(4)] Y]
set drop_read [add_gate AND3x1_ASAP7_75t_L drop_read [list A $upper_a B $upper_b C $lower] Y]

# Select the lane from address bits 3 and 2
set address(2) [add_gate INVx1_ASAP7_75t_L address_2 [list A $address_n(2)] Y]
set address(3) [add_gate INVx1_ASAP7_75t_L address_3 [list A $address_n(3)] Y]
set lane_select {
  0 {n 3 n 2}
  1 {n 3 p 2}
  2 {p 3 n 2}
  3 {p 3 p 2}
}

# Open the back region's clock gate for the capture edge
set gate [find_inst u_gate_back.u_icg]
set enable_pin [$gate findITerm ENA]
set enable_old [$enable_pin getNet]
set enable_new [add_gate OR2x2_ASAP7_75t_L enable_back [list A $enable_old B $drop_read] Y]
reconnect $enable_pin $enable_new

# Clear each lane's counter: bit 0 takes the drop of the capture edge, and the
# other bits take 0. Reset still wins, as in the counter's old logic.
set not_reset [register_qn {rst_back$_DFF_P_}]
foreach {lane select} $lane_select {
  set inputs [list A $drop_read]
  foreach {polarity bit} $select pin {B C} {
    lappend inputs $pin [expr {$polarity eq "n" ? $address_n($bit) : $address($bit)}]
  }
  set keep [add_gate NAND3x1_ASAP7_75t_L keep_$lane $inputs Y]

  set unit "gen_decide\[$lane\].u_decide"
  set no_valid [register_qn "$unit.dec_valid_q\$_DFF_P_"]
  set no_drop [register_qn "$unit.dec_data_q\[9\]\$_DFF_P_"]
  set restart_drop [add_gate NOR3x1_ASAP7_75t_L restart_drop_$lane [list A $keep B $no_valid C $no_drop] Y]
  set restart [add_gate AND2x2_ASAP7_75t_L restart_$lane [list A $restart_drop B $not_reset] Y]

  for {set bit 0} {$bit < 32} {incr bit} {
    set d_pin [register_d "$unit.drop_count\[$bit\]\$_DFFE_PP_"]
    set d_old [$d_pin getNet]
    if {$bit == 0} {
      set d_new [add_gate AO21x1_ASAP7_75t_L count_${lane}_$bit [list A1 $d_old A2 $keep B $restart] Y]
    } else {
      set d_new [add_gate AND2x2_ASAP7_75t_L count_${lane}_$bit [list A $d_old B $keep] Y]
    }
    reconnect $d_pin $d_new
  }
}

# Take the read word out of the core reset. Its load condition is ORed with
# the bridge's reset, and its data ANDed with the inverted reset; each of the
# two gates is removed and its loads joined to its other input. Gates that
# also feed other registers keep the reset, which leaves the capture itself
# blocked in reset, as the RTL has it.
set read_word {}
foreach inst [$block getInsts] {
  if {[string match {u_apb.core_rdata\[*\]$_DFFE_PP_} [string map {\\ {}} [$inst getName]]]} {
    lappend read_word $inst
  }
}
if {[llength $read_word] != 32} {
  error "eco: found [llength $read_word] read-word registers, not 32"
}

# Nets that carry the bridge's reset through buffers and inverters, with
# their polarity (1 where the net is high in reset)
set reset_nets {}
set reset_register [find_inst {rst_trunk$_DFF_P_}]
set queue [list [[$reset_register findITerm QN] getNet] 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net polarity]
  dict set reset_nets [$net getName] $polarity
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(INV|BUF|HB)} $name]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $reset_nets [$out getName]]} {
        lappend queue $out [expr {[string match INV* $name] ? !$polarity : $polarity}]
      }
    }
  }
}

# Gates in the read word's input cone that take a reset net
proc fanin_cone {start_iterms} {
  set cone {}
  set queue $start_iterms
  while {[llength $queue] > 0} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return $cone
}
set cone [fanin_cone [lmap inst $read_word {$inst findITerm D}]]
set reset_gates {}
dict for {name inst} $cone {
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [dict exists $reset_nets [$out getName]]} {
    continue
  }
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {[$input isInputSignal] && $net ne "NULL" && [dict exists $reset_nets [$net getName]]} {
      lappend reset_gates $inst $input [dict get $reset_nets [$net getName]]
    }
  }
}
puts "eco: [dict size $cone] gates in the read word's input cone, [expr {[llength $reset_gates] / 3}] take the reset"

# The fan-out of a net, up to registers, must be the read word alone
proc feeds_only {net registers} {
  set allowed [lmap inst $registers {$inst getName}]
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[$inst getName] ni $allowed} {
          return 0
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return 1
}

set removed {}
foreach {inst reset_input polarity} $reset_gates {
  set master [[$inst getMaster] getName]
  set kind [expr {[regexp {^OR2x} $master] && $polarity == 1 ? "or" : \
    ([regexp {^AND2x} $master] && $polarity == 0 ? "and" : "other")}]
  set out [[$inst findITerm Y] getNet]
  if {![feeds_only $out $read_word]} {
    puts "eco: kept [$inst getName] ($master), which takes the reset for other registers too"
    continue
  }
  if {$kind eq "other"} {
    error "eco: [$inst getName] ($master) takes the reset at polarity $polarity; expected an OR2 with the reset or an AND2 with its inverse"
  }
  set other NULL
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getMTerm] ne [$reset_input getMTerm]} {
      set other [$input getNet]
    }
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal]} {
      reconnect $load $other
    }
  }
  puts "eco: removed [$inst getName] ($master, the $kind with the reset); its loads join [$other getName]"
  dict set touched [$other getName] $other
  dict unset touched [$out getName]
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
if {[llength $removed] != 2} {
  error "eco: removed [llength $removed] reset gates from the read word, not 2"
}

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
puts "eco: added [llength $added] gates, removed [llength $removed], [dict size $touched] nets touched"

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

# Route every touched net again: the new gates' nets and the nets whose
# pins changed, and the nets of any buffer that repair added
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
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
