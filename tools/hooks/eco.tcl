# On extracted wires, as on global routes, only the ends that miss the margin get hold buffers.
lappend hold_options -hold_missed_only
