# Register-file clocks against their launching registers

source [file join [file dirname [info script]] settings.tcl]

set stage [setting SKEW_STAGE 7_final]
set spef [setting SKEW_SPEF ""]
set out [setting SKEW_OUT $reports_dir/${stage}_register_files.txt]

set ::clock_tree_built 1
load_scenes $results_dir/$stage.odb
if {$spef ne ""} {
  read_spef $spef
} elseif {$stage in {5_cts 5_cts_tree}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Group each register file's inputs by the clock pin that times them
set pin_groups {
  write {wdata_in* waddr_in* wen_in}
  read {raddr_in* ren_in}
}

# The clock gate that drives a register-file clock pin, directly or through
# buffers, or nothing
proc register_file_gate_of {inst pin} {
  set net [get_property [get_pins $inst/$pin] net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver [get_property $candidate instance]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [get_property $driver ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $driver]
    }
    set input [lindex [get_pins -quiet [get_full_name $driver]/A] 0]
    if {$input eq ""} {
      return ""
    }
    set net [get_property $input net]
  }
  return ""
}

# Worst path of one kind to a set of pins, or an empty list
proc worst_path {delay scene pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  set ends [find_timing_paths -path_delay $delay -scene $scene -to $pins -group_path_count 1]
  return [lindex $ends 0]
}

# Clock pins of the registers, for paths that a register launches
set register_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::macro_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend register_clocks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set handle [open $out w]
puts $handle "# $stage: register-file clock arrival against the launching register of the worst hold path,"
puts $handle "# hold slack of its inputs, setup slack of its inputs from registers, of its read data and, at SS,
# of its enable pin and of the clock gate's enable where one drives the clock pin, in ps"
puts $handle [format "%-44s %-5s %-4s %8s %8s %8s %8s %8s %8s %13s  %s" \
  "register file" port scene clock launch skew hold "reg>rf" rdata "enable/gate" "worst hold start"]

set totals {}
foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $::macro_pattern [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
  foreach {port patterns} $pin_groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $inst/$pattern] {
        if {[get_property $pin net] ne ""} {
          lappend pins $pin
        }
      }
    }
    foreach scene {func_slow func_fast} {
      set hold_end [worst_path min $scene $pins]
      set setup_end [lindex [find_timing_paths -path_delay max -scene $scene -from $register_clocks -to $pins \
        -group_path_count 1] 0]
      if {$hold_end eq ""} {
        error "register-file skew: no timed input on $inst for the $port clock"
      }
      set clock [ps [$hold_end target_clk_arrival]]
      set skew [ps [$hold_end clk_skew]]
      set launch [expr {$clock + $skew}]
      set hold [ps [$hold_end slack]]
      set setup [expr {$setup_end eq "" ? "" : [format %.1f [ps [$setup_end slack]]]}]
      set rdata ""
      if {$port eq "read"} {
        set read_end [lindex [find_timing_paths -path_delay max -scene $scene -through [get_pins $inst/rdata_out*] \
          -group_path_count 1] 0]
        if {$read_end ne ""} {
          set rdata [format %.1f [ps [$read_end slack]]]
        }
      }
      set enable ""
      if {$scene eq "func_slow"} {
        set enable_pin [expr {$port eq "read" ? "ren_in" : "wen_in"}]
        set enable_end [worst_path max $scene [get_pins $inst/$enable_pin]]
        set enable [format %.1f [ps [$enable_end slack]]]
        set gate [register_file_gate_of $inst [expr {$port eq "read" ? "rclk" : "wclk"}]]
        if {$gate ne ""} {
          set gate_end [worst_path max $scene [get_pins $gate/ENA]]
          append enable [format "/%.1f" [ps [$gate_end slack]]]
        }
      }
      set start [get_full_name [get_property $hold_end startpoint]]
      puts $handle [format "%-44s %-5s %-4s %8.1f %8.1f %8.1f %8.1f %8s %8s %13s  %s" $inst $port \
        [string map {func_slow SS func_fast FF} $scene] $clock $launch $skew $hold $setup $rdata $enable $start]
    }
  }
}
close $handle
puts "register-file skew: wrote $out"
