diff --git a/flow/clock_tree.tcl b/flow/clock_tree.tcl
index 1f0f498..bb78ae5 100644
--- a/flow/clock_tree.tcl
+++ b/flow/clock_tree.tcl
@@ -234,6 +234,29 @@ foreach inst $word_gates {
 }
 puts "Clock tree: $flat_buffers buffers under $flat_gates storage word gates removed"
 
+# Size each storage word gate for the flops that it drives
+# Placement sized the gates for the short net to their subtrees, and a word
+# gate of x4 drive in RVT gave its flops a clock slew of 65.8 ps at TT,
+# over the 60 ps that sign-off allows. Each word gate takes the x8 gate of its
+# own threshold voltage, which the legalization below places.
+set sized_gates 0
+foreach inst $word_gates {
+  set master_name [[$inst getMaster] getName]
+  if {![regexp {^ICGx([0-9p]+)DC_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
+    error "Clock tree: [$inst getName] is a $master_name, not a known clock gate"
+  }
+  if {$drive == "8"} {
+    continue
+  }
+  set master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$flavour]
+  if {$master == "NULL"} {
+    error "Clock tree: no master ICGx8DC_ASAP7_75t_$flavour"
+  }
+  $inst swapMaster $master
+  incr sized_gates
+}
+puts "Clock tree: $sized_gates of [llength $word_gates] storage word gates sized to x8"
+
 # Balance the test clock's lane and ring branches
 source [file join [file dirname [info script]] test_clock_balance.tcl]
 
