# The shift mode runs every clock at 100 MHz, as at the 1.0625 GHz grade.
set constraints_dir [file dirname [file dirname [info script]]]
source $constraints_dir/shanxi_rlm_shift.sdc
