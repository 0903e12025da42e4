set constraints_dir [file dirname [info script]]

# CLOCKS
source $constraints_dir/clocks_shift.sdc

# MODE
# test_mode is 1 while scanning, so the raw reset inputs reach the flops past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 while shifting, so every scan flop loads SI and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
source $constraints_dir/electrical.sdc

# PORT BUDGETS AND CROSSING ENDPOINTS
source /opt/signoff/sdc.tcl
source $constraints_dir/test_shift.sdc
