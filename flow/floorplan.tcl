# Floorplan

source [file join [file dirname [info script]] platform.tcl]
suppress_message PPL 70

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
read_verilog $::env(PNR_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(PNR_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Measure the netlist as it will be placed
# A flop that has a scan twin is counted at the twin's area, since the scan
# stage swaps it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin != "NULL"} {
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Derive the outline of this netlist
# Placement repair and taps add to the synthesized area, so the core is
# sized for the utilization expected once the design is routed. The die,
# core and margins together keep the outline ratio.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(PLACE_GROWTH) / 100.0}]
set ratio [expr {1.0 / $::env(DIE_ASPECT_RATIO)}]
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set skew [expr {2.0 * $margin * ($ratio - 1.0)}]
set height [expr {(sqrt($skew * $skew + 4.0 * $ratio * $core_area) - $skew) / (2.0 * $ratio)}]
set rows [expr {int(round($height / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
set derived_width [expr {$sites * $site_width + 2 * $margin}]
set derived_height [expr {$rows * $row_height + 2 * $margin}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, %s%% outline %d rows of %d sites" \
  $cell_area $macro_area $::env(CORE_UTILIZATION) $rows $sites]

# Compare it with the frozen outline
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) frozen_x0 frozen_y0 frozen_x1 frozen_y1
set frozen_width [expr {$die_x1 - $die_x0}]
set frozen_height [expr {$die_y1 - $die_y0}]
set derived_area [expr {$derived_width * $derived_height}]
set frozen_area [expr {$frozen_width * $frozen_height}]
puts [format "Floorplan: derived die %.3f x %.3f um (%.1f um2), frozen die %.3f x %.3f um (%.1f um2)" \
  $derived_width $derived_height $derived_area $frozen_width $frozen_height $frozen_area]
puts [format "Floorplan: derived outline lies %+.3f um in width, %+.3f um in height, %+.2f%% in area from the frozen one" \
  [expr {$derived_width - $frozen_width}] [expr {$derived_height - $frozen_height}] \
  [expr {100.0 * ($derived_area / $frozen_area - 1.0)}]]

# Check the frozen outline
set faults {}
set frozen_ratio [expr {$frozen_width / $frozen_height}]
if {$frozen_width < $frozen_height} {
  lappend faults [format "long side runs north-south (%.3f x %.3f um)" $frozen_width $frozen_height]
} elseif {abs($frozen_ratio / $ratio - 1.0) > 0.01} {
  lappend faults [format "ratio %.3f is more than 1%% from %.3f" $frozen_ratio $ratio]
}
if {$frozen_x0 < $die_x0 || $frozen_y0 < $die_y0 || $frozen_x1 > $die_x1 || $frozen_y1 > $die_y1} {
  lappend faults "core box reaches outside the die"
}
set core_sites [expr {($frozen_x1 - $frozen_x0) / $site_width}]
set core_rows [expr {($frozen_y1 - $frozen_y0) / $row_height}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6} {
  lappend faults [format "core is %.4f sites by %.4f rows, not whole sites and rows" $core_sites $core_rows]
}

# Check that the memory columns fit
# Each column needs its widest memory and a channel to the west, and the
# tallest stack must end below the through-bus pins. The channels must also
# stay east of the lane and SYSREF pins on the south edge.
set column_width 0.0
set stack_height 0.0
foreach column {
  {overlap_ram window_ram}
  {fft_delay1_ram fft_delay2_ram}
  {acc_bank0 acc_bank1}
} {
  set width 0.0
  set y $frozen_y0
  foreach role $column {
    foreach inst $macros {
      if {[regexp "(^|\[./\])u_${role}(\[./\]|$)" [$inst getName]]} {
        set master [$inst getMaster]
        set width [expr {max($width, [um [$master getWidth]])}]
        set top [expr {$y + [um [$master getHeight]]}]
        set y [expr {ceil(($top + $::env(MACRO_STACK_GAP)) / 2.16 - 1e-9) * 2.16}]
      }
    }
  }
  set column_width [expr {$column_width + $width + $::env(MACRO_CHANNEL)}]
  set stack_height [expr {max($stack_height, $top - $frozen_y0)}]
}
set thru_pairs [expr {[llength [get_ports thru_in*]] / 2 + 1}]
set corridor_floor [expr {floor(($frozen_height - $::env(PIN_CORNER_SPACE)) / 0.192) * 0.192 - $thru_pairs * 0.192}]
set stack_top [expr {$frozen_y0 + $stack_height + $::env(MACRO_HALO)}]
if {$stack_top > $corridor_floor} {
  lappend faults [format "memory columns reach y = %.2f um, above the through-bus pins at %.2f um" \
    $stack_top $corridor_floor]
}
set south_pins_end [expr {$::env(LANE_PIN_START) + 4 * $::env(LANE_PIN_WIDTH) + 6.0}]
set channel_start [expr {$frozen_x1 - $column_width}]
if {$channel_start < $south_pins_end} {
  lappend faults [format "memory columns and channels need %.2f um, from x = %.2f um, west of the lane and SYSREF pins ending at %.2f um" \
    $column_width $channel_start $south_pins_end]
}
foreach fault $faults {
  puts "Floorplan: FAIL frozen outline: $fault"
}
puts [format "Floorplan: frozen ratio %.3f, memory columns to y = %.2f um below the through-bus pins at %.2f um, channels from x = %.2f um" \
  $frozen_ratio $stack_top $corridor_floor $channel_start]
if {[llength $faults] > 0} {
  error "Floorplan: the frozen outline cannot hold this design"
}

# Size the die and core
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $frozen_x0 $frozen_y0 $frozen_x1 $frozen_y1]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Find the memories
# Each column is listed west to east in data-flow order, each bottom up.
set columns {
  {overlap_ram window_ram}
  {fft_delay1_ram fft_delay2_ram}
  {acc_bank0 acc_bank1}
}
foreach role [concat {*}$columns] {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])u_${role}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] macros match u_$role"
  }
  set memory($role) [lindex $found 0]
}
if {[llength $macros] != 6} {
  error "Floorplan: [llength $macros] macros in the netlist, 6 expected"
}

# Place the memory columns
# Columns stand on the south edge, the last flush with the east edge, with
# every pin edge facing west into a channel. Heights are kept on a 2.16 um
# step, which is both a row and an M4 track multiple, so the M4 pins sit
# on tracks.
set step 2.16
set channel $::env(MACRO_CHANNEL)
set east_edge $core_x1
set column_x {}
foreach column [lreverse $columns] {
  set width 0.0
  foreach role $column {
    set width [expr {max($width, [um [[$memory($role) getMaster] getWidth]])}]
  }
  set x [expr {$east_edge - $width}]
  if {$east_edge != $core_x1} {
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  }
  set y $core_y0
  foreach role $column {
    set inst $memory($role)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set top [expr {$y + [um [[$inst getMaster] getHeight]]}]
    set y [expr {ceil(($top + $::env(MACRO_STACK_GAP)) / $step - 1e-9) * $step}]
  }
  set column_x [linsert $column_x 0 [list $x $width $top]]
  set east_edge [expr {$x - $channel}]
}
set macro_top [tcl::mathfunc::max {*}[lmap column $column_x {lindex $column 2}]]

# Place the through-bus pins
# thru_in and thru_out bits share heights across the block, alternating
# between M4 and M6 tracks at the top of the west and east edges.
set thru_bits [llength [get_ports thru_in*]]
if {$thru_bits != [llength [get_ports thru_out*]] || $thru_bits == 0} {
  error "Floorplan: thru_in and thru_out differ in width"
}
set pair_pitch 0.192
set thru_top [expr {$die_height - $::env(PIN_CORNER_SPACE)}]
set thru_top [expr {floor($thru_top / $pair_pitch) * $pair_pitch}]
for {set bit 0} {$bit < $thru_bits} {incr bit} {
  set pair [expr {$bit / 2}]
  if {$bit % 2 == 0} {
    set layer M4
    set y [expr {$thru_top - $pair * $pair_pitch + 0.012}]
  } else {
    set layer M6
    set y [expr {$thru_top - $pair * $pair_pitch - 0.128 + 0.016}]
  }
  place_pin -pin_name "thru_in\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "thru_out\[$bit\]" -layer $layer -location [list $die_width $y] -force_to_die_boundary
}
set thru_bottom [expr {$thru_top - ($thru_bits / 2 + 1) * $pair_pitch}]

# Place the clock pins
# core_clk stands at the middle of the north edge with test_clk beside it,
# where the core clock mux sits.
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name test_clk -layer M5 -location [list [expr {$middle + 1.0}] $die_height] -force_to_die_boundary

# Constrain the other pins by interface
set gap 2.0
set carrier_top [expr {$thru_bottom - $gap}]
set_io_pin_constraint -pin_names [get_ports s_carrier_*] \
  -region left:[expr {$carrier_top - 20.0}]-$carrier_top
set_io_pin_constraint -pin_names [get_ports m_dac_*] -region bottom:4-30
set lane_x $::env(LANE_PIN_START)
set lane_width $::env(LANE_PIN_WIDTH)
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {$lane_x + $lane * $lane_width}]
  set x1 [expr {$x0 + $lane_width - 1.0}]
  set ports [concat [get_ports lane${lane}_clk] [get_ports lane${lane}_rst_n] [get_ports lane${lane}_data*]]
  set_io_pin_constraint -pin_names $ports -region bottom:$x0-$x1
}
set sysref_x [expr {$lane_x + 4 * $lane_width + 2.0}]
set_io_pin_constraint -pin_names [get_ports sysref] -region bottom:$sysref_x-[expr {$sysref_x + 4.0}]
set_io_pin_constraint -pin_names [get_ports ring_*] -region top:10-[expr {$middle - 30.0}]
set test_ports [concat [get_ports core_rst_n] [get_ports test_mode] [get_ports scan_*]]
set_io_pin_constraint -pin_names $test_ports \
  -region top:[expr {$middle - 20.0}]-[expr {$middle + 20.0}]

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance $::env(PIN_CORNER_SPACE) \
  -min_distance 2 -min_distance_in_tracks

