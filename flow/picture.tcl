source [file join [file dirname [info script]] lib common.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal layers of the stage, without the power grid
set options {}
foreach {control visible} {
    Nets/Power false
    Nets/Ground false
    Layers/* false
} {
    lappend options -display_option [list $control $visible]
}
foreach layer $::env(PICTURE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
}
# a part of the die, in um, where one is asked for
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
