foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails and straps hide the cells, so only the signal layers that are named are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? ($layer in $::env(PICTURE_LAYERS)) : 1}]
    lappend options -display_option [list "Layers/$layer" $shown]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
