# The shift mode runs every clock at 100 MHz, as at the 1.0625 GHz grade.
source [file dirname [file dirname [info script]]]/shanxi_rlm_shift.sdc
