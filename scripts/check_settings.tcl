# ==============================================================================
# check_settings.tcl : this block's views and rule values for checks
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set check_lefs [concat $tech_lef $cell_lefs $macro_lefs]
set check_libs $slow_libs
