# Macro clocks and repair after the clock tree

# Join each macro to the register tree
# The macro takes the leaf net, below its own original clock net, whose driver is nearest to its clock pin.
set block [ord::get_db_block]
proc tree_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|CLKBUF)} $master] } {
        # Dummy loads that balance the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match SDFH* $master] } {
        set has_register 1
      }
    }
    if { $has_register } {
      lappend leaves $current
    }
  }
  return $leaves
}

foreach entry $::ppf_macro_clocks {
  lassign $entry macro_name net_name
  set macro [$block findInst $macro_name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 953 "No register leaf below $net_name for $macro_name"
  }
  $clock_pin connect $best
  utl::info FLW 954 [format "Joined %s to %s, driver %.1f um away" $macro_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Clock each enable flop with its gate
foreach flop_name $::ppf_enable_flops {
  set flop [$block findInst $flop_name]
  set gate NULL
  set net [[$flop findITerm QN] getNet]
  while { $gate == "NULL" } {
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match ICG* $master] && [[$iterm getMTerm] getName] == "ENA" } {
        set gate [$iterm getInst]
      } elseif { [regexp {^(INV|BUF)} $master] && [[$iterm getMTerm] getName] == "A" } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $gate == "NULL" } {
      if { $next == "NULL" } {
        utl::error FLW 955 "Enable flop $flop_name drives no clock gate"
      }
      set net $next
    }
  }
  set gate_clock [[$gate findITerm CLK] getNet]
  [$flop findITerm CLK] connect $gate_clock
  utl::info FLW 956 "Clocked $flop_name from [$gate_clock getName], the clock of [$gate getName]"
}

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

# Repair slew and load on the new tree's netlist
# Nothing repairs slew or load after placement otherwise: r09's routed database had 441 slew misses at the typical
# corner, the worst 1.35 ns on scan enable pins of the clock gates, and 16 load misses. The margins leave room for
# routed wires, which the placement estimate does not see.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Repair setup, then hold, and legalize
# Hold repair uses the platform's HB delay cells, which its *xp* pattern bars: with plain buffers, repair of the
# 20,000 endpoints below 0 at the fast corner stalled after 15,800 buffers (run r06), while a trial with the HB cells
# and no margin brought the total from -416 ns to -25 ns with 759 cells. Hold is repaired without margin here, and
# again with global-route parasitics after global routing.
repair_timing_helper -setup
unset_dont_use [get_lib_cells [lmap cell $::env(PPF_HOLD_CELLS) { string cat */ $cell }]]
# One call of repair_timing visits each failing endpoint once: in r10 it went through 15,609 endpoints, took the
# total from -402 ns to -67.6 ns and stopped (RSZ-0066). Further calls continue from there, while each still gains.
set hold_tns [sta::total_negative_slack_cmd min]
for { set pass 1 } { $pass <= 4 } { incr pass } {
  repair_timing_helper -hold
  set new_tns [sta::total_negative_slack_cmd min]
  utl::info FLW 958 [format "Hold repair pass %d: total %.1f ps, was %.1f ps" $pass [expr { $new_tns * 1e12 }] \
    [expr { $hold_tns * 1e12 }]]
  # Stop once nothing fails or a pass gains less than 5% of the total
  if { $new_tns >= 0 || $new_tns - $hold_tns < 0.05 * abs($hold_tns) } {
    break
  }
  set hold_tns $new_tns
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
