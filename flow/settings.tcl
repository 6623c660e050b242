# Layout settings of adm

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths
set design adm
set flow_banks [setting FLOW_BANKS ""]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir [setting RESULTS_DIR build/adm]
set reports_dir $results_dir/reports
set netlist [setting NETLIST $results_dir/1_synth.v]
set sdc_func [setting SDC_FUNC constraints/adm_func.sdc]
set sdc_shift [setting SDC_SHIFT constraints/adm_shift.sdc]
set threads [setting NUM_THREADS 8]
file mkdir $reports_dir

# Libraries
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]
set macro_pattern fakeregfile_*

proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDF*}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_parasitics_setup {} {
  source $::platform_dir/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance; the platform leaves them at
  # none, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Time func and shift at the slow corner
proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
  define_scene func_slow -mode func -liberty [concat $::slow_libs $::macro_libs]
  define_scene shift_slow -mode shift -liberty [concat $::slow_libs $::macro_libs]
  read_parasitics_setup
  set_thread_count $::threads
}

# Time func and shift at the slow and fast corners
proc load_scenes {odb} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::fast_libs $::macro_libs] {
    read_liberty $lib
  }
  read_db $odb
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_libs $::macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_libs $::macro_libs]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    propagate_clocks
  }
  read_parasitics_setup
  set_thread_count $::threads
}

# Propagate the clocks of each mode here. The set_propagated_clock of the
# constraints, read before the scenes are defined, left the scenes ideal.
proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc reread_constraints {} {
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
  propagate_clocks
}

proc report_vt {name} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match $::macro_pattern $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  puts [format "%s: %d of %d cells are SLVT (%.1f%%)" $name $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc report_stage {name} {
  report_vt $name
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach scene $scenes {
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps" $name $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  set hold_scene [expr {"func_fast" in $scenes ? "func_fast" : "func_slow"}]
  report_tns
  report_design_area
  report_checks -path_delay max -scene func_slow -group_path_count 1 -format end
  report_checks -path_delay min -scene $hold_scene -group_path_count 1 -format end
  report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::reports_dir/${name}_setup.rpt
  report_checks -path_delay min -scene $hold_scene -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::reports_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/${name}_electrical.rpt
}

# Ask for more hold slack at the register-file pins than elsewhere. Each of
# them takes 50 ps of hold from a typical-only Liberty, and a few picoseconds
# of wire there move between the global routes and the extracted layout.
proc register_file_hold_margin {margin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::macro_pattern [[$inst getMaster] getName]]} {
      foreach pin {rclk wclk} {
        lappend pins [sta::find_pin [$inst getName]/$pin]
      }
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $margin}] $pins
  }
  set_mode func
  puts [format "register files: %d clock pins get %.1f ps more hold uncertainty" [llength $pins] $margin]
}

proc save_stage {name} {
  global_connect
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Floorplan
# The outline was frozen with the RTL: a 1.5:1 die on the row and site grid
# whose core holds the cells and register files at 52%.
set die_box {0 0 195.21 130.14}
set core_box {2.16 2.16 193.05 127.98}
set target_utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.5
set pin_order flow/adm_pins.csv
set site_width 0.054
set row_height 0.27
set macro_y_grid 0.048
set min_channel 12.0
set pair_orientations {MY R0}
set halo_pin_side 2.0
set halo_core_side 1.0
set pin_edge_keepout_layer M5
set pin_edge_keepout 0.06
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_separation 0.5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_size_horizontal {0.084 0.024}
set pin_size_vertical {0.024 0.084}
set clock_gate_cell ICGx1_ASAP7_75t_L

# Scan
set scan_swap_from {DFFHQNx([123])_ASAP7_75t_(L|SL|R)}
set scan_swap_to {SDFHx\1_ASAP7_75t_\2}
set scan_exclude {*u_sync*}
set scan_core_chains 7
set scan_apb_clock pclk
set scan_out_buffer BUFx2_ASAP7_75t_L

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.192
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 2.0
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114
set macro_m5_pitch 2.16

# Placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set clock_ports {clk pclk}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set register_file_clock_buffer BUFx8_ASAP7_75t_L
set hold_margin 8
set clock_hold_uncertainty 10
set register_file_hold_margin 6
set hold_cells {*/HB*xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Routing. Signals stay within M1 to M7; the router starts at M2, since M1
# carries the cells' pins and rails and is reached only inside pins.
set signal_layers M2-M7
set clock_layers M4-M7
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Routed ECO
set eco_hold_margin 2
set eco_register_file_margin 3
