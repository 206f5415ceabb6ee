# Gray pointer bus skew

set fifos {g_lane[0].u_lane_fifo g_lane[1].u_lane_fifo g_lane[2].u_lane_fifo g_lane[3].u_lane_fifo
           u_request_fifo u_reply_fifo}
set corners {ss ff}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc measure {} {
  global fifos corners
  set design $::env(GRAY_DESIGN)
  set spef $::env(GRAY_SPEF)
  set clocks $::env(GRAY_CLOCKS)
  set spread_limit $::env(GRAY_SPREAD_LIMIT)
  set datapath_limit $::env(GRAY_DATAPATH_LIMIT)
  foreach file [list $design $::env(PNR_SDC) {*}[expr {$spef == "" ? {} : [list $spef]}]] {
    if {![file isfile $file]} {
      error "no file $file"
    }
  }
  if {$clocks ni {ideal propagated}} {
    error "GRAY_CLOCKS is '$clocks', not ideal or propagated"
  }

  # Read both corners and the design
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $file
    }
  }
  if {[file extension $design] == ".odb"} {
    read_db $design
  } else {
    read_lef $::env(TECH_LEF)
    foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $file
    }
    read_def $design
  }
  read_sdc $::env(PNR_SDC)

  # Annotate the wires
  if {$spef != ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set source "extracted parasitics from $spef"
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set source "placement estimates"
  }
  if {$clocks == "propagated"} {
    set_propagated_clock [all_clocks]
  }
  puts "Gray skew: $design, $source, clocks $clocks"
  puts "Gray skew: limits $spread_limit ps of spread and $datapath_limit ps of datapath at [join $corners { and }]"

  # Pair each pointer flop with its first synchronizer stage
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp {^(.+)\.(write|read)_gray_q\[(\d+)\]} $plain -> fifo side bit]} {
      dict set launches "$fifo $side" $bit $name
    } elseif {[regexp {^(.+)\.u_(write|read)_gray_sync\.stage_q\[0\]\[(\d+)\]} $plain -> fifo side bit]} {
      dict set captures "$fifo $side" $bit $name
    }
  }

  set faults {}
  set rows 0
  foreach corner $corners {
    puts [format "Gray skew: %-28s %-6s %4s %10s %12s %16s" "corner $corner" pointer bits spread_ps datapath_ps launch_clock_ps]
    foreach fifo $fifos {
      foreach side {write read} {
        set bus "$fifo $side"
        if {![dict exists $launches $bus] || ![dict exists $captures $bus]} {
          error "no $side pointer flops or first stages found for $fifo"
        }
        set bits [lsort -integer [dict keys [dict get $launches $bus]]]
        if {$bits != [lsort -integer [dict keys [dict get $captures $bus]]] || [llength $bits] < 2} {
          error "$fifo $side pointer bits $bits do not match its first stage"
        }

        # Time each bit: clock arrival at the launch flop, then launch to first stage
        set arrivals {}
        set latencies {}
        set worst_datapath 0.0
        foreach bit $bits {
          set launch [dict get $launches $bus $bit]
          set capture [dict get $captures $bus $bit]
          set path [lindex [find_timing_paths -from [get_pins $launch/CLK] -to [get_pins $capture/D] \
            -path_delay max -corner $corner] 0]
          if {$path == "" || [$path is_unconstrained] || ![$path is_path_delay]} {
            error "no bounded path from $launch to $capture at $corner"
          }
          set datapath [ps [$path data_arrival_time]]

          # The launch flop's own hold check gives the late clock arrival at its pin.
          set hold [lindex [find_timing_paths -to [get_pins $launch/D] -path_delay min -corner $corner] 0]
          if {$hold == "" || [$hold is_unconstrained]} {
            error "no clock arrival at $launch at $corner"
          }
          set latency [ps [$hold target_clk_delay]]
          lappend arrivals [expr {$latency + $datapath}]
          lappend latencies $latency
          set worst_datapath [expr {max($worst_datapath, $datapath)}]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "Gray skew: %-28s %-6s %4d %10.1f %12.1f %7.1f to %6.1f" $fifo $side [llength $bits] \
          $spread $worst_datapath [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
        incr rows
        if {$spread > $spread_limit} {
          lappend faults [format "%s %s pointer spread %.1f ps over %s at %s" $fifo $side $spread $spread_limit $corner]
        }
        if {$worst_datapath > $datapath_limit} {
          lappend faults [format "%s %s pointer datapath %.1f ps over %s at %s" $fifo $side $worst_datapath \
            $datapath_limit $corner]
        }
      }
    }
  }
  if {$rows != 2 * [llength $fifos] * [llength $corners]} {
    error "$rows buses measured"
  }
  return $faults
}

if {[catch measure faults]} {
  puts "CHECK FAIL gray-skew: $faults"
  exit 1
}
foreach fault $faults {
  puts "Gray skew: $fault"
}
if {[llength $faults] > 0} {
  puts "CHECK FAIL gray-skew: [lindex $faults 0][expr {[llength $faults] > 1 ? ", and [expr {[llength $faults] - 1}] more" : ""}]"
  exit 1
}
puts "CHECK PASS gray-skew"
