source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND LAYOUT
read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
    read_lef $platform_dir/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply straps cover the whole block, so they are left out to show the cells and memories.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
