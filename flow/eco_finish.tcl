source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL LAYOUT
# The database and DEF are written before extraction, which would drop the router's patches.
write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_out/final.spef

# CLOCK ARRIVALS
# Every clock pin of the released layout against its arrival there, on each layout's own extraction.
read_spef $eco_out/final.spef
write_clock_arrivals $eco_out/eco_arrivals_final.txt
set start [read_clock_arrivals $eco_out/eco_arrivals_start.txt]
set out [open $eco_out/reports/eco_moved_arrivals_final.txt w]
set moved 0
set largest 0.0
dict for {entry time} [read_clock_arrivals $eco_out/eco_arrivals_final.txt] {
    if {![dict exists $start $entry]} continue
    set shift [expr {$time - [dict get $start $entry]}]
    set largest [expr {max($largest, abs($shift))}]
    if {abs($shift) > $eco_arrival_tolerance} {
        puts $out [format "%s %.2f" $entry $shift]
        incr moved
    }
}
close $out
puts [format "eco: %d clock arrivals moved by more than %.1f ps, the largest move %.2f ps" $moved $eco_arrival_tolerance $largest]
