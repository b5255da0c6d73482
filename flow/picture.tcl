# Routed view of the final DEF

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $build/final.def

# Fillers, decaps and the supply grid would hide the placement and the signal wires.
save_image -width $picture_width -display_option {Instances/Physical/Fill\ cell false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/layout_routed.png