# Put every pin back where the released views have it
# The placer above follows the netlist, so a new netlist would move the pins
# that the parent has already placed against. FROZEN_PINS lists each signal
# pin of the released layout, and every port must be on it.
if {$::env(FROZEN_PINS) != ""} {
  set listed {}
  set pin_file [open $::env(FROZEN_PINS)]
  foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
      error "Floorplan: $::env(FROZEN_PINS) lists $name, which is no port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    lappend listed $name
  }
  close $pin_file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "SIGNAL" && [lsearch -exact $listed [$bterm getName]] < 0} {
      error "Floorplan: [$bterm getName] has no place in $::env(FROZEN_PINS)"
    }
  }
  puts "Floorplan: [llength $listed] pins placed as $::env(FROZEN_PINS) lists them"
}

# Find the registers behind each port, through buffers and inverters
proc port_registers {port_name} {
  set bterm [$::block findBTerm $port_name]
  set nets [list [$bterm getNet]]
  set registers {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$bterm getIoType] == "INPUT"} {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] == "SIGNAL" && [$other getNet] != "NULL" && $other != $iterm} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Hold the through-bus stages at their pins
# Stage 1 is kept within reach of the west pins and stage 2 of the east pins,
# so the whole traverse falls in the register-to-register cycle.
set reach $::env(THRU_STAGE_REACH)
set corridor_y0 [expr {max($macro_top + $::env(MACRO_HALO), $thru_bottom - 2.0)}]
foreach {side x0 x1 direction} [list \
    west $core_x0 [expr {$core_x0 + $reach}] in \
    east [expr {$core_x1 - $reach}] $core_x1 out] {
  set region [odb::dbRegion_create $block thru_stage_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set count 0
  for {set bit 0} {$bit < $thru_bits} {incr bit} {
    set registers [port_registers "thru_${direction}\[$bit\]"]
    if {[llength $registers] != 1} {
      error "Floorplan: thru_${direction}\[$bit\] reaches [llength $registers] registers"
    }
    $region addInst [lindex $registers 0]
    incr count
  }
  puts [format "Floorplan: %d through-bus registers held in the %s region" $count $side]
}

# Find the cells of each unit
# Synthesis names the registers and clock gates of a unit but leaves its logic
# unnamed. A logic cell belongs to a unit when it lies in the fan-in of that
# unit's cells and of no other group's, traced back to the registers.
proc unit_groups {groups} {
  set owner [dict create]
  set members [dict create]
  foreach {group patterns} $groups {
    set queue {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          lappend queue $inst
          dict set owner $name $group
          break
        }
      }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set net [$iterm getNet]
          if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
          }
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set cell [$driver getInst]
            set cell_name [$cell getName]
            if {[dict exists $seen $cell_name] || ![regexp {^_\d+_$} $cell_name]} {
              continue
            }
            set master [$cell getMaster]
            if {[$master isSequential] || [$master isBlock]} {
              continue
            }
            dict set seen $cell_name $cell
            lappend next $cell
          }
        }
      }
      set queue $next
    }
    dict for {cell_name cell} $seen {
      if {[dict exists $owner $cell_name] && [dict get $owner $cell_name] != $group} {
        dict set owner $cell_name shared
      } else {
        dict set owner $cell_name $group
      }
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $owner $name] && [dict get $owner $name] != "shared"} {
      dict lappend members [dict get $owner $name] $inst
    }
  }
  return $members
}

