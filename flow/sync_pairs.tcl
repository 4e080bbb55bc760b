# Synchroniser stages side by side
#
# Each synchroniser's second stage goes right beside its first after global placement, before repair and the scan
# stitch, so that the first stage drives its own second stage over a short wire and nothing else. Placed apart, a
# second stage that its loads pull elsewhere got a slew buffer on the first stage's output (the spi_cs_n
# synchroniser in one build), which the scan check refuses. Legalisation moves them by a site or so.

set block [ord::get_db_block]
set ::sync_first_stages {}
set firsts [dict create]
set seconds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub {\$.*$} $name {} base
  if {[regexp {^(.*)\.stage1(\\?\[[0-9]+\\?\])?$} $base -> prefix bit]} {
    dict set firsts "$prefix.q$bit" $inst
  } elseif {[regexp {\.q(\\?\[[0-9]+\\?\])?$} $base]} {
    dict set seconds $base $inst
  }
}
if {![dict size $firsts]} { error "Synchronisers: no first stage found" }
foreach partner [dict keys $firsts] {
  if {![dict exists $seconds $partner]} { error "Synchronisers: no second stage $partner" }
  set first [dict get $firsts $partner]
  set second [dict get $seconds $partner]
  lassign [$first getLocation] x y
  $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
  $second setOrient [$first getOrient]
  lappend ::sync_first_stages $first
}
puts "Synchronisers: [dict size $firsts] second stages placed beside their first"
