# Scan chain stitch

source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_trace.tcl]

# Sort the scan flops by clock domain
set clock_names {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [register_clock $inst]
  if {$clock == ""} {
    error "Scan: [$inst getName] has no single clock"
  }
  if {![info exists domain($clock)]} {
    lappend clock_names $clock
  }
  lappend domain($clock) $inst
}

# Find the first stages of synchronizers
# A chain must not end on one, so that scan_out never launches from a flop
# that samples another clock.
set first_stages {}
foreach clock $clock_names {
  foreach inst $domain($clock) {
    if {[first_stage $inst $clock]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages found"

# Order each domain along a serpentine of horizontal strips
proc serpentine {instances strip} {
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Remove a net that nothing reads, with the tie or buffer chain behind it
proc remove_unloaded {net} {
  while {$net != "NULL" && [$net getBTermCount] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    set inst "NULL"
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      $inst setDoNotTouch 0
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$inst != "NULL"} {
      set input [$inst getFirstInput]
      if {$input != "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Put a new port buffer at its pin, inside the core
proc place_at_port {inst bterm} {
  set core [$::block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Connect one pin to a net, making the net if need be
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_${pin}_net"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# The scan flops have only QN, so each stage inverts the shifted data and a
# chain of odd length returns its pattern inverted at scan_out.
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![info exists domain($clock)]} {
    error "Scan: no flops on $clock"
  }
  set ordered [serpentine $domain($clock) $strip]
  set total [llength $ordered]
  unset domain($clock)
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set flops [lrange $ordered $first $last]

    # Keep a synchronizer's first stage off the chain's end
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $flops $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "Scan: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $tail

    # Feed the head from scan_in through its port buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net == "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_${chain}_port"]
      $scan_in connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_port_buffer"]
    [$buffer findITerm A] connect $in_net
    set head_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $head_net
    [[lindex $flops 0] findITerm SI] connect $head_net
    $buffer setDoNotTouch 1
    place_at_port $buffer $scan_in

    # Link each QN to the next SI
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set net [pin_net [lindex $flops [expr {$index - 1}]] QN]
      [[lindex $flops $index] findITerm SI] connect $net
    }

    # Drive scan_out from the tail through its port buffer
    # The RTL ties scan_out low, so the tie is cut off the port first.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied != "NULL"} {
      $scan_out disconnect
      remove_unloaded $tied
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_port_buffer"]
    [$buffer findITerm A] connect [pin_net $tail QN]
    [$buffer findITerm Y] connect $out_net
    $buffer setDoNotTouch 1
    place_at_port $buffer $scan_out

    set length [llength $flops]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    puts $chain_file "chain $chain $clock $length $polarity"
    foreach inst $flops {
      puts $chain_file "  [$inst getName]"
    }
    puts [format "Scan: chain %2d on %-10s %5d flops, %s" $chain $clock $length $polarity]
    incr chain
  }
}
close $chain_file

# Every domain must have its chains
if {[llength [array names domain]] > 0} {
  error "Scan: no chain planned for [array names domain]"
}
if {$chain != [llength [get_ports scan_in*]]} {
  error "Scan: $chain chains stitched for [llength [get_ports scan_in*]] scan inputs"
}

# Place the spare cells off the chains
source [file join [file dirname [info script]] spare_cells.tcl]
global_connect

write_db $::env(OUTPUT_DB)
