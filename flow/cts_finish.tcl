# Clock tree completion

set block [ord::get_db_block]

# Balance the trunk leaves
# The tree builder's trunk reaches the middle 80% of its sinks within 40 ps, but the sinks near the clock pin
# came 80 ps early (run r11, trial t3). Each leaf net that arrives early gets a buffer in front of its sinks, in
# up to three rounds, until it is within PPF_TRUNK_TOLERANCE ps of the 90th percentile.
# The pad is a BUFx2, or a BUFx4 over more than three sinks. In r14 each pad was a copy of its leaf's BUFx8: the
# trunk runs ungated, and its 502 pads took 3.43 of the 10.25 mW of standard-cell power in the idle window
# (make power), which put idle at 16.76% of full load against the specification's 15%. A leaf drives 2.3 sinks on
# average (1,153 trunk sinks on 495 leaf nets), which a BUFx2 drives with far less internal power.
proc level_one_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [$iterm isInputSignal]
      && ([regexp {^u_cg_[a-z]+/u_icg(_clone_[0-9]+)?$} $name] || [string match branch_clock_buffer_* $name]) } {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc clock_root { net } {
  while { [$net getFirstOutput] != "NULL" } {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc trunk_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set pins [level_one_pins $net]
    if { [llength $pins] == 0 || [clock_root $net] != "core_clk" } {
      continue
    }
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    lappend leaves [list $net [expr { $total / [llength $pins] }]]
  }
  return [lsort -real -index 1 $leaves]
}

set tolerance $::env(PPF_TRUNK_TOLERANCE)
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set leaves [trunk_leaves]
  set target [lindex $leaves [expr { 9 * [llength $leaves] / 10 }] 1]
  set padded 0
  foreach leaf $leaves {
    lassign $leaf net arrival
    if { $arrival >= $target - $tolerance } {
      break
    }
    set sinks [level_one_pins $net]
    set pad_cell [expr { [llength $sinks] > 3 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L" }]
    insert_buffer -buffer_cell $pad_cell -load_pins $sinks \
      -buffer_name "trunk_pad_${round}_$padded" -net_name "trunk_pad_${round}_$padded"
    incr padded
  }
  utl::info FLW 957 [format "Trunk round %d: %d leaf nets, 90th percentile %.1f ps, earliest %.1f ps, %d padded" \
    $round [llength $leaves] $target [lindex $leaves 0 1] $padded]
  if { $padded == 0 } {
    break
  }
}

# Bring the port registers near the mean clock arrival (flow/clock_ports.tcl)
source [file join [file dirname [info script]] clock_ports.tcl]
ppf_balance_port_clocks $::env(PPF_PORT_TOLERANCE) { estimate_parasitics -placement }

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(PPF_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Save the tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
