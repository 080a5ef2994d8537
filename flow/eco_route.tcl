# Route the ECO's changes

# Load the legalized database
# flow/eco.tcl repaired it, destroyed the wires of the changed nets and routed them globally.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/parasitics.tcl
source [file dirname [file normalize [info script]]]/eco_common.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
set block [ord::get_db_block]
ppf_escape_names
ppf_index_rows

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# Route, and again after a pin without access
# On DRT-1231 the nets of the named pin's cell and of its neighbours lose their wires too, and routing starts over,
# at most twice.
for { set attempt 0 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  if { $attempt >= 2 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name] } {
    utl::error FLW 991 "Detailed routing failed: $message"
  }
  set pin_name [string map {\\ {}} $pin_name]
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 992 "Detailed routing failed on $pin_name, which the database does not hold: $message"
  }
  set inst [$iterm getInst]
  set changed_nets [dict create]
  ppf_add_nets $inst
  foreach other [ppf_neighbours $inst] {
    ppf_add_nets $other
  }
  ppf_destroy_wires
  utl::warn FLW 993 "No access point at $pin_name: [dict size $changed_nets] more nets lose their wires and routing starts again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Read the flow's constraints with their derates
set ::clock_tree_built 1
source $::env(PPF_SDC_FILE)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Time the repaired database
# The extraction comes after the database is written, so the file keeps the patches. The timer sees the
# extraction only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
ppf_check_annotation
ppf_report "after repair"
