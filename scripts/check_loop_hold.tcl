# Hold cells on the bank loops of adm_1200

source adm_1200/flow/settings.tcl
source adm_1200/flow/hold.tcl

set stage [setting LOOP_STAGE 7_final]
set ::clock_tree_built 1
load_stage $results_dir/$stage.odb
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} else {
  estimate_parasitics -global_routing
}

# A file of tests/cases/ spoils the loaded design, to show that the check can fail
set check_case [setting CHECK_CASE ""]
if {$check_case ne ""} {
  puts "loop-hold: applying $check_case"
  source $check_case
}

# Walk the worst setup path of every write-data pin within the reserve of
# setup and count the delay cells on it
set pins 0
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match wdata_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $branch_hold_reserve} {
      continue
    }
    incr pins
    set end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} {
        dict set padded [get_full_name $pin] [get_full_name $cell]
      }
    }
  }
}
puts "loop-hold: $stage, $pins write-data pins within $branch_hold_reserve ps of setup"
dict for {pin cell} $padded {
  puts "loop-hold: $pin has the delay cell $cell on its worst setup path"
}
if {[dict size $padded] > 0} {
  puts "FAIL loop-hold: [dict size $padded] of them have a delay cell on their worst setup path"
  exit 1
}
puts "PASS loop-hold: no delay cell on the worst setup path of any of them"
