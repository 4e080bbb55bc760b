# DEF of a stage database

set database $::env(STAGE_ODB)
if {![file exists $database]} { error "Stage: $database not found" }
read_db $database
write_def $::env(STAGE_DEF)
puts "Stage: wrote $::env(STAGE_DEF) from $database"
