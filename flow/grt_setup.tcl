# Global routing preparation

# Free the HB delay cells for hold repair after global routing
# The global-route step bars DONT_USE_CELLS again after this hook, and the platform's *xp* pattern there also
# covers the HB delay cells. The patterns are expanded to cell names here, with the hold cells left out.
set names {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if { [lsearch -exact $::env(PPF_HOLD_CELLS) $name] < 0 } {
      lappend names $name
    }
  }
}
if { [llength $names] == 0 } {
  utl::error FLW 960 "No library cell matches DONT_USE_CELLS"
}
set ::env(DONT_USE_CELLS) [lsort -unique $names]
utl::info FLW 961 "[llength $::env(DONT_USE_CELLS)] cells barred, hold cells $::env(PPF_HOLD_CELLS) free"

# Keep half of M2 for pin access
# Detailed routing of r06's database put 61% of its violations on M2 at cell pins, with global routing using 30%
# of M2 at a reserve of a quarter. Set here, not in FASTROUTE_TCL, so that routability-driven placement is not
# told of it.
set_global_routing_layer_adjustment M2 0.5
utl::info FLW 962 "M2 routing reserve 0.5 for global routing"
