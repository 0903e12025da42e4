# A damaged copy of a routed respin database for scripts/check_floorplan.tcl: the faults of spares_damage.tcl,
# and one for the pin buffer rule, which holds only after the tree. The check must report each fault.
# expect: input sysref reaches a load
source [file join [file dirname [info script]] spares_damage.tcl]

# The kept buffer at the sysref pin moved 100 um into the core
set inst [[lindex [[[$block findBTerm sysref] getNet] getITerms] 0] getInst]
$inst setDoNotTouch 0
set box [$inst getBBox]
$inst setLocation [expr {[$box xMin] + 100 * $dbu}] [$box yMin]
$inst setDoNotTouch 1
