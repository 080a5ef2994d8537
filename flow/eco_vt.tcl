# Last timing ECO on the routed database: threshold swaps, sizing and hold cells

# Why a second ECO
# flow/eco.tcl repairs with estimated wires and flow/eco_route.tcl then routes every signal net again, which in r14
# moved the worst setup path by 73 ps (+35.4 ps estimated, -37.7 ps routed, 32 endpoints at the slow corner). This
# session times the rerouted database with its own extraction and closes setup by swapping cells on the failing
# paths from LVT to SLVT, and by sizing up where swaps are not enough. A swap keeps the cell's footprint and pins,
# so its wires stay as they are. A resized cell, and an HB4 delay cell before each input that still misses hold,
# is placed among locked cells, and only the nets of the changed cells and of the cells beside them are routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/parasitics.tcl
source [file dirname [file normalize [info script]]]/eco_common.tcl
load_design 5_5_rerouted.odb 5_5_rerouted.sdc
# The router's report of an earlier session must not stand for this one's (flow/eco_drc.tcl reads it)
file delete -force $::env(REPORTS_DIR)/5_6_eco_drc.rpt
ppf_escape_names
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_rerouted.spef
}
ppf_check_annotation

# Read the flow's constraints with their derates, then the parasitics again (see flow/eco.tcl)
set ::clock_tree_built 1
source $::env(PPF_SDC_FILE)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_rerouted.spef
}
ppf_report "rerouted, before threshold swaps"

# Mend hold on flop inputs and on the SRAMs' input pins
# ppf_mend_hold (flow/eco_common.tcl) mends flop D and SI pins below -0.5 ps only. In r15 it left three hold
# misses at the fast corner that make flow-timing then read on the final database: two SRAM input pins
# (u_lb_luma_3/u_macro/wd_in[88] -17.6 ps, u_lb_luma_4/u_macro/addr_in[2] -2.8 ps; the macros' library hold is
# 50 ps) and a flop's D at -0.2 ps. Here every endpoint below MARGIN (ps) that is a flop's D or SI or an input pin
# of a macro gets an HB4 cell, placed at its flop for a flop pin and at the net's driver for a macro pin, since the
# macros' pins stand close together along one edge.
proc ppf_mend_hold_pins { margin } {
  set count 0
  for { set round 0 } { $round < 12 } { incr round } {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [$path pin]
      # A port's name has no hierarchy separator; the block's ports get no hold cell here
      if { [string first / [get_full_name $pin]] < 0 } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { [regexp {/(D|SI)$} [get_full_name $pin]] || [[$inst getMaster] isBlock] } {
        lappend pins $pin
      }
    }
    if { [llength $pins] == 0 } {
      break
    }
    if { [llength $pins] >= 400 } {
      utl::warn FLW 907 "400 or more hold endpoints below $margin ps; mending only the first 400 this round"
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set place [$iterm getInst]
      if { [[$place getMaster] isBlock] } {
        set place "NULL"
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isOutputSignal] } {
            set place [$other getInst]
          }
        }
        if { $place == "NULL" } {
          utl::error FLW 906 "The net of [get_full_name $pin] has no driving cell to place a hold cell at"
        }
      }
      lassign [$place getLocation] x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_vt_hold_$count -net_name eco_vt_hold_net_$count
      incr count
    }
  }
  utl::info FLW 905 "Mended hold with $count HB4 cells (flop and macro inputs below $margin ps)"
  if { [sta::worst_slack -min] < 0 } {
    utl::warn FLW 904 "Hold still misses by [format %.1f [sta::worst_slack -min]] ps after the mend"
  }
}

