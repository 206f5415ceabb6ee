# Power breakdown by unit and by kind

# Units by instance name, first match wins
set unit_patterns {
  {^(?:u_duc\.)?g_carrier\[(\d+)\]\.u_carrier_path\.u_channel_filter\.} {carrier \1 channel filter}
  {^(?:u_duc\.)?g_carrier\[(\d+)\]\.u_carrier_path\.u_interp3\.} {carrier \1 interpolator}
  {^(?:u_duc\.)?g_carrier\[(\d+)\]\.u_carrier_path\.u_nco\.} {carrier \1 NCO}
  {^(?:u_duc\.)?g_carrier\[(\d+)\]\.u_carrier_path\.u_mixer_gain\.} {carrier \1 mixer and gain}
  {^(?:u_duc\.)?g_carrier\[(\d+)\]\.u_carrier_path\.} {carrier \1 path control}
  {^(?:u_duc\.)?u_carrier_ingress\.} {carrier ingress}
  {^(?:u_duc\.)?u_combiner\.} {combiner}
  {^(?:u_duc\.)?u_thru_pipe\.} {through bus}
  {^(?:u_duc\.)?g_lane\[(\d+)\]\.u_lane_rx\.} {lane \1 receiver}
  {^(?:u_duc\.)?g_lane\[(\d+)\]\.u_lane_fifo\.} {lane \1 FIFO}
  {^(?:u_duc\.)?g_lane\[(\d+)\]\.u_lane_clock_mux\.} {clock tree}
  {^(?:u_duc\.)?g_lane\[(\d+)\]\.} {lane \1 synchronizers}
  {^(?:u_duc\.)?u_lane_align\.} {lane alignment}
  {^(?:u_duc\.)?u_welch\.u_fft\.u_stage(\d)\.} {FFT stage \1}
  {^(?:u_duc\.)?u_welch\.u_fft\.u_fft_delay(\d)_ram\.} {FFT stage \1}
  {^(?:u_duc\.)?u_welch\.u_fft\.u_twiddle\d\.} {FFT twiddle multipliers}
  {^(?:u_duc\.)?u_welch\.u_fft\.} {FFT input and output}
  {^(?:u_duc\.)?u_welch\.(u_window_multiplier\.|u_window_ram\.|window_|ring_window_)} {window}
  {^(?:u_duc\.)?u_welch\.(u_overlap_ram\.|arrival_|queue_|written_q|buffer_|fetch_word|fetching_q|overlap_|read_landed|read_sent|replay_|feed_|write_filling)} {overlap and feed}
  {^(?:u_duc\.)?u_welch\.(u_power_accumulator\.|u_acc_bank\d\.|bin_|bins_done|bank_read_select|spectrum_|high_|pair_low)} {power accumulator}
  {^(?:u_duc\.)?u_welch\.g_band\[} {band integration}
  {^(?:u_duc\.)?u_welch\.} {welch control}
  {^(?:u_duc\.)?u_loop_ctrl\.} {loop controller}
  {^(?:u_duc\.)?u_regfile\.} {register file}
  {^(?:u_duc\.)?u_ring_node\.} {ring node}
  {^(?:u_duc\.)?u_(request|reply)_fifo\.} {ring FIFOs}
  {_clock_(mux|gate)\.} {clock tree}
  {_reset_sync\.} {reset synchronizers}
}

proc fail {message} {
  puts "CHECK FAIL power: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  foreach {pattern unit} $::unit_patterns {
    set match [regexp -inline $pattern $name]
    if {$match ne ""} {
      return [regsub {\\1} $unit [lindex $match 1]]
    }
  }
  return other
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc share {part whole} {
  if {$whole <= 0} {
    return -
  }
  return [format %.1f [expr {100.0 * $part / $whole}]]
}

if {[catch {

# Check the inputs
foreach variable {POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_INSTANCES POWER_SDC POWER_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_INSTANCES) \
                $::env(POWER_SDC) $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) {*}$::env(POWER_LIBS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
set estimate_mw $::env(POWER_MEMORY_ESTIMATE_MW)
set bank_min_flops $::env(POWER_BANK_MIN_FLOPS)

# Read the per-instance power of the sign-off run
puts "Power: reading $::env(POWER_INSTANCES)"
set table [open $::env(POWER_INSTANCES)]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$::env(POWER_INSTANCES) has the header '$header', not instance, cell and the four powers"
}
set row_count 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "cannot parse line [expr {$row_count + 2}] of $::env(POWER_INSTANCES): $line"
  }
  set signoff_power([lindex $fields 0]) [lrange $fields 2 4]
  incr row_count
}
close $table
if {$row_count == 0} {
  fail "$::env(POWER_INSTANCES) holds no instances"
}
puts "Power: $row_count instances in the sign-off table"

# Read the libraries and the routed design
foreach file $::env(POWER_LIBS) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# Read the parasitics and port loads
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)

