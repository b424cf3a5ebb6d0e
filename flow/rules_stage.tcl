# ==============================================================================
# rules_stage.tcl : yield team's rules applied after the power grid
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

read_db $flow_dir/pdn/pdn.odb
source [file join [file dirname [info script]] rules.tcl]

file mkdir $flow_dir/rules
write_db  $flow_dir/rules/rules.odb
write_def $flow_dir/rules/rules.def
