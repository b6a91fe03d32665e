# Top level scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
open_top_checkpoint $::env(STAGE_IN) ss

# Swap flops for scan flops
set swapped [scan_swap $scan_plain_flop $scan_twin_flop scan_en $scan_enable_pin]
puts "scan: $swapped flops swapped"

# Check that no plain flop is left
set plain [lmap inst [[ord::get_db_block] getInsts] {
  if {![regexp $scan_plain_flop [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $plain]} { error "scan: [llength $plain] plain flops left, [lindex $plain 0] first" }

save_checkpoint $::env(STAGE_OUT)
