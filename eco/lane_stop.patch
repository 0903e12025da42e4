diff -ruN a/rtl/rlm_elastic_buffer.sv b/rtl/rlm_elastic_buffer.sv
--- a/rtl/rlm_elastic_buffer.sv
+++ b/rtl/rlm_elastic_buffer.sv
@@ -5,6 +5,7 @@
   input  logic        lane_req,       // buffer reset request in lane_clk
   input  logic        wr_valid,
   input  logic        wr_tag,
+  input  logic        wr_confirmed,   // the boundary's pilot check passed
   input  logic [63:0] wr_data,
   output logic        lane_overflow,  // sticky until the next buffer reset
 
@@ -13,11 +14,13 @@
   input  logic        core_req,       // buffer reset request in core_clk
   output logic        core_req_q,     // the same, registered, for the reader
   input  logic        link_up,        // core register, synchronized here
+  input  logic        mb_lock,        // lane status, synchronized into core_clk
   input  logic        pop,            // only while head_valid
   output logic        head_valid,
   output logic        head_tag,
   output logic [63:0] head_data,
-  output logic        full            // eight or more words, one cycle late
+  output logic        full,           // eight or more words, one cycle late
+  output logic        stopped         // the lane clock stopped, boundary not yet trusted
 );
 
   function automatic logic [3:0] to_gray(input logic [3:0] value);
@@ -104,9 +107,15 @@
     end
   end
 
+  // Until the lane side sees the link up, only a boundary confirmed by its pilot check is
+  // tagged, so a lane whose count has shifted gives its reader nothing to hold.
+  logic tag_in;
+
+  assign tag_in = wr_tag && (released || wr_confirmed);
+
   always_ff @(posedge lane_clk) begin
     if (!lane_req && wr_valid) begin
-      entry[wr_ptr[2:0]] <= {wr_tag, wr_data};
+      entry[wr_ptr[2:0]] <= {tag_in, wr_data};
     end
   end
 
@@ -145,9 +154,61 @@
   // An entry is sampled once, when the synchronized write pointer first
   // covers it, and then held here until popped. Sampling it again could
   // catch the writer lapping the entry.
+  logic entry_tag;
+
+  assign entry_tag = entry[rd_ptr[2:0]][64];
+
   always_ff @(posedge core_clk) begin
     if (load) begin
-      {head_tag, head_data} <= entry[rd_ptr[2:0]];
+      head_tag <= entry_tag && !stopped;
+      head_data <= entry[rd_ptr[2:0]][63:0];
+    end
+  end
+
+  // STOP WATCH
+  // A running lane moves its synchronized pointer at least every GAP core cycles: one word
+  // period (C / W core cycles), the 850 ps delay bound of the pointer bits and one cycle of
+  // first-stage phase. A pointer held one cycle longer belongs to a stopped lane clock.
+  localparam longint LANE_PERIOD_FS = 2712674;           // 368.64 MHz
+  localparam longint POINTER_DELAY_FS = 850000;
+  localparam longint GAP_NUMERATOR = longint'(rlm_grade_pkg::PACER_MODULUS) * (LANE_PERIOD_FS + POINTER_DELAY_FS);
+  localparam longint GAP_DENOMINATOR = longint'(rlm_grade_pkg::PACER_STEP) * LANE_PERIOD_FS;
+  localparam logic [2:0] GAP = 3'(GAP_NUMERATOR / GAP_DENOMINATOR + 1);
+  localparam logic [2:0] IDLE = 3'd7;                    // not watched until the pointer moves
+
+  logic [3:0] wr_gray_seen;
+  logic [2:0] quiet;                                     // core cycles left before a stall
+  logic       watch;
+  logic       moved;
+  logic       stalled;
+
+  assign watch = mb_lock && !core_req_q;
+  assign moved = wr_gray_core != wr_gray_seen;
+  assign stalled = quiet == 3'd0;
+
+  always_ff @(posedge core_clk) begin
+    wr_gray_seen <= wr_gray_core;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!watch) begin
+      quiet <= IDLE;
+    end else if (moved) begin
+      quiet <= GAP;
+    end else if (!stalled && quiet != IDLE) begin
+      quiet <= quiet - 3'd1;
+    end
+  end
+
+  // After a stall the first tagged word loaded is discarded. Its pilot check or the block
+  // itself can predate the stop, having waited in the receiver pipeline.
+  always_ff @(posedge core_clk) begin
+    if (!watch) begin
+      stopped <= 1'b0;
+    end else if (!moved && quiet == 3'd1) begin
+      stopped <= 1'b1;
+    end else if (load && entry_tag && !stalled) begin
+      stopped <= 1'b0;
     end
   end
 
diff -ruN a/rtl/rlm_grade_pkg.sv b/rtl/rlm_grade_pkg.sv
--- a/rtl/rlm_grade_pkg.sv
+++ b/rtl/rlm_grade_pkg.sv
@@ -5,12 +5,12 @@
   // 1.25 GHz: 18,432 lane words in 62,500 core cycles
   localparam int unsigned PACER_STEP = 4608;
   localparam int unsigned PACER_MODULUS = 15625;
-  localparam logic [31:0] ID_VALUE = 32'h524C_4D12;
+  localparam logic [31:0] ID_VALUE = 32'h524C_4D13;
 `else
   // 1.0625 GHz: 18,432 lane words in 53,125 core cycles
   localparam int unsigned PACER_STEP = 18432;
   localparam int unsigned PACER_MODULUS = 53125;
-  localparam logic [31:0] ID_VALUE = 32'h524C_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h524C_4D03;
 `endif
 
 endpackage
diff -ruN a/rtl/rlm_lane_rx.sv b/rtl/rlm_lane_rx.sv
--- a/rtl/rlm_lane_rx.sv
+++ b/rtl/rlm_lane_rx.sv
@@ -7,7 +7,8 @@
   output logic        wr_tag,         // first block of a multiblock
   output logic [63:0] wr_data,        // descrambled payload
   output logic        block_lock,
-  output logic        mb_lock
+  output logic        mb_lock,
+  output logic        boundary_confirmed // pilot passed before this multiblock, since the lock
 );
 
   // INPUT REGISTER AND WINDOW
@@ -106,7 +107,7 @@
   logic [3:0] sync_history;           // previous four sync bits
   logic [4:0] position;               // block position in the multiblock
   logic       pilot;
