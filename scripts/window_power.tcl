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
