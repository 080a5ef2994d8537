# Clock tree preparation

# Estimate clock wires on M5
# The platform's default is 51 ohm/um, while the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5

# Gather the root gates
# Each unit's gate, the inverter on its enable and the enable flop move together, so that the enable path stays
# short. Synthesis shares one enable flop between units with equal enables.
set block [ord::get_db_block]
set root_cells {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_cg_[a-z]+/u_icg$} [$inst getName]] } {
    continue
  }
  lappend root_cells $inst
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  while { $driver != "NULL" } {
    set cell [$driver getInst]
    lappend root_cells $cell
    set master [[$cell getMaster] getName]
    if { ![regexp {^(INV|BUF)} $master] } {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
}
set root_cells [lsort -unique $root_cells]
if { [llength $root_cells] < 6 } {
  utl::error FLW 950 "Found [llength $root_cells] root gate cells, expected the six unit gates and their enables"
}

# Move them to the clock pin
# core_clk enters in the middle of the south edge, under a macro column. The nearest rows are at the foot of the
# channel west of it, so the cells go there and the detailed placer after the tree legalizes them.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [[$clock_pin getBBox] xMin]
set channel_right 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < [ord::microns_to_dbu 5.0] && [$box xMax] <= $pin_x && [$box xMax] > $channel_right } {
    set channel_right [$box xMax]
  }
}
set column_x [expr { $channel_right + [ord::microns_to_dbu 3.0] }]
set row_y [expr { [[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0] }]
set step [ord::microns_to_dbu 0.27]
set index 0
foreach cell $root_cells {
  set x [expr { $column_x + ($index % 4) * 8 * $step }]
  set y [expr { $row_y + ($index / 4) * $step * 4 }]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr index
}
utl::info FLW 951 "Moved [llength $root_cells] root gate cells to x [ord::dbu_to_microns $column_x] um"

# Disconnect the enable flops' clock pins
# A root gate is clocked near the root, while the balanced tree clocks registers some 600 ps later, which would
# leave its enable path less than half a cycle. Each enable flop is clocked from its gate's own clock net instead.
set ::ppf_enable_flops {}
foreach cell $root_cells {
  if { ![string match SDFH* [[$cell getMaster] getName]] } {
    continue
  }
  set clock_pin [$cell findITerm CLK]
  lappend ::ppf_enable_flops [$cell getName]
  $clock_pin disconnect
}
utl::info FLW 957 "Disconnected [llength $::ppf_enable_flops] root gate enable flops"

# Disconnect the macros' clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers. They are
# joined to the nearest leaf of the register tree after it is built.
set ::ppf_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::ppf_macro_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 952 "Disconnected [llength $::ppf_macro_clocks] macro clock pins"
