# The supply grid that flow/pdn.tcl builds, drawn on a floorplan database given by PDN_REFERENCE_START and written
# to PDN_REFERENCE_DEF. make ring-check compares its TopMetal1 and TopMetal2 shapes with the final layout's.

read_db $::env(PDN_REFERENCE_START)
source $::env(SPC_ROOT)/flow/pdn.tcl
pdngen
write_def $::env(PDN_REFERENCE_DEF)
