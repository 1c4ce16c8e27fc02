source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_def $::env(PICTURE_DEF)

# every layer but the signal layers named, so the grid stays out of sight
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options [list "Layers/$layer" [expr {$layer in $::env(PICTURE_LAYERS)}]]
}
lappend options {Nets/Power false} {Nets/Ground false}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_FILE)
