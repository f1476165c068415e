# Layout picture

source flow/settings.tcl

# Read the routed design from its DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_def $results/final.def

# Draw the block with its SRAMs and signal wiring, the supply mesh hidden
save_image -width $picture_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Misc/Instances/Names false} \
    $results/layout.png
