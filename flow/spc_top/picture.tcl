# Top level layout picture

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_PIXEL_LEF)
read_def $::env(PICTURE_DEF)

# Show macros, cells and the clock wires
set options {}
foreach {control value} {
  "Layers/*" false "Layers/met3" true "Layers/met5" true
  "Nets/Signal" false "Nets/Power" false "Nets/Ground" false "Misc/Instances/names" false
} {
  lappend options [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(PICTURE_OUT)
