# Move one instance

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the instance by its name without escapes
set found ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] == $::env(MOVE_INSTANCE)} {
    set found $inst
  }
}
if {$found == ""} {
  error "Move: no instance $::env(MOVE_INSTANCE)"
}

lassign [$found getLocation] x y
$found setLocation [expr {round($::env(MOVE_X) * $dbu)}] [expr {round($::env(MOVE_Y) * $dbu)}]
puts [format "Move: %s from (%.2f, %.2f) to (%s, %s) um" $::env(MOVE_INSTANCE) \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $::env(MOVE_X) $::env(MOVE_Y)]
write_db $::env(OUTPUT_DB)
