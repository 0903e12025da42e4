# DROP ESTIMATE
# A design aid for choosing straps, not a sign-off figure. It reads a routed database, rebuilds its grid from
# the settings in force if DROP_REBUILD_GRID is 1, gives each instance the power of a table (instance name and
# total watts in the first and last columns, as the sign-off's power report writes them), and runs the drop
# analysis of the place-and-route tool on each supply net, fed over its supply pins. Layer resistances are set
# per square and per cut from drop_sheet_resistance below.
source [file join [file dirname [info script]] setup.tcl]
set tech [ord::get_db_tech]

# Ohms per square for metals and per cut for vias, the kit's values as the sign-off's drop check lists them.
set drop_sheet_resistance {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# GRID
if {[info exists ::env(DROP_REBUILD_GRID)] && $::env(DROP_REBUILD_GRID)} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach pin [[$block findBTerm $name] getBPins] { odb::dbBPin_destroy $pin }
    }
    source $flow_dir/pdn.tcl
}
dict for {layer ohms} $drop_sheet_resistance { [$tech findLayer $layer] setResistance $ohms }

# POWER
set powers {}
set in [open $::env(DROP_POWER)]
gets $in
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields 0] [lindex $fields end]
}
close $in
# DROP_MACRO_MW, a list of master and milliwatts, sets every instance of those masters instead, as the
# specification counts the memories.
set macro_mw [expr {[info exists ::env(DROP_MACRO_MW)] ? $::env(DROP_MACRO_MW) : {}}]
set given 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} { dict set powers $name [expr {[dict get $macro_mw $master] * 1e-3}] }
    if {[dict exists $powers $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
        incr given
    }
}
puts "drop: powers for $given of [llength [$block getInsts]] instances from $::env(DROP_POWER)[expr {[dict size $macro_mw] ? ", memories at $macro_mw mW" : ""}]"
if {$given == 0} { error "drop: no instance power was found in $::env(DROP_POWER)" }

# ANALYSIS
file mkdir $::env(DROP_OUT)
foreach name {VSS VDD} {
    analyze_power_grid -net $name -voltage_file $::env(DROP_OUT)/$name.voltage.csv
}
