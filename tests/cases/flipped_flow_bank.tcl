# Flow bank 1 turned to MY

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]] && [regexp {flow_bank\D*1\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus LOCKED
  }
}
