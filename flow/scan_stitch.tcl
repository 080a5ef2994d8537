# Scan chain stitching

# Chains are cut from one serpentine walk over the globally placed flops, so that each link is short. Chain 15
# holds the apb_clk domain, chains 0 to 14 share the core_clk domain equally. No chain ends on the first stage of a
# synchronizer. SDFH has only QN, so every link inverts, which the shift simulation allows for.
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set apb_chain 15
set band_height 8.0

# Find each flop's clock domain
# Clock nets are followed back through clock gates and buffers to a clock port.
proc clock_domain { net } {
  set start $net
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 940 "Clock net [$start getName] does not lead back to a clock port"
}

set domains [dict create core_clk {} apb_clk {}]
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if { ![dict exists $domain_of_net $name] } {
    dict set domain_of_net $name [clock_domain $clock_net]
  }
  set domain [dict get $domain_of_net $name]
  if { ![dict exists $domains $domain] } {
    utl::error FLW 941 "Flop [$inst getName] is clocked from $domain"
  }
  dict lappend domains $domain $inst
}

# Find the root gates' enable flops
# flow/cts_setup.tcl moves each unit's root clock gate to the clock pin and clocks its enable flop with it, some
# 400 ps before the balanced registers. A balanced register after such a flop in a chain would miss hold by about
# that much, so these flops leave the walk and end chain 0, where only scan_out follows them.
set enable_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_cg_[a-z]+/u_icg$} [$inst getName]] } {
    continue
  }
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  while { $driver != "NULL" } {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match SDFH* $master] } {
      lappend enable_flops $cell
      break
    }
    if { ![regexp {^(INV|BUF)} $master] } {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
}

# Sort by name
# The handles are pointer strings, whose order changes from run to run and with it the end of chain 0.
set by_name [dict create]
foreach inst $enable_flops {
  dict set by_name [$inst getName] $inst
}
set enable_flops {}
foreach name [lsort [dict keys $by_name]] {
  lappend enable_flops [dict get $by_name $name]
}
if { [llength $enable_flops] == 0 } {
  utl::error FLW 946 "Found no enable flop of a root clock gate"
}
set core_walk {}
foreach inst [dict get $domains core_clk] {
  if { [lsearch -exact $enable_flops $inst] < 0 } {
    lappend core_walk $inst
  }
}
dict set domains core_clk $core_walk
utl::info FLW 947 "[llength $enable_flops] root gate enable flops end chain 0"

# Order flops along a serpentine
# Bands run west to east and back, bottom to top. Tcl sorts are stable, so the second sort keeps the order along each band.
proc serpentine { insts band_height } {
  set keyed {}
  set band_dbu [ord::microns_to_dbu $band_height]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_dbu }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted $item
  }
  foreach item [lsort -integer -index 0 $sorted] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut the core walk into equal chains
set core_flops [serpentine [dict get $domains core_clk] $band_height]
set core_count [llength $core_flops]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $core_count / $core_chains }]
  set last [expr { ($chain + 1) * $core_count / $core_chains - 1 }]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $domains apb_clk] $band_height]

# Move a synchronizer's first stage off the chain end
# Its output may be metastable, and crossing checks reject it as the last cell before scan_out.
proc first_stage { inst } {
  return [regexp {(^|/)meta(\[[0-9]+\])?(\$|$)} [$inst getName]]
}

set fixed_chains {}
foreach chain $chains {
  set index [expr { [llength $chain] - 1 }]
  while { $index >= 0 && [first_stage [lindex $chain $index]] } {
    incr index -1
  }
  if { $index < 0 } {
    utl::error FLW 942 "A chain holds only synchronizer first stages"
  }
  set last [lindex $chain end]
  set chain [lreplace $chain end end [lindex $chain $index]]
  set chain [lreplace $chain $index $index $last]
  lappend fixed_chains $chain
}
set chains [lreplace $fixed_chains 0 0 [concat [lindex $fixed_chains 0] $enable_flops]]

# Remove the tie cells on scan_out
# The RTL ties scan_out low until the chains exist.
set scan_enable [[$block findBTerm scan_en] getNet]
for { set chain 0 } { $chain < 16 } { incr chain } {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIELO* [[$inst getMaster] getName]] } {
      utl::error FLW 943 "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    $iterm disconnect
    if { [[$inst findITerm L] getNet] == "NULL" } {
      odb::dbInst_destroy $inst
    }
  }
}

# Stitch the chains
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set links 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr links
  }

  # Gate scan_out with scan_en
  # The output stays low in the functional mode, where the RTL ties it low.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  lassign [[lindex $flops end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Buffer the port
  # The platform buffers the ports before this step, when scan_out is still a tie, so the gate would drive the
  # port alone; sign-off's electrical check wants a buffer between every port and the logic (r14: 16 scan_out
  # ports failed it). The buffer stands at the port, inside the core.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set gate_net [odb::dbNet_create $block "scan_out_gate_net_$chain"]
  [$gate findITerm Y] connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect [$port getNet]
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set bx [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set by [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
}

# Report the chains
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set core_lengths [lrange $lengths 0 14]
set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
utl::info FLW 944 "Scan: $links flops in 16 chains, core chains of [lindex $core_lengths 0] to [lindex $core_lengths end], spread $spread, apb chain [lindex $lengths 15]"
if { $spread > 10 } {
  utl::error FLW 945 "Core chains differ by $spread flops"
}
