# ECO procedures

# Report the worst slack of both corners
proc ppf_report { label } {
  puts "ECO timing, $label"
  foreach corner {slow fast} {
    puts "  $corner setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
 hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps"
  }
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# Index the cells of each row, and find the cells that abut one
proc ppf_index_rows { } {
  global rows reach
  set rows [dict create]
  set reach [ord::microns_to_dbu 0.108]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
proc ppf_neighbours { inst } {
  global rows reach
  set box [$inst getBBox]
  set found {}
  if { ![dict exists $rows [$box yMin]] } {
    return $found
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right other
    if { $other != $inst && $right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach } {
      lappend found $other
    }
  }
  return $found
}

# Collect the nets of a cell
proc ppf_add_nets { inst } {
  global changed_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}

# Destroy the wires of the collected nets
proc ppf_destroy_wires { } {
  global changed_nets
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Split the loads of nets that repair leaves over the slew limit
# repair_design plans its buffers on a Steiner tree of the placement, and the session has routed SPEF parasitics
# but no estimate (EST-0027). In r13 the slew misses that it left were on the test and gate enables of cloned bank
# gates: a BUFx24 drives 35 SE pins spread 56 um along a column of gates 40 um away, 10.2 kOhm of routed wire, and
# the far pins see 0.49 ns at the slow corner. Resizing the driver cannot help, since the slew is the wire's. Each such net's loads over LIMIT (ps) are split into groups no wider than 20 um by
# halving the longer side at the median, and each group gets a BUFx4f at its centre. A group more than 60 um from
# its driver gets a BUFx6f half-way as well, so that no new wire is longer than the old one's half. A driver over
# its load limit has all its loads split this way. Clock nets are left to the tree. The new nets have no
# parasitics in this session; the reroute and the timing after it judge them.
proc ppf_pin_xy { pin } {
  set dbpin [sta::sta_to_db_pin $pin]
  if { $dbpin == "NULL" } {
    set port [sta::sta_to_db_port $pin]
    set box [$port getBBox]
  } else {
    set box [[$dbpin getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc ppf_split_group { items } {
  set span [ord::microns_to_dbu 20.0]
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width <= $span && $height <= $span } {
    return [list $items]
  }
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [ppf_split_group [lrange $sorted 0 [expr { $half - 1 }]]] \
    [ppf_split_group [lrange $sorted $half end]]]
}
proc ppf_report_violators { check file } {
  report_check_types $check -violators > $file
  set names {}
  set stream [open $file r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend names $name
    } elseif { [string match "*VIOLATED*" $line] } {
      utl::error FLW 968 "Unparsed line in the $check report: $line"
    }
  }
  close $stream
  return $names
}
proc ppf_mend_slew { limit } {
  set report $::env(REPORTS_DIR)/eco_mend_slew.rpt
  set_max_transition $limit [current_design]
  set slew_pins [ppf_report_violators -max_slew $report]
  set_max_transition 320.0 [current_design]
  set load_pins [ppf_report_violators -max_capacitance $report]
  set groups [dict create]
  foreach name [concat $slew_pins $load_pins] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      continue
    }
    set net_name [get_full_name $net]
    if { [get_property $pin direction] == "output" } {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    } else {
      set loads [list $pin]
    }
    foreach load $loads {
      dict set groups $net_name [get_full_name $load] $load
    }
  }
  set count 0
  set nets 0
  set skipped {}
  dict for {net_name loads} $groups {
    set net [get_nets $net_name]
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [llength [get_property $pin clocks]] > 0 || [get_property $pin lib_pin_name] in {CLK GCLK} } {
        set clock 1
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $clock || [llength $driver] != 1 } {
      lappend skipped $net_name
      continue
    }
    lassign [ppf_pin_xy $driver] dx dy
    set items {}
    dict for {load_name load} $loads {
      lappend items [list $load {*}[ppf_pin_xy $load]]
    }
    incr nets
    foreach group [ppf_split_group $items] {
      set pins [lmap item $group { lindex $item 0 }]
      set sx [::tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 1 }]]
      set sy [::tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 2 }]]
      set cx [expr { round($sx / double([llength $group])) }]
      set cy [expr { round($sy / double([llength $group])) }]
      # The half-way buffer goes in first and the group's buffer then takes the loads from it, since
      # insert_buffer adds a number to the name that it is given.
      if { abs($cx - $dx) + abs($cy - $dy) > [ord::microns_to_dbu 60.0] } {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
          -location [list [ord::dbu_to_microns [expr { ($cx + $dx) / 2 }]] [ord::dbu_to_microns [expr { ($cy + $dy) / 2 }]]] \
          -buffer_name eco_slew_$count -net_name eco_slew_net_$count
        incr count
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name eco_slew_$count -net_name eco_slew_net_$count
      incr count
    }
  }
  foreach name [lrange $skipped 0 9] {
    utl::info FLW 966 "Slew mend: left alone (clock net or no single driver pin): $name"
  }
  utl::info FLW 967 [format "Slew mend: %d pins over %.0f ps, %d over the load limit, %d nets split with %d buffers, %d nets left alone" \
    [llength $slew_pins] $limit [llength $load_pins] $nets $count [llength $skipped]]
}

# Mend the hold misses that repair leaves
# repair_timing -hold leaves endpoints whose launch is clocked well before their capture, such as the scan link
# after an enable flop that is clocked with its root gate. Each round puts one HB4 delay cell in front of each flop
# input still below 0 at the fast corner. Each cell and net is named here, since insert_buffer without names
# crashed in makeNewInstName on r10's routed database.
proc ppf_mend_hold { } {
  set count 0
  for { set round 0 } { $round < 12 } { incr round } {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max -0.5] {
      set pin [$path pin]
      if { [$path slack] < 0 && [regexp {/(D|SI)$} [get_full_name $pin]] } {
        lappend pins $pin
      }
    }
    if { [llength $pins] == 0 } {
      break
    }
    if { [llength $pins] >= 400 } {
      utl::warn FLW 973 "400 or more flop inputs miss hold after repair; mending only the first 400 this round"
    }
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
    }
  }
  utl::info FLW 974 "Mended hold with $count HB4 cells"
}
