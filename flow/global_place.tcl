# Global placement

source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(PNR_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# Buffer the inputs held by case analysis, which buffer_ports leaves out
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Put the carrier and DAC pins' buffers in the guides of their units
foreach {ports name} {s_carrier_* carrier_ingress m_dac_* combiner} {
  set region [$block findRegion $name]
  if {$region == "NULL"} {
    continue
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match $ports [$bterm getName]] || $net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        $region addInst [$iterm getInst]
      }
    }
  }
}

# Keep every port buffer through the repairs
# Sign-off wants a buffer at each switching port, and setup repair would
# otherwise remove some or turn them into inverter pairs.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getITermCount] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Place, keeping SLVT for the last setup repair
set_dont_use $::env(REPAIR_LAST_CELLS)
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE) \
  -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)

# Release the guides of the carrier paths, ingress and combiner
# Buffers that later repairs insert stay outside every region, so the paths
# keep their places without holding their own buffers out.
foreach region [$block getRegions] {
  if {[regexp {^(carrier_path_\d+|carrier_ingress|combiner)$} [$region getName]]} {
    puts "Global placement: region [$region getName] released"
    odb::dbRegion_destroy $region
  }
}

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(OUTPUT_DB)
