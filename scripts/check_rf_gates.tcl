# Register-file clock gates of adm_1200

source adm_1200/flow/settings.tcl

set stage [setting GATE_STAGE 7_final]
set check_db $results_dir/$stage.odb
if {![file exists $check_db]} {
  puts "FAIL rf-gates: no database $check_db"
  exit 1
}
puts "rf-gates: reading $check_db"
read_libraries
read_db $check_db
set block [ord::get_db_block]

# Return the cell pins that drive a net
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Return the input ports on a net
proc net_inputs {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Return the names of every pin that a net drives, output ports included
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# Name a few pins of a list and count the rest
proc pins {names} {
  set text [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append text " and [expr {[llength $names] - 3}] more"
  }
  return $text
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_clock_gate {iterm} {
  return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] \
    && [[$iterm getMTerm] getName] eq "GCLK"}]
}

# A buffer is a cell whose Liberty function is a non-inverting buffer, with
# one signal input and one signal output
proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell for [[$inst getMaster] getName] of [$inst getName]"
  }
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {[$cell is_buffer] && $inputs == 1 && $outputs == 1}]
}

proc is_inverter {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell for [[$inst getMaster] getName] of [$inst getName]"
  }
  return [$cell is_inverter]
}

# Return the net that a signal starts from, back through buffers and pairs of
# inverters, with the name of the signal's net at each end. Placement repairs
# the enables with such cells, so a gate's ENA and its register file's enable
# pin carry one signal on different nets.
proc signal_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return $net
    }
    set inst [[lindex $drivers 0] getInst]
    if {[is_buffer $inst]} {
      set net [[buffer_input $inst] getNet]
      continue
    }
    if {![is_inverter $inst]} {
      return $net
    }
    set inner [[buffer_input $inst] getNet]
    set inner_drivers [net_drivers $inner]
    if {[llength $inner_drivers] != 1 || ![is_inverter [[lindex $inner_drivers 0] getInst]]} {
      return $net
    }
    set net [[buffer_input [[lindex $inner_drivers 0] getInst]] getNet]
  }
  error "no source of [$net getName] within 64 buffers"
}