# Put a unit's cells in a region: region name, boxes (um), cells
proc fence {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cell_area 0.0
  foreach inst $cells {
    $region addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "Floorplan: region %s holds %d cells of %.1f um2 in %.1f um2 (%.1f%%)" \
    $name [llength $cells] $cell_area $area [expr {100.0 * $cell_area / $area}]]
}

# Group the ring-side units and the carrier paths
set groups [list corridor [lmap unit $::env(CORRIDOR_UNITS) {format {^u_duc\.%s\.} $unit}]]
foreach {path box} $::env(CARRIER_PATH_REGIONS) {
  if {![dict exists $groups carrier_path_$path]} {
    lappend groups carrier_path_$path [list [format {^u_duc\.g_carrier\\?\[%s\\?\]\.} $path]]
  }
}
lappend groups carrier_ingress [list {^u_duc\.u_carrier_ingress\.}]
lappend groups combiner [list {^u_duc\.u_combiner\.}]
set members [unit_groups $groups]

# Fence the corridor's west part for the ring-side units
# The placer keeps every cell that is not a member out of a region, so the
# carrier paths, which would otherwise spill north into the corridor, stay
# below it. The members are the cells of the units that serve the ring pins
# on the north edge, with their logic.
set corridor_x0 [expr {$core_x0 + $reach}]
set corridor_x1 [expr {[lindex $column_x 0 0] - $::env(MACRO_CHANNEL)}]
if {![dict exists $members corridor]} {
  error "Floorplan: no cell of $::env(CORRIDOR_UNITS) found"
}
fence corridor_west [list [list $corridor_x0 $corridor_y0 $corridor_x1 $core_y1]] [dict get $members corridor]
puts [format "Floorplan: %s held in the corridor, x %.2f to %.2f um, y %.2f to %.2f um" \
  $::env(CORRIDOR_UNITS) $corridor_x0 $corridor_x1 $corridor_y0 $core_y1]

