set grade_dir [file dirname [info script]]
set constraints_dir [file dirname $grade_dir]

# CLOCKS
source $grade_dir/clocks_func.sdc

# MODE
# test_mode is 0 in the functional mode, so every reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in the functional mode, so scan flops load D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
source $constraints_dir/electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source $constraints_dir/lanes.sdc
source $constraints_dir/core_ports.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/test_func.sdc

# CROSSINGS
# The 850 ps bounds are the requirements' Gray delay limit and stay at this grade. A pointer stays Gray at
# the far side because the spread across its bits, which the Gray bus script holds to 200 ps, is well below
# the 800 ps between two of its changes.
source $constraints_dir/crossings.sdc
