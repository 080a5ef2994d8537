# Floorplan checks

# Check macro placement
# Every macro must be placed, inside the core, on the manufacturing grid, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set failures 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    utl::warn FLW 920 "Macro [$inst getName] is not placed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 921 "Macro [$inst getName] lies outside the core"
    incr failures
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    utl::warn FLW 922 "Macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 923 "Macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
utl::info FLW 924 "Checked [llength $macros] macros"

# Check the grid and the macros' supply pins
# Cells are left out here, since repair leaves tie cells off the rows until placement.
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    utl::warn FLW 925 "Supply net [$net getName] fails the grid check: $message"
    incr failures
  } else {
    utl::info FLW 926 "Supply net [$net getName] is connected"
  }
}

if { $failures > 0 } {
  utl::error FLW 927 "Floorplan check found $failures problems"
}
