# Sign-off timing of one stage

# Load one corner
# The flow starts this script once a corner, with CORNERS set to that corner, because sign-off times each
# corner in a session of its own and picks the reference pins of the port budgets there.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [file normalize [info script]]]/parasitics.tcl
set stage $::env(PPF_TIMING_STAGE)
set corner $::env(CORNERS)
puts "flow-timing: $stage at the $corner corner"
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set tree_built [expr { [scan $stage %d] >= 4 }]
set routed [expr { [scan $stage %d] >= 5 && $stage != "5_1_grt" }]

# Read or extract the parasitics
# Extraction uses the platform's rules and the via resistances that setRC.tcl puts in the database, which are
# sign-off's. One SPEF file serves both corners, since the platform has one set of rules.
proc load_parasitics { } {
  global corner routed
  set spef $::env(PPF_TIMING_SPEF)
  if { !$routed } {
    estimate_parasitics -placement
  } elseif { $spef != "" } {
    read_spef -corner $corner $spef
  } else {
    utl::error FLW 985 "No SPEF file for a routed stage"
  }
}
ppf_escape_names
set extract [expr { [info exists ::env(PPF_TIMING_EXTRACT)] && $::env(PPF_TIMING_EXTRACT) }]
if { $routed && ![file exists $::env(PPF_TIMING_SPEF)] } {
  if { !$extract } {
    utl::error FLW 987 "No SPEF file $::env(PPF_TIMING_SPEF)"
  }
  puts "flow-timing: extracting parasitics into $::env(PPF_TIMING_SPEF)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PPF_TIMING_SPEF)
}
load_parasitics
if { $routed } {
  ppf_check_annotation
}

# Read the functional constraints
# Port budgets count from the mean clock arrival, measured in this session after the tree.
set ::clock_tree_built $tree_built
set here [pwd]
cd $::env(PPF_PROJECT_ROOT)
source $::env(PPF_TIMING_SDC)
cd $here
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The timer keeps the reduced wire models that the SDC's arrival search built, so a load set later in the SDC
# reaches them only through a new read.
load_parasitics
puts "flow-timing: constraints read, timing the block"

# Report worst slack and misses
set summary [open $::env(PPF_TIMING_SUMMARY).new w]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set misses [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max -1e-6]]
  puts $summary [format "FIGURE %s_slack_ps %.1f" $check $worst]
  puts $summary [format "FIGURE %s_tns_ps %.1f" $check $total]
  puts $summary "FIGURE ${check}_endpoints_missed $misses"
  puts [format "flow-timing: %s %s worst %.1f ps, total %.1f ps, %d endpoints below 0" $corner $check $worst \
    $total $misses]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
    -digits 1 > $::env(REPORTS_DIR)/timing_${stage}_${corner}_$check.rpt
}
puts $summary "FIGURE slew_pins_over [sta::max_slew_violation_count]"
puts $summary "FIGURE load_pins_over [sta::max_capacitance_violation_count]"
puts "flow-timing: $corner slew misses [sta::max_slew_violation_count], load misses [sta::max_capacitance_violation_count]"

# Time the listed paths
# Each line of the list holds the check (setup or hold), the start pin and the end pin, and # starts a comment.
if { $::env(PPF_TIMING_PATHS) != "" } {
  set paths [open $::env(PPF_TIMING_PATHS)]
  while { [gets $paths line] >= 0 } {
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    lassign [split $line \t] check from to
    set side [expr { $check == "setup" ? "max" : "min" }]
    set found [find_timing_paths -path_delay $side -through [get_pins $from] -to [get_pins $to]]
    if { [llength $found] == 0 } {
      utl::error FLW 986 "No $check path from $from to $to"
    }
    puts $summary [format "PATH %s %.1f %s %s" $check [get_property [lindex $found 0] slack] $from $to]
  }
  close $paths
}
close $summary
file rename -force $::env(PPF_TIMING_SUMMARY).new $::env(PPF_TIMING_SUMMARY)
puts "flow-timing: wrote $::env(PPF_TIMING_SUMMARY)"
