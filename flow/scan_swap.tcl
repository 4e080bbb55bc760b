# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Each plain flop becomes the scan flop of the same drive. Scan data and enable stay open until the chains are
# stitched after placement.
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $old_master]} continue
  set name [$inst getName]
  set new_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $old_master]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$new_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $new_inst rename $name
  incr swapped
}

# Open every clock gate in test mode. Gates that synthesis inferred come with a tied SCE, which joins test_mode.
set test_mode_net {}
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { set test_mode_net [[$pad findITerm p2c] getNet] }
}
if {$test_mode_net eq ""} { error "the test_mode pad was not found" }
set gates 0
set released {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 0 }
    }
  }
  if {!$tied} continue
  $enable disconnect
  $enable connect $test_mode_net
  incr gates

  if {$net ne "NULL" && $net ni $released} { lappend released $net }
}

# Drop each tie cell that nothing else reads. This waits for the end of the loop above, which still holds the
# tie cells in its list.
foreach net $released {
  if {[llength [$net getITerms]] != 1} continue
  odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
}
puts "Scan: $swapped flops swapped to scan flops, $gates inferred clock gates joined to test_mode"
