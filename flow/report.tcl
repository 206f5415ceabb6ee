# Placement checks, reports and views

source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name $::env(REPORT_NAME)
set reports $::env(REPORT_DIR)
file mkdir $reports
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the constraints, which must warn of nothing
utl::teeStringBegin
read_sdc $::env(PNR_SDC)
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Check that every endpoint is constrained
# The spare flops have their clock pins tied, so they may be listed as
# unclocked, and nothing else may.
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set spare_pattern "[expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : {spare_}}]*"
set message ""
foreach line [concat [split $log \n] [list "Warning: end"]] {
  if {[regexp {^Warning: (.*)$} $line -> next]} {
    if {$message != "" && !([regexp {unclocked register} $message] && [llength $pins] > 0
        && [llength [lsearch -all -inline -not -glob $pins $spare_pattern]] == 0)} {
      lappend failures "check_setup: $message"
    }
    set message $next
    set pins {}
  } elseif {$message != "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend pins $pin
  }
}

# Check the macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other != $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# Legalize a global placement
# The views of a global placement are legalized here, in this session only,
# so that the sign-off's early run and the checks below see cells on rows. A
# detailed placement is left as it is, and a routed design with its fill is
# not legalized at all.
set routed [expr {[llength [lsearch -all -inline -not -exact [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
if {!$routed} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
  detailed_placement
}

# Check the supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] != $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Check that each port but the clocks has a buffer of its own
# Clock ports feed their clock muxes and are left to the clock tree stage.
# An input that drives nothing, such as an unused carrier slot, needs none.
set unused_inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {_clk$} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms {}
  if {$net != "NULL"} {
    set iterms [$net getITerms]
  }
  if {[$bterm getIoType] == "INPUT" && [llength $iterms] == 0} {
    incr unused_inputs
    continue
  }
  if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend failures "port [$bterm getName] has no buffer of its own"
  }
}

# Check legality
if {[catch {check_placement -verbose -report_file_name $reports/${name}_placement.rpt} message]} {
  lappend failures "placement: $message"
}

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/${name}_hold.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -format end > $reports/${name}_endpoints.rpt
report_clock_min_period > $reports/${name}_period.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# Estimate congestion with a trial global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $reports/${name}_congestion.rpt
set overflow 0
if {[file exists $reports/${name}_congestion.rpt]} {
  set file [open $reports/${name}_congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# Count the instances
# Placed instances are standard cells and macros, without taps, fill and decap.
set cells 0
set cell_area 0.0
set slvt 0
set taps 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed [expr {$cells + [llength $macros]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $placed}]

# Write the summary
set summary [open $reports/${name}_summary.txt w]
foreach {key value} [list \
    setup_wns_ps [format %.1f $setup_wns] \
    setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns] \
    congested_edges $overflow \
    placed_instances $placed \
    standard_cells $cells \
    macros [llength $macros] \
    unused_inputs $unused_inputs \
    taps $taps \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.2f $utilization] \
    slvt_instances $slvt \
    slvt_pct [format %.2f $slvt_share] \
    failures [llength $failures]] {
  puts $summary "$key $value"
  puts [format "Report %s: %-18s %s" $name $key $value]
}
close $summary

# Write the views
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(OUTPUT_NETLIST)

# Record the facts for the floorplan and scan check
source [file join [file dirname [info script]] layout_facts.tcl]

foreach failure $failures {
  puts "Report $name: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "Report $name: [llength $failures] checks failed"
}
