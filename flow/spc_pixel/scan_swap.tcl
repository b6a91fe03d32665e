# Pixel partition scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)

# Swap every flop for its scan twin
set swapped [scan_swap $scan_plain_flop $scan_twin_flop scan_en $scan_enable_pin]
puts "scan: $swapped flops swapped"

# Check that no plain flop is left
set plain [lmap inst [[ord::get_db_block] getInsts] {
  if {![regexp $scan_plain_flop [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $plain]} { error "scan: [llength $plain] plain flops left, [lindex $plain 0] first" }

save_checkpoint $::env(STAGE_OUT)