-  logic       have_first;
+  logic       have_first;             // after the lock: a pilot passed since the lock
   logic       missed;
 
   assign pilot = (sync_history == 4'b0000) && sync_bit;
@@ -126,7 +127,9 @@
         if (have_first && position == 5'd31) begin
           mb_lock <= 1'b1;
         end
-        have_first <= 1'b1;
+        // Cleared at the lock, so the boundary right after it is not confirmed. Its pilot
+        // may lie in the pipeline from before a lane clock stop that shifted the count.
+        have_first <= !(have_first && position == 5'd31);
         missed <= 1'b0;
         position <= 5'd0;
       end else begin
@@ -140,6 +143,7 @@
       if (position == 5'd31) begin
         if (pilot) begin
           missed <= 1'b0;
+          have_first <= 1'b1;
         end else if (missed) begin
           mb_lock <= 1'b0;
           have_first <= 1'b0;
@@ -151,6 +155,8 @@
     end
   end
 
+  assign boundary_confirmed = have_first && !missed;
+
   // BUFFER WRITE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/rlm_link.sv b/rtl/rlm_link.sv
--- a/rtl/rlm_link.sv
+++ b/rtl/rlm_link.sv
@@ -40,7 +40,7 @@
   output logic         link_up_pulse,     // one cycle at release
   output logic         link_drop,         // one cycle at a drop
   output logic         release_fail,      // one cycle at a failed release
-  output logic [16:0]  drop_cause,        // DROP_CAUSE bits, valid with link_drop
+  output logic [20:0]  drop_cause,        // DROP_CAUSE bits, valid with link_drop
   output logic [3:0]   block_lock,
   output logic [3:0]   mb_lock,
   output logic [3:0]   lane_overflow      // lane-side sticky status
@@ -66,6 +66,7 @@
   logic [3:0]   head_tag;
   logic [255:0] head_data;
   logic [3:0]   full;
+  logic [3:0]   stopped;
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     logic        core_rst_n_lane;
@@ -74,6 +75,7 @@
     logic        core_req;
     logic        wr_valid;
     logic        wr_tag;
+    logic        wr_confirmed;
     logic [63:0] wr_data;
     logic        lane_block_lock;
     logic        lane_mb_lock;
@@ -104,14 +106,15 @@
     assign core_req = !core_rst_n_sync || !lane_rst_n_core;
 
     rlm_lane_rx u_lane_rx (
-      .clk        (lane_clk[lane]),
-      .rst_n      (lane_rst_n_sync[lane]),
-      .lane_data  (lane_data[lane]),
-      .wr_valid   (wr_valid),
-      .wr_tag     (wr_tag),
-      .wr_data    (wr_data),
-      .block_lock (lane_block_lock),
-      .mb_lock    (lane_mb_lock)
+      .clk                (lane_clk[lane]),
+      .rst_n              (lane_rst_n_sync[lane]),
+      .lane_data          (lane_data[lane]),
+      .wr_valid           (wr_valid),
+      .wr_tag             (wr_tag),
+      .wr_data            (wr_data),
+      .block_lock         (lane_block_lock),
+      .mb_lock            (lane_mb_lock),
+      .boundary_confirmed (wr_confirmed)
     );
 
     rlm_elastic_buffer u_buffer (
@@ -119,17 +122,20 @@
       .lane_req      (lane_req),
       .wr_valid      (wr_valid),
       .wr_tag        (wr_tag),
+      .wr_confirmed  (wr_confirmed),
       .wr_data       (wr_data),
       .lane_overflow (lane_overflow_flag),
       .core_clk      (core_clk),
       .core_req      (core_req),
       .core_req_q    (buffer_req[lane]),
       .link_up       (link_up),
+      .mb_lock       (mb_lock[lane]),
       .pop           (pop[lane]),
       .head_valid    (head_valid[lane]),
       .head_tag      (head_tag[lane]),
       .head_data     (head_data[64*lane +: 64]),
-      .full          (full[lane])
+      .full          (full[lane]),
+      .stopped       (stopped[lane])
     );
 
     rlm_sync #(.WIDTH(3)) u_status_sync (
@@ -157,6 +163,7 @@
     .buffer_req    (buffer_req),
     .block_lock    (block_lock),
     .mb_lock       (mb_lock),
+    .stopped       (stopped),
     .pop           (pop),
     .read_valid    (read_valid),
     .read_tag      (read_tag),
diff -ruN a/rtl/rlm_regs.sv b/rtl/rlm_regs.sv
--- a/rtl/rlm_regs.sv
+++ b/rtl/rlm_regs.sv
@@ -8,7 +8,7 @@
   input  logic              bus_write,
   input  logic [15:2]       bus_addr,
   // verilator lint_off UNUSEDSIGNAL
-  input  logic [31:0]       bus_wdata,        // bits 31:17 are never stored
+  input  logic [31:0]       bus_wdata,        // bits 31:21 are never stored
   // verilator lint_on UNUSEDSIGNAL
   output logic              bus_done,         // pulse
   output logic              bus_error,
@@ -21,7 +21,7 @@
   input  logic              link_up_pulse,
   input  logic              link_drop,
   input  logic              release_fail,
-  input  logic [16:0]       drop_cause,       // valid with link_drop
+  input  logic [20:0]       drop_cause,       // valid with link_drop
   input  logic [3:0]        block_lock,
   input  logic [3:0]        mb_lock,
   input  logic [3:0]        lane_overflow,
@@ -132,14 +132,14 @@
   logic [4:0]  irq_enable;
   logic [4:0]  irq_events;
   logic [4:0]  irq_clear;
-  logic [16:0] drop_status;
-  logic [16:0] drop_events;
-  logic [16:0] drop_clear;
+  logic [20:0] drop_status;
+  logic [20:0] drop_events;
+  logic [20:0] drop_clear;
 
   assign irq_events  = {link_up_pulse, release_fail, link_drop, engine_abort, engine_done};
   assign irq_clear   = (page_write && bus_addr[12:2] == 11'h008) ? bus_wdata[4:0] : 5'd0;
-  assign drop_events = link_drop ? drop_cause : 17'd0;
-  assign drop_clear  = (page_write && bus_addr[12:2] == 11'h00A) ? bus_wdata[16:0] : 17'd0;
+  assign drop_events = link_drop ? drop_cause : 21'd0;
+  assign drop_clear  = (page_write && bus_addr[12:2] == 11'h00A) ? bus_wdata[20:0] : 21'd0;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -184,7 +184,7 @@
     case (bus_addr[4:2])
       3'd0: read_group[1] <= {27'd0, irq_status};
       3'd1: read_group[1] <= {27'd0, irq_enable};
-      3'd2: read_group[1] <= {15'd0, drop_status};
+      3'd2: read_group[1] <= {11'd0, drop_status};
       3'd3: read_group[1] <= {31'd0, peak_mode_q};
       3'd4: read_group[1] <= power_fwd[31:0];
       3'd5: read_group[1] <= {16'd0, power_fwd[47:32]};
diff -ruN a/rtl/rlm_release.sv b/rtl/rlm_release.sv
--- a/rtl/rlm_release.sv
+++ b/rtl/rlm_release.sv
@@ -14,6 +14,7 @@
   input  logic [3:0]   buffer_req,          // buffer reset request per lane
   input  logic [3:0]   block_lock,          // synchronized lane status
   input  logic [3:0]   mb_lock,
+  input  logic [3:0]   stopped,             // lane clock stopped, per lane
   output logic [3:0]   pop,
 
   // READ REGISTER
@@ -26,7 +27,7 @@
   output logic         link_up_pulse,
   output logic         link_drop,
   output logic         release_fail,
-  output logic [16:0]  drop_cause
+  output logic [20:0]  drop_cause
 );
 
   localparam logic [16:0] WORD_STEP = 17'(rlm_grade_pkg::PACER_STEP);
