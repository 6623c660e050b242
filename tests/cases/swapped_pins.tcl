# Lane 0 hash bits 0 and 1 swapped

set block [ord::get_db_block]
set first [lindex [[lindex [[$block findBTerm {desc_hash[0]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {desc_hash[1]}] getBPins] 0] getBoxes] 0]
set first_y [expr {([$first yMin] + [$first yMax]) / 2}]
set second_y [expr {([$second yMin] + [$second yMax]) / 2}]
place_pin -pin_name {desc_hash[0]} -layer M4 -location [list 0 [expr {$second_y / 1000.0}]] \
  -pin_size {0.084 0.024} -force_to_die_boundary
place_pin -pin_name {desc_hash[1]} -layer M4 -location [list 0 [expr {$first_y / 1000.0}]] \
  -pin_size {0.084 0.024} -force_to_die_boundary
