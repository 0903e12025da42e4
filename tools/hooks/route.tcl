# laypnr's hold repair also pads ends that meet the margin narrowly. On global routes that came to about
# 750 buffers for 36 ends that missed, so only the missed ends are mended here.
lappend hold_options -hold_missed_only