# Guide each carrier path beside its slot
# Slot 0 feeds paths 0 and 2 and slot 1 feeds path 1, so the three paths lie
# in bands below the corridor beside their slots. The global placement
# stage removes these regions once it has placed the paths, because the
# repairs after it insert buffers outside every region.
set path_boxes [dict create]
foreach {path box} $::env(CARRIER_PATH_REGIONS) {
  dict lappend path_boxes $path [split $box ,]
}
dict for {path boxes} $path_boxes {
  if {![dict exists $members carrier_path_$path]} {
    error "Floorplan: no cell of carrier path $path found"
  }
  foreach box $boxes {
    if {[lindex $box 3] > $corridor_y0} {
      error "Floorplan: the region of carrier path $path reaches into the corridor"
    }
  }
  fence carrier_path_$path $boxes [dict get $members carrier_path_$path]
}

# Guide the ingress to the carrier pins and the combiner to the DAC pins
# The slot registers would otherwise follow the paths that read them, and the
# combiner would spread towards the three paths away from its output port.
fence carrier_ingress [list [split $::env(CARRIER_INGRESS_REGION) ,]] [dict get $members carrier_ingress]
fence combiner [list [split $::env(COMBINER_REGION) ,]] [dict get $members combiner]

# Insert taps
# The row halo around each memory is also its placement keep-out.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Report the outline
report_design_area
puts [format "Floorplan: memory columns at x %s, top of memories %.2f um, corridor %.2f um" \
  [join [lmap column $column_x {format %.2f [lindex $column 0]}] ", "] \
  $macro_top [expr {$core_y1 - $macro_top}]]

write_db $::env(OUTPUT_DB)