@@ -129,19 +130,22 @@
   assign strobe_bad = (|underflow) || tags_differ || (|full) || (|block_lost) || (|mb_lost);
   assign strobe_ok = strobe && !strobe_bad;
 
-  // A buffer reset drops the link at once, without waiting for a strobe.
-  assign drop_now = link_up && ((|buffer_req) || (strobe && strobe_bad));
+  // A buffer reset or a stopped lane clock drops the link at once, without waiting for a
+  // strobe. A read at the same edge still goes out, since a stopped lane's head was
+  // written before the stop.
+  assign drop_now = link_up && ((|buffer_req) || (|stopped) || (strobe && strobe_bad));
 
   // READ
   logic read;
 
   assign read = release_ok || strobe_ok;
 
-  // Before release a lane out of multiblock lock lets its held word go,
-  // because that lane writes nothing new and the word would go stale.
+  // Before release a lane out of multiblock lock or with a stopped clock
+  // lets its held word go, because that lane writes nothing new and the word
+  // would go stale.
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
-      pop[lane] = read || (!link_up && !release_now && head_valid[lane] && (!head_tag[lane] || full[lane] || !mb_lock[lane]));
+      pop[lane] = read || (!link_up && !release_now && head_valid[lane] && (!head_tag[lane] || full[lane] || !mb_lock[lane] || stopped[lane]));
     end
   end
 
@@ -167,20 +171,20 @@
       link_up_pulse <= 1'b0;
       link_drop <= 1'b0;
       release_fail <= 1'b0;
-      drop_cause <= 17'd0;
+      drop_cause <= 21'd0;
     end else begin
       link_up_pulse <= release_ok;
       link_drop <= drop_now;
       release_fail <= release_now && !lanes_ready;
-      drop_cause <= 17'd0;
+      drop_cause <= 21'd0;
       if (release_ok) begin
         link_up <= 1'b1;
       end else if (drop_now) begin
         link_up <= 1'b0;
-        if (|buffer_req) begin
-          drop_cause <= {1'b0, mb_lost, block_lost, 8'd0};
+        if ((|buffer_req) || (|stopped)) begin
+          drop_cause <= {stopped, 1'b0, mb_lost, block_lost, 8'd0};
         end else begin
-          drop_cause <= {tags_differ, mb_lost, block_lost, full, underflow};
+          drop_cause <= {4'd0, tags_differ, mb_lost, block_lost, full, underflow};
         end
       end
     end
diff -ruN a/rtl/shanxi_rlm.sv b/rtl/shanxi_rlm.sv
--- a/rtl/shanxi_rlm.sv
+++ b/rtl/shanxi_rlm.sv
@@ -83,7 +83,7 @@
   logic         link_up_pulse;
   logic         link_drop;
   logic         release_fail;
-  logic [16:0]  drop_cause;
+  logic [20:0]  drop_cause;
   logic [3:0]   block_lock;
   logic [3:0]   mb_lock;
   logic [3:0]   lane_overflow;
diff -ruN a/tb/shanxi_rlm_tb.sv b/tb/shanxi_rlm_tb.sv
--- a/tb/shanxi_rlm_tb.sv
+++ b/tb/shanxi_rlm_tb.sv
@@ -25,11 +25,13 @@
   localparam logic [15:0] ADDR_PEAK_STATUS = 16'h004C;
   localparam logic [15:0] ADDR_ACC = 16'h2000;
   localparam logic [15:0] ADDR_CAPTURE = 16'h8000;
-  localparam logic [31:0] ID_VALUE = rlm_grade_pkg::ID_VALUE;
 
-  // GRADES
-  localparam logic [31:0] ID_1062 = 32'h524C4D02;
-  localparam logic [31:0] ID_1250 = 32'h524C4D12;
+  // ID
+  // Firmware picks the RBD rule by the grade in ID[7:4] and ignores the revision in ID[3:0].
+  localparam logic [23:0] ID_NAME = 24'h524C4D;
+  localparam logic [3:0] ID_REVISION = 4'h3;
+  localparam logic [3:0] GRADE_1062 = 4'h0;
+  localparam logic [3:0] GRADE_1250 = 4'h1;
 
   localparam int IRQ_DONE = 0;
   localparam int IRQ_ABORT = 1;
@@ -154,6 +156,7 @@
   string test_name;
   longint core_cycle = 0;
   longint unsigned seed = 0;
+  longint unsigned seed_number = 1;         // as given, before mixing
   int misses = 0;
   bit checks_armed = 0;
   real watchdog_ns = 0.0;
@@ -209,6 +212,8 @@
   real lane_offset [4] = '{default: 0};
   bit lane_retime [4] = '{default: 0};
   bit lane_hold [4] = '{default: 0};
+  int lane_skip [4] = '{default: 0};        // rising edges left out, one word each
+  event lane_fall [4];                      // lane_word names the word of the next edge
   longint lane_word [4] = '{default: 0};
   int lane_bit_offset [4] = '{default: 0};
   real lane_edge_time [4][64] = '{default: '{default: 0.0}};
