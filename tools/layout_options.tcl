# ==============================================================================
# layout_options.tcl : router, repair and estimate options of the layout tool
# ==============================================================================

# Options that the layout tool adds to OpenROAD's commands. The layout
# scripts append these lists and name none of the options themselves, so a
# tool without them takes empty lists here.

# Detailed routing of the whole block, time-limited, with off-track wires spread
set route_options       [list -droute_time_limit $route_time_limit -spread_off_track]

# Detailed routing of an ECO round or the trunk stage, time-limited
set eco_route_options   [list -droute_time_limit $eco_time_limit]

# Rule check of a routed database, without routing
set route_check_options {-check_only}

# Hold repair that pads only the ends that miss the margin
set hold_repair_options {-hold_missed_only}

# Parasitic estimates that foretell extraction by the given rules. The
# platform's set_wire_rc values stay in force for a tool without it.
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}
