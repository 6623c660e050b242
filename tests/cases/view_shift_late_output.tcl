# Clock-to-output of scan_out[3] 40 ps late in the shift view

set file [open $view_lib]
set text [read $file]
close $file

# Find the pin's group, up to the next pin
set start [string first {pin("scan_out[3]")} $text]
set stop [string first {pin("} $text [expr {$start + 1}]]
if {$start < 0 || $stop < 0} {
  error "view_shift_late_output: no scan_out\[3\] in $view_lib"
}
set group [string range $text $start [expr {$stop - 1}]]

# Add 40 ps to every delay table of its arcs
set edited ""
set position 0
while {[regexp -indices -start $position {cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^)]*)\)} $group match table]} {
  lassign $table from to
  append edited [string range $group $position [expr {$from - 1}]]
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} [string range $group $from $to]] {
    lappend rows "\"[join [lmap value [split [string trim $row \"] ,] {expr {$value + 40}}] ,]\""
  }
  append edited [join $rows ",\\\n "]
  set position [expr {$to + 1}]
}
append edited [string range $group $position end]

set file [open $view_lib w]
puts -nonewline $file [string replace $text $start [expr {$stop - 1}] $edited]
close $file
