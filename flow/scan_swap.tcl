# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and Vt. scan_replace crashes on this platform, so the swap is done
# in the database. SI is looped to the flop's own QN until the chains are stitched, which keeps shift hold paths in
# the timing graph without adding cells. Each flop is replaced rather than resized, so a timing exception that named
# one would lose it. The constraints therefore name only clocks and ports.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "No scan twin for $master_name"
  }

  # Note the flop's nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # Replace the flop under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Drive inferred clock gates' test enable from scan_en
# Synthesis tied SE low. Tie cells left without loads are removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICGx* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == "NULL" || [$net getName] == [$scan_enable getName] } {
    continue
  }
  foreach driver [$net getITerms] {
    if { [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      lappend ties [$driver getInst]
    }
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

# Remove the freed ties in name order
# The handles are pointer strings, whose order changes from run to run and with it the order of later objects.
set ties_by_name [dict create]
foreach tie $ties {
  dict set ties_by_name [$tie getName] $tie
}
foreach name [lsort [dict keys $ties_by_name]] {
  set tie [dict get $ties_by_name $name]
  set net [[$tie findITerm L] getNet]
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Report the swap
set flops 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr flops
  }
}
utl::info FLW 902 "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en, $flops flops left unswapped"
if { $flops > 0 } {
  utl::error FLW 903 "$flops flops have no scan twin"
}