# Annotate the workload activity
# The activity file fills an array in this namespace and then sets every pin.
namespace eval ::so {}
puts "Power: reading $::env(POWER_ACTIVITY)"
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  fail "$::env(POWER_ACTIVITY) sets no activity"
}
puts "Power: [array size ::so::activity] activities read"

# Sort the instances by kind
set kinds [dict create]
set clock_pins {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match {CORE_SPACER*} [$master getType]] || [string match {ENDCAP*} [$master getType]]
      || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  if {[$master isBlock]} {
    set kind memory
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
    set kind register
  } elseif {[regexp {^ICG} $cell]} {
    set kind gate
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  set inst_of($name) $inst
  if {$kind ne "logic"} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend clock_pins $iterm
      }
    }
  }
}
if {[dict size $kinds] == 0} {
  fail "$::env(POWER_DEF) holds no cells"
}
puts "Power: [dict size $kinds] cells, [llength $clock_pins] clock pins of registers, gates and memories"

# Mark the clock network back from every clock pin
# Gates are followed through their clock input only, other cells through
# every input, so the select logic of a clock mux counts as clock network.
proc trace_clock {net} {
  if {[info exists ::traced([$net getName])]} {
    return
  }
  set ::traced([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {![dict exists $::kinds $name] || [dict get $::kinds $name] in {register memory}} {
      continue
    }
    set ::clock_cell($name) 1
    foreach input [$inst getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL" || ![$input isInputSignal]} {
        continue
      }
      if {[dict get $::kinds $name] eq "gate" && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      trace_clock [$input getNet]
    }
  }
}
foreach iterm $clock_pins {
  trace_clock [$iterm getNet]
}

# Find the edge rate of the clock port behind a clock net
# Through a clock mux the faster port counts, which is the functional clock.
proc root_edges {net} {
  set key [$net getName]
  if {[info exists ::root_edges($key)]} {
    return $::root_edges($key)
  }
  set ::root_edges($key) 0.0
  set edges 0.0
  foreach bterm [$net getBTerms] {
    set port [plain [$bterm getName]]
    if {[info exists ::so::activity($port)]} {
      set edges [expr {max($edges, [lindex $::so::activity($port) 0] / 2.0)}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL" || ![$input isInputSignal]} {
        continue
      }
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      set edges [expr {max($edges, [root_edges [$input getNet]])}]
    }
  }
  set ::root_edges($key) $edges
  return $edges
}
foreach iterm $clock_pins {
  set name [plain [[$iterm getInst] getName]]
  set root_rate($name) [root_edges [$iterm getNet]]
}
puts "Power: [array size clock_cell] cells in the clock network"

# Follow a net to the units of the registers and memories it feeds
# A cone that reaches two units gives *, one that reaches none gives "".
proc merge {first second} {
  if {$first eq ""} { return $second }
  if {$second eq "" || $first eq $second} { return $first }
  return *
}

proc endpoint_unit {name} {
  set kind [dict get $::kinds $name]
  if {$kind in {register memory}} {
    return [unit_of $name]
  }
  if {$kind eq "gate" || [info exists ::clock_cell($name)]} {
    return ""
  }
  if {[string first . $name] >= 0} {
    return [unit_of $name]
  }
  return ?
}

proc forward_unit {net} {
  set key [$net getName]
  if {[info exists ::forward($key)]} {
    return $::forward($key)
  }
  set ::forward($key) ""
  set unit ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {![dict exists $::kinds $name]} {
      continue
    }
    set sink [endpoint_unit $name]
    if {$sink eq "?"} {
      set sink ""
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set sink [merge $sink [forward_unit [$output getNet]]]
        }
      }
    }
    set unit [merge $unit $sink]
    if {$unit eq "*"} {
      break
    }
  }
  set ::forward($key) $unit
  return $unit
}