# Swap thresholds, then sizes, on the failing setup paths
# The 5 ps margin covers the input capacitance of the SLVT cells, which differs slightly from LVT's. The SLVT
# share is far below the specification's 28% (r13: 0.21% of cells). In r16 the swaps alone stopped at -18.6 ps
# on a clock gate's enable (u_cdef_filter/_30045__clone_26/ENA) and changed one buffer's size as well
# (eco_slew_230300, BUFx6f to BUFx24 SLVT), so the repair may also size cells up. A resized cell changes its
# footprint, so it is placed and its nets are routed again with the hold cells below.
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# The global router follows each swap through a database callback, which crashed in swapMaster (addDirtyNet) with
# no incremental session open; it is opened here and closed after the swaps, which renews only the guides of the
# swapped cells' nets and leaves every routed wire as it is.
global_route -start_incremental
if { [sta::worst_slack -max] < 5.0 } {
  repair_timing -setup -sequence vt_swap,sizeup -setup_margin 5 -repair_tns 100 -verbose
}
set swapped 0
set resized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 964 "Threshold swaps added the cell $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if { $old != $new } {
    if { [regsub {_ASAP7_75t_[A-Z]+$} $old {}] != [regsub {_ASAP7_75t_[A-Z]+$} $new {}] } {
      dict set resized $name $inst
    } else {
      incr swapped
    }
  }
}
utl::info FLW 965 "Swapped the threshold of $swapped cells"
utl::info FLW 963 "Resized [dict size $resized] cells, which are placed and routed again below"
ppf_report "after threshold swaps and sizing"
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
utl::info FLW 969 "After threshold swaps and sizing: $slew_misses slew and $load_misses load misses"

# Mend hold with delay cells and slew with buffers, and route their nets
set block [ord::get_db_block]
if { [sta::worst_slack -min] < 1.0 || $slew_misses > 0 || $load_misses > 0 || [dict size $resized] > 0 } {
  set placed [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  remove_fillers
  unset_dont_use [get_lib_cells [lmap cell $::env(PPF_HOLD_CELLS) { string cat */ $cell }]]
  ppf_mend_hold_pins 1.0

  # Split the wires that are still over the slew or load limit
  # In r15 this stage left two slew misses at the slow corner that sign-off then failed: eco_hold_843134/A at
  # 0.430 ns and hold31472/Y at 0.421 ns (limit 0.32 ns), both on wires that the full reroute had laid out after
  # the repair had judged them by estimate. The hold cells of the mend above drive whole wires to the SRAM pins,
  # so the split comes after them. It runs with the routed parasitics, at the SDC's limit.
  ppf_mend_slew 320.0
  utl::info FLW 908 "After the slew mend: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses (the new nets have no parasitics yet)"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && ![dict exists $resized $name] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name] || [dict exists $resized $name]
         || [lrange [dict get $placed $name] 1 2] != [$inst getLocation] } {
      lappend changed_insts $inst
    }
  }
  ppf_index_rows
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
  ppf_destroy_wires
  utl::info FLW 972 "[llength $changed_insts] cells new or moved, [dict size $neighbours] neighbours, [dict size $changed_nets] nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  # An incremental detailed route can stop with DRT-1231 on a pin of a cell that it did not touch (r13's ECO, and
  # the trial of this stage on r14: u_side_unpack/queue[12][39]/D, then u_cdef_dir/e1[3][9]/SE after the first
  # retry). The pins are read from this session's log, their nets lose their wires too, and the route runs again,
  # up to four times. If it still stops, every signal wire is destroyed and the router starts again from the
  # guides, as flow/eco_route.tcl does, which moves every path (r14: 73 ps on the worst setup path) but gives a
  # routed database; the log says so (FLW-997) and the timing below is read after it.
  set log_file $::env(LOG_DIR)/5_6_eco_vt.log
  set full_reroute 0
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    if { $full_reroute || ![string match *DRT-1231* $message] || ![file exists $log_file] } {
      utl::error FLW 992 "Detailed routing failed: $message"
    }
    set nets 0
    if { $attempt < 5 } {
      set stream [open $log_file r]
      set text [read $stream]
      close $stream
      foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set inst_name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
        set inst [$block findInst $inst_name]
        if { $inst == "NULL" } {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if { $inst == "NULL" } {
          utl::error FLW 993 "DRT-1231 names $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
            odb::dbWire_destroy [$net getWire]
            incr nets
          }
        }
      }
    }
    if { $nets == 0 } {
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
      set full_reroute 1
      utl::warn FLW 997 "Detailed routing stopped with DRT-1231 after [expr { $attempt - 1 }] retries; the wires of all $nets routed signal nets are destroyed and the router starts again from the guides"
    } else {
      utl::warn FLW 996 "Detailed routing stopped with DRT-1231; $nets nets of the cells it names lose their wires, attempt [expr { $attempt + 1 }]"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
}

# flow/eco_drc.tcl reads the router's report of this session, if it routed, and writes 5_route.odb
set stream [open $::env(RESULTS_DIR)/5_6_eco_vt.route w]
puts $stream [expr { [file exists $::env(REPORTS_DIR)/5_6_eco_drc.rpt] ? "routed" : "not routed" }]
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_vt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_vt.sdc
