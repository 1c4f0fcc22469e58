# Picture of the placed top from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(TOP_CORE_LEF)
read_def $::env(LAYOUT_DEF)

# A given height in pixels sets the scale. Below a few pixels a cell is drawn only in the
# detailed view. The default is 0.25 um a pixel.
set resolution 0.25
set options {}
if {[info exists ::env(PICTURE_HEIGHT)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {double([$die dy]) / [[ord::get_db_block] getDefUnits] / $::env(PICTURE_HEIGHT)}]
    lappend options -display_option {{Misc/Detailed view} true}
}

# The supply mesh would hide the cells, and the taps the spine.
save_image -resolution $resolution {*}$options \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/*  false} \
    $::env(LAYOUT_PICTURE)
