# Route again where the last ECO stage's local route left violations

# Why this stage
# flow/eco_vt.tcl routes the nets of its hold cells and their neighbours on the rerouted database. In run r15 that
# route ran 64 iterations and ended with 16 violations (spacing of two clock nets to the rails on M1 and M2, five
# shorts between signal nets on M2, M3 and M5, end-of-line rules on M2 and M3, none of them on the nets that it was
# given), which stood unchanged from the 11th iteration on; the stage wrote its database all the same. This
# session reads the router's report of that route. With no violation it passes the database on. Otherwise every
# signal net that a violation names, and every signal net of a cell within PPF_DRC_HALO um of a violation, loses
# its wire, the router starts those nets again from the guides that the database keeps, and the report is read
# again, up to three times. A violation left after that stops the flow here.
#
# In run r16 the local route left 311 violations (r15: 16), spread over the die, most of them shorts and
# end-of-line keep-outs on M2 between signal nets in the logic beside the SRAM columns. One local attempt destroyed
# the wires of the 5,841 nets within 1 um of them and left 310 after 64 iterations (reports/5_7_eco_drc_1.rpt):
# with the other wires held, the router does not clear them. The main routing and the ECO's full reroute of the
# same placement each ended with none. When the local route leaves more than PPF_DRC_LOCAL_MAX violations (100
# unless set), this stage therefore destroys every signal wire and routes the whole block again from the guides,
# as flow/eco_route.tcl does (about an hour at 12 threads); a violation left after that stops the flow.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/eco_common.tcl
load_design 5_6_eco_vt.odb 5_6_eco_vt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { [env_var_exists_and_non_empty PPF_DRC_HALO] ? $::env(PPF_DRC_HALO) : 1.0 }]
set local_max [expr { [env_var_exists_and_non_empty PPF_DRC_LOCAL_MAX] ? $::env(PPF_DRC_LOCAL_MAX) : 100 }]

# Read a report of detailed_route -output_drc: a list of {type sources {x0 y0 x1 y1} layer}
proc ppf_read_drc { file } {
  if { ![file exists $file] } {
    utl::error FLW 934 "The router's report $file is missing"
  }
  set stream [open $file r]
  set violations {}
  set type ""
  set srcs {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.+)$} $line -> type] } {
      set srcs {}
    } elseif { [regexp {^\s+srcs:(.*)$} $line -> list] } {
      set srcs [string trim $list]
    } elseif { [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                  -> x0 y0 x1 y1 layer] } {
      if { $type == "" } {
        utl::error FLW 935 "Unparsed report $file: a box without a violation type"
      }
      lappend violations [list $type $srcs [list $x0 $y0 $x1 $y1] $layer]
      set type ""
    } elseif { [string trim $line] != "" } {
      utl::error FLW 936 "Unparsed line in $file: $line"
    }
  }
  close $stream
  return $violations
}

# Collect the signal nets of the violations and of the cells around them
# Destroy the wires of every net of each cell that the log names in DRT-1231, and count them
proc ppf_free_pins { log_file } {
  global block
  set stream [open $log_file r]
  set text [read $stream]
  close $stream
  set count 0
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst_name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 989 "DRT-1231 names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

proc ppf_nets_near { violations } {
  global block dbu halo changed_nets
  set changed_nets [dict create]
  set boxes {}
  foreach violation $violations {
    lassign $violation type srcs box layer
    # The names keep their backslashes, as the database has them: the sources are split on spaces, not read as a
    # Tcl list, which would drop them
    foreach src [split $srcs " "] {
      if { $src == "" } {
        continue
      }
      if { [regexp {^net:(.+)$} $src -> name] } {
        set net [$block findNet $name]
        if { $net == "NULL" } {
          utl::error FLW 937 "The router's report names the net $name, which is not in the database"
        }
        if { ![$net isSpecial] } {
          dict set changed_nets [$net getName] $net
        }
      } elseif { [regexp {^inst:(.+)$} $src -> name] } {
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
          utl::error FLW 929 "The router's report names the cell $name, which is not in the database"
        }
        ppf_add_nets $inst
      } else {
        # Any other source (a blockage, a pin of the block) is covered by the cells around the box
        utl::warn FLW 928 "The router's report names $src, which is not a net or a cell"
      }
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr { round(($x0 - $halo) * $dbu) }] [expr { round(($y0 - $halo) * $dbu) }] \
      [expr { round(($x1 + $halo) * $dbu) }] [expr { round(($y1 + $halo) * $dbu) }]]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set ibox [$inst getBBox]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if { [$ibox xMin] <= $bx1 && [$ibox xMax] >= $bx0 && [$ibox yMin] <= $by1 && [$ibox yMax] >= $by0 } {
        ppf_add_nets $inst
        break
      }
    }
  }
}

