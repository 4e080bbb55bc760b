# Parasitics of a stage database

# Read the stage's SPEF where there is one, extract a routed database without one, and estimate from
# placement before routing. One extraction serves every corner.
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {$wired} {
  # The timer sees an extraction only through a SPEF, so write one and read it back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted (in this run)"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Every driven net must carry extracted parasitics. The placement estimate leaves some nets out (ties, some
# repair buffers), which the figures then count as estimates anyway.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "Parasitics: no count in the annotation report"
}
if {$unannotated > 0 && $parasitics ne "estimated from placement"} {
  error "Parasitics: $unannotated drivers without parasitics ($parasitics)"
}
puts "Parasitics: $parasitics, $unannotated drivers without them"
