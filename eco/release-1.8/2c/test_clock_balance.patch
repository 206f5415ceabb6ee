diff --git a/Makefile b/Makefile
index 8415c5e..301ef13 100644
--- a/Makefile
+++ b/Makefile
@@ -135,7 +135,7 @@ timing_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYE
 timing_INPUTS := flow/scenes.tcl flow/repair_record.tcl $(PNR_SDC) $(SHIFT_SDC)
 clock_tree_SETTINGS := $(timing_SETTINGS) TEST_CLOCK_PORT CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER \
   CTS_ARGS CELL_PAD_IN_SITES MACRO_HALO SCAN_CHAINS SCAN_CHAIN_FILE WORD_GATE_DIRECT
-clock_tree_INPUTS := $(timing_INPUTS) flow/scan_order.tcl
+clock_tree_INPUTS := $(timing_INPUTS) flow/scan_order.tcl flow/test_clock_balance.tcl
 clock_repair_SETTINGS := $(timing_SETTINGS) CTS_WIRE_LAYER CELL_PAD_IN_SITES SETUP_MARGIN SETUP_REPAIR_ARGS \
   HOLD_SLACK_MARGIN HOLD_DELAY_CELLS REPAIR_LAST_CELLS
 clock_repair_INPUTS := $(timing_INPUTS)
diff --git a/flow/clock_tree.tcl b/flow/clock_tree.tcl
index c724481..1f0f498 100644
--- a/flow/clock_tree.tcl
+++ b/flow/clock_tree.tcl
@@ -234,6 +234,9 @@ foreach inst $word_gates {
 }
 puts "Clock tree: $flat_buffers buffers under $flat_gates storage word gates removed"
 
+# Balance the test clock's lane and ring branches
+source [file join [file dirname [info script]] test_clock_balance.tcl]
+
 # Order the scan chains by clock leaf
 source [file join [file dirname [info script]] scan_order.tcl]
 
