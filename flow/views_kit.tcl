# Kit files of the hand-off views

set kit $::env(PLATFORM_DIR)
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams $::env(VIEWS_SRAMS)
set bondpad_lib $::env(SPC_ROOT)/flow/views/bondpad_70x70.lib

# Corners of sign-off, with the pad and memory views of each. The memories have no view at -40 C, so the fast
# corner takes their -55 C view, as the flow does.
set corner_views {
  slow_1p08V_125C {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C memories slow_1p08V_125C}
  typ_1p20V_25C   {cells typ_1p20V_25C   pads typ_1p2V_3p3V_25C    memories typ_1p20V_25C}
  fast_1p32V_m40C {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C memories fast_1p32V_m55C}
}

proc read_kit_lefs {} {
  global kit kit_ref srams
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $kit/lef/sg13g2_io.lef
  read_lef $kit/lef/bondpad_70x70.lef
  foreach name $srams { read_lef $kit_ref/sg13g2_sram/lef/$name.lef }
}

proc read_corner_libraries {corner} {
  global kit kit_ref srams bondpad_lib corner_views
  if {![dict exists $corner_views $corner]} { error "Views: unknown corner $corner" }
  set views [dict get $corner_views $corner]
  read_liberty $kit/lib/sg13g2_stdcell_[dict get $views cells].lib
  read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_[dict get $views pads].lib
  foreach name $srams { read_liberty $kit_ref/sg13g2_sram/lib/${name}_[dict get $views memories].lib }
  read_liberty $bondpad_lib
}

# Read the routed design from its DEF with the kit's LEF, whose via resistances sign-off uses. The flow's database
# holds those of the platform's setRC.tcl instead (2 ohm a cut against 20 for Via1 to Via4).
proc read_layout {def} {
  if {![file exists $def]} { error "Views: $def not found" }
  if {[file extension $def] ne ".def"} { error "Views: $def is no DEF" }
  read_kit_lefs
  read_def $def
  puts "Views: read $def ([clock format [file mtime $def] -format {%Y-%m-%d %H:%M}])"
}
