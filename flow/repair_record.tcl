# Setup repair record

# List every instance with its master
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Append what a setup repair changed to the stage's record
# The sizing stage takes back these cells where the slack allows, so each
# line names the repair that made the change.
proc record_setup_repair {label before} {
  set after [instance_masters]
  set lines {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend lines "$label inserted $name $master"
    } elseif {[dict get $before $name] != $master} {
      lappend lines "$label resized $name [dict get $before $name] $master"
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      lappend lines "$label removed $name $master"
    }
  }
  set file [open $::setup_record a]
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "Setup record: $label changed [llength $lines] instances"
}

# Start the stage's record afresh
proc start_setup_record {stage} {
  file mkdir $::env(REPORT_DIR)
  set ::setup_record [file join $::env(REPORT_DIR) setup_repair_$stage.txt]
  close [open $::setup_record w]
}
