source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

source [file join [file dirname [info script]] check_common.tcl]

if {![info exists id_tie_value]} {
    fail "the settings $::env(FLOW_SETTINGS) plan no ID ties"
    finish "ID twins" ""
}
set id_name 0x524C4D                        ;# ID[31:8]
set release_id [expr {($id_name << 8) | $id_tie_value}]

# TIES
# Each bit's net is on the tie that gives the release's value. The twin is the other tie of the bit, whose
# output drives nothing.
set ties {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $id_tie_cells $name] && [regexp {g_bit\[(\d+)\]\.u_(high|low)$} $name -> bit side]} {
        dict set ties $bit $side $inst
    }
}
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc loads {net} {
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

set moves {}
for {set bit 0} {$bit < $id_tie_bits} {incr bit} {
    set value [expr {($id_tie_value >> $bit) & 1}]
    set loaded_side [expr {$value ? "high" : "low"}]
    set twin_side [expr {$value ? "low" : "high"}]
    if {![dict exists $ties $bit $loaded_side]} {
        fail "ID bit $bit has no u_$loaded_side tie"
        continue
    }
    if {![dict exists $ties $bit $twin_side]} {
        fail "ID bit $bit has no twin (u_$twin_side)"
        continue
    }
    set loaded [tie_output [dict get $ties $bit $loaded_side]]
    set twin [tie_output [dict get $ties $bit $twin_side]]
    set net [$loaded getNet]
    if {[loads $net] == 0} {
        fail "ID bit $bit: its u_$loaded_side tie drives nothing"
        continue
    }
    if {[loads [$twin getNet]] > 0} {
        fail "ID bit $bit: its twin u_$twin_side already drives [[$twin getNet] getName]"
        continue
    }
    dict set moves $bit [list $loaded $twin $net]
}

# The ties and their nets are dont_touch, which stops every edit on them. The database is read and never written back.
dict for {bit sides} $ties {
    dict for {side inst} $sides {
        $inst setDoNotTouch 0
        set net [[tie_output $inst] getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
}

# NETLISTS
# The kit has behavioural models for RVT cells only, so each copy maps every cell to its RVT twin. Each copy's
# top has a name of its own, so that one testbench holds all of them.
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
foreach old [glob -nocomplain $out_dir/*.v] { file delete $old }
proc write_copy {copy} {
    write_verilog $::out_dir/layout.v
    set netlist [open $::out_dir/layout.v]
    set text [read $netlist]
    close $netlist
    set text [regsub -all {_ASAP7_75t_(?:SL|L)\M} $text _ASAP7_75t_R]
    if {![regsub "(?n)^module $::env(FLOW_TOP)\\M" $text "module $::env(FLOW_TOP)_$copy" text]} {
        error "no module $::env(FLOW_TOP) in the written netlist"
    }
    set netlist [open $::out_dir/$copy.v w]
    puts -nonewline $netlist $text
    close $netlist
}

set copies base
write_copy base
dict for {bit move} $moves {
    lassign $move loaded twin net
    set open_net [$twin getNet]
    $loaded disconnect
    if {$open_net ne "NULL"} { $twin disconnect }
    $twin connect $net
    write_copy bit$bit
    lappend copies bit$bit
    $twin disconnect
    if {$open_net ne "NULL"} { $twin connect $open_net }
    $loaded connect $net
}
file delete $out_dir/layout.v

# TESTBENCH
# Every copy gets the same bus inputs and its own hready, looped back from its hreadyout. The lane clocks are
# held and the lane resets stay asserted, since the ID read does not pass through the lanes. The core and bus
# resets last their minimum lengths of 96 core_clk and 32 hclk cycles.
set known [llength $failures]
set periods $::env(CHECK_CLOCK_PERIODS)
foreach clock {core_clk hclk} {
    if {![dict exists $periods $clock]} { fail "the design file gives no period for $clock" }
}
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
set driven {core_clk hclk core_rst_n hresetn hsel haddr htrans hwrite hsize hwdata}
set looped {hready ready hreadyout ready hresp response hrdata data}
foreach port [concat $driven [dict keys $looped]] {
    if {![dict exists $buses $port]} { fail "the layout has no port $port" }
}
if {[llength $failures] > $known} { finish "ID twins" "" }

set bench [open $out_dir/id_twins_tb.sv w]
puts $bench "`timescale 1ns/100fs"
puts $bench "module id_twins_tb;"
puts $bench "  localparam int COPIES = [llength $copies];"
puts $bench "  localparam realtime CORE_PERIOD = [dict get $periods core_clk];"
puts $bench "  localparam realtime BUS_PERIOD = [dict get $periods hclk];"
puts $bench "  localparam string NAMES \[COPIES\] = '{[join [lmap copy $copies { string cat \" $copy \" }] {, }]};"
puts $bench {
  localparam int CORE_RESET = 96;
  localparam int BUS_RESET = 32;
  localparam int SETTLE = 8;                  // hclk cycles from the resets to the read
  localparam int WAIT_LIMIT = 64;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire [COPIES-1:0] ready;
  wire [COPIES-1:0] response;
  wire [COPIES-1:0][31:0] data;
}
foreach copy $copies {
    set index [lsearch $copies $copy]
    set connections {}
    dict for {name entry} $buses {
        set width [dict get $entry width]
        if {$name in $driven} {
            lappend connections ".$name\($name\)"
        } elseif {[dict exists $looped $name]} {
            lappend connections ".$name\([dict get $looped $name]\[$index\])"
        } elseif {[dict get $entry direction] eq "INPUT"} {
            lappend connections ".$name\([expr {$width > 0 ? "$width'd0" : "1'b0"}]\)"
        } else {
            lappend connections ".$name\(\)"
        }
    }
    puts $bench "  $::env(FLOW_TOP)_$copy u_$copy (\n    [join $connections ",\n    "]\n  );\n"
}
puts $bench {  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(BUS_PERIOD / 2) hclk = ~hclk;

  logic [COPIES-1:0] done = '0;
  logic [COPIES-1:0][31:0] read_data;
  logic [COPIES-1:0] read_response;
  int waits [COPIES];

  initial begin
    fork
      repeat (CORE_RESET) @(posedge core_clk);
      repeat (BUS_RESET) @(posedge hclk);
    join
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (SETTLE) @(negedge hclk);

    // The address phase is taken at the next hclk edge, and the data phase ends at the first edge with hreadyout
    // high. The outputs are sampled half a cycle ahead of each edge.
    for (int cycle = 0; cycle < WAIT_LIMIT && ready !== '1; cycle++) @(negedge hclk);
    $display("idle %b", ready);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0000;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    for (int cycle = 0; cycle < WAIT_LIMIT && done !== '1; cycle++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        if (!done[copy] && ready[copy] !== 1'b0) begin
          done[copy] = 1'b1;
          read_data[copy] = data[copy];
          read_response[copy] = response[copy];
          waits[copy] = cycle;
        end
      end
      @(negedge hclk);
    end

    for (int copy = 0; copy < COPIES; copy++) begin
      if (done[copy]) begin
        $display("read %s %h ready %b hresp %b waits %0d", NAMES[copy], read_data[copy], ready[copy],
                 read_response[copy], waits[copy]);
      end else begin
        $display("read %s none", NAMES[copy]);
      end
    end
    $display("reads done");
    $finish;
  end
endmodule}
close $bench

# SIMULATION
set platform_models [glob $platform_dir/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
set memory_models [lmap memory $memory_masters { file join $::env(CHECK_MODELS) $memory.sv }]
set files [open $out_dir/files.f w]
puts $files [join [concat $platform_models $platform_dir/verilog/stdcell/empty.v $memory_models \
    [lmap copy $copies { string cat $out_dir/$copy.v }] $out_dir/id_twins_tb.sv] \n]
close $files
file delete $out_dir/sim.log
if {[catch {exec $::env(ID_TWINS_SIM) $out_dir/files.f id_twins_tb $out_dir/sim.log} message]} {
    fail "the simulator stopped: [lindex [split $message \n] 0]"
}

# RESULTS
# The unchanged copy must read the release ID and each moved copy the same with its own bit flipped.
set reads {}
if {[file exists $out_dir/sim.log]} {
    set log [open $out_dir/sim.log]
    foreach line [split [read $log] \n] {
        if {[regexp {^read (\S+) (\S+) ready (\S+) hresp (\S+) waits (\d+)$} $line -> copy value ready response waits]} {
            dict set reads $copy [list $value $ready $response $waits]
        } elseif {[regexp {^read (\S+) none$} $line -> copy]} {
            dict set reads $copy none
        }
    }
    close $log
}
say [format "%-6s %-10s %-10s %5s  %s" copy expected read waits result]
foreach copy $copies {
    set expected $release_id
    if {[regexp {^bit(\d+)$} $copy -> bit]} { set expected [expr {$release_id ^ (1 << $bit)}] }
    set expected_text [format %08X $expected]
    if {![dict exists $reads $copy]} {
        say [format "%-6s %-10s %-10s %5s  %s" $copy $expected_text - - "no result"]
        fail "copy $copy gave no result"
        continue
    }
    if {[dict get $reads $copy] eq "none"} {
        say [format "%-6s %-10s %-10s %5s  %s" $copy $expected_text - - "no response"]
        fail "copy $copy gave no response to the read"
        continue
    }
    lassign [dict get $reads $copy] value ready response waits
    set value [string toupper $value]
    if {![string is xdigit -strict $value] || $ready ne "1" || $response ne "0"} {
        set result "unknown or error"
        fail "copy $copy read $value with hreadyout $ready and hresp $response"
    } elseif {[scan $value %x] != $expected} {
        set result [format "bits %08X wrong" [expr {[scan $value %x] ^ $expected}]]
        fail "copy $copy read $value, expected $expected_text"
    } else {
        set result ok
    }
    say [format "%-6s %-10s %-10s %5d  %s" $copy $expected_text $value $waits $result]
}

finish "ID twins" [format "ID reads %08X, and moving each of its %d tied bits to its twin flips that bit alone" \
    $release_id $id_tie_bits]
