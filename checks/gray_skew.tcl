# Gray pointer bus skew

set fifos {u_duc.g_lane[0].u_lane_fifo u_duc.g_lane[1].u_lane_fifo u_duc.g_lane[2].u_lane_fifo
           u_duc.g_lane[3].u_lane_fifo u_duc.u_request_fifo u_duc.u_reply_fifo}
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
        lappend ::measured [list $corner "$fifo $side" [llength $bits] $spread $worst_datapath]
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

# Write the report: one row a bus and corner, then the worst of each corner
proc write_report {path faults} {
  set spread_limit $::env(GRAY_SPREAD_LIMIT)
  set datapath_limit $::env(GRAY_DATAPATH_LIMIT)
  set channel [open $path w]

  # Name the commit and the layout
  set changed [exec git status --porcelain -- $::script $::env(PNR_SDC)]
  puts $channel "Commit: [exec git rev-parse --short HEAD][expr {$changed == "" ? "" : ", with local changes"}]"
  foreach file [list $::env(GRAY_DESIGN) $::env(GRAY_SPEF)] {
    if {$file != ""} {
      set digest [string range [lindex [exec sha256sum $file] 0] 0 11]
      set written [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]
      puts $channel "Input: $file, sha256 $digest, written $written"
    }
  }
  set parasitics [expr {$::env(GRAY_SPEF) == "" ? "estimated from placement" : "from $::env(GRAY_SPEF)"}]
  puts $channel "Gray pointer buses: $::env(GRAY_DESIGN), parasitics $parasitics, clocks $::env(GRAY_CLOCKS)"
  puts $channel "Limits: spread $spread_limit ps, datapath $datapath_limit ps"
  puts $channel ""
  puts $channel [format "%-6s %-32s %4s %10s %12s  %s" corner bus bits spread_ps datapath_ps result]
  foreach row $::measured {
    lassign $row corner bus bits spread datapath
    set result [expr {$spread > $spread_limit || $datapath > $datapath_limit ? "FAIL" : "pass"}]
    puts $channel [format "%-6s %-32s %4d %10.1f %12.1f  %s" $corner $bus $bits $spread $datapath $result]
  }
  puts $channel ""
  foreach corner $::corners {
    set rows [lsearch -all -inline -index 0 $::measured $corner]
    set widest [lindex [lsort -real -decreasing -index 3 $rows] 0]
    set longest [lindex [lsort -real -decreasing -index 4 $rows] 0]
    puts $channel [format "worst at %s: spread %.1f ps (%s), datapath %.1f ps (%s)" $corner \
      [lindex $widest 3] [lindex $widest 1] [lindex $longest 4] [lindex $longest 1]]
  }
  puts $channel "result: [expr {[llength $faults] > 0 ? "FAIL, [lindex $faults 0]" : "pass"}]"
  close $channel
  puts "Gray skew: report in $path"
}

set script [info script]
set measured {}
set report [expr {[info exists ::env(GRAY_REPORT)] ? $::env(GRAY_REPORT) : ""}]
if {$report != ""} {
  file delete -force $report
}
if {[catch measure faults]} {
  puts "CHECK FAIL gray-skew: $faults"
  exit 1
}
foreach fault $faults {
  puts "Gray skew: $fault"
}
if {$report != "" && [catch {write_report $report $faults} error]} {
  puts "CHECK FAIL gray-skew: cannot write the report: $error"
  exit 1
}
if {[llength $faults] > 0} {
  puts "CHECK FAIL gray-skew: [lindex $faults 0][expr {[llength $faults] > 1 ? ", and [expr {[llength $faults] - 1}] more" : ""}]"
  exit 1
}
puts "CHECK PASS gray-skew"
