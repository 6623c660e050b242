# adm synthesis

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set netlist $results/1_synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
    set netlist $::env(SYNTH_NETLIST)
}
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first for the units and the register files last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Bar the platform's weak cells, flops without a scan twin, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Estimate wires from the technology
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the RTL
if {[info exists ::env(FLOW_BANKS)] && $::env(FLOW_BANKS) ne ""} {
    read_rtl -parameter FLOW_BANKS=$::env(FLOW_BANKS) -top adm $::env(RTL_FILES)
} else {
    read_rtl -top adm $::env(RTL_FILES)
}

# Keep every register of the RTL by name and in its own polarity, so that the netlist compares register by
# register with the RTL and the scan swap finds a DFFHQN for each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Stop clk at the APB flops. Synthesis does not carry the case analysis of scan_mode through the test clock mux,
# so it would clock the APB domain from clk as well and time the APB port budgets against the core period.
set apb_clock_pins [all_registers -clock pclk -clock_pins]
puts "synthesis: clk stopped at [llength $apb_clock_pins] APB clock pins"
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $apb_clock_pins

# Leave the reset to port paths out of synthesis. They run through the reset bypass, which only scan mode opens,
# and under the reset bound they would ask for the impossible against the output budgets.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]

# Keep the region clock gates, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical *u_icg]
puts "synthesis: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Keep the hand-built test clock mux and reset bypass cells as written
set hand_cells [get_cells -hierarchical {*u_select *u_select_inv *u_bypass *u_bypass_inv}]
puts "synthesis: keeping [llength $hand_cells] hand-built mux cells"
set_dont_touch $hand_cells

# Synthesize
set stages $results/1_synth_stages
if {[info exists ::env(SYNTH_STAGES)]} {
    set stages $::env(SYNTH_STAGES)
}
file delete -force $stages
synthesize -stages $stages

# Write the netlist and the reports
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 40 -format end > $reports/synth_endpoints.txt
report_checks -path_count 10 > $reports/synth_paths.txt

# Count cells by kind
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 macros 0 clock_gates 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set summary [open $reports/synth_counts.txt w]
puts $summary "flow_banks      [expr {[info exists ::env(FLOW_BANKS)] ? $::env(FLOW_BANKS) : "default"}]"
dict for {name value} $counts {
    puts $summary [format "%-15s %d" $name $value]
}
puts $summary [format "%-15s %.1f%%" slvt_share [expr {100.0 * [dict get $counts slvt] / $standard}]]
puts $summary [format "%-15s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-15s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-15s %s" worst_slack [worst_slack]]
close $summary
puts "synthesis: [dict get $counts cells] cells ([dict get $counts logic] logic), wrote $netlist"
