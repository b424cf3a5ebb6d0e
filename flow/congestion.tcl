# ==============================================================================
# congestion.tcl : global routing estimate of the placed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set stage_dir $flow_dir/place
read_db $flow_dir/place/place.odb
source [file join [file dirname [info script]] rules.tcl]

# The database is not written: the routes here serve the report alone.
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
