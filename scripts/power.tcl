# Standard-cell power of one bench run

set step $::env(POWER_STEP)

# Read the design
read_db $::env(POWER_ODB)

# Extract the routed parasitics once
if {$step == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  write_spef $::env(POWER_SPEF)
  puts "power: parasitics written to $::env(POWER_SPEF)"
  exit 0
}

# Read the typical corner
# The kit's Liberty files put timing groups on output pins, which the flow silences too.
suppress_message STA 1212
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_sdc $::env(POWER_SDC)

# Load the parasitics
if {$::env(POWER_PARASITICS) == "spef"} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_PARASITICS) == "placement"} {
  source $::env(POWER_SET_RC)
  estimate_parasitics -placement
} else {
  error "power: unknown parasitics source '$::env(POWER_PARASITICS)'"
}

# Propagate the clocks once there is a tree
# Before the tree is built a clock net drives hundreds of flip-flops from one pin, and a propagated clock would
# give them all the slew of that pin, so the clocks stay ideal until then.
set sinks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin != "NULL" && [$clock_pin getNet] != "NULL"} {
    dict incr sinks [[$clock_pin getNet] getName]
  }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $sinks]]
if {$widest <= 100} {
  set_propagated_clock [all_clocks]
  puts "power: propagated clocks, at most $widest clock pins on a net"
} else {
  puts "power: ideal clocks, no clock tree ($widest clock pins on one net)"
}

# Rename instances without '/'
# The SAIF reader takes no '/' inside a name, and the flat netlist keeps the hierarchy in its instance names.
# The activity file carries the same mapping, so every name still matches. Clock buffers carry an escaped '/'
# from the net that they were built for, which maps the same way.
set renamed 0
set original_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    set new_name [string map [list "\\/" ".." "/" ".."] $name]
    if {![$inst rename $new_name]} {
      error "power: cannot rename $name to $new_name"
    }
    dict set original_names $new_name $name
    incr renamed
  }
}
puts "power: renamed $renamed instances"

# Annotate the activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_activity_annotation -report_unannotated > $::env(POWER_REPORT).unannotated

# Report
report_power -digits 6 > $::env(POWER_REPORT)
puts "power: report written to $::env(POWER_REPORT)"

# Write each instance's power for the drop analysis
# Names go back to the database's own, without escapes, as in sign-off's power/instances.tsv.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  array set scene_keys {}
  set scene [sta::parse_scene scene_keys]
  set out [open $::env(POWER_INSTANCES).new w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set count 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $original_names $name]} {
      set name [dict get $original_names $name]
    }
    set figures [sta::instance_power $inst $scene]
    puts $out "[string map {\\ {}} $name]\t[get_property $inst ref_name]\t[join [lrange $figures 0 3] \t]"
    incr count
  }
  close $out
  file rename -force $::env(POWER_INSTANCES).new $::env(POWER_INSTANCES)
  puts "power: $count instances written to $::env(POWER_INSTANCES)"
}
