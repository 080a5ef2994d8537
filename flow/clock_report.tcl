# Clock tree report

# Load one corner
# The flow is started with CORNERS set to the one corner, so that every arrival below belongs to it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PPF_CLOCK_STAGE).odb $::env(PPF_CLOCK_STAGE).sdc
set corner $::env(CORNERS)
set_propagated_clock [all_clocks]
source [file dirname [file normalize [info script]]]/clock_ports.tcl
if { [info exists ::env(PPF_CLOCK_SPEF)] && $::env(PPF_CLOCK_SPEF) != "" } {
  source [file dirname [file normalize [info script]]]/parasitics.tcl
  ppf_escape_names
  read_spef $::env(PPF_CLOCK_SPEF)
  ppf_check_annotation
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# Measure arrivals and slew at registers and macros
# Arrivals are taken at the sinks' clock pins, after every gate, so they include the clock gates' delays. Slew is
# the worse of rise and fall, counted against sign-off's 60 ps limit (at the typical corner).
set slew_limit 60.0
proc summarize { label pins } {
  if { [llength $pins] == 0 } {
    utl::error FLW 960 "No clock pins in $label"
  }
  set late {}
  set early {}
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set maximum [get_property $pin arrival_max_rise]
    set minimum [get_property $pin arrival_min_rise]
    if { $maximum == "" || $minimum == "" } {
      utl::error FLW 961 "No clock arrival at [get_full_name $pin]"
    }
    lappend late $maximum
    lappend early $minimum
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $::slew_limit } {
      incr over
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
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
  puts [format "%-28s slew worst %.1f ps at %s, %d pins over %.0f ps" $label $worst_slew $worst_pin $over \
    $::slew_limit]
  return [list $first $last $mean $worst_slew $over]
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
  lassign [summarize "$clock registers" $registers] first last mean worst_slew over
  puts "FIGURE ${clock}_${corner}_skew_ps [format %.1f [expr { $last - $first }]]"
  puts "FIGURE ${clock}_${corner}_insertion_ps [format %.1f $last]"
  puts "FIGURE ${clock}_${corner}_slew_ps [format %.1f $worst_slew]"

  # Port registers against the mean
  # These are the registers that data inputs reach, or that drive outputs, through logic alone, and their port
  # budgets count from the mean. Scan and test ports are left out, as sign-off's functional mode holds them.
  set port_cells [port_registers]
  set worst_offset 0.0
  set worst_register ""
  set port_count 0
  foreach pin $registers {
    # Match by the database's name, since the timer escapes the brackets of bus bits in flat names
    if { ![dict exists $port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]] } {
      continue
    }
    incr port_count
    foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
      if { abs($value - $mean) > $worst_offset } {
        set worst_offset [expr { abs($value - $mean) }]
        set worst_register [get_full_name $pin]
      }
    }
  }
  puts [format "%-28s %d port registers, worst %.1f ps from the mean at %s" "$clock ports" $port_count \
    $worst_offset $worst_register]
  puts "FIGURE ${clock}_${corner}_port_skew_ps [format %.1f $worst_offset]"
  if { $clock == "core_clk" } {
    lassign [summarize "$clock macros" $macro_pins] macro_first macro_last macro_mean
    puts [format "%-28s macros' mean arrival is %.1f ps from the registers' mean" "$clock macros" \
      [expr { $macro_mean - $mean }]]
    puts "FIGURE macro_${corner}_offset_ps [format %.1f [expr { $macro_mean - $mean }]]"
  }
}