diff --git a/flow/test_clock_balance.tcl b/flow/test_clock_balance.tcl
new file mode 100644
index 0000000..717f193
--- /dev/null
+++ b/flow/test_clock_balance.tcl
@@ -0,0 +1,209 @@
+# Test clock branch balance
+
+# Measure the clock pins below a net, through buffers and clock gates
+proc clock_sinks {net} {
+  set pins {}
+  set nets [list $net]
+  while {[llength $nets] > 0} {
+    set net [lindex $nets 0]
+    set nets [lrange $nets 1 end]
+    foreach iterm [$net getITerms] {
+      if {![$iterm isInputSignal]} {
+        continue
+      }
+      set inst [$iterm getInst]
+      set master [$inst getMaster]
+      if {[regexp {^BUF} [$master getName]]} {
+        lappend nets [[$inst findITerm Y] getNet]
+      } elseif {[regexp {^ICG} [$master getName]]} {
+        lappend nets [[$inst findITerm GCLK] getNet]
+      } elseif {[$master isSequential] || [$master isBlock]} {
+        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
+      }
+    }
+  }
+  return $pins
+}
+
+proc test_arrival {pin_name} {
+  with_output_to_variable text [list report_arrival -scene shift_ss -digits 3 [get_pins $pin_name]]
+  if {![regexp {\(test_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
+    error "Clock balance: no test clock arrival at $pin_name"
+  }
+  return $late
+}
+
+proc arrival_range {pins} {
+  set latest ""
+  set earliest ""
+  foreach pin $pins {
+    set arrival [test_arrival $pin]
+    if {$latest == "" || $arrival > $latest} {
+      set latest $arrival
+    }
+    if {$earliest == "" || $arrival < $earliest} {
+      set earliest $arrival
+    }
+  }
+  return [list $earliest $latest]
+}
+
+# Find the muxes on the test clock tree and the tree nets above each
+proc test_tree {} {
+  set root_net [[$::block findBTerm $::env(TEST_CLOCK_PORT)] getNet]
+  set muxes {}
+  set stack [list [list $root_net {}]]
+  while {[llength $stack] > 0} {
+    lassign [lindex $stack 0] net above
+    set stack [lrange $stack 1 end]
+    foreach iterm [$net getITerms] {
+      if {![$iterm isInputSignal]} {
+        continue
+      }
+      set inst [$iterm getInst]
+      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
+        lappend stack [list [[$inst findITerm Y] getNet] [concat $above [list [$inst findITerm Y]]]]
+      } else {
+        lappend muxes [list $iterm $above]
+      }
+    }
+  }
+  return $muxes
+}
+
+proc report_balance {label muxes} {
+  set all_earliest ""
+  set all_latest ""
+  foreach item $muxes {
+    lassign $item iterm above
+    set inst [$iterm getInst]
+    lassign [arrival_range [clock_sinks [[$inst findITerm Y] getNet]]] earliest latest
+    puts [format "Clock balance: %-7s %-36s mux %6.1f  sinks %6.1f to %6.1f ps" $label [$inst getName] \
+      [test_arrival "[$inst getName]/[[$iterm getMTerm] getName]"] $earliest $latest]
+    if {$all_earliest == "" || $earliest < $all_earliest} {
+      set all_earliest $earliest
+    }
+    if {$all_latest == "" || $latest > $all_latest} {
+      set all_latest $latest
+    }
+  }
+  puts [format "Clock balance: %-7s test_clk at SS %.1f ps insertion, %.1f ps skew (estimated wires)" $label \
+    $all_latest [expr {$all_latest - $all_earliest}]]
+}
+
+# Measure the branches before the change
+# The tree builder delays test_clk into the lane and ring muxes so that their
+# short trees end with the core's, but its balance moved by 20 ps and more
+# between netlists one gate apart (lane 3 then ended 22 ps after the latest
+# core register, and skew in shift mode reached 86 ps after routing).
+foreach mode {func shift} {
+  set_mode $mode
+  set_propagated_clock [all_clocks]
+}
+estimate_parasitics -placement
+set_mode shift
+set test_muxes [test_tree]
+report_balance before $test_muxes
+
+# Keep the core mux on the root buffer
+set core_item ""
+foreach item $test_muxes {
+  if {[[lindex $item 0] getInst] == $core_mux} {
+    set core_item $item
+  }
+}
+if {$core_item == "" || [llength [lindex $core_item 1]] != 1} {
+  error "Clock balance: the core mux's test input is not on the test clock's root buffer"
+}
+set core_net [[$core_mux findITerm Y] getNet]
+lassign [arrival_range [clock_sinks $core_net]] core_earliest core_latest
+
+# Move each other mux to the latest tree net that ends its domain with the core
+# A domain's arrivals below its mux stay as they are, so its latest sink moves
+# with the mux's test input. The candidates are the nets above the mux, which
+# already run its way. The latest one that keeps the domain's latest sink no
+# later than the core's is taken, so that the core sets the insertion delay
+# and no domain starts earlier than it must; where every net ends the domain
+# later, the earliest is taken.
+set moved 0
+foreach item $test_muxes {
+  lassign $item iterm above
+  set inst [$iterm getInst]
+  if {$inst == $core_mux} {
+    continue
+  }
+  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
+  set mux_arrival [test_arrival $pin_name]
+  lassign [arrival_range [clock_sinks [[$inst findITerm Y] getNet]]] earliest latest
+  set best ""
+  set best_arrival ""
+  set first ""
+  set first_arrival ""
+  foreach output $above {
+    set output_arrival [test_arrival "[[$output getInst] getName]/Y"]
+    if {$first == "" || $output_arrival < $first_arrival} {
+      set first $output
+      set first_arrival $output_arrival
+    }
+    if {$latest - $mux_arrival + $output_arrival <= $core_latest
+        && ($best == "" || $output_arrival > $best_arrival)} {
+      set best $output
+      set best_arrival $output_arrival
+    }
+  }
+  if {$best == ""} {
+    set best $first
+    set best_arrival $first_arrival
+  }
+  set old_net [$iterm getNet]
+  set new_net [$best getNet]
+  if {$new_net == $old_net} {
+    continue
+  }
+  $iterm disconnect
+  $iterm connect $new_net
+  incr moved
+  puts [format "Clock balance: %s moved from %s to %s, %.1f ps at the mux, domain to %.1f ps" [$inst getName] \
+    [$old_net getName] [$new_net getName] $best_arrival [expr {$latest - $mux_arrival + $best_arrival}]]
+}
+
+# Remove the tree buffers left without loads
+proc test_buffers {} {
+  set buffers {}
+  set nets [list [[$::block findBTerm $::env(TEST_CLOCK_PORT)] getNet]]
+  while {[llength $nets] > 0} {
+    set net [lindex $nets 0]
+    set nets [lrange $nets 1 end]
+    foreach iterm [$net getITerms] {
+      set inst [$iterm getInst]
+      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
+        lappend buffers $inst
+        lappend nets [[$inst findITerm Y] getNet]
+      }
+    }
+  }
+  return $buffers
+}
+
+set removed 0
+set pruning 1
+while {$pruning} {
+  set pruning 0
+  foreach buffer [test_buffers] {
+    set net [[$buffer findITerm Y] getNet]
+    if {$net != "NULL" && [llength [$net getITerms]] > 1} {
+      continue
+    }
+    odb::dbInst_destroy $buffer
+    if {$net != "NULL"} {
+      odb::dbNet_destroy $net
+    }
+    incr removed
+    set pruning 1
+  }
+}
+puts "Clock balance: $moved mux test inputs moved, $removed test clock buffers removed"
+
+estimate_parasitics -placement
+report_balance after [test_tree]
+set_mode func
