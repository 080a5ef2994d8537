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

# Bring the port registers' clocks near the mean arrival at the tree stage
# Sign-off allows a port register 50 ps from the mean clock arrival of its clock's registers. Run r12 measured
# port registers up to 97.1 ps from the mean at the tree stage and, routed, u_out/rst_q 115.0 ps and u_out/count[0]
# to [2] about 80 ps late (runs/r12-route-and-eco.rst). A port register more than PPF_PORT_TOLERANCE ps early gets a
# buffer in front of its clock pin. One more than that late is moved from its clock net to the input net of that
# net's driver, when the driver is a plain buffer, which takes one stage out of its clock path; a register behind
# a clock gate stays, and is reported. Each register is moved at most once. The caller updates parasitics through
# the command that it gives.
proc ppf_balance_port_clocks { tolerance update } {
  set port_cells [port_registers]
  set padded 0
  set lifted 0
  set moved [dict create]
  foreach clock {core_clk apb_clk} {
    for { set round 0 } { $round <= 3 } { incr round } {
      eval $update
      set registers {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if { ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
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
      set gated {}
      foreach pin $registers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { ![dict exists $port_cells [$inst getName]] || [dict exists $moved [$inst getName]] } {
          continue
        }
        set offset [expr { [get_property $pin arrival_max_rise] - $mean }]
        if { $offset < -$tolerance } {
          lappend early [list $pin $inst $offset]
        } elseif { $offset > $tolerance } {
          set iterm [$inst findITerm [get_property $pin lib_pin_name]]
          set driver [[$iterm getNet] getFirstOutput]
          if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
            lappend late [list $iterm [[[$driver getInst] findITerm A] getNet] $inst $offset]
          } else {
            lappend gated [list [$inst getName] [format %.1f $offset]]
          }
        }
      }
      utl::info FLW 947 [format "%s port round %d: mean %.1f ps, %d port registers over %g ps early, %d late behind a buffer, %d late behind a gate %s" \
        $clock $round $mean [llength $early] $tolerance [llength $late] [llength $gated] [lrange [lsort -real -decreasing -index 1 $gated] 0 4]]
      if { ([llength $early] == 0 && [llength $late] == 0) || $round == 3 } {
        break
      }
      foreach item $early {
        lassign $item pin inst offset
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name port_clock_pad_$padded -net_name port_clock_pad_net_$padded
        dict set moved [$inst getName] 1
        incr padded
      }
      foreach item $late {
        lassign $item iterm net inst offset
        $iterm disconnect
        $iterm connect $net
        dict set moved [$inst getName] 1
        incr lifted
      }
    }
  }
  utl::info FLW 946 "Port register clocks: $padded padded, $lifted moved one stage up"
}
