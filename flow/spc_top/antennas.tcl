# Top level antenna check

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_PIXEL_LEF)
read_def $::env(CHECK_DEF)

# Check every net, the gates inside the macros by their LEF areas included
set violations [check_antennas -report_file $::env(CHECK_REPORT)]
puts "antennas: $violations nets over their ratio"
# A report for the ECO stage lists the violations and does not fail
if {$violations != 0 && ![info exists ::env(CHECK_LIST_ONLY)]} {
  error "antennas: see $::env(CHECK_REPORT)"
}
