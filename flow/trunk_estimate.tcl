# Clock trunk estimate

# A repeated Metal4 and Metal5 line is laid along the planned trunk of the placed design, from the CLK pad to the
# core centre and on to the centre of each quadrant, and timed at the slow corner. The database is not written
# afterwards, so the trial cells stay out of the layout.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set repeater [$db findMaster $::env(TRUNK_BUFFER)]
set step [expr {$::env(TRUNK_STEP) * $dbu}]

set pad_output {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad_output [[$iterm getInst] findITerm p2c]
  }
}
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_x [expr {[$core dx] / 4}]
set quarter_y [expr {[$core dy] / 4}]

# Repeat a line between two points, one buffer per step, and return the last buffer's output. A driver that is
# already on a net shares it, so that the four branches hang on the centre buffer.
proc lay_line {block repeater step from_iterm x0 y0 x1 y1 name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set driver $from_iterm
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) / $count * $length}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set buffer [odb::dbInst_create $block $repeater "${name}_$index"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [$driver getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_net_$index"]
      $driver connect $net
    }
    [$buffer findITerm A] connect $net
    set driver [$buffer findITerm X]
  }
  return $driver
}

# Take the pad off the real clock net and drive the trial trunk instead. The forwarded clock loses its source there,
# so it is dropped for the trial.
delete_generated_clock [get_clocks po_clk]
set pad_box [[$pad_output getInst] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {[$pad_box yMax] > [$core yMax] ? [$core yMax] : ([$pad_box yMin] < [$core yMin] ? [$core yMin] : [$pad_box yMin])}]
$pad_output disconnect
set root_end [lay_line $block $repeater $step $pad_output $pad_x $pad_y $center_x $center_y trunk_root]
set ends {}
foreach {sign_x sign_y label} {-1 -1 sw 1 -1 se -1 1 nw 1 1 ne} {
  set x [expr {$center_x + $sign_x * $quarter_x}]
  set y [expr {$center_y + $sign_y * $quarter_y}]
  set last [lay_line $block $repeater $step $root_end $center_x $center_y $x $y trunk_$label]
  lappend ends $label [$last getInst]
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set worst 0.0
foreach {label inst} $ends {
  with_output_to_variable text { report_arrival [get_pins [$inst getName]/X] }
  if {![regexp {\(clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} { error "Trunk: no arrival found at $label: $text" }
  puts [format "Trunk: CLK pin to the %s quadrant centre %.3f ns" $label $late]
  set worst [expr {max($worst, $late)}]
}
puts [format "Trunk: worst insertion estimate %.3f ns with %s every %s um" $worst $::env(TRUNK_BUFFER) $::env(TRUNK_STEP)]
