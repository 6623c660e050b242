# Layout settings of adm_1200

# Start from the settings of 1.0 and change only what the grade needs
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
set design adm
set results_dir [setting RESULTS_DIR build/adm_1200]
set reports_dir $results_dir/reports
set netlist [setting NETLIST $results_dir/1_synth.v]
set sdc_func [setting SDC_FUNC adm_1200/constraints/adm_1200_func.sdc]
set sdc_shift [setting SDC_SHIFT adm_1200/constraints/adm_1200_shift.sdc]
file mkdir $reports_dir

# Floorplan
# The outline, pin order and macro rows are those of 1.0. The grade's cells
# fill the frozen core to whatever utilization they need, which is reported.
set utilization_limit 0.60

# Each register-file clock pin has a gate of its own, sized up from the
# netlist's ICGx1 and placed beside the pins
set register_file_gate_cell ICGx8DC_ASAP7_75t_L
set register_file_gate_offset 3.0
