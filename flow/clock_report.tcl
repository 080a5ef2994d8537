# Clock tree report

# Load one corner
# The flow is started with CORNERS set to the one corner, so that every arrival below belongs to it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PPF_CLOCK_STAGE).odb $::env(PPF_CLOCK_STAGE).sdc
set corner $::env(CORNERS)
set_propagated_clock [all_clocks]
if { [info exists ::env(PPF_CLOCK_SPEF)] && $::env(PPF_CLOCK_SPEF) != "" } {
  read_spef $::env(PPF_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# Measure arrivals at registers and macros
# Arrivals are taken at the sinks' clock pins, after every gate, so they include the clock gates' delays.
proc summarize { label pins } {
  if { [llength $pins] == 0 } {
    utl::error FLW 960 "No clock pins in $label"
  }
  set late {}
  set early {}
  foreach pin $pins {
    set maximum [get_property $pin arrival_max_rise]
    set minimum [get_property $pin arrival_min_rise]
    if { $maximum == "" || $minimum == "" } {
      utl::error FLW 961 "No clock arrival at [get_full_name $pin]"
    }
    lappend late $maximum
    lappend early $minimum
  }
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  set total 0.0
  foreach value $late {
    set total [expr { $total + $value }]
  }
  set mean [expr { $total / [llength $late] }]
  puts [format "%-28s %6d pins  insertion %7.1f to %7.1f ps  mean %7.1f ps  skew %6.1f ps" \
    $label [llength $pins] $first $last $mean [expr { $last - $first }]]
  return [list $first $last $mean]
}

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set macro_pins [get_pins -of_objects $macros -filter "name == clk"]
puts "Clock arrivals at the $corner corner, stage $::env(PPF_CLOCK_STAGE)"
foreach clock {core_clk apb_clk} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] != "fakeram_256x128" } {
      lappend registers $pin
    }
  }
  lassign [summarize "$clock registers" $registers] first last mean
  puts "FIGURE ${clock}_${corner}_skew_ps [format %.1f [expr { $last - $first }]]"
  puts "FIGURE ${clock}_${corner}_insertion_ps [format %.1f $last]"
  if { $clock == "core_clk" } {
    lassign [summarize "$clock macros" $macro_pins] macro_first macro_last macro_mean
    puts [format "%-28s macros' mean arrival is %.1f ps from the registers' mean" "$clock macros" \
      [expr { $macro_mean - $mean }]]
    puts "FIGURE macro_${corner}_offset_ps [format %.1f [expr { $macro_mean - $mean }]]"
  }
}
