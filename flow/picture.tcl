# ==============================================================================
# picture.tcl : layout picture of a stage's DEF
# ==============================================================================

# Run in openroad, as the layout tool draws none. Layers not named in
# PICTURE_LAYERS are hidden, so that cells and macros stay readable.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set shown [expr {[$layer getName] in $::env(PICTURE_LAYERS) ? "true" : "false"}]
    lappend options -display_option [list Layers/[$layer getName] $shown]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