proc signal_name {net source} {
  return [expr {$net eq $source ? $net : "$net from $source"}]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A file of tests/cases/ spoils the loaded design, to show that the check can fail
set check_case [setting CHECK_CASE ""]
if {$check_case ne ""} {
  puts "rf-gates: applying $check_case"
  if {[catch {source $check_case} message]} {
    puts "FAIL rf-gates: $check_case stopped: $message"
    exit 1
  }
}

# Walk back from each register-file clock pin to its gate
set macros 0
set pins 0
set faulty {}
set faults {}
set gate_pins {}
set buffered_enables 0
proc fault {pin text} {
  dict set ::faulty $pin 1
  lappend ::faults "rf-gates: $pin $text"
}

set register_files {}
foreach inst [$block getInsts] {
  if {[string match $macro_pattern [[$inst getMaster] getName]]} {
    dict set register_files [$inst getName] $inst
  }
}
set walk [catch {
  foreach name [lsort [dict keys $register_files]] {
    set inst [dict get $register_files $name]
    incr macros
    set enable_nets {}
    set enable_sources {}
    foreach enable {ren_in wen_in} {
      set iterm [$inst findITerm $enable]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        dict set enable_nets $enable ""
      } else {
        dict set enable_nets $enable [[$iterm getNet] getName]
        dict set enable_sources $enable [[signal_source [$iterm getNet]] getName]
      }
    }
    foreach {clock enable other} {rclk ren_in wen_in wclk wen_in ren_in} {
      set pin [$inst getName]/$clock
      incr pins
      set clock_iterm [$inst findITerm $clock]
      if {$clock_iterm eq "NULL" || $clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
        fault $pin "is not connected"
        continue
      }
      if {[dict get $enable_nets $enable] eq ""} {
        fault $pin "has no net on $enable"
        continue
      }

      # Step back over at most one buffer
      set net [$clock_iterm getNet]
      set buffer ""
      set gate ""
      while {1} {
        set ports [net_inputs $net]
        if {[llength $ports] > 0} {
          fault $pin "is driven by the port [lindex $ports 0] on net [$net getName]"
          break
        }
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
          fault $pin "has [llength $drivers] drivers on net [$net getName]"
          break
        }
        set driver [lindex $drivers 0]
        if {[is_clock_gate $driver]} {
          set gate [$driver getInst]
          break
        }
        set driver_inst [$driver getInst]
        if {$buffer eq "" && [is_buffer $driver_inst]} {
          set buffer $driver_inst
          set input [buffer_input $buffer]
          if {$input eq "" || [$input getNet] eq "NULL"} {
            fault $pin "is driven by the buffer [$buffer getName], whose input is not connected"
            break
          }
          set net [$input getNet]
          continue
        }
        set through [expr {$buffer eq "" ? "" : " through the buffer [$buffer getName]"}]
        fault $pin "is driven$through by [pin_name $driver] ([[$driver_inst getMaster] getName]), not by a clock gate"
        break
      }
      if {$gate eq ""} {
        continue
      }
      set gate_name [$gate getName]
      dict lappend gate_pins $gate_name $pin

      # Compare the gate's enable with the register file's own enable
      set ena [$gate findITerm ENA]
      if {$ena eq "NULL" || $ena eq "" || [$ena getNet] eq "NULL"} {
        fault $pin "has the gate $gate_name with no net on ENA"
      } else {
        set ena_net [[$ena getNet] getName]
        set ena_source [[signal_source [$ena getNet]] getName]
        if {$ena_source eq [dict get $enable_sources $enable]} {
          if {$ena_net ne [dict get $enable_nets $enable]} {
            incr buffered_enables
          }
        } elseif {$ena_source eq [dict get $enable_sources $other]} {
          fault $pin "has the gate $gate_name with ENA on $ena_net, the signal of $other, not of $enable"
        } else {
          fault $pin "has the gate $gate_name with ENA on [signal_name $ena_net $ena_source],\
            not the signal of $enable\
            ([signal_name [dict get $enable_nets $enable] [dict get $enable_sources $enable]])"
        }
      }

      # The gate and its buffer must drive this pin alone
      set expected_gate_loads [list $pin]
      if {$buffer ne ""} {
        set expected_gate_loads [list [pin_name [buffer_input $buffer]]]
        set buffer_loads [net_loads [$clock_iterm getNet]]
        set extra [lsearch -all -inline -exact -not $buffer_loads $pin]
        if {[llength $extra] > 0} {
          fault $pin "has the buffer [$buffer getName], which also drives [pins $extra]"
        }
      }
      set gate_loads [net_loads [[$gate findITerm GCLK] getNet]]
      set extra [lsearch -all -inline -exact -not $gate_loads [lindex $expected_gate_loads 0]]
      if {[llength $extra] > 0} {
        fault $pin "has the gate $gate_name, which also drives [pins $extra]"
      }
    }
  }
} message]
if {$walk} {
  puts "FAIL rf-gates: the walk stopped: $message"
  exit 1
}

# One gate a pin
dict for {gate_name served} $gate_pins {
  if {[llength $served] > 1} {
    foreach pin $served {
      set others [lsearch -all -inline -exact -not $served $pin]
      fault $pin "shares the gate $gate_name with [pins $others]"
    }
  }
}

puts "rf-gates: $stage, $macros register files, $pins clock pins, [dict size $gate_pins] clock gates found"
puts "rf-gates: $buffered_enables gates take their enable through buffers or inverter pairs"
foreach line [lsort $faults] {
  puts $line
}
if {$macros == 0} {
  puts "FAIL rf-gates: no register file ($macro_pattern) in $check_db"
  exit 1
}
if {[dict size $faulty] > 0} {
  puts "FAIL rf-gates: [dict size $faulty] of $pins register-file clock pins not on their own gate"
  exit 1
}
puts "PASS rf-gates: $pins register-file clock pins on their own gates"
