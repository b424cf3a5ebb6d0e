# ==============================================================================
# layout_options.tcl : router and extraction options of the layout tool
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

# Extraction that goes on where a net's wire misses a pin
set extraction_options  {-allow_connection_faults}