@@ -252,7 +257,9 @@
       wait (clocks_go);
       forever begin
         #(lane_next[lane] - $realtime);
-        if (!lane_hold[lane]) begin
+        if (lane_skip[lane] > 0)
+          lane_skip[lane]--;
+        else if (!lane_hold[lane]) begin
           lane_clk[lane] = 1'b1;
           lane_edge_time[lane][lane_word[lane] & 63] = $realtime;
           lane_edge_word[lane][lane_word[lane] & 63] = lane_word[lane];
@@ -265,8 +272,8 @@
           lane_next[lane] += lane_period * lane_scale[lane];
           lane_word[lane]++;
         end
-        if (!lane_hold[lane])
-          lane_data[lane] = lane_word_bits(lane, lane_word[lane]);
+        lane_data[lane] = lane_word_bits(lane, lane_word[lane]);
+        ->lane_fall[lane];
       end
     end
   end
@@ -546,22 +553,31 @@
 
   // Core clock of the grade that the ID names, 0 for none
   function automatic real grade_core_mhz();
-    case (id_read)
-      ID_1062: return 1062.5;
-      ID_1250: return 1250.0;
+    if (id_read[31:8] != ID_NAME)
+      return 0.0;
+    case (id_read[7:4])
+      GRADE_1062: return 1062.5;
+      GRADE_1250: return 1250.0;
       default: return 0.0;
     endcase
   endfunction
 
   // RBD by the rule of the grade that the ID names
   function automatic int firmware_rbd();
-    case (id_read)
-      ID_1062: return int'($floor(link_delay_ps() / 941.18)) + 18;
-      ID_1250: return int'($floor(link_delay_ps() / 800.0)) + 21;
+    if (id_read[31:8] != ID_NAME)
+      return 0;
+    case (id_read[7:4])
+      GRADE_1062: return int'($floor(link_delay_ps() / 941.18)) + 18;
+      GRADE_1250: return int'($floor(link_delay_ps() / 800.0)) + 21;
       default: return 0;
     endcase
   endfunction
 
+  // The ID this bench expects, from the core period that it was given
+  function automatic logic [31:0] expected_id();
+    return {ID_NAME, core_period < 0.87 ? GRADE_1250 : GRADE_1062, ID_REVISION};
+  endfunction
+
   function automatic real sysref_period_cycles();
     return 32.0 * lane_period / core_period;
   endfunction
@@ -1349,7 +1365,7 @@
 
   task automatic clear_irq_status();
     reg_write(ADDR_IRQ_STATUS, 32'h1F);
-    reg_write(ADDR_DROP_CAUSE, 32'h1FFFF);
+    reg_write(ADDR_DROP_CAUSE, 32'h1FFFFF);
   endtask
 
   task automatic power_on();
@@ -1772,7 +1788,7 @@
     $display("average read spacing %0.4f ppm from Tw / Tc over %0d words", longest_ppm, longest_words);
     if (longest_ppm > 1.0 || longest_ppm < -1.0)
       miss($sformatf("words read %0.3f ppm off Tw / Tc over %0d words", longest_ppm, longest_words));
-    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, "no drop cause");
+    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFFF, "no drop cause");
     reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "locked, no overflow");
   endtask
 
@@ -1797,7 +1813,7 @@
                        LATE_WORD, late, first_late));
       reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1F, "only LINK_UP after release");
       reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "locked, no overflow");
-      reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, "no drop cause");
+      reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFFF, "no drop cause");
       if (core_cycle - began >= 50000)
         miss($sformatf("reset %0d took %0d cycles", run, core_cycle - began));
     end
@@ -1839,7 +1855,7 @@
   endtask
 
   task automatic check_reset_values(input string what);
