# Decap cells

# Place decap ahead of detailed routing, where the router sees it. Placed after routing, as fill, decap breaks
# the kit's rule M1.b. The capacitances are those of flow/decap.sp at the typical corner.
global_connect
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
global_connect

# Fix the decap where it stands and count it. The kit's decap cells share the fill cells' LEF class, and the
# routed ECO's incremental placement takes out every such cell that is not fixed.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr count
  }
}
puts "Decap: $count cells for $::env(DECAP_TARGET_PF) pF"
check_placement