proc backward_unit {net} {
  set key [$net getName]
  if {[info exists ::backward($key)]} {
    return $::backward($key)
  }
  set ::backward($key) ""
  set unit ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {![dict exists $::kinds $name]} {
      continue
    }
    set unit [endpoint_unit $name]
    if {$unit eq "?"} {
      set unit ""
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [$input isInputSignal]} {
          set unit [merge $unit [backward_unit [$input getNet]]]
          if {$unit eq "*"} {
            break
          }
        }
      }
    }
  }
  set ::backward($key) $unit
  return $unit
}

# Give every cell its unit
# Named cells go by their name. Anonymous logic goes to the one unit whose
# registers its output cone feeds, else to the one unit that its input cone
# starts from, else it stays unattributed.
interp recursionlimit {} 20000
set rule_counts [dict create name 0 output 0 input 0 unattributed 0]
dict for {name kind} $kinds {
  if {[info exists clock_cell($name)] || $kind eq "gate"} {
    set group($name) {clock tree}
    set kind_of($name) clock
    continue
  }
  set kind_of($name) $kind
  if {$kind ne "logic"} {
    set group($name) [unit_of $name]
    dict incr rule_counts name
    continue
  }
  if {[regexp {^hold\d+$} $name]} {
    set group($name) {hold buffers}
    set kind_of($name) hold
    continue
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    set group($name) {port buffers}
    set kind_of($name) port
    continue
  }
  if {[string first . $name] >= 0} {
    set group($name) [unit_of $name]
    dict incr rule_counts name
    continue
  }
  set inst $inst_of($name)
  set unit ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set unit [merge $unit [forward_unit [$iterm getNet]]]
    }
  }
  if {$unit ni {"" *}} {
    set group($name) $unit
    set rule_of($name) output
    dict incr rule_counts output
    continue
  }
  set unit ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      set unit [merge $unit [backward_unit [$iterm getNet]]]
    }
  }
  if {$unit ni {"" *}} {
    set group($name) $unit
    set rule_of($name) input
    dict incr rule_counts input
  } else {
    set group($name) unattributed
    set rule_of($name) unattributed
    dict incr rule_counts unattributed
  }
}
puts "Power: cells by rule: $rule_counts"

