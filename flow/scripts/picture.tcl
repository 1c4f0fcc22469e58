# Picture of a layout from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# A given height in pixels sets the scale. Below a few pixels a cell is drawn only in the
# detailed view. The default is 0.1 um a pixel.
set resolution 0.1
set options {}
if {[info exists ::env(PICTURE_HEIGHT)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {double([$die dy]) / [[ord::get_db_block] getDefUnits] / $::env(PICTURE_HEIGHT)}]
    lappend options -display_option {{Misc/Detailed view} true}
}
save_image -resolution $resolution {*}$options -display_option {Rows/asap7sc7p5t false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
