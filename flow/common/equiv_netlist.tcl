# Netlist for the equivalence check

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Take off the scan outputs, which the RTL ties low
foreach name $::env(EQUIV_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {![string match $name [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $::env(KIT_TAP_CELL) $::env(EQUIV_NETLIST)
