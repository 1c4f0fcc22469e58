# Picture of the placed top from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(TOP_CORE_LEF)
read_def $::env(LAYOUT_DEF)

# The supply mesh would hide the cells, and the taps the spine.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/*  false} \
    $::env(LAYOUT_PICTURE)
