set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

set options {}
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area -width $width -display_option {Layers/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options $::env(PICTURE_PNG)
