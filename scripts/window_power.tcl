# Power of one simulated window

set results_dir $::env(RESULTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set window $::env(POWER_WINDOW)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)

# Read the typical corner, the one the workload power is judged at
puts "power: $window: reading the TT libraries and the final netlist"
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $results_dir/7_final.v
link_design adm

# The constraints' port drivers name the slow buffer library. Read it after
# linking, so that every cell stays bound to the typical corner.
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib.gz]
read_sdc $results_dir/7_final.sdc
read_spef $results_dir/7_final.spef

# Annotate the window's activity
puts "power: $window: reading $vcd under scope $scope"
read_vcd -scope $scope $vcd

# Report the annotation and the power by group
report_activity_annotation
report_power -digits 6
report_power -digits 6 > $::env(POWER_REPORT)
puts "power: $window: report in $::env(POWER_REPORT)"

# Classify every instance as the design report groups it, with the ICGs and
# registers apart. A cell whose outputs are all on the clock network counts
# as clock tree, as it does in the report's clock group.
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}
set scene [sta::cmd_scene]
set instances [open $::env(POWER_INSTANCES) w]
puts $instances "instance,cell,class,outputs,enable_duty,internal,switching,leakage,total"
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set outputs {}
  set clock_outputs 0
  set enable_duty ""
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction == "output"} {
      lappend outputs [get_property $pin lib_pin_name]
      if {[sta::is_clock $pin]} {
        incr clock_outputs
      }
    } elseif {$direction == "input" && [get_property $pin lib_pin_name] == "ENA"} {
      set enable_duty [lindex [get_property $pin activity] 1]
    }
  }
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set class macro
  } elseif {[get_property $inst is_clock_gate]} {
    set class clock_gate
  } elseif {[info exists is_register($name)]} {
    set class register
  } elseif {[llength $outputs] > 0 && $clock_outputs == [llength $outputs]} {
    set class clock_tree
  } else {
    set class logic
  }
  if {$class != "clock_gate"} {
    set enable_duty ""
  }
  set fields [list $name [get_property $inst ref_name] $class [join $outputs " "] $enable_duty]
  puts $instances [join [concat $fields [sta::instance_power $inst $scene]] ","]
  incr count
}
close $instances
puts "power: $window: $count instances in $::env(POWER_INSTANCES)"
