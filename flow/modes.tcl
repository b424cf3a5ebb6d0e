# ==============================================================================
# modes.tcl : one mode's constraints on the placed design
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $flow_dir/place/place.odb
read_constraints $::env(SDC_MODE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 1 -format end -digits 1
