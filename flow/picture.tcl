# layout picture of a saved stage: openroad -exit flow/picture.tcl with PICTURE_DEF and PICTURE_PNG
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

set power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
save_image -width $layout_picture_width \
    -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
    $::env(PICTURE_PNG)
