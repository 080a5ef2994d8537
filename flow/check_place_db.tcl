# Placement checks

# Check legality
check_placement -verbose

# Check every supply net, cells included
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } message] } {
    utl::error FLW 932 "Supply net [$net getName] fails the grid check: $message"
  }
  utl::info FLW 933 "Supply net [$net getName] is connected"
}

# Check constraints again after repair
source [file join [file dirname [info script]] check_constraints.tcl]

# Report setup at each corner
set report [open $::env(REPORTS_DIR)/3_ppf_place.rpt w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}

# Report density
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr { 100.0 * $slvt / $cells }]]
puts $report [format "utilization %.1f%% (cells and macros over the core), cell density %.1f%% of the core outside macros" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_ppf_place.rpt]
