# Read gate enabled by the write enable

# Move the ENA pin of the read gate of the first register file by name onto
# the net of that register file's wen_in
set case_inst ""
foreach inst [$block getInsts] {
  if {[string match $macro_pattern [[$inst getMaster] getName]]
      && ($case_inst eq "" || [string compare [$inst getName] [$case_inst getName]] < 0)} {
    set case_inst $inst
  }
}
if {$case_inst eq ""} {
  error "no register file to spoil"
}

# Find the gate behind rclk, past one buffer at most
set case_driver [lindex [net_drivers [[$case_inst findITerm rclk] getNet]] 0]
if {$case_driver ne "" && ![is_clock_gate $case_driver] && [is_buffer [$case_driver getInst]]} {
  set case_driver [lindex [net_drivers [[buffer_input [$case_driver getInst]] getNet]] 0]
}
if {$case_driver eq "" || ![is_clock_gate $case_driver]} {
  error "no clock gate behind [$case_inst getName]/rclk"
}
set case_gate [$case_driver getInst]
set case_ena [$case_gate findITerm ENA]
set case_net [[$case_inst findITerm wen_in] getNet]
puts "rf-gates: moving ENA of [$case_gate getName] from [[$case_ena getNet] getName] to [$case_net getName]"
# Clear the gate's dont-touch mark first, which forbids the move
$case_gate setDoNotTouch 0
$case_ena disconnect
$case_ena connect $case_net