# Route in detail, and route again after DRT-1231
# In r16 the first attempt stopped in its third iteration with DRT-1231 on a pin of a cell whose nets it had not
# touched (u_out/queue_data[3][28]/SI), as flow/eco_vt.tcl's local route can. The nets of each cell that the log
# names lose their wires too, and the router starts again, up to four times.
proc ppf_route_with_retry { report } {
  global route_args log_file
  file delete -force $report
  for { set retry 0 } { 1 } { incr retry } {
    if { ![catch { detailed_route -output_drc $report {*}$route_args } message] } {
      return
    }
    if { $retry >= 4 || ![string match *DRT-1231* $message] || ![file exists $log_file] } {
      utl::error FLW 995 "Detailed routing failed: $message"
    }
    set freed [ppf_free_pins $log_file]
    if { $freed == 0 } {
      utl::error FLW 998 "Detailed routing stopped with DRT-1231 and no wire of the cells it names was left to destroy"
    }
    utl::warn FLW 999 "Detailed routing stopped with DRT-1231; $freed nets of the cells it names lose their wires, retry [expr { $retry + 1 }]"
  }
}

set route_file [open $::env(RESULTS_DIR)/5_6_eco_vt.route r]
set routed [string trim [read $route_file]]
close $route_file
if { $routed == "not routed" } {
  utl::info FLW 938 "The last ECO stage routed nothing; its database passes on"
} elseif { $routed != "routed" } {
  utl::error FLW 939 "Unparsed 5_6_eco_vt.route: $routed"
} else {
  set violations [ppf_read_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt]
  utl::info FLW 948 "The last ECO stage's route left [llength $violations] violations"
  set route_args [list -droute_end_iter 64 -verbose 1]
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  set log_file $::env(LOG_DIR)/5_7_eco_drc.log
  set attempt 0
  if { [llength $violations] > 0 } {
    remove_fillers
  }
  if { [llength $violations] > $local_max } {
    set destroyed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 909 "[llength $violations] violations are more than $local_max: the wires of all $destroyed\
      signal nets are destroyed and the block is routed again from the guides"
    set report $::env(REPORTS_DIR)/5_7_eco_drc_full.rpt
    ppf_route_with_retry $report
    set violations [ppf_read_drc $report]
    utl::info FLW 912 "The full reroute left [llength $violations] violations"
    if { [llength $violations] > 0 } {
      utl::error FLW 913 "[llength $violations] routing violations are left after the full reroute ($report)"
    }
    set attempt 1
  }
  while { [llength $violations] > 0 } {
    incr attempt
    if { $attempt > 3 } {
      utl::error FLW 949 "[llength $violations] routing violations are left after three attempts\
        (reports/5_7_eco_drc_3.rpt)"
    }
    ppf_nets_near $violations
    ppf_destroy_wires
    utl::info FLW 959 "Attempt $attempt: the wires of [dict size $changed_nets] nets within $halo um of\
      [llength $violations] violations are destroyed and routed again"
    set report $::env(REPORTS_DIR)/5_7_eco_drc_$attempt.rpt
    ppf_route_with_retry $report
    set violations [ppf_read_drc $report]
    utl::info FLW 991 "Attempt $attempt left [llength $violations] violations"
  }
  if { $attempt > 0 } {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
