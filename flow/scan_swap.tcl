# Scan flop swap

source [file join [file dirname [info script]] platform.tcl]
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  error "Scan: scan_en drives nothing"
}

# Swap every flop that has a scan twin
# The scan cells lack the plain cells' pin list, so each flop is rebuilt as
# a new instance on the same nets and takes over its name and region.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin == "NULL"} {
    error "Scan: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$region != "NULL"} {
    $region addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect

# List the flops left without scan
# Only the reset synchronizers' flops, whose reset is asynchronous, may stay.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^(SDF|ICG)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFASRHQN} [$master getName]]} {
    error "Scan: [$inst getName] ([$master getName]) has no scan twin"
  }
  incr kept
}
puts "Scan: $swapped flops swapped, $kept asynchronous reset flops kept"

write_db $::env(OUTPUT_DB)
