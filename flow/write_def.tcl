source flow/settings.tcl
source flow/common.tcl

read_db [stage_file place odb]
write_def [stage_file place def]
