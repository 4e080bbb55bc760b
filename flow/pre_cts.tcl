# Ahead of the clock tree

source $::env(SPC_ROOT)/flow/clock_root.tcl
source $::env(SPC_ROOT)/flow/po_launch.tcl