# Match the design to the sign-off table
set missing {}
dict for {name kind} $kinds {
  if {![info exists signoff_power($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] cells of the design are not in the sign-off table, the first [lindex $missing 0]"
}

# Recompute registers and memories, then again with data pins held still
# What is left with only the clock pins toggling is their clock power.
puts "Power: computing registers and memories"
set recomputed 0.0
set table_part 0.0
set held {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  if {![dict exists $kinds $name] || [dict get $kinds $name] ni {register memory}} {
    continue
  }
  set recomputed [expr {$recomputed + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  set table_part [expr {$table_part + [lindex $signoff_power($name) 0] + [lindex $signoff_power($name) 1] \
                          + [lindex $signoff_power($name) 2]}]
  set clock_activity($name) {}
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    set activity [get_property $pin activity]
    if {[regexp {^(CLK|clk|rclk|wclk)$} $pin_name]} {
      lappend clock_activity($name) [lindex $activity 0]
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set output_activity($name) [lindex $activity 0]
    }
    lappend held $pin [lindex $activity 1]
  }
  lappend sequential $name $inst
}
if {![info exists sequential]} {
  fail "no registers or memories found in $::env(POWER_DEF)"
}
if {abs($recomputed - $table_part) > 0.01 * $table_part} {
  fail [format "registers and memories recompute to %.3f mW against %.3f mW in the sign-off table" \
          [expr {$recomputed * 1e3}] [expr {$table_part * 1e3}]]
}
puts [format "Power: registers and memories recompute to %.3f mW, the sign-off table holds %.3f mW" \
        [expr {$recomputed * 1e3}] [expr {$table_part * 1e3}]]
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach {name inst} $sequential {
  set clock_part($name) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# Sum by unit and by kind
set memory_count 0
set kind_rows {register_clock register_data logic hold port clock_cells clock_wires memory_clock memory_access memory_estimate}
foreach row $kind_rows {
  set by_kind($row) {0.0 0.0 0.0}
}
proc add {array_name key values} {
  upvar $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) [lrepeat [llength $values] 0.0]
  }
  set total {}
  foreach sum $sums($key) value $values {
    lappend total [expr {$sum + $value}]
  }
  set sums($key) $total
}
dict for {name kind} $kinds {
  lassign $signoff_power($name) internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  set unit $group($name)
  switch $kind_of($name) {
    register {
      set clock $clock_part($name)
      add by_kind register_clock [list $clock 0.0 0.0]
      add by_kind register_data [list [expr {$internal - $clock}] $switching $leakage]
      add by_unit $unit [list 1 $total 0.0 0.0 $total]
      set bank [regsub -all {\[\d+\]} [regsub {\$.*$} $name {}] {[*]}]
      set bank_unit($bank) [regsub {^(carrier|lane) \d+} $unit {\1 *}]
      set root $root_rate($name)
      set changed [expr {$root > 0 ? $output_activity($name) / $root : 0.0}]
      add banks $bank [list 1 $clock [expr {$total - $clock}] [lindex $clock_activity($name) 0] $output_activity($name) $root]
      if {![info exists bank_max($bank)] || $changed > $bank_max($bank)} {
        set bank_max($bank) $changed
      }
    }
    memory {
      set clock $clock_part($name)
      add by_kind memory_clock [list $clock 0.0 0.0]
      add by_kind memory_access [list [expr {$internal - $clock}] $switching $leakage]
      add by_unit $unit [list 0 0.0 0.0 $total $total]
      set clock_density [tcl::mathop::+ {*}$clock_activity($name)]
      set root_density [expr {$root_rate($name) * 2.0 * [llength $clock_activity($name)]}]
      lappend memories [list $name [[$inst_of($name) getMaster] getName] $clock [expr {$total - $clock}] \
                          [share $clock_density $root_density]]
      incr memory_count
    }
    clock {
      add by_kind clock_cells [list $internal 0.0 $leakage]
      add by_kind clock_wires [list 0.0 $switching 0.0]
      add by_unit $unit [list 0 0.0 $total 0.0 $total]
    }
    default {
      add by_kind $kind_of($name) [list $internal $switching $leakage]
      add by_unit $unit [list 0 0.0 $total 0.0 $total]
    }
  }
}
set estimate [expr {$memory_count * $estimate_mw * 1e-3}]
set by_kind(memory_estimate) [list 0.0 0.0 0.0 $estimate]
add by_unit {memory estimate} [list 0 0.0 0.0 $estimate $estimate]
set grand 0.0
foreach row $kind_rows {
  set grand [expr {$grand + [tcl::mathop::+ {*}$by_kind($row)]}]
}
if {$grand <= 0} {
  fail "the design sums to no power"
}

# Write the report
set kind_labels {
  register_clock {register clock pins}
  register_data {register data}
  logic {combinational logic}
  hold {hold buffers}
  port {port buffers}
  clock_cells {clock tree cells}
  clock_wires {clock network wires}
  memory_clock {memory clock pins}
  memory_access {memory access}
  memory_estimate {memory estimate}
}
set report [open $::env(POWER_REPORT) w]
set kind_rule {=============================== ========= ========= ========= ========= ======}
puts $report "Power by kind"
puts $report ""
puts $report $kind_rule
puts $report [format "%-31s %9s %9s %9s %9s %6s" kind internal switching leakage total_mW share]
puts $report $kind_rule
foreach row $kind_rows {
  lassign $by_kind($row) internal switching leakage estimate_part
  if {$estimate_part eq ""} {
    set estimate_part 0.0
  }
  set total [expr {$internal + $switching + $leakage + $estimate_part}]
  puts $report [format "%-31s %9s %9s %9s %9s %6s" [dict get $kind_labels $row] [mw $internal] [mw $switching] \
                  [mw $leakage] [mw $total] [share $total $grand]]
}
puts $report [format "%-31s %9s %9s %9s %9s %6s" total {} {} {} [mw $grand] 100.0]
puts $report $kind_rule
puts $report ""

set unit_rule {=============================== ====== ========= ========= ========= ========= ======}
puts $report "Power by unit"
puts $report ""
puts $report $unit_rule
puts $report [format "%-31s %6s %9s %9s %9s %9s %6s" unit flops registers logic memory total_mW share]
puts $report $unit_rule
foreach unit [lsort -dictionary [array names by_unit]] {
  lassign $by_unit($unit) flops registers logic memory total
  puts $report [format "%-31s %6.0f %9s %9s %9s %9s %6s" $unit $flops [mw $registers] [mw $logic] [mw $memory] \
                  [mw $total] [share $total $grand]]
}
puts $report [format "%-31s %6s %9s %9s %9s %9s %6s" total {} {} {} {} [mw $grand] 100.0]
puts $report $unit_rule
puts $report ""
set logic_count [tcl::mathop::+ {*}[dict values $rule_counts]]
puts $report "Cells by rule: [dict get $rule_counts name] by name,\
  [dict get $rule_counts output] by output cone, [dict get $rule_counts input] by input cone,\
  [dict get $rule_counts unattributed] unattributed"
if {[info exists by_unit(unattributed)]} {
  puts $report "Unattributed logic: [mw [lindex $by_unit(unattributed) 4]] mW,\
    [share [lindex $by_unit(unattributed) 4] $grand] % of the total"
}
puts $report ""

set memory_rule {============================================ ================= ========= ========= =======}
puts $report "Memories"
puts $report ""
puts $report $memory_rule
puts $report [format "%-44s %-17s %9s %9s %7s" memory cell clock_mW access_mW clocked]
puts $report $memory_rule
foreach memory [lsort -index 0 $memories] {
  lassign $memory name cell clock access clocked
  puts $report [format "%-44s %-17s %9s %9s %7s" $name $cell [mw $clock] [mw $access] $clocked]
}
puts $report $memory_rule
puts $report ""

set bank_rule {================================================================================ =========================== ====== ========= ========= ======= ======= =======}
puts $report "Register banks of $bank_min_flops flops or more, shares in percent of the root clock's cycles"
puts $report ""
puts $report $bank_rule
puts $report [format "%-80s %-27s %6s %9s %9s %7s %7s %7s" bank unit flops clock_mW data_mW clocked changed max_bit]
puts $report $bank_rule
foreach bank [lsort -real -decreasing -index 1 [lmap {key value} [array get banks] {list $key [lindex $value 1]}]] {
  set bank [lindex $bank 0]
  lassign $banks($bank) flops clock data clock_density output_density root
  if {$flops < $bank_min_flops} {
    continue
  }
  puts $report [format "%-80s %-27s %6.0f %9s %9s %7s %7s %7s" $bank $bank_unit($bank) $flops [mw $clock] [mw $data] \
                  [share [expr {$clock_density / 2.0}] $root] [share $output_density $root] [share $bank_max($bank) 1.0]]
}
puts $report $bank_rule
close $report
puts "Power: report in $::env(POWER_REPORT)"
puts [format "CHECK PASS power: %.2f mW" [expr {$grand * 1e3}]]

} error]} {
  fail $error
}
