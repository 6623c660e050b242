# Netlist copy for the equivalence check

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh tools/equiv_netlist.tcl NETLIST COPY PORT..."
    exit 2
}
lassign $argv source target
set ports [lrange $argv 2 end]

set input [open $source r]
set text [read $input]
close $input

# Drop cells without a logic view, which the reference lacks
set before [string length $text]
regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\s*\n} $text {} text
puts "equiv_netlist: dropped [expr {$before - [string length $text]}] characters of physical-only cells"

# Turn each removed output into a plain wire
foreach port $ports {
    set found [regsub -- [format {(\(|,)\s*%s\s*(?=,|\))} $port] $text {\1} text]
    regsub {\(\s*,} $text {(} text
    regsub {,\s*\)\s*;} $text {);} text
    incr found [regsub -all -line [format {^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)} $port] $text {\1wire\2} text]
    if {$found < 2} {
        puts stderr "equiv_netlist: port $port not found in $source"
        exit 1
    }
    puts "equiv_netlist: $port is a wire now"
}

set output [open $target w]
puts -nonewline $output $text
close $output
