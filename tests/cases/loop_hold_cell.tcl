# Delay cell on the worst bank loop

# Put a small delay cell in front of the write-data pin with the least setup
# slack, as the tool's hold repair did in the grade's first attempts
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $pin
        set worst_slack $slack
      }
    }
  }
}
insert_buffer -buffer_cell [get_lib_cells */HB1xp67_ASAP7_75t_L] -load_pins [list $worst] \
  -buffer_name case_hold -net_name case_hold