-    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, what);
+    reg_expect(ADDR_ID, expected_id(), 32'hFFFFFFFF, what);
     reg_expect(ADDR_CTRL, 0, 32'h1, what);
     reg_expect(ADDR_RBD, 0, 32'h3FF, what);
     reg_expect(ADDR_CAPLEN, 15, 32'hF, what);
@@ -1848,7 +1864,7 @@
     reg_expect(ADDR_STATUS, 0, 32'h1FFFF, what);
     reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
     reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1F, what);
-    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
+    reg_expect(ADDR_DROP_CAUSE, 0, 32'hFFFFFFFF, what);
     reg_expect(ADDR_PEAK_MODE, 0, 32'hFFFFFFFF, what);
     reg_expect(ADDR_PEAK_STATUS, 0, 32'hFFFFFFFF, what);
   endtask
@@ -1983,7 +1999,7 @@
     transfer_count = 0;
     add_transfer(1'b1, 1'b0, ADDR_ID, 3'd2, 0);
     ahb_execute(1'b1);
-    if (transfer_error[0] || transfer_data[0] !== ID_VALUE)
+    if (transfer_error[0] || transfer_data[0] !== expected_id())
       miss($sformatf("first access after hresetn: error %b, data %h", transfer_error[0],
                      transfer_data[0]));
     reg_expect(ADDR_CTRL, 1, 32'h1, "CTRL kept over hresetn");
@@ -2029,7 +2045,7 @@
       reg_write(ADDR_SNAPSHOTS, 32'h3);
       wait_core_cycles(60);
       reg_expect(ADDR_SNAPSHOTS, 32'h3, 32'hFF, $sformatf("no replay after hresetn at cycle %0d", offset));
-      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "read after hresetn");
+      reg_expect(ADDR_ID, expected_id(), 32'hFFFFFFFF, "read after hresetn");
     end
     if (streams_ended != ended)
       miss("hresetn stopped the stream");
@@ -2049,7 +2065,7 @@
           core_reset(CORE_RESET_CYCLES);
         end
       join
-      if (!transfer_write[0] && !transfer_error[0] && transfer_data[0] !== ID_VALUE)
+      if (!transfer_write[0] && !transfer_error[0] && transfer_data[0] !== expected_id())
         miss($sformatf("core reset at cycle %0d of a read: OKAY with %h", offset, transfer_data[0]));
       wait_core_cycles(10);
       reg_expect(ADDR_RBD, 0, 32'h3FF, $sformatf("no replay after core reset at cycle %0d", offset));
@@ -2144,7 +2160,7 @@
     if (!stream_on)
       miss($sformatf("%s: stream stopped at word %0d", what, stream_n));
     reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1F, $sformatf("%s: LINK_UP alone", what));
-    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, $sformatf("%s: no drop cause", what));
+    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFFF, $sformatf("%s: no drop cause", what));
     reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, $sformatf("%s: locks, no lane-side overflow", what));
   endtask
 
@@ -2176,7 +2192,7 @@
         #((step + random_unit()) * core_period);
         lane_reset(reset_lane, LANE_RESET_CYCLES);
         expect_link_dropped(20, what);
-        reg_expect(ADDR_DROP_CAUSE, 32'h1100 << reset_lane, 32'h1FFFF, what);
+        reg_expect(ADDR_DROP_CAUSE, 32'h1100 << reset_lane, 32'h1FFFFF, what);
         reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'hF, what);
         sweep_release(what);
       end
@@ -2198,7 +2214,7 @@
           #(random_unit() * 20.0);
           data = 0;
           ahb_access(1'b0, ADDR_ID, 3'd2, data, error);
-          if (!error && data !== ID_VALUE)
+          if (!error && data !== expected_id())
             miss($sformatf("%s: ID read OKAY with %h", what, data));
           if (transfer_done_hclk[transfer_count - 1] - transfer_accept_hclk[transfer_count - 1] > 16)
             miss($sformatf("%s: ID read took %0d hclk cycles from its address phase", what,
@@ -2208,7 +2224,7 @@
       wait_core_cycles(4);
       reg_expect(ADDR_CTRL, 0, 32'h1, what);
       reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
-      reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
+      reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFFF, what);
       restore_link_setup();
       sweep_release(what);
     end
@@ -2237,7 +2253,7 @@
         join
         wait_core_cycles(4);
         reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
-        reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
+        reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFFF, what);
         restore_link_setup();
         sweep_release(what);
       end
@@ -2340,6 +2356,429 @@
                last_word, beat_last[0], beat_last[1]);
   endtask
 
+  // LANE CLOCK STOPS
+  // A stop leaves out the rising edges of a whole number of words. The transmitter runs on, so
+  // the lane comes back with those words lost. Its phase is the position in the multiblock of
+  // the first word lost.
+  localparam int STATE_WAITING = 0;
+  localparam int STATE_COUNTDOWN = 1;
+  localparam int STATE_UP_EARLIEST = 2;
+  localparam int STATE_UP_LATEST = 3;
+  localparam int STATE_DROPPING = 4;
+  localparam int STOP_STATES = 5;
+  localparam int STOP_LENGTHS = 21;
+  localparam int STOP_WORDS = 40;              // words followed after each release
+  localparam int STOP_RELEASE_EDGES = 16;      // SYSREF edges until the link must be back
+  localparam int STOP_DROP_CYCLES = 20;        // from the first word lost to the end of the stream
+  localparam int STOP_ROUNDS = 64;
+
+  int stop_count = 0;
+  int stop_rotation = 0;
+  int stop_fails = 0;
+  int stop_worst_drop = 0;
+  int stop_worst_edges = 0;
+  bit stop_cell [STOP_STATES * 4 * 32 * STOP_LENGTHS];
+  bit stop_phase_hit [STOP_STATES][4][32];
+  int stop_state_count [STOP_STATES];
+
+  int stop_only = -1;                          // one state alone, for a run by hand
+
+  function automatic int stop_position_state(input int position);
+    case (position)
+      0: return STATE_UP_EARLIEST;
+      1: return STATE_UP_LATEST;
+      2: return STATE_DROPPING;
+      3: return STATE_WAITING;
+      default: return STATE_COUNTDOWN;
+    endcase
+  endfunction
+
+  function automatic int stop_length(input int index);
+    int lengths [STOP_LENGTHS];
+    lengths = '{1, 2, 3, 4, 5, 8, 16, 29, 30, 31, 32, 33, 34, 35, 61, 62, 63, 64, 65, 66, 67};
+    return lengths[index];
+  endfunction
+
+  function automatic string state_name(input int state);
+    case (state)
+      STATE_WAITING: return "waiting";
+      STATE_COUNTDOWN: return "countdown";
+      STATE_UP_EARLIEST: return "up, earliest lane";
+      STATE_UP_LATEST: return "up, latest lane";
+      default: return "dropping";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] stall_bit(input int lane);
+    return 32'h20000 << lane;
+  endfunction
+
+  function automatic int lane_phase(input int lane);
+    return int'(((lane_word[lane] + lane_slip[lane]) % 32 + 32) % 32);
+  endfunction
+
+  task automatic wait_lane_fall(input int lane);
+    case (lane)
+      0: @(lane_fall[0]);
+      1: @(lane_fall[1]);
+      2: @(lane_fall[2]);
+      default: @(lane_fall[3]);
+    endcase
+  endtask
+
+  // The phase at which no stop of this run has started yet in this state and on this lane,
+  // else any
+  function automatic int next_phase(input int state, input int lane);
+    for (int k = 0; k < 32; k++)
+      if (!stop_phase_hit[state][lane][(stop_rotation + k) % 32])
+        return (stop_rotation + k) % 32;
+    return random_range(0, 31);
+  endfunction
+
+  function automatic void record_stop(input int state, input int lane, input int phase,
+                                      input int length_index);
+    stop_cell[((state * 4 + lane) * 32 + phase) * STOP_LENGTHS + length_index] = 1'b1;
+    stop_phase_hit[state][lane][phase] = 1'b1;
+    stop_state_count[state]++;
+    stop_count++;
+    $display("lane stop %0d: %s, lane %0d, phase %0d, %0d words, at %0.1f ns", stop_count,
+             state_name(state), lane, phase, stop_length(length_index), $realtime);
+  endfunction
+
+  // Takes out the edges of the given number of words from the next word at this phase on.
+  task automatic stop_lane_at(input int lane, input int phase, input int words);
+    do
+      wait_lane_fall(lane);
+    while (lane_phase(lane) != phase);
+    lane_skip[lane] = words;
+  endtask
+
+  // The stream must end soon after the first word lost.
+  task automatic expect_stop_drop(input string what, input longint stop_cycle);
+    while (stream_on && core_cycle < stop_cycle + STOP_DROP_CYCLES)
+      @(negedge core_clk);
+    if (stream_on) begin
+      miss($sformatf("%s: stream still running %0d core cycles after the stop", what,
+                     STOP_DROP_CYCLES));
+      expect_link_dropped(2000, what);
+    end
+    if (core_cycle - stop_cycle > stop_worst_drop)
+      stop_worst_drop = int'(core_cycle - stop_cycle);
+  endtask
+
+  // Every SYSREF edge that finds the link down must either release the multiblock that it
+  // marks, with the latency of a reset, or raise RELEASE_FAIL. An edge whose countdown still
+  // runs when this starts may have found the link up, so it is only held to a right release.
+  // The stream after the release is followed for STOP_WORDS words.
+  task automatic expect_stop_recovery(input string what);
+    logic [31:0] value;
+    longint edge_cycle;
+    int count_before;
+    bit released;
+    int edge_index;
+    int first_edge;
+    bit pending;
+    released = 1'b0;
+    edge_index = sysref_edge_count;
+    pending = edge_index > 0 && sysref_edges[(edge_index - 1) % SYSREF_HISTORY] + 1 + rbd_value
+                                + BEAT0_LATENCY + 2 > core_cycle;
+    if (pending)
+      edge_index--;
+    first_edge = edge_index;
+    count_before = streams_started;
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    for (int tries = 0; tries < STOP_RELEASE_EDGES && !released; tries++) begin
+      while (sysref_edge_count <= edge_index)
+        @(negedge core_clk);
+      edge_cycle = sysref_edges[edge_index % SYSREF_HISTORY];
+      while (core_cycle < edge_cycle + 1 + rbd_value + BEAT0_LATENCY + 2)
+        @(negedge core_clk);
+      if (streams_started != count_before && release_edge == edge_cycle + 1 + rbd_value) begin
+        released = 1'b1;
+        if (stream_word0 != sysref_blocks[edge_index % SYSREF_HISTORY])
+          miss($sformatf("%s: released block %0d, SYSREF marked block %0d", what, stream_word0,
+                         sysref_blocks[edge_index % SYSREF_HISTORY]));
+      end else if (streams_started != count_before) begin
+        miss($sformatf("%s: release at edge %0d is not RBD cycles after a SYSREF edge", what,
+                       release_edge));
+        return;
+      end else begin
+        reg_read(ADDR_IRQ_STATUS, value);
+        if (!value[IRQ_RELEASE_FAIL] && !(pending && edge_index == first_edge))
+          miss($sformatf("%s: SYSREF edge %0d neither released nor raised RELEASE_FAIL", what,
+                         edge_cycle));
+        if (value[IRQ_RELEASE_FAIL]) begin
+          reg_write(ADDR_IRQ_STATUS, 32'h8);
+          stop_fails++;
+        end
+      end
+      edge_index++;
+    end
+    if (!released) begin
+      miss($sformatf("%s: no release within %0d SYSREF edges", what, STOP_RELEASE_EDGES));
+      show_link_state();
+      return;
+    end
+    if (edge_index - first_edge > stop_worst_edges)
+      stop_worst_edges = edge_index - first_edge;
+    if (verbose)
+      $display("%s: released at SYSREF edge %0d after the stop", what, edge_index - first_edge);
+    while (stream_on && stream_n < STOP_WORDS)
+      @(negedge core_clk);
+    if (!stream_on)
+      miss($sformatf("%s: stream stopped at word %0d after the release", what, stream_n));
+    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1C, $sformatf("%s: LINK_UP alone", what));
+    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFFF, $sformatf("%s: no drop cause after the release", what));
+    clear_irq_status();
+  endtask
+
+  // RELEASE_FAIL is left for the edges that follow the drop.
+  task automatic clear_drop_status(input string what);
+    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h14, what);
+    reg_write(ADDR_IRQ_STATUS, 32'h17);
+    reg_write(ADDR_DROP_CAUSE, 32'h1FFFFF);
+  endtask
+
+  task automatic stop_with_link_up(input int state, input int lane, input int phase,
+                                   input int length_index);
+    string what;
+    longint stop_cycle;
+    what = $sformatf("stop of %0d words on lane %0d at phase %0d, link up", stop_length(length_index),
+                     lane, phase);
+    clear_irq_status();
+    while (stream_on && stream_n < 8)
+      @(negedge core_clk);
+    if (!stream_on)
+      miss($sformatf("%s: link not up before the stop", what));
+    stop_lane_at(lane, phase, stop_length(length_index));
+    record_stop(state, lane, phase, length_index);
+    stop_cycle = core_cycle;
+    expect_stop_drop(what, stop_cycle);
+    reg_expect(ADDR_DROP_CAUSE, stall_bit(lane), 32'hFFFFFFFF, what);
+    clear_drop_status(what);
+    expect_stop_recovery(what);
+  endtask
+
+  // The core reset takes the link down while the lanes stay locked. SYSREF stays off, so the
+  // block waits, and the next SYSREF boundary comes during or after the stop.
+  task automatic wait_for_sysref_again();
+    sysref_enable = 1'b0;
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_cycles(4);
+    restore_link_setup();
+    clear_irq_status();
+    wait_core_cycles(longint'($ceil(40.0 * lane_period / core_period)));
+  endtask
+
+  task automatic stop_while_waiting(input int lane, input int phase, input int length_index);
+    string what;
+    what = $sformatf("stop of %0d words on lane %0d at phase %0d, waiting", stop_length(length_index),
+                     lane, phase);
+    wait_for_sysref_again();
+    stop_lane_at(lane, phase, stop_length(length_index));
+    record_stop(STATE_WAITING, lane, phase, length_index);
+    sysref_enable = 1'b1;
+    expect_stop_recovery(what);
+  endtask
+
+  // The stop starts between the SYSREF edge and the release instant. Either the stall is seen
+  // first and the release fails, or the link comes up on the held words and then drops for the
+  // stall, or for the stopped lane's underflow at the first reads.
+  task automatic stop_in_countdown(input int lane, input int length_index);
+    string what;
+    int first_edge;
+    int phase;
+    int count_before;
+    longint edge_cycle;
+    longint stop_cycle;
+    logic [31:0] value;
+    wait_for_sysref_again();
+    first_edge = sysref_edge_count;
+    count_before = streams_started;
+    sysref_enable = 1'b1;
+    while (sysref_edge_count <= first_edge)
+      @(negedge core_clk);
+    edge_cycle = sysref_edges[first_edge % SYSREF_HISTORY];
+    wait_core_cycles(random_range(0, rbd_value - 5));
+    wait_lane_fall(lane);
+    phase = lane_phase(lane);
+    lane_skip[lane] = stop_length(length_index);
+    what = $sformatf("stop of %0d words on lane %0d at phase %0d, countdown", stop_length(length_index),
+                     lane, phase);
+    record_stop(STATE_COUNTDOWN, lane, phase, length_index);
+    stop_cycle = core_cycle;
+    while (core_cycle < edge_cycle + 1 + rbd_value + BEAT0_LATENCY + 2)
+      @(negedge core_clk);
+    if (streams_started == count_before) begin
+      reg_expect(ADDR_IRQ_STATUS, 32'h8, 32'h1C, $sformatf("%s: RELEASE_FAIL", what));
+      expect_stop_recovery(what);
+      return;
+    end
+    expect_stop_drop(what, stop_cycle);
+    reg_read(ADDR_DROP_CAUSE, value);
+    if (value != stall_bit(lane) && value != (32'h1 << lane))
+      miss($sformatf("%s: DROP_CAUSE %h after a release in the stop, expected the stall or the underflow of the lane",
+                     what, value));
+    reg_expect(ADDR_IRQ_STATUS, 32'h14, 32'h1C, $sformatf("%s: LINK_UP and LINK_DROP", what));
+    reg_write(ADDR_IRQ_STATUS, 32'h17);
+    reg_write(ADDR_DROP_CAUSE, 32'h1FFFFF);
+    expect_stop_recovery(what);
+  endtask
+
+  // A lane reset drops the link. Another lane stops during that buffer reset, or the reset lane
+  // stops at the edge after its reset pin rises, while its synchronizer still holds it in reset.
+  task automatic stop_while_dropping(input int lane, input int phase, input int length_index);
+    string what;
+    int reset_lane;
+    int words;
+    reset_lane = random_range(0, 3);
+    what = $sformatf("stop of %0d words on lane %0d at phase %0d, lane %0d reset",
+                     stop_length(length_index), lane, phase, reset_lane);
+    clear_irq_status();
+    while (stream_on && stream_n < 8)
+      @(negedge core_clk);
+    if (!stream_on)
+      miss($sformatf("%s: link not up before the reset", what));
+    wait_lane_fall(reset_lane);
+    lane_rst_n[reset_lane] = 1'b0;
+    if (reset_lane == lane) begin
+      words = LANE_RESET_CYCLES + (phase - lane_phase(lane) + 32) % 32;
+      repeat (words)
+        wait_lane_fall(lane);
+      lane_rst_n[reset_lane] = 1'b1;
+      lane_skip[lane] = stop_length(length_index);
+    end else begin
+      repeat (2)
+        wait_lane_fall(reset_lane);
+      stop_lane_at(lane, phase, stop_length(length_index));
+      repeat (LANE_RESET_CYCLES + 2)
+        wait_lane_fall(reset_lane);
+      lane_rst_n[reset_lane] = 1'b1;
+    end
+    record_stop(STATE_DROPPING, lane, phase, length_index);
+    if (stream_on)
+      miss($sformatf("%s: stream still running", what));
+    reg_expect(ADDR_DROP_CAUSE, 32'h1100 << reset_lane, 32'hFFFFFFFF, what);
+    clear_drop_status(what);
+    expect_stop_recovery(what);
+  endtask
+
+  // New lane offsets with the given lanes earliest and latest, then a release from fresh locks.
+  task automatic skew_lanes(input int earliest, input int latest);
+    real base;
+    real spread;
+    sysref_enable = 1'b0;
+    spread = 0.5 + random_unit() * 3.5;
+    base = random_unit() * (4.0 - spread);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane == earliest)
+        lane_offset[lane] = base;
+      else if (lane == latest)
+        lane_offset[lane] = base + spread;
+      else
+        lane_offset[lane] = base + spread * (0.1 + 0.8 * random_unit());
+      lane_bit_offset[lane] = random_range(1, 65);
+      scrambler[lane] = 58'(random64());
+      lane_slip[lane] = 0;
+      lane_retime[lane] = 1'b1;
+    end
+    fork
+      lane_reset(0, LANE_RESET_CYCLES);
+      lane_reset(1, LANE_RESET_CYCLES);
+      lane_reset(2, LANE_RESET_CYCLES);
+      lane_reset(3, LANE_RESET_CYCLES);
+    join
+    sweep_release($sformatf("lanes skewed by %0.2f words, lane %0d earliest, lane %0d latest", spread,
+                            earliest, latest));
+    clear_irq_status();
+  endtask
+
+  // Each round gives every state one stop. Over 21 rounds every state meets every length. In
+  // 64 rounds every lane takes each state 16 times, at the phases not yet reached from the
+  // rotation on, so that odd and even seeds together reach all 32 phases of every lane in
+  // every state but the countdown, whose phase follows the release instant.
+  task automatic lane_stop_sweep(input int rounds);
+    int earliest;
+    int latest;
+    int index;
+    int lane;
+    int state;
+    int covered;
+    int phases;
+    string text;
+    stop_rotation = 16 * int'(seed_number % 2);
+    index = random_range(0, STOP_LENGTHS - 1);
+    for (int i = 0; i < STOP_STATES * 4 * 32 * STOP_LENGTHS; i++)
+      stop_cell[i] = 1'b0;
+    for (int s = 0; s < STOP_STATES; s++)
+      for (int i = 0; i < 4; i++)
+        for (int p = 0; p < 32; p++)
+          stop_phase_hit[s][i][p] = 1'b0;
+    for (int i = 0; i < STOP_STATES; i++)
+      stop_state_count[i] = 0;
+    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
+    for (int round = 0; round < rounds; round++) begin
+      earliest = round % 4;
+      latest = (earliest + 1 + (round / 16) % 3) % 4;
+      skew_lanes(earliest, latest);
+      for (int position = 0; position < STOP_STATES; position++) begin
+        index = (index + 8) % STOP_LENGTHS;
+        if (stop_only >= 0 && stop_only != stop_position_state(position))
+          continue;
+        case (position)
+          0: stop_with_link_up(STATE_UP_EARLIEST, earliest, next_phase(STATE_UP_EARLIEST, earliest), index);
+          1: stop_with_link_up(STATE_UP_LATEST, latest, next_phase(STATE_UP_LATEST, latest), index);
+          2: begin
+            lane = (round + 2) % 4;
+            stop_while_dropping(lane, next_phase(STATE_DROPPING, lane), index);
+          end
+          3: begin
+            lane = (round + 3) % 4;
+            stop_while_waiting(lane, next_phase(STATE_WAITING, lane), index);
+          end
+          default: stop_in_countdown(round % 4, index);
+        endcase
+      end
+    end
+
+    // COVERAGE OF THE STOPS
+    covered = 0;
+    for (int i = 0; i < STOP_STATES * 4 * 32 * STOP_LENGTHS; i++)
+      covered += int'(stop_cell[i]);
+    $display("lane stops: %0d, reaching %0d of %0d cells of state, lane, phase and length", stop_count,
+             covered, STOP_STATES * 4 * 32 * STOP_LENGTHS);
+    for (state = 0; state < STOP_STATES; state++)
+      $display("  %0d stops %s", stop_state_count[state], state_name(state));
+    for (state = 0; state < STOP_STATES; state++) begin
+      text = "";
+      for (int i = 0; i < 4; i++) begin
+        phases = 0;
+        for (int p = 0; p < 32; p++)
+          phases += int'(stop_phase_hit[state][i][p]);
+        text = {text, $sformatf(" %0d", phases)};
+        if (stop_only < 0 && state != STATE_COUNTDOWN && phases < (rounds < 128 ? rounds / 4 : 32))
+          miss($sformatf("lane stops reached %0d phases of lane %0d %s", phases, i, state_name(state)));
+      end
+      $display("  phases reached per lane %s:%s", state_name(state), text);
+    end
+    $display("  %0d failed releases, links dropped within %0d core cycles of a stop, back within %0d SYSREF edges",
+             stop_fails, stop_worst_drop, stop_worst_edges);
+  endtask
+
+  task automatic test_lane_stops();
+    int rounds;
+    longint late;
+    if (!$value$plusargs("rounds=%d", rounds))
+      rounds = STOP_ROUNDS;
+    if (!$value$plusargs("stop_state=%d", stop_only))
+      stop_only = -1;
+    other_mix = 1'b1;
+    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
+    bring_link_up(late);
+    clear_irq_status();
+    lane_stop_sweep(rounds);
+  endtask
+
   // A lane running fast from word first_word on must drop the link at the first strobe at which
   // it holds eight words by its own edges, give or take a word for edges that fall together.
   // The window puts that drop no earlier than the lane's margin to its upper edge over the
@@ -2463,7 +2902,7 @@
     spoiled_to[lane] = reference_block() + 1000;
     expect_link_dropped(600, "moved multiblock boundary");
     spoiled_to[lane] = reference_block() + 8;
-    reg_expect(ADDR_DROP_CAUSE, 32'h1000 << lane, 32'h1FFFF,
+    reg_expect(ADDR_DROP_CAUSE, 32'h1000 << lane, 32'h1FFFFF,
                $sformatf("multiblock boundary moved on lane %0d", lane));
     reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after a moved multiblock boundary");
     clear_irq_status();
@@ -2476,11 +2915,14 @@
     expect_rerelease("after a silent lane");
 
     // STOPPED LANE CLOCK
+    // The stalled write pointer is seen before any lane underflows, so the drop shows the stall
+    // of lane 2 alone.
     lane_hold[2] = 1'b1;
     expect_link_dropped(300, "stopped lane clock");
     wait_core_cycles(100);
     lane_hold[2] = 1'b0;
-    expect_drop_cause(2, "underflow on lane 2");
+    reg_expect(ADDR_DROP_CAUSE, stall_bit(2), 32'hFFFFFFFF, "stall of lane 2 alone");
+    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after a stopped lane clock");
     clear_irq_status();
     expect_rerelease("after a stopped lane clock");
 
@@ -2552,7 +2994,7 @@
     stream_lapped = 1'b1;
     core_stretch = 12.0 * lane_period;
     expect_link_dropped(100, "stopped core clock");
-    reg_expect(ADDR_DROP_CAUSE, 32'h000F0, 32'h1FFFF, "core-side overflow after the core clock stopped");
+    reg_expect(ADDR_DROP_CAUSE, 32'h000F0, 32'h1FFFFF, "core-side overflow after the core clock stopped");
     reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after the core clock stopped");
     reg_expect(ADDR_LINK_STATUS, 32'hFFF, 32'hFFF, "lane-side overflow after the core clock stopped");
     clear_irq_status();
@@ -2694,6 +3136,10 @@
     end
     if (positions != 8'hFF)
       miss($sformatf("the last word of an aborted capture missed some banks: %b", positions));
+
+    // LANE CLOCK STOPS
+    clear_irq_status();
+    lane_stop_sweep(STOP_ROUNDS);
   endtask
 
   task automatic test_short();
@@ -2957,7 +3403,7 @@
     add_transfer(1'b1, 1'b1, ADDR_SNAPSHOTS, 3'd1, 32'h9);
     add_transfer(1'b1, 1'b0, ADDR_SNAPSHOTS, 3'd2, 0);
     ahb_execute(1'b0);
-    if (transfer_error[1] || transfer_data[1] !== ID_VALUE)
+    if (transfer_error[1] || transfer_data[1] !== expected_id())
       miss($sformatf("pipelined ID read: %b %h", transfer_error[1], transfer_data[1]));
     if (transfer_error[4] || transfer_data[4][9:0] !== 10'h77)
       miss($sformatf("pipelined RBD read: %b %h", transfer_error[4], transfer_data[4]));
@@ -3073,6 +3519,7 @@
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("period_ns=%f", period))
       period = 0.941;
+    seed_number = seed_value;
     seed = mix64(seed_value + 64'h1234);
     random_state = seed;
     core_period = period;
@@ -3092,6 +3539,8 @@
       "workload": watchdog_ns = 900000.0;
       "latency": watchdog_ns = 300000.0;
       "short": watchdog_ns = 700000.0;
+      "link_errors": watchdog_ns = 1000000.0;
+      "lane_stops": watchdog_ns = 800000.0;
       default: watchdog_ns = 400000.0;
     endcase
     power_on();
@@ -3105,6 +3554,7 @@
       "local_peaks": test_local_peaks();
       "registers": test_registers();
       "reset_sweep": test_reset_sweep();
+      "lane_stops": test_lane_stops();
       default: miss($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d beats checked, %0d releases, %0d stream stops", beats_checked, streams_started,
