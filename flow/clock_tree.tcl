# Clock trees

source [file join [file dirname [info script]] scenes.tcl]
read_db $::env(INPUT_DB)
read_modes
source $::env(SET_RC_TCL)
# The platform prices clock wires at 51 ohm/um, but the trunks are routed on
# M5 and above, at about 19 ohm/um.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the buffers between a port and the cells that it feeds
proc port_buffers {port_name} {
  set nets [list [[$::block findBTerm $port_name] getNet]]
  set buffers {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# Clear the test clock net
# test_clk is data in the functional mode, so placement gave it a port buffer
# and setup repair buffered it. The tree is built from the pin instead.
set test_buffers [port_buffers $::env(TEST_CLOCK_PORT)]
foreach inst $test_buffers {
  $inst setDoNotTouch 0
}
if {[llength $test_buffers] > 0} {
  remove_buffers {*}[lmap inst $test_buffers {$inst getName}]
}
puts "Clock tree: [llength $test_buffers] buffers taken off $::env(TEST_CLOCK_PORT)"

# Unhook the macro clock pins
# The tree builder would give the macros a tree of their own, clocked apart
# from the registers. They are hung on the register tree once it is built. A
# macro behind a clock gate of its own stays on the gate's output, since
# hanging it on the register tree would bypass the gate.
set macro_pins {}
set gated_macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin == "" || ![get_property $pin is_clock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver != "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      incr gated_macro_pins
      continue
    }
    set registers {}
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isSequential] && ![[[$other getInst] getMaster] isBlock]} {
        lappend registers [$other getInst]
      }
    }
    lappend macro_pins [list $iterm $registers]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_pins] macro clock pins unhooked, $gated_macro_pins left on their clock gates"

# Build the trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_ARGS)
report_cts

# Hang each macro clock pin on the register tree
# Each pin gets a buffer of its own, driven from the net above the leaf of the
# nearest register of its branch, so that it sees the clock with the registers
# without loading their leaf.
set count 0
foreach item $macro_pins {
  lassign $item iterm registers
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 0
  foreach inst $registers {
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest == "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set leaf [[[$nearest findITerm CLK] getNet] getFirstOutput]
  set leaf_inst [$leaf getInst]
  set trunk [[$leaf_inst getFirstInput] getNet]
  set macro_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  $iterm connect $trunk
  insert_buffer -buffer_cell [[$leaf_inst getMaster] getName] -load_pins [get_pins $macro_name/$pin_name] \
    -location [list [expr {double($x) / $dbu - $::env(MACRO_HALO)}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_buffer_$count -net_name macro_clock_$count
  puts [format "Clock tree: %s/%s beside %s, on %s" $macro_name $pin_name [$leaf_inst getName] [$trunk getName]]
  incr count
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Legalize the tree cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
