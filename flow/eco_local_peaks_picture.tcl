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

# ECO CELLS
# The drawing has no highlights without the viewer, so the session keeps only the memories and the ECO's
# cells, and drops every signal wire. The database is not written.
set block [ord::get_db_block]
set keep [dict create]
set in [open $::env(PICTURE_CELLS)]
foreach line [split [read $in] \n] {
    set name [lindex [split $line " "] 0]
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} { error "picture: no cell $name" }
    dict set keep $name 1
}
close $in
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "picture: [dict size $keep] cells of the ECO"

# PICTURE
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
