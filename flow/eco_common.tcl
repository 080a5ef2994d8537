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
