# Port registers

# Find the registers next to the ports
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach direction {INPUT OUTPUT} {
    set pending {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] == $direction && [$bterm getSigType] == "SIGNAL"
        && ![regexp {^(scan_|test_mode|core_clk$|apb_clk$)} [$bterm getName]] } {
        lappend pending [$bterm getNet]
      }
    }
    set visited {}
    while { [llength $pending] > 0 } {
      set net [lindex $pending end]
      set pending [lreplace $pending end end]
      if { $net == "NULL" || [dict exists $visited $net] } {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if { $direction == "INPUT" && ![$iterm isInputSignal] } {
          continue
        }
        if { $direction == "OUTPUT" && ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [string match SDFH* [$master getName]] } {
          dict set found [$inst getName] 1
          continue
        }
        if { [$master isBlock] || [string match ICG* [$master getName]] } {
          continue
        }
        foreach other [$inst getITerms] {
          if { ($direction == "INPUT" && [$other isOutputSignal]) || ($direction == "OUTPUT" && [$other isInputSignal]) } {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
