# Sign-off constraints, resolved

# Arguments: the sign-off configuration, the project's root and the output folder
lassign $argv config root output_dir

# Read the [vars] and [[mode]] tables of the configuration, whose keys are flat
set file [open $config]
set lines [split [read $file] "\n"]
close $file
set globals {}
set modes {}
set table ""
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[string index $line 0] eq "\["} {
    set table $line
    if {$table eq "\[\[mode\]\]"} { lappend modes {} }
    continue
  }
  if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} continue
  if {$table eq "\[vars\]" && [regexp {^"([^"]*)"$} $value -> text]} {
    dict set globals $key $text
  } elseif {$table eq "\[\[mode\]\]"} {
    set mode [lindex $modes end]
    switch $key {
      name { regexp {^"([^"]*)"$} $value -> text; dict set mode name $text }
      sdc { dict set mode sdc [regexp -all -inline {[^",\[\] ]+} $value] }
      vars {
        set pairs {}
        foreach {-> var text} [regexp -all -inline {(\w+)\s*=\s*"([^"]*)"} $value] { dict set pairs $var $text }
        dict set mode vars $pairs
      }
    }
    lset modes end $mode
  }
}
if {![llength $modes]} { error "Constraints: no \[\[mode\]\] in $config" }

# Put the resolved values into a line, then fold arithmetic that is left with numbers alone
proc resolve {line values} {
  dict for {name value} $values {
    regsub -all "\\\$$name\\M" $line $value line
  }
  set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  set pattern "\\\[expr \\{(\\s*${number}(?:\\s*\[-+*/\]\\s*${number})*\\s*)\\}\\\]"
  while {[regexp $pattern $line match body]} {
    set line [string map [list $match [expr $body]] $line]
  }
  return $line
}

# Copy a constraints file, with the files it sources inlined. A default that the mode does not set keeps the
# file's own value, as it does in sign-off.
proc copy_sdc {path values root} {
  upvar resolved resolved
  set file [open $path]
  set text [string trimright [read $file] "\n"]
  close $file
  set result {}
  set skip 0
  foreach line [split $text "\n"] {
    # Drop a default that takes several lines (the clk period, which the layout flow takes from its environment),
    # which the mode must set
    if {$skip} {
      incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    if {[regexp {^if \{!\[info exists (\w+)\]\} \{$} $line -> name]} {
      if {![dict exists $values $name]} { error "Constraints: $path gives $name a default of several lines, which the mode must set" }
      set value [dict get $values $name]
      if {![string is double -strict $value]} { error "Constraints: $name of $path resolves to '$value'" }
      dict set resolved $name $value
      lappend result "# $name = $value"
      set skip 1
      continue
    }
    if {[regexp {^if \{!\[info exists (\w+)\]\} \{ set \w+ (.+) \}$} $line -> name default]} {
      if {![dict exists $values $name]} { dict set values $name [resolve $default $values] }
      set value [dict get $values $name]
      if {![string is double -strict $value]} { error "Constraints: $name of $path resolves to '$value'" }
      dict set resolved $name $value
      lappend result "# $name = $value"
      continue
    }
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      set sourced [file join $root $sourced]
      if {![file exists $sourced]} { error "Constraints: $path sources $sourced, which is not found" }
      lappend result "# From [file tail $sourced]" {*}[copy_sdc $sourced $values $root]
      continue
    }
    set line [resolve $line $values]
    if {[regexp {\$(\w+)} $line -> name] && [dict exists $resolved $name]} {
      error "Constraints: \$$name is left in a line of $path"
    }
    lappend result $line
  }
  return $result
}

file mkdir $output_dir
foreach mode $modes {
  foreach key {name sdc} {
    if {![dict exists $mode $key]} { error "Constraints: a \[\[mode\]\] of $config has no $key" }
  }
  set name [dict get $mode name]

  # Take the mode's variables, which may name those of [vars]
  set values {}
  if {[dict exists $mode vars]} {
    dict for {var text} [dict get $mode vars] {
      if {[regexp {^\$(\w+)$} $text -> global]} {
        if {![dict exists $globals $global]} { error "Constraints: mode $name uses \$$global, which \[vars\] lacks" }
        set text [dict get $globals $global]
      }
      dict set values $var $text
    }
  }

  # Copy the mode's files under the title of the first
  set resolved {}
  set output {}
  foreach path [dict get $mode sdc] {
    lappend output {*}[copy_sdc [file join $root $path] $values $root]
  }
  set output [linsert $output 1 "# Written by flow/views_sdc.tcl from [join [dict get $mode sdc] {, }] with the\
    variables of [file tail $config]"]
  dict for {var value} $values {
    if {![dict exists $resolved $var]} { error "Constraints: mode $name sets $var, which its files never read" }
  }

  set file [open [file join $output_dir $name.sdc] w]
  puts $file [join $output "\n"]
  close $file
  puts "Constraints: wrote $name.sdc with [join [lmap {var value} $resolved {string cat $var " " $value}] {, }]"
}
