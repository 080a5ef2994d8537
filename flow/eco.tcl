# Timing ECO on the routed database

# Load the routed database with its parasitics
# The SPEF comes from flow/eco_extract.tcl in a session of its own. Extraction drops the router's patches from the
# wires in memory, and r10's database, written after an extraction, lost 43,396 of them. This session reads the
# SPEF instead, so the database that it writes keeps every patch.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/parasitics.tcl
source [file dirname [file normalize [info script]]]/eco_common.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

ppf_escape_names
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PPF_ECO_SPEF)
}
ppf_check_annotation

# Read the constraints again
# The SDC that each stage writes keeps no set_timing_derate (r12's 5_1_grt.sdc has none), so that file alone times
# the block without the 5% OCV derates that sign-off applies. The flow's own SDC sets them.
set ::clock_tree_built 1
source $::env(PPF_SDC_FILE)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The timer keeps the reduced wire models that the SDC's arrival search built, so a load set later in the SDC
# reaches them only through a new read.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PPF_ECO_SPEF)
}


# Pad the clocks of early port registers
# Sign-off holds every register on a port path within 5% of the period (50 ps on core_clk) of its clock's mean
# arrival at each corner, and the slow corner spreads widest. A port register whose clock arrives more than 40 ps
# before the mean gets a buffer in front of its clock pin, one a round, up to four. Late ones are only reported.
source [file dirname [file normalize [info script]]]/clock_ports.tcl
proc ppf_pad_port_clocks { } {
  set port_cells [port_registers]
  set padded 0
  foreach clock {core_clk apb_clk} {
    for { set round 0 } { $round <= 4 } { incr round } {
      set registers {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if { [get_property [get_cells -of_objects $pin] ref_name] != "fakeram_256x128" } {
          lappend registers $pin
        }
      }
      set total 0.0
      foreach pin $registers {
        set total [expr { $total + [get_property $pin arrival_max_rise] }]
      }
      set mean [expr { $total / [llength $registers] }]
      set early {}
      set late {}
      foreach pin $registers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { ![dict exists $port_cells [$inst getName]] } {
          continue
        }
        set offset [expr { [get_property $pin arrival_max_rise] - $mean }]
        if { $offset < -40.0 } {
          lappend early [list $pin $inst $offset]
        } elseif { $offset > 40.0 } {
          lappend late [list [get_full_name $pin] [format %.1f $offset]]
        }
      }
      utl::info FLW 979 [format "%s round %d: mean %.1f ps, %d port registers over 40 ps early, %d late %s" \
        $clock $round $mean [llength $early] [llength $late] [lrange [lsort -real -decreasing -index 1 $late] 0 4]]
      if { [llength $early] == 0 || $round == 4 } {
        break
      }
      foreach item $early {
        lassign $item pin inst offset
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_port_clock_$padded -net_name eco_port_clock_net_$padded
        incr padded
      }
    }
  }
  utl::info FLW 976 "Padded port register clocks with $padded buffers"
}

ppf_report "before repair"

# Pass the database on unchanged without repair
if { $::env(PPF_ECO_REPAIR) == 0 } {
  utl::info FLW 975 "Repair is off (ECO_REPAIR = 0): the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
utl::info FLW 977 "Routed database: $slew_misses slew and $load_misses load misses"
if { $setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $load_misses == 0 } {
  utl::info FLW 971 "No setup, hold, slew or load miss: the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Note each cell's master and place, so that changed nets can be found after the repair
set before [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
ppf_pad_port_clocks
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew and load with the routed wires
# After the tree, repair saw only placement estimates. r10's routed database had 830 slew misses at the slow corner,
# many on HB cells that drive long wires to the SRAMs, and 22 load misses. The margins are those of the tree stage:
# at 5% the repair of r13 fixed 59 slew misses, and after the full reroute that follows, sign-off still found 58
# (worst 0.50 ns at the SE pins of cloned bank gates, at most 0.32) and 2 loads 5% over. The HB delay cells stay
# barred here: in r13 this step freed them first, and its ten long-wire buffers were all HB1xp67 (23 fF at most),
# which caused both load misses and eight of the slew misses.
repair_design -slew_margin 20 -cap_margin 20 -verbose
ppf_mend_slew 256.0
unset_dont_use [get_lib_cells [lmap cell $::env(PPF_HOLD_CELLS) { string cat */ $cell }]]

# Repair setup, then hold, with margins for the routing that follows
# flow/eco_route.tcl routes the repaired database again in full, which moves every path, and repair times the new
# wires by estimate. In r13 the repair left setup at +2.8 ps and hold at 0, and the routed database then read
# -31.2 ps of setup at the slow corner (5 endpoints) and -6.5 ps of hold at the fast one (279 endpoints), so the
# repair aims that far above 0 (ps, the SDC's unit). In r14 the repair reached its 35 ps margin (+35.4 ps by
# estimate) and the routed database read -37.7 ps, a slip of 73 ps on the ENA pins of cloned bank gates, so the
# setup margin is now 75 ps. Hold read -7.8 ps after its 7 ps margin on 2 scan links, which flow/eco_vt.tcl mends.
set ::env(SETUP_SLACK_MARGIN) 75
set ::env(HOLD_SLACK_MARGIN) 7
if { $setup_worst < $::env(SETUP_SLACK_MARGIN) } {
  repair_timing_helper -setup
}
repair_timing_helper -hold
ppf_mend_hold

# Lock the cells that the repair left alone, so that legalization moves only new and resized ones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
       && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
  }
}

# Legalize the new and resized cells
# On r10's database 23 of 9,262 ECO cells, hold cells before the SRAM inputs, found no free place among locked
# cells (DPL-0036), with or without padding. Legalization then runs again with every cell free, and the cells that
# it moves get their nets routed again like the new ones.
if { [catch { detailed_placement } message] } {
  utl::warn FLW 978 "Legalization among locked cells failed, so it runs again with every cell free"
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# Find every cell that is new, resized or moved
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    lappend changed_insts $inst
  }
}

# Find the cells that abut each changed cell in its row
# An incremental detailed_route stopped 23 minutes into r12's ECO with DRT-1231 (u_dbk_horz/keys[3][2]/SE had no
# access point), on a flop next to the new cells whose own nets were never touched. The nets of such neighbours are
# routed again with the changed cells' nets, so that the router gives them new access points.
ppf_index_rows

# Destroy the wires of every net on a changed cell or its neighbours, and of nets that lost a cell
set changed_nets [dict create]
set neighbours [dict create]
foreach inst $changed_insts {
  ppf_add_nets $inst
  foreach other [ppf_neighbours $inst] {
    dict set neighbours [$other getName] $other
  }
}
dict for {name other} $neighbours {
  ppf_add_nets $other
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    dict set changed_nets [$net getName] $net
  }
}
ppf_destroy_wires
utl::info FLW 972 "[llength $changed_insts] cells changed, [dict size $neighbours] neighbours, [dict size $changed_nets] nets to route again"
global_route -end_incremental

# Save the legalized database for routing
# Detailed routing runs in a session of its own (flow/eco_route.tcl), without this session's timer and parasitics.
# In one session the stage was stopped by the kernel for memory in r12's second attempt.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_placed.sdc
