# Macro field, keep-out and channel blockages

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Columns from west to east, bottom macro first
# The side-information macro faces the west band, where the unpacker sits. Luma and chroma stay in groups.
set columns {
  {u_lb_side u_lb_luma_0}
  {u_lb_luma_1 u_lb_luma_2}
  {u_lb_luma_3 u_lb_luma_4}
  {u_lb_luma_5 u_lb_luma_6}
  {u_lb_luma_7 u_lb_chroma_0}
  {u_lb_chroma_1 u_lb_chroma_2}
  {u_lb_chroma_3 u_lb_chroma_4}
}

# Pin faces
# Pins lie on the west edge in R0. The first column faces the west band, and each later pair faces a shared channel,
# so columns alternate R0 and MY and the backs between pairs abut.
set orientations {R0 MY R0 MY R0 MY R0}
set channel 12.0
set macro_width 16.72
set macro_height 84.0

# Stack the macros of a column one row apart
# Abutted, the upper macro's rd_out[0] pin, 0.048 um above its south edge, lay 48 nm from the lower macro's M4
# obstruction, and detailed routing of r12 ended with an M4 spacing violation at that pin of each of the seven
# upper macros after 64 iterations. The upper macro starts on the first row boundary above the lower one.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set macro_pitch [expr { ceil($macro_height / $row_height - 1e-6) * $row_height }]

# Field position
# The east band holds the deringer, the largest unit, so it gets the larger share of the width left over.
set west_share 0.42
set field_width [expr { 7 * $macro_width + 3 * $channel }]
set spare [expr { $core_right - $core_left - $field_width }]
set site 0.054
set field_left [expr { $core_left + round($spare * $west_share / $site) * $site }]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*${pattern}/*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Expected one macro under $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place the columns
set x $field_left
set placed 0
set channel_edges {}
for { set column 0 } { $column < 7 } { incr column } {
  set orientation [lindex $orientations $column]
  set y $core_bottom
  foreach name [lindex $columns $column] {
    set inst [find_macro $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr { $y + $macro_pitch }]
    incr placed
  }
  set x [expr { $x + $macro_width }]
  if { $orientation == "MY" } {
    lappend channel_edges $x
    set x [expr { $x + $channel }]
  }
}
set field_right $x
set field_top [expr { $core_bottom + $macro_pitch + $macro_height }]
utl::info FLW 911 [format "Placed %d macros in 7 columns from x %.3f to %.3f, top at y %.3f" \
  $placed $field_left $field_right $field_top]

# Keep channel mouths clear
# Soft blockages keep the global placer from packing logic where the channel wiring fans out, while still letting
# the channel registers legalize into them.
set mouth 10.0
foreach left $channel_edges {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr { $field_top - $mouth }]] \
    [ord::microns_to_dbu [expr { $left + $channel }]] [ord::microns_to_dbu [expr { $field_top + $mouth }]]]
  $blockage setSoft
}

# Keep out the northeast corner
# The corner is reserved for the SoC's monitor, so no cell may sit there and no wire on M1 to M7 may cross it.
set keepout 25.0
set keep_left [ord::microns_to_dbu [expr { $die_right - $keepout }]]
set keep_bottom [ord::microns_to_dbu [expr { $die_top - $keepout }]]
set keep_right [ord::microns_to_dbu $die_right]
set keep_top [ord::microns_to_dbu $die_top]
odb::dbBlockage_create $block $keep_left $keep_bottom $keep_right $keep_top
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_left $keep_bottom $keep_right $keep_top
}

# Remove rows that cross the keep-out
# Rows are cut at the keep-out's west edge, so that taps and end caps land outside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keep_bottom || [$box xMax] <= $keep_left } {
    continue
  }
  set name [$row getName]
  set site_master [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set step [$site_master getWidth]
  set sites [expr { ($keep_left - [lindex $origin 0]) / $step }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $step
  }
}
