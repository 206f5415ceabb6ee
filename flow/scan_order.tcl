# Scan order by clock leaf

# Return the flops of one chain in order, from its scan_in port buffer
# Buffers and inverter pairs that repair put between stages are passed and
# remembered, so that those the new order leaves without loads can go.
set link_cells [dict create]
proc chain_flops {index} {
  set buffer [$::block findInst "scan_in_${index}_port_buffer"]
  if {$buffer == "NULL"} {
    error "Scan order: chain $index has no scan_in port buffer"
  }
  set flops {}
  set net [[$buffer findITerm Y] getNet]
  while {1} {
    set next {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] == "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [$inst getName] ne "scan_out_${index}_port_buffer"} {
          lappend pending [[$inst findITerm Y] getNet]
          dict set ::link_cells [$inst getName] 1
        }
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "Scan order: chain $index branches after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
    if {[llength $flops] > 1000000} {
      error "Scan order: chain $index loops"
    }
  }
  return $flops
}

# Return the cell that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# Count the hops from one leaf to another
proc leaf_crossings {flops} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[clock_leaf [lindex $flops $index]] ne [clock_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}

# Connect one output pin to its net, making the net if need be
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_${pin}_net"]
    $iterm connect $net
  }
  return $net
}

# Order each chain by clock leaf
# Each chain keeps its flops and its tail, which is never a synchronizer's
# first stage. Its flops are grouped by the leaf that clocks them, the groups
# taken in the order in which the placed chain first reaches them, and the
# flops of a group in their placed order, so that a hop crosses from one leaf
# to another only at a group's end.
set chain_lines {}
set hops 0
set crossings_before 0
set crossings_after 0
set index 0
foreach {clock count} $::env(SCAN_CHAINS) {
  for {set part 0} {$part < $count} {incr part} {
    set flops [chain_flops $index]
    if {[llength $flops] < 2} {
      error "Scan order: chain $index holds [llength $flops] flops"
    }
    set tail [lindex $flops end]
    set groups [dict create]
    foreach inst [lrange $flops 0 end-1] {
      dict lappend groups [clock_leaf $inst] $inst
    }
    set ordered [concat {*}[dict values $groups] [list $tail]]

    # Link the flops in the new order
    set head_net [[[$::block findInst "scan_in_${index}_port_buffer"] findITerm Y] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] disconnect
    }
    [[lindex $ordered 0] findITerm SI] connect $head_net
    for {set position 1} {$position < [llength $ordered]} {incr position} {
      set net [output_net [lindex $ordered [expr {$position - 1}]] QN]
      [[lindex $ordered $position] findITerm SI] connect $net
    }

    set before [leaf_crossings $flops]
    set after [leaf_crossings $ordered]
    incr hops [expr {[llength $flops] - 1}]
    incr crossings_before $before
    incr crossings_after $after
    set polarity [expr {[llength $ordered] % 2 ? "inverted" : "true"}]
    lappend chain_lines "chain $index $clock [llength $ordered] $polarity"
    foreach inst $ordered {
      lappend chain_lines "  [$inst getName]"
    }
    puts [format "Scan order: chain %2d on %-10s %5d flops on %4d leaves, %4d hops across leaves, %4d before" \
      $index $clock [llength $ordered] [dict size $groups] $after $before]
    incr index
  }
}
if {[$::block findBTerm "scan_in\[$index\]"] != "NULL"} {
  error "Scan order: scan_in\[$index\] is not in SCAN_CHAINS"
}
puts "Scan order: $hops hops, $crossings_after across leaves, $crossings_before before"

# Remove the link cells that now drive nothing, with their nets
set removed 0
set pending [dict keys $link_cells]
while {[llength $pending] > 0} {
  set inst [$::block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst == "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output != "NULL" && ([$output getBTermCount] > 0 || [llength [lmap iterm [$output getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0)} {
    continue
  }
  set input [[$inst getFirstInput] getNet]
  if {$output != "NULL"} {
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
  incr removed
  if {$input != "NULL"} {
    set driver [$input getFirstOutput]
    if {$driver != "NULL" && [dict exists $link_cells [[$driver getInst] getName]]} {
      lappend pending [[$driver getInst] getName]
    }
  }
}
puts "Scan order: $removed link buffers and inverters left without loads removed"

# Write the chains as ordered
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file [join $chain_lines \n]
close $chain_file
