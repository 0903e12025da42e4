# laypnr's setup repair stops once a step costs more area than it values a period at, which left the new peak
# logic 34 ps short with almost no cells added. The ECO adds few cells, so its repairs may spend area freely.
set_opt_config -area_per_period 20

# A crowded die may be placed again from where its cells stand, which would move locked base cells.
lappend setup_options -skip_placing_again
lappend hold_options -skip_placing_again
