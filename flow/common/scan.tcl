# Scan swap and stitch by location

# Replace every flip-flop by its scan twin under the same name and nets, and join its scan enable
proc scan_swap {plain scan enable_port enable_pin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set plain_flops [lmap inst [$block getInsts] {
    if {![regexp $plain [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach inst $plain_flops {
    set master_name [[$inst getMaster] getName]
    regsub $plain $master_name $scan twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan_swap: $master_name has no scan twin $twin_name" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm $enable_pin] connect $enable
  }
  global_connect
  return [llength $plain_flops]
}

# Find the centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bins of height bin (um) along y, alternating direction in x from bin to bin
proc serpentine {flops bin upward} {
  set step [expr {round($bin * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed [lmap inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $step}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  lmap entry [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Find the net on an output, or make one
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell inside the core next to a port
proc place_near_port {inst port} {
  set box [$port getBBox]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Take out the tie cell and buffers that hold an unstitched scan output constant
proc drop_constant_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs [lmap pin [$driver getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      $pin getNet
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads [lmap pin [$input getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
      if {[llength $loads] == 0 && [llength [$input getBTerms]] == 0} { drop_constant_drivers $input; odb::dbNet_destroy $input }
    }
  }
}

# Stitch flops into balanced chains of neighbours, one chain to a band of the core from west to east.
# Each chain climbs the west half of its band and comes down the east half, so both ends face the south edge.
# The flops in no_head are kept off the first place of a chain, as those in no_end are off the last.
proc scan_stitch {flops ports no_end buffer data_pin out_pin bin record {no_head {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $buffer buffer_name buffer_in buffer_out
  set buffer_master [$db findMaster $buffer_name]
  set chains [llength $ports]
  set sorted [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_centre $inst] 0] $inst }]] { lindex $entry 1 }]
  set total [llength $sorted]
  set file [open $record w]
  puts $file "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total - $start) / ($chains - $chain)}]
    set band [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $bin 1] [serpentine [lrange $band $half end] $bin 0]]

    # Keep a synchronizer's first stage off the end of the chain
    if {[lindex $order end] in $no_end} {
      set index [expr {$length - 2}]
      while {$index >= 0 && [lindex $order $index] in $no_end} { incr index -1 }
      if {$index < 0} { error "scan_stitch: chain $chain holds only synchronizer stages" }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Keep the listed flops off the head of the chain
    if {[lindex $order 0] in $no_head} {
      set index 1
      while {$index < $length - 1 && [lindex $order $index] in $no_head} { incr index }
      if {$index >= $length - 1} { error "scan_stitch: chain $chain has no flop to lead it" }
      set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }

    # Buffer the scan input into the first flop
    lassign [lindex $ports $chain] in_port out_port
    set in_term [$block findBTerm $in_port]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm $buffer_in] connect [$in_term getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm $buffer_out] connect $net
    place_near_port $in_buffer $in_term

    # Chain each flop's scan data to the output of the one before
    foreach inst $order {
      [$inst findITerm $data_pin] connect $net
      set net [output_net $inst $out_pin]
    }

    # Buffer the last output onto the scan output
    set out_term [$block findBTerm $out_port]
    set out_net [$out_term getNet]
    drop_constant_drivers $out_net
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm $buffer_in] connect $net
    [$out_buffer findITerm $buffer_out] connect $out_net
    place_near_port $out_buffer $out_term

    puts $file "chain $chain $in_port $out_port $length"
    foreach inst $order { puts $file "  [$inst getName]" }
    puts "scan: chain $chain from $in_port to $out_port, $length flops"
  }
  close $file
  global_connect
}
