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
        lappend pending [[$inst findITerm Y] getNet]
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

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(PPF_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
