source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

source [file join [file dirname [info script]] check_common.tcl]

# CHAINS
set lengths {}
set clocks {}
if {[catch {open $::env(CHECK_CHAINS)} chain_file]} {
    fail "no chain list: $::env(CHECK_CHAINS)"
} else {
    foreach line [split [read $chain_file] \n] {
        if {[llength $line] < 3} continue
        lassign $line word index clock length
        if {$word ne "chain"} continue
        dict set lengths $index $length
        dict set clocks $index $clock
    }
    close $chain_file
}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {![dict exists $lengths $index]} { fail "chain $index is missing from the chain list" }
}

# NETLIST
# The kit has behavioural models for RVT cells only. Every flavour has the same function, so the copy of the
# netlist that the simulator reads maps each cell to its RVT twin.
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
write_verilog $out_dir/layout.v
set netlist [open $out_dir/layout.v]
set text [read $netlist]
close $netlist
set netlist [open $out_dir/netlist.v w]
puts -nonewline $netlist [regsub -all {_ASAP7_75t_(?:SL|L)\M} $text _ASAP7_75t_R]
close $netlist

# TESTBENCH
# Every chain is filled with its own random pattern for the length of the longest chain and 64 cycles more.
# SDFH flops give only QN, so a chain of odd length gives the pattern inverted.
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit 0
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { incr bit }
    if {![dict exists $buses $name] || [dict get $buses $name width] < $bit} {
        dict set buses $name width $bit
    }
    dict set buses $name direction [$bterm getIoType]
}
set held_high {test_mode scan_en core_rst_n hresetn lane_rst_n*}
set longest [tcl::mathfunc::max 0 {*}[dict values $lengths]]
set cycles [expr {$longest + 64}]

set bench [open $out_dir/scan_tb.sv w]
puts $bench "`timescale 1ns/10ps"
puts $bench "module scan_tb;"
puts $bench "  localparam int CHAINS = $scan_chain_count;"
puts $bench "  localparam int CYCLES = $cycles;"
puts $bench "  localparam int LENGTH \[CHAINS\] = '{[join [lmap index [lsort -integer [dict keys $lengths]] { dict get $lengths $index }] {, }]};"
puts $bench "  logic test_clock = 1'b0;"
set connections {}
dict for {name entry} $buses {
    set width [dict get $entry width]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {[dict get $entry direction] eq "INPUT"} {
        if {$name in $::env(CHECK_CLOCKS)} {
            puts $bench "  wire $range$name = test_clock;"
        } elseif {[lsearch -glob $held_high $name] >= 0} {
            puts $bench "  wire $range$name = '1;"
        } elseif {$name eq "scan_in"} {
            puts $bench "  logic $range$name = '0;"
        } else {
            puts $bench "  wire $range$name = '0;"
        }
    } else {
        puts $bench "  wire $range$name;"
    }
    lappend connections "    .$name\($name\)"
}
puts $bench "  $::env(FLOW_TOP) dut (\n[join $connections ,\n]\n  );"
puts $bench {
  always #5 test_clock = ~test_clock;

  logic [CHAINS-1:0] sent [CYCLES];
  int plain [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      plain[chain] = 0;
      inverted[chain] = 0;
      compared[chain] = 0;
    end
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      @(posedge test_clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = sent[cycle + 1 - LENGTH[chain]][chain] ^ LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] === expected) plain[chain]++;
          if (scan_out[chain] === !expected) inverted[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d %0d %0d %0d %0d", chain, LENGTH[chain], compared[chain], plain[chain], inverted[chain]);
    end
    $display("shift done");
    $finish;
  end
endmodule}
close $bench

# SIMULATION
set platform_models [glob $platform_dir/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
set project_models [lmap memory $memory_masters { file join [file dirname [info script]] .. sim $memory.sv }]
set files [open $out_dir/files.f w]
puts $files [join [concat $platform_models $platform_dir/verilog/stdcell/empty.v $project_models \
    $out_dir/netlist.v $out_dir/scan_tb.sv] \n]
close $files
if {[catch {exec $::env(SCAN_SIM) $out_dir/files.f scan_tb $out_dir/sim.log} message]} {
    fail "the simulator stopped: [lindex [split $message \n] 0]"
}

# RESULTS
# A chain passes when every bit after its length comes out with the expected polarity. A chain whose bits all
# come out the other way round is reported as inverted.
set results {}
if {[file exists $out_dir/sim.log]} {
    set log [open $out_dir/sim.log]
    foreach line [split [read $log] \n] {
        if {[regexp {^chain (\d+) (\d+) (\d+) (\d+) (\d+)$} $line -> index length compared plain inverted]} {
            dict set results $index [list $compared $plain $inverted]
        }
    }
    close $log
}
say [format "%-6s %-10s %7s %9s %9s %9s  %s" chain clock length polarity compared matching result]
dict for {index length} $lengths {
    set polarity [expr {$length % 2 ? "inverted" : "plain"}]
    if {![dict exists $results $index]} {
        say [format "%-6s %-10s %7d %9s %9s %9s  %s" $index [dict get $clocks $index] $length $polarity - - "no result"]
        if {[llength $failures] == 0} { fail "chain $index gave no result" }
        continue
    }
    lassign [dict get $results $index] compared plain inverted
    if {$compared > 0 && $plain == $compared} {
        set result ok
    } elseif {$compared > 0 && $inverted == $compared} {
        set result "inverted"
        fail "chain $index comes out inverted"
    } else {
        set result "broken"
        fail "chain $index is broken ([expr {$compared - $plain}] of $compared bits wrong)"
    }
    say [format "%-6s %-10s %7d %9s %9d %9d  %s" $index [dict get $clocks $index] $length $polarity $compared $plain $result]
}

finish "scan shift" "[dict size $lengths] chains shift their pattern with the expected polarity"
