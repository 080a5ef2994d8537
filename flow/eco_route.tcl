# Route the ECO's database

# Load the legalized database
# flow/eco.tcl repaired it and routed the changed nets globally.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/parasitics.tcl
source [file dirname [file normalize [info script]]]/eco_common.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
set block [ord::get_db_block]
ppf_escape_names

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# Route every signal net again from the guides
# r13's ECO routed only the nets of changed cells and their neighbours (11,561 of 158,512, wires of the rest kept)
# and stopped in the third routing iteration with DRT-1231 on pins of cells that it had not touched
# (u_side_unpack/queue[19][56]/D, u_dbk_vert/g_bank[8].beats[2][23]/SI, u_cdef_filter/store[1][1639]/D). A full
# detailed route from the guides, which the main routing stage and the ECO's incremental global route left on
# every net, routes the same database without that fault; it costs about an hour at 12 threads.
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 994 "Destroyed the wires of $destroyed nets; detailed routing starts again from the guides"
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_5_rerouted.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_rerouted.sdc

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
write_spef $::env(RESULTS_DIR)/5_5_rerouted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_rerouted.spef
}
ppf_check_annotation
ppf_report "after repair"
