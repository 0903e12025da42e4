# A damaged copy of the layout for scripts/vt_share.tcl, which must report the fault.
# expect: FAIL Vt share: SLVT is

# Every third logic cell swapped for its SLVT twin, port buffers aside, which are dont_touch
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base] || [string match TAPCELL* $name] || [$inst isDoNotTouch]} continue
    if {[incr index] % 3} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
