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

# Feed the core mux's test input from the test clock's root buffer
# The tree builder hangs the core mux two buffers below the test clock pin,
# which puts the latest core register 353 ps from test_clk at SS, over the
# 350 ps insertion limit, while core_clk reaches the same mux through one.
set core_mux [$block findInst u_duc.u_core_clock_mux.u_mux]
set bypassed {}
foreach iterm [$core_mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net == "NULL" || [$net getFirstOutput] == "NULL"} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  if {![regexp {^clkbuf_.*test_clk} [$buffer getName]] || [llength [$net getITerms]] != 2} {
    continue
  }
  set upper [[$buffer getFirstInput] getNet]
  if {[$upper getFirstOutput] == "NULL" || ![regexp {^BUF} [[[[$upper getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $upper
  lappend bypassed [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "Clock tree: [llength $bypassed] test clock buffers before the core mux removed ([join $bypassed ", "])"

# Clock the gated macros ahead of their registers
# Each macro gate is a sink at leaf level, so its macro sees the clock after
# the gate and the tree buffer behind it, later than the registers that drive
# the macro's inputs, and the macro's 50 ps hold arc then needs hold cells on
# most inputs. Each gate moves one level up the tree, keeping the buffer that
# drives the macro's pin. The paths into the macros have over 200 ps of setup
# slack at SS, which the earlier clock spends.
set early_gates 0
set moved [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin == "" || ![get_property $pin is_clock] || [$iterm getNet] == "NULL"} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      set driver [[[[$driver getFirstInput] getNet] getFirstOutput] getInst]
    }
    if {![regexp {^ICG} [[$driver getMaster] getName]] || [dict exists $moved [$driver getName]]} {
      continue
    }
    dict set moved [$driver getName] 1
    set clock_pin [$driver findITerm CLK]
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf == "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$leaf getInst] getFirstInput] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    puts "Clock tree: [$driver getName] for [$inst getName] moved from [[$leaf getInst] getName] to [$upper getName]"
    incr early_gates
  }
}
puts "Clock tree: $early_gates macro gates moved up the tree"

# Drive the storage words of the slow crossings straight from their gates
# The tree builder gives each word gate a subtree of its own, three to nine
# large buffers for 33 or 44 flops, which on the lane and ring clocks buys
# nothing: those clocks have eight and more nanoseconds to spare, and the
# skew budget holds the earlier storage clock. The core's reply words keep
# their subtrees.
set flat_gates 0
set flat_buffers 0
set word_gates {}
foreach inst [$block getInsts] {
  if {[regexp $::env(WORD_GATE_DIRECT) [$inst getName]] && [regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend word_gates $inst
  }
}
foreach inst $word_gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  set nets [list $gate_net]
  set buffers {}
  set sinks {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && [regexp {^clk} [$load getName]]} {
        lappend buffers $load
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  foreach buffer $buffers {
    if {[regexp {^INV} [[$buffer getMaster] getName]]} {
      error "Clock tree: [$inst getName] drives an inverter in its subtree"
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gate_net
  }
  foreach buffer [lreverse $buffers] {
    set out_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  }
  incr flat_gates
  incr flat_buffers [llength $buffers]
}
puts "Clock tree: $flat_buffers buffers under $flat_gates storage word gates removed"

# Balance the test clock's lane and ring branches
source [file join [file dirname [info script]] test_clock_balance.tcl]

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Legalize the tree cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
