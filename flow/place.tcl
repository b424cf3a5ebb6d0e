# ==============================================================================
# place.tcl : timing-driven global and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

set stage_dir $flow_dir/place
file mkdir $stage_dir

read_db $flow_dir/scan/scan.odb
read_constraints $sdc_func
source [file join [file dirname [info script]] rules.tcl]

set_dont_use $dont_use
source $platform_dir/setRC.tcl
# The clock tree will run on M5, whose resistance is well under the kit's
# estimate for clock wires.
set_wire_rc -clock -layer $clock_wire_layer

check_constrained
check_macros

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

buffer_ports
repair_design

# Timing ahead of the repair shows what the RTL leaves to the layout.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -fields {fanout} -digits 1 \
    > $stage_dir/before_repair.rpt

repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement -verbose

# New buffers take their supplies here.
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1                  > $stage_dir/tns.rpt
report_wns -digits 1                  > $stage_dir/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
report_design_area                    > $stage_dir/area.rpt

write_db      $stage_dir/place.odb
write_def     $stage_dir/place.def
write_verilog $stage_dir/place.v
