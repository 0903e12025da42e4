diff -ruN a/rtl/rlm_compute.sv b/rtl/rlm_compute.sv
--- a/rtl/rlm_compute.sv
+++ b/rtl/rlm_compute.sv
@@ -20,6 +20,7 @@
   input  logic              start,           // pulse, ignored while busy
   input  logic [3:0]        cap_blocks,      // N = 256 * (cap_blocks + 1), sampled at start
   input  logic [7:0]        snapshots_m1,    // S = snapshots_m1 + 1, sampled at start
+  input  logic              peak_local,      // list local maxima, steady while busy
 
   // STATUS
   output logic              busy,
@@ -31,6 +32,7 @@
   // RESULTS
   output logic [47:0]       power_fwd,
   output logic [47:0]       power_rev,
+  output logic [3:0]        peak_valid,
   output logic [3:0][8:0]   peak_lag,        // entry 0 is the largest
   output logic [3:0][47:0]  peak_mag,
 
@@ -282,10 +284,12 @@
     .clk              (correlator_clk),
     .rst_n            (core_rst_n),
     .go               (peak_go),
+    .local_mode       (peak_local),
     .peak_done        (peak_done),
     .acc_read_enable  (peak_read_enable),
     .acc_read_address (peak_read_address),
     .acc_read_data    (acc_read_data),
+    .peak_valid       (peak_valid),
     .peak_lag         (peak_lag),
     .peak_mag         (peak_mag)
   );
diff -ruN a/rtl/rlm_peak.sv b/rtl/rlm_peak.sv
--- a/rtl/rlm_peak.sv
+++ b/rtl/rlm_peak.sv
@@ -1,8 +1,9 @@
-// Keeps the four largest lag magnitudes after the last snapshot.
+// Keeps the four largest lag magnitudes, or the four largest local maxima, after the last snapshot.
 module rlm_peak (
   input  logic                clk,                 // correlator gated clock
   input  logic                rst_n,
   input  logic                go,                  // pulse, starts the pass
+  input  logic                local_mode,          // list local maxima only, steady during the pass
   output logic                peak_done,           // pulse
 
   // ACCUMULATOR READS
@@ -11,6 +12,7 @@
   input  logic [383:0]        acc_read_data,       // three edges after the request
 
   // LIST, ENTRY 0 IS THE LARGEST
+  output logic [3:0]          peak_valid,
   output logic [3:0][8:0]     peak_lag,
   output logic [3:0][47:0]    peak_mag
 );
@@ -95,20 +97,83 @@
     end
   end
 
-  // MAGNITUDE
+  // MAGNITUDE OF EACH LAG
+  logic        valid_raw;
+  logic        last_raw;
+  logic [8:0]  lag_raw;
+  logic [47:0] mag_raw;
+  logic [47:0] mag_sum;
+
+  assign mag_sum = larger + 48'(smaller_half);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid_raw <= 1'b0;
+      last_raw  <= 1'b0;
+    end else begin
+      valid_raw <= valid_order;
+      last_raw  <= valid_order && lag_order == 9'd511;
+    end
+    lag_raw <= lag_order;
+    mag_raw <= mag_sum;
+  end
+
+  // RUNS OF EQUAL MAGNITUDE
+  // A run is judged when a different value arrives, and the run that ends at lag 511
+  // one cycle later. It is a local maximum if it was entered from below and is left
+  // downwards; the lags before 0 and after 511 count as lower than every value.
+  logic        first_raw;
+  logic        higher;
+  logic        lower;
+  logic        run_end;
+  logic        flush;
+  logic        rising;
+  logic [8:0]  run_lag;
+  logic [47:0] run_mag;
+  logic        maximum;
+
+  assign first_raw = lag_raw == 9'd0;
+  assign higher    = mag_raw > run_mag;
+  assign lower     = mag_raw < run_mag;
+  assign run_end   = valid_raw && (first_raw || higher || lower);
+  assign maximum   = rising && ((valid_raw && !first_raw && lower) || flush);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush  <= 1'b0;
+      rising <= 1'b0;
+    end else begin
+      flush <= valid_raw && last_raw;
+      if (run_end)
+        rising <= first_raw || higher;
+    end
+    if (run_end) begin
+      run_lag <= lag_raw;
+      run_mag <= mag_raw;
+    end
+  end
+
+  // CANDIDATE
+  // Every lag is a candidate for the largest values, and only a judged maximum for
+  // local maxima, at the lowest lag of its run.
   logic        valid_mag;
   logic        last_mag;
   logic [8:0]  lag_mag;
   logic [47:0] magnitude;
 
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       valid_mag <= 1'b0;
-    else
+      last_mag  <= 1'b0;
+    end else if (local_mode) begin
+      valid_mag <= maximum;
+      last_mag  <= flush;
+    end else begin
       valid_mag <= valid_order;
-    lag_mag   <= lag_order;
-    last_mag  <= lag_order == 9'd511;
-    magnitude <= larger + 48'(smaller_half);
+      last_mag  <= valid_order && lag_order == 9'd511;
+    end
+    lag_mag   <= local_mode ? run_lag : lag_order;
+    magnitude <= local_mode ? run_mag : mag_sum;
   end
 
   // SORTED INSERT
@@ -129,13 +194,13 @@
     end
   end
 
+  // The pass clears the whole list, so a shorter list of local maxima keeps no entry
+  // of an earlier sequence, and an invalid entry reads 0.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || go) begin
       entry_valid <= '0;
       peak_lag    <= '0;
       peak_mag    <= '0;
-    end else if (go) begin
-      entry_valid <= '0;
     end else if (valid_mag) begin
       for (int entry = 0; entry < 4; entry++) begin
         if (insert[entry]) begin
@@ -158,7 +223,9 @@
     if (!rst_n)
       peak_done <= 1'b0;
     else
-      peak_done <= valid_mag && last_mag;
+      peak_done <= last_mag;
   end
 
+  assign peak_valid = entry_valid;
+
 endmodule
diff -ruN a/rtl/rlm_regs.sv b/rtl/rlm_regs.sv
--- a/rtl/rlm_regs.sv
+++ b/rtl/rlm_regs.sv
@@ -37,6 +37,8 @@
   input  logic [7:0]        snapshot_index,
   input  logic [47:0]       power_fwd,
   input  logic [47:0]       power_rev,
+  output logic              peak_local,       // PEAK_MODE.LOCAL sampled at start
+  input  logic [3:0]        peak_valid,
   input  logic [3:0][8:0]   peak_lag,
   input  logic [3:0][47:0]  peak_mag,
 
@@ -51,7 +53,7 @@
   output logic              irq               // core_clk level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524C_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h524C_4D02;
 
   // ADDRESS DECODE
   logic        page;
@@ -72,6 +74,7 @@
   // CONFIGURATION
   logic [3:0] caplen_q;
   logic [7:0] snapshots_q;
+  logic       peak_mode_q;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -79,12 +82,14 @@
       rbd         <= '0;
       caplen_q    <= 4'd15;
       snapshots_q <= '0;
+      peak_mode_q <= 1'b0;
     end else if (page_write) begin
       case (bus_addr[12:2])
         11'h001: link_en     <= bus_wdata[0];
         11'h002: rbd         <= bus_wdata[9:0];
         11'h003: caplen_q    <= bus_wdata[3:0];
         11'h004: snapshots_q <= bus_wdata[7:0];
+        11'h00B: peak_mode_q <= bus_wdata[0];
         default: ;
       endcase
     end
@@ -103,11 +108,15 @@
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       start          <= 1'b0;
+      peak_local     <= 1'b0;
       status_done    <= 1'b0;
       status_aborted <= 1'b0;
     end else begin
       start <= start_write & ~engine_busy;
       if (start) begin
+        peak_local <= peak_mode_q;
+      end
+      if (start) begin
         status_done    <= 1'b0;
         status_aborted <= 1'b0;
       end else begin
@@ -176,6 +185,7 @@
       3'd0: read_group[1] <= {27'd0, irq_status};
       3'd1: read_group[1] <= {27'd0, irq_enable};
       3'd2: read_group[1] <= {15'd0, drop_status};
+      3'd3: read_group[1] <= {31'd0, peak_mode_q};
       3'd4: read_group[1] <= power_fwd[31:0];
       3'd5: read_group[1] <= {16'd0, power_fwd[47:32]};
       3'd6: read_group[1] <= power_rev[31:0];
@@ -190,6 +200,9 @@
         default: read_group[group] <= '0;
       endcase
     end
+    if (bus_addr[4:2] == 3'd3) begin
+      read_group[2] <= {27'd0, peak_local, peak_valid};
+    end
   end
 
   assign read_value = (bus_addr[12:7] == 6'd0) ? read_group[bus_addr[6:5]] : 32'd0;
diff -ruN a/rtl/shanxi_rlm.sv b/rtl/shanxi_rlm.sv
--- a/rtl/shanxi_rlm.sv
+++ b/rtl/shanxi_rlm.sv
@@ -135,6 +135,8 @@
   logic [7:0]        snapshot_index;
   logic [47:0]       power_fwd;
   logic [47:0]       power_rev;
+  logic              peak_local;
+  logic [3:0]        peak_valid;
   logic [3:0][8:0]   peak_lag;
   logic [3:0][47:0]  peak_mag;
   logic              mem_req;
@@ -158,6 +160,7 @@
     .start          (start),
     .cap_blocks     (cap_blocks),
     .snapshots_m1   (snapshots_m1),
+    .peak_local     (peak_local),
     .busy           (busy),
     .done           (engine_done),
     .aborted        (engine_abort),
@@ -165,6 +168,7 @@
     .snapshot_index (snapshot_index),
     .power_fwd      (power_fwd),
     .power_rev      (power_rev),
+    .peak_valid     (peak_valid),
     .peak_lag       (peak_lag),
     .peak_mag       (peak_mag),
     .mem_req        (mem_req),
@@ -274,6 +278,8 @@
     .snapshot_index (snapshot_index),
     .power_fwd      (power_fwd),
     .power_rev      (power_rev),
+    .peak_local     (peak_local),
+    .peak_valid     (peak_valid),
     .peak_lag       (peak_lag),
     .peak_mag       (peak_mag),
     .mem_req        (mem_req),
diff -ruN a/model/rlm_model_pkg.sv b/model/rlm_model_pkg.sv
--- a/model/rlm_model_pkg.sv
+++ b/model/rlm_model_pkg.sv
@@ -158,28 +158,53 @@
     power_r = longint'(48'(power_r + snapshot_power_r(samples)));
   endfunction
 
-  // Lags in order; a lag enters below every entry of equal or larger magnitude
-  function automatic void find_peaks();
-    int filled;
-    filled = 0;
+  // Lags in order; a candidate enters below every valid entry of equal or larger
+  // magnitude. With local_maxima set, only the lowest lag of a run of equal magnitudes
+  // whose neighbours are both lower is a candidate, and lags -1 and 512 count as
+  // lower than every value.
+  int peak_count = 0;
+
+  function automatic void find_peaks(input bit local_maxima = 1'b0);
+    logic [47:0] m [LAGS];
+    for (int e = 0; e < 4; e++) begin
+      peak_mag[e] = '0;
+      peak_lag[e] = 0;
+    end
+    peak_count = 0;
+    for (int k = 0; k < LAGS; k++)
+      m[k] = magnitude(acc_re[k], acc_im[k]);
     for (int k = 0; k < LAGS; k++) begin
-      logic [47:0] m;
-      int position;
-      m = magnitude(acc_re[k], acc_im[k]);
-      position = 0;
-      for (int e = 0; e < filled; e++)
-        if (peak_mag[e] >= m)
-          position++;
-      if (position < 4) begin
-        for (int e = 3; e > position; e--) begin
-          peak_mag[e] = peak_mag[e - 1];
-          peak_lag[e] = peak_lag[e - 1];
-        end
-        peak_mag[position] = m;
-        peak_lag[position] = k;
-        if (filled < 4)
-          filled++;
+      int last;
+      last = k;
+      if (local_maxima) begin
+        if (k > 0 && m[k - 1] == m[k])
+          continue;
+        while (last + 1 < LAGS && m[last + 1] == m[k])
+          last++;
+        if (k > 0 && m[k - 1] > m[k])
+          continue;
+        if (last + 1 < LAGS && m[last + 1] > m[k])
+          continue;
+      end
+      insert_peak(k, m[k]);
+    end
+  endfunction
+
+  function automatic void insert_peak(input int k, input logic [47:0] value);
+    int position;
+    position = 0;
+    for (int e = 0; e < peak_count; e++)
+      if (peak_mag[e] >= value)
+        position++;
+    if (position < 4) begin
+      for (int e = 3; e > position; e--) begin
+        peak_mag[e] = peak_mag[e - 1];
+        peak_lag[e] = peak_lag[e - 1];
       end
+      peak_mag[position] = value;
+      peak_lag[position] = k;
+      if (peak_count < 4)
+        peak_count++;
     end
   endfunction
 
diff -ruN a/tb/shanxi_rlm_tb.sv b/tb/shanxi_rlm_tb.sv
--- a/tb/shanxi_rlm_tb.sv
+++ b/tb/shanxi_rlm_tb.sv
@@ -16,14 +16,16 @@
   localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0020;
   localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0024;
   localparam logic [15:0] ADDR_DROP_CAUSE = 16'h0028;
+  localparam logic [15:0] ADDR_PEAK_MODE = 16'h002C;
   localparam logic [15:0] ADDR_POWER_F_LO = 16'h0030;
   localparam logic [15:0] ADDR_POWER_F_HI = 16'h0034;
   localparam logic [15:0] ADDR_POWER_R_LO = 16'h0038;
   localparam logic [15:0] ADDR_POWER_R_HI = 16'h003C;
   localparam logic [15:0] ADDR_PEAK = 16'h0040;
+  localparam logic [15:0] ADDR_PEAK_STATUS = 16'h004C;
   localparam logic [15:0] ADDR_ACC = 16'h2000;
   localparam logic [15:0] ADDR_CAPTURE = 16'h8000;
-  localparam logic [31:0] ID_VALUE = 32'h524C4D01;
+  localparam logic [31:0] ID_VALUE = 32'h524C4D02;
 
   localparam int IRQ_DONE = 0;
   localparam int IRQ_ABORT = 1;
@@ -53,6 +55,10 @@
   localparam int MODE_EDGES = 1;
   localparam int MODE_TIES = 2;
   localparam int MODE_RISING = 3;
+  localparam int MODE_PROFILE = 4;
+
+  localparam int SHAPE_REFLECTIONS = 0;
+  localparam int SHAPE_NON_DECREASING = 1;
 
   localparam int FAULT_NONE = 0;
   localparam int FAULT_HEADER = 1;
@@ -271,14 +277,16 @@
   int mode_count = 0;
   longint mode_from [32] = '{default: 0};
   int mode_kind [32] = '{default: 0};
+  int mode_shape [32] = '{default: 0};
+  longint mode_anchor [32] = '{default: 0};
 
-  function automatic int data_mode(input longint block);
-    int kind;
-    kind = MODE_RANDOM;
+  function automatic int mode_entry(input longint block);
+    int entry;
+    entry = -1;
     for (int i = 0; i < mode_count; i++)
       if (mode_from[i] <= block)
-        kind = mode_kind[i];
-    return kind;
+        entry = i;
+    return entry;
   endfunction
 
   // The new mode starts a few blocks ahead of every lane.
@@ -299,11 +307,69 @@
     return table_values[(pick >> 3) % 24];
   endfunction
 
+  // PROFILE DATA
+  // The forward stream is one impulse at the first sample of the anchor word and zero around
+  // it, so C[k] is the impulse times the reverse sample k after it. Each reverse sample
+  // carries a level of the shape in I or in Q with either sign, which makes M[k] exactly
+  // the level times the impulse.
+  localparam int IMPULSE = 1536;
+
+  function automatic int profile_level(input int shape, input int lag);
+    case (shape)
+      // A strong reflection of 3, 8, 8, 9, 2 at lags 9 to 13, a weaker one that is a plateau
+      // with a flat step on its falling flank, and a maximum at lag 0 equal to the plateau.
+      // The release 1.0 rule lists lags 12, 10, 11 and 9 of the strong one alone.
+      SHAPE_REFLECTIONS:
+        case (lag)
+          0: return 500;
+          1: return 100;
+          9: return 600;
+          10, 11: return 1600;
+          12: return 1800;
+          13: return 400;
+          60: return 200;
+          61, 62, 63: return 500;
+          64, 65: return 300;
+          66: return 100;
+          default: return 0;
+        endcase
+      // Non-decreasing: a flat start, steps of four equal lags, a strict rise, a long flat
+      // step and lag 511 above it
+      default: begin
+        if (lag < 30)
+          return 100;
+        if (lag < 200)
+          return 103 + 3 * ((lag - 30) / 4);
+        if (lag < 472)
+          return 400 + lag - 200;
+        if (lag < 511)
+          return 1900;
+        return 2000;
+      end
+    endcase
+  endfunction
+
+  function automatic logic [31:0] profile_sample(input int entry, input int lane, input longint offset);
+    longint unsigned hash;
+    logic [15:0] value;
+    if (lane < 2)
+      return offset == 0 ? {16'h0000, 16'(IMPULSE * 16)} : 32'h0;
+    if (offset < 0 || offset >= LAGS)
+      return 32'h0;
+    hash = mix64(seed ^ (longint'(offset) * 64'h9E3779B97F4A7C15) ^ longint'(entry));
+    value = 16'(profile_level(mode_shape[entry], int'(offset)) * 16);
+    if (hash[0])
+      value = -value;
+    return hash[1] ? {value, 16'h0000} : {16'h0000, value};
+  endfunction
+
   function automatic logic [63:0] payload_of(input int lane, input longint block);
     longint unsigned hash;
     logic [63:0] value;
+    int entry;
     hash = mix64(seed ^ (longint'(lane) << 58) ^ (block * 64'h2545F4914F6CDD1D));
-    case (data_mode(block))
+    entry = mode_entry(block);
+    case (entry < 0 ? MODE_RANDOM : mode_kind[entry])
       MODE_EDGES: begin
         for (int c = 0; c < 4; c++)
           value[16*c +: 16] = edge_value(mix64(hash + longint'(c)));
@@ -327,6 +393,11 @@
           default: value = {16'h0000, 16'h0C00, 16'h0000, 16'h0C00};
         endcase
       end
+      MODE_PROFILE: begin
+        for (int c = 0; c < 2; c++)
+          value[32*c +: 32] = profile_sample(entry, lane,
+                                             4 * (block - mode_anchor[entry]) + 2 * (lane % 2) + c);
+      end
       default: value = hash;
     endcase
     return value;
@@ -476,10 +547,14 @@
   int rbd_value = 0;
 
   // Either lane of beat 0 names the multiblock, so a wrong lane is reported as a data miss.
+  // A whole match is taken first, because profile data repeats one lane's half.
   function automatic longint find_multiblock(input logic [127:0] beat);
     longint now_block;
     logic [127:0] expected;
     now_block = (reference_block() / 32) * 32;
+    for (longint block = now_block + 64; block >= now_block - 64 * 32; block -= 32)
+      if (beat_data(block, 0) == beat)
+        return block;
     for (longint block = now_block + 64; block >= now_block - 64 * 32; block -= 32) begin
       expected = beat_data(block, 0);
       if (expected[63:0] == beat[63:0] || expected[127:64] == beat[127:64])
@@ -1176,6 +1251,11 @@
   longint irq_cycle = 0;
   longint sequence_word0 = 0;
   longint sequence_cycle0 = 0;
+  bit peak_mode = 0;                   // PEAK_MODE.LOCAL as last written
+  bit sequence_local = 0;              // and as sampled by the last START
+
+  always @(negedge core_rst_n)
+    peak_mode = 1'b0;
 
   // The capture phase covers the wait for the first beat, so BUSY with phase 0 is only seen
   // in the last cycle of a sequence, before DONE or ABORTED shows.
@@ -1189,25 +1269,37 @@
     endcase
   endfunction
 
-  task automatic start_sequence(input int caplen_code, input int snapshots_code);
-    bit error;
-    logic [31:0] data;
+  task automatic configure_sequence(input int caplen_code, input int snapshots_code);
     reg_write(ADDR_CAPLEN, caplen_code);
     reg_write(ADDR_SNAPSHOTS, snapshots_code);
     reg_write(ADDR_IRQ_STATUS, 32'h3);
     reg_write(ADDR_IRQ_ENABLE, 32'h3);
+  endtask
+
+  task automatic issue_start();
     poll_count = 0;
     sequence_word0 = stream_word0;
     sequence_cycle0 = stream_cycle0;
-    data = 1;
+    sequence_local = peak_mode;
     transfer_count = 0;
-    add_transfer(1'b1, 1'b1, ADDR_START, 3'd2, data);
+    add_transfer(1'b1, 1'b1, ADDR_START, 3'd2, 32'h1);
     ahb_execute(1'b0);
     if (transfer_error[0])
       miss("START ended with ERROR");
     start_accept = transfer_accept[0];
   endtask
 
+  task automatic start_sequence(input int caplen_code, input int snapshots_code);
+    configure_sequence(caplen_code, snapshots_code);
+    issue_start();
+  endtask
+
+  task automatic write_peak_mode(input logic [31:0] value, input string what);
+    reg_write(ADDR_PEAK_MODE, value);
+    peak_mode = value[0];
+    reg_expect(ADDR_PEAK_MODE, 32'(peak_mode), 32'hFFFFFFFF, what);
+  endtask
+
   // Once a sequence has started, STATUS shows it busy, done or aborted.
   task automatic poll_status(output logic [31:0] value);
     reg_read(ADDR_STATUS, value);
@@ -1252,6 +1344,7 @@
   longint read_im [LAGS] = '{default: 0};
   int read_peak_lag [4] = '{default: 0};
   logic [47:0] read_peak_mag [4] = '{default: 0};
+  logic [31:0] read_peak_status = '0;
   longint read_pf = 0;
   longint read_pr = 0;
 
@@ -1321,7 +1414,10 @@
       reg_read(ADDR_PEAK + 16'(16 * i + 4), low);
       reg_read(ADDR_PEAK + 16'(16 * i + 8), high);
       read_peak_mag[i] = {high[15:0], low};
+      if (high[31:16] != 0)
+        miss($sformatf("PEAK_MAG_HI[%0d] upper half %h", i, high[31:16]));
     end
+    reg_read(ADDR_PEAK_STATUS, read_peak_status);
     for (int k = 0; k < LAGS && lags_checked; k++) begin
       reg_read(ADDR_ACC + 16'(16 * k), low);
       reg_read(ADDR_ACC + 16'(16 * k + 4), high);
@@ -1336,9 +1432,19 @@
     end
   endtask
 
+  // Entries fill from entry 0, so VALID is a run of ones from bit 0.
+  function automatic logic [31:0] expected_peak_status();
+    return {27'b0, sequence_local, 4'((1 << peak_count) - 1)};
+  endfunction
+
   function automatic int compare_results(input bit report);
     int wrong;
     wrong = 0;
+    if (read_peak_status !== expected_peak_status()) begin
+      if (report)
+        miss($sformatf("PEAK_STATUS is %h, expected %h", read_peak_status, expected_peak_status()));
+      wrong++;
+    end
     for (int k = 0; k < LAGS && lags_checked; k++)
       if (read_re[k] != acc_re[k] || read_im[k] != acc_im[k]) begin
         if (report && wrong < 4)
@@ -1415,7 +1521,7 @@
           load_samples(candidate_word[k][choice[k]], samples);
           add_snapshot(samples);
         end
-        find_peaks();
+        find_peaks(sequence_local);
         if (compare_results(1'b0) == 0) begin
           matched = 1'b1;
           first_of_last = candidate_word[snapshots - 1][choice[snapshots - 1]];
@@ -1442,12 +1548,12 @@
         load_samples(candidate_word[k][candidate_count[k] / 2], samples);
         add_snapshot(samples);
       end
-      find_peaks();
+      find_peaks(sequence_local);
       void'(compare_results(1'b1));
       return;
     end
-    $display("snapshots checked: N %0d, S %0d, first word %0d, peak lag %0d", samples, snapshots,
-             candidate_word[0][choice[0]], peak_lag[0]);
+    $display("snapshots checked: N %0d, S %0d, LOCAL %0d, first word %0d, peak lag %0d, %0d entries",
+             samples, snapshots, sequence_local, candidate_word[0][choice[0]], peak_lag[0], peak_count);
     if (read_capture)
       check_capture(samples, first_of_last);
   endtask
@@ -1483,8 +1589,8 @@
     snapshots = snapshots_code + 1;
     start_sequence(caplen_code, snapshots_code);
     follow_sequence(snapshots, 3 * snapshots, 200000 * snapshots, status);
-    if (status[2:0] != 3'b010)
-      miss($sformatf("STATUS %h after the sequence, expected DONE alone", status));
+    if (status[4:0] != 5'b00010)
+      miss($sformatf("STATUS %h after the sequence, expected DONE alone and phase 0", status));
     reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'h3, "DONE interrupt");
     check_sequence(samples, snapshots, read_capture);
   endtask
@@ -1581,6 +1687,8 @@
     reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
     reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1F, what);
     reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
+    reg_expect(ADDR_PEAK_MODE, 0, 32'hFFFFFFFF, what);
+    reg_expect(ADDR_PEAK_STATUS, 0, 32'hFFFFFFFF, what);
   endtask
 
   // Takes the link down with a burst of zeros on one lane. With before_tag set, the burst
@@ -1675,6 +1783,7 @@
     expect_rerelease("after lane resets in test mode");
 
     // CORE RESET ALONE
+    write_peak_mode(1, "PEAK_MODE before the core reset");
     wait_core_cycles(random_range(100, 400));
     fork
       core_reset(CORE_RESET_CYCLES);
@@ -1701,6 +1810,7 @@
                      late, first_late));
 
     // HCLK RESET ALONE, FIRST ACCESS WITH HREADY FROM ANOTHER SLAVE
+    write_peak_mode(1, "PEAK_MODE before hresetn");
     ended = streams_ended;
     wait_core_cycles(random_range(100, 400));
     hclk_reset(HCLK_RESET_CYCLES);
@@ -1714,6 +1824,7 @@
                      transfer_data[0]));
     reg_expect(ADDR_CTRL, 1, 32'h1, "CTRL kept over hresetn");
     reg_expect(ADDR_RBD, rbd_value, 32'h3FF, "RBD kept over hresetn");
+    reg_expect(ADDR_PEAK_MODE, 1, 32'hFFFFFFFF, "PEAK_MODE kept over hresetn");
     if (streams_ended != ended)
       miss("hresetn stopped the stream");
 
@@ -2367,13 +2478,174 @@
       miss($sformatf("tie pattern gave peaks at %0d %0d %0d %0d", peak_lag[0], peak_lag[1],
                      peak_lag[2], peak_lag[3]));
     set_data_mode(MODE_RANDOM);
+    test_local_peaks();
+  endtask
+
+  // LOCAL MAXIMA
+  // A profile starts 8 words ahead of the lanes. Normally START is written alone once the
+  // stream is 40 words before the impulse, so the capture takes the impulse within its
+  // first 160 samples. A profile that must reach lag 511 with N = 512 needs the impulse at
+  // sample 0, so the link is taken down first, START is written while it is down, and the
+  // impulse is placed on the multiblock that the next SYSREF edge releases, which is the
+  // first beat 0 the capture can take.
+  task automatic profile_sequence(input int shape, input int caplen_code, input bit from_release,
+                                  input int write_phase, input logic [15:0] write_addr,
+                                  input logic [31:0] write_data, input string what);
+    logic [31:0] status;
+    longint anchor;
+    longint limit;
+    bit written;
+    bit started;
+    int count_before;
+    if (from_release) begin
+      sysref_enable = 1'b0;
+      lane_reset(random_range(0, 3), LANE_RESET_CYCLES);
+      expect_link_dropped(20, $sformatf("%s: lane reset", what));
+      wait_lane_locks();
+    end
+    configure_sequence(caplen_code, 0);
+    if (from_release)
+      while (reference_block() % 32 >= 8)
+        @(negedge core_clk);
+    mode_from[mode_count] = reference_block() + 8;
+    mode_kind[mode_count] = MODE_PROFILE;
+    mode_shape[mode_count] = shape;
+    mode_anchor[mode_count] = from_release ? (reference_block() / 32 + 1) * 32 : mode_from[mode_count] + 48;
+    anchor = mode_anchor[mode_count];
+    mode_count++;
+    limit = core_cycle + 2000;
+    while (!from_release && stream_word0 + stream_n < anchor - 40 && core_cycle < limit)
+      @(negedge core_clk);
+    if (core_cycle >= limit)
+      miss($sformatf("%s: stream did not reach the profile", what));
+    issue_start();
+    if (from_release) begin
+      count_before = streams_started;
+      sysref_enable = 1'b1;
+      wait_stream_start(count_before, 400, started);
+      if (!started || stream_word0 != anchor)
+        miss($sformatf("%s: released block %0d, the impulse is on block %0d", what,
+                       started ? stream_word0 : -1, anchor));
+      sequence_word0 = stream_word0;
+      sequence_cycle0 = stream_cycle0;
+      start_accept = stream_cycle0 - 1;
+    end
+    poll_status(status);
+    reg_expect(ADDR_PEAK_STATUS, 32'(sequence_local) << 4, 32'h10, $sformatf("%s: LOCAL after START", what));
+
+    // WRITE WHILE BUSY
+    // The write must read back at once, and the running sequence keeps its sampled LOCAL.
+    written = 1'b0;
+    limit = core_cycle + 200000;
+    while (status[STATUS_BUSY] && core_cycle < limit) begin
+      if (!written && status[4:3] == 2'(write_phase)) begin
+        written = 1'b1;
+        if (write_addr == ADDR_PEAK_MODE)
+          write_peak_mode(write_data, $sformatf("%s: PEAK_MODE written in phase %0d", what, write_phase));
+        else begin
+          reg_write(write_addr, write_data);
+          reg_expect(ADDR_PEAK_MODE, 32'(peak_mode), 32'hFFFFFFFF,
+                     $sformatf("%s: PEAK_MODE after a write to %h", what, write_addr));
+        end
+        reg_expect(ADDR_PEAK_STATUS, 32'(sequence_local) << 4, 32'h10,
+                   $sformatf("%s: LOCAL while busy", what));
+      end
+      if (written)
+        wait_core_cycles(400);
+      else if (status[4:3] != 2'(write_phase))
+        wait_core_cycles(150);
+      poll_status(status);
+    end
+    if (!written)
+      miss($sformatf("%s: phase %0d never seen while polling", what, write_phase));
+    while (!irq && core_cycle < limit)
+      @(hclk_sample);
+    irq_cycle = core_cycle;
+    reg_read(ADDR_STATUS, status);
+    if (core_cycle >= limit)
+      miss($sformatf("%s: sequence not finished, STATUS %h", what, status));
+    if (status[4:0] != 5'b00010)
+      miss($sformatf("%s: STATUS %h after the sequence, expected DONE alone and phase 0", what, status));
+    reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'h3, $sformatf("%s: DONE interrupt", what));
+    lags_checked = 1'b0;
+    check_sequence(256 * (caplen_code + 1), 1, 1'b0);
+    lags_checked = 1'b1;
+  endtask
+
+  // The list read back against the one the profile was drawn for, which also shows a
+  // capture that missed the impulse.
+  function automatic void check_drawn_list(input string what, input int count, input int lags [4],
+                                           input int levels [4]);
+    logic [31:0] status;
+    int lag;
+    logic [47:0] magnitude;
+    status = {27'b0, sequence_local, 4'((1 << count) - 1)};
+    if (read_peak_status !== status)
+      miss($sformatf("%s: PEAK_STATUS %h, drawn for %h", what, read_peak_status, status));
+    for (int i = 0; i < 4; i++) begin
+      lag = i < count ? lags[i] : 0;
+      magnitude = i < count ? 48'(levels[i]) * 48'(IMPULSE) : 48'd0;
+      if (read_peak_lag[i] != lag || read_peak_mag[i] != magnitude)
+        miss($sformatf("%s: entry %0d is lag %0d magnitude %0d, drawn for lag %0d magnitude %0d", what,
+                       i, read_peak_lag[i], read_peak_mag[i], lag, magnitude));
+    end
+  endfunction
+
+  // In the short run the sequence before is a release 1.0 list of four valid entries.
+  task automatic test_local_peaks();
+    longint late;
+    logic [31:0] value;
+    int window_groups [5] = '{127, 0, 64, 127, 0};
+    if (!stream_on)
+      bring_link_up(late);
+    write_peak_mode(1, "PEAK_MODE before the profiles");
+
+    // NON-DECREASING MAGNITUDE
+    // Lag 511 is the one maximum, so the three entries left from the sequence before must
+    // read invalid, lag 0 and magnitude 0. The flat start and the flat steps on the way up
+    // list nothing. CTRL is written whole in the correlation phase, as link software does
+    // after a drop, and must leave PEAK_MODE set.
+    profile_sequence(SHAPE_NON_DECREASING, 1, 1'b1, 2, ADDR_CTRL, 32'hFFFFFFFE, "non-decreasing");
+    reg_write(ADDR_CTRL, 1);
+    check_drawn_list("non-decreasing", 1, '{511, 0, 0, 0}, '{2000, 0, 0, 0});
+
+    // ACCUMULATOR READS AFTER THE PASS
+    // Window reads use the accumulator read port behind the same clock gate as the peak
+    // pipeline. They go over lag groups whose magnitudes fall and rise in every lane, and
+    // neither this list nor the next sequence may take anything from them.
+    foreach (window_groups[i])
+      reg_read(ADDR_ACC + 16'(64 * window_groups[i]), value);
+    lags_checked = 1'b0;
+    read_results();
+    lags_checked = 1'b1;
+    check_drawn_list("non-decreasing after accumulator reads", 1, '{511, 0, 0, 0}, '{2000, 0, 0, 0});
+
+    // REFLECTIONS
+    // Three maxima leave one entry free, so any run wrongly taken for a maximum shows. Lag 0
+    // follows a pass that ended high, and the equal maxima at lags 0 and 61 come in lag
+    // order. PEAK_MODE cleared during the peak pass applies from the next START.
+    profile_sequence(SHAPE_REFLECTIONS, 0, 1'b0, 3, ADDR_PEAK_MODE, 0, "reflections");
+    check_drawn_list("reflections", 3, '{12, 0, 61, 0}, '{1800, 500, 500, 0});
+    find_peaks(1'b0);
+    if (peak_lag[0] != 12 || peak_lag[1] != 10 || peak_lag[2] != 11 || peak_lag[3] != 9)
+      miss($sformatf("reflections: the release 1.0 rule gives lags %0d %0d %0d %0d, drawn for 12 10 11 9",
+                     peak_lag[0], peak_lag[1], peak_lag[2], peak_lag[3]));
+
+    // CORE RESET AFTER A LOCAL LIST
+    write_peak_mode(1, "PEAK_MODE before the core reset");
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_cycles(10);
+    check_reset_values("core reset after a local list");
+    for (int i = 0; i < 4; i++)
+      for (int word = 0; word < 3; word++)
+        reg_expect(ADDR_PEAK + 16'(16 * i + 4 * word), 0, 32'hFFFFFFFF, "peak list after a core reset");
   endtask
 
   task automatic test_registers();
     longint late;
     logic [31:0] value;
     logic [31:0] status;
-    logic [15:0] unmapped [5];
+    logic [15:0] unmapped [6];
     bit phase_seen [4];
     int count_before;
     bit started;
@@ -2390,18 +2662,35 @@
     reg_expect(ADDR_CAPLEN, 32'hF, 32'hF, "CAPLEN field");
     reg_expect(ADDR_SNAPSHOTS, 32'hFF, 32'hFF, "SNAPSHOTS field");
     reg_expect(ADDR_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE field");
+    reg_expect(ADDR_PEAK_MODE, 0, 32'hFFFFFFFF, "PEAK_MODE after the other fields were written");
     check_irq_pin("all enabled, none pending");
     reg_write(ADDR_RBD, 0);
     reg_write(ADDR_CAPLEN, 15);
     reg_write(ADDR_SNAPSHOTS, 0);
     reg_write(ADDR_IRQ_ENABLE, 0);
 
+    // PEAK MODE AND STATUS
+    write_peak_mode(32'hFFFFFFFF, "PEAK_MODE field");
+    reg_write(ADDR_PEAK_STATUS, 32'hFFFFFFFF);
+    reg_expect(ADDR_PEAK_STATUS, 0, 32'hFFFFFFFF, "PEAK_STATUS after a write");
+    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
+    reg_expect(ADDR_PEAK_MODE, 1, 32'hFFFFFFFF, "PEAK_MODE after CTRL written whole");
+
     // UNMAPPED OFFSETS
-    unmapped = '{16'h002C, 16'h004C, 16'h0080, 16'h0100, 16'h1FFC};
-    for (int i = 0; i < 5; i++) begin
-      reg_write(unmapped[i], 32'(random64()));
+    // PEAK_MODE is set meanwhile, so a read that reaches it shows.
+    unmapped = '{16'h005C, 16'h006C, 16'h007C, 16'h0080, 16'h0100, 16'h1FFC};
+    for (int i = 0; i < 6; i++) begin
+      reg_write(unmapped[i], 32'(random64()) & 32'hFFFFFFFE);
       reg_expect(unmapped[i], 0, 32'hFFFFFFFF, "unmapped offset");
     end
+    reg_expect(ADDR_PEAK_MODE, 1, 32'hFFFFFFFF, "PEAK_MODE after writes to unmapped offsets");
+    write_peak_mode(32'hFFFFFFFE, "PEAK_MODE cleared");
+    reg_write(ADDR_CTRL, 32'hFFFFFFFF);
+    reg_write(ADDR_DROP_CAUSE, 32'hFFFFFFFF);
+    reg_write(ADDR_POWER_F_LO, 32'hFFFFFFFF);
+    reg_expect(ADDR_PEAK_MODE, 0, 32'hFFFFFFFF, "PEAK_MODE after writes beside it");
+    reg_write(ADDR_CTRL, 0);
+    reg_expect(ADDR_CTRL, 0, 32'hFFFFFFFF, "CTRL cleared");
 
     // ERROR RESPONSES
     reg_write(ADDR_RBD, 32'h12);
@@ -2457,12 +2746,15 @@
     start_sequence(0, 1);
     do begin
       poll_status(status);
-      if (status[STATUS_BUSY] && !phase_seen[status[4:3]]) begin
+      // BUSY with phase 0 is the last cycle, so the sequence is over by the next access.
+      if (status[STATUS_BUSY] && status[4:3] != 2'd0 && !phase_seen[status[4:3]]) begin
         phase_seen[status[4:3]] = 1'b1;
         expect_error(1'b0, ADDR_ACC + 16'h0100, 3'd2, "accumulator read while busy");
         expect_error(1'b0, ADDR_CAPTURE + 16'h4010, 3'd2, "capture read while busy");
         expect_error(1'b1, ADDR_ACC + 16'h0200, 3'd2, "accumulator write while busy");
         expect_error(1'b1, ADDR_CAPTURE + 16'h0020, 3'd2, "capture write while busy");
+        write_peak_mode(1, "PEAK_MODE written while busy");
+        reg_expect(ADDR_PEAK_STATUS, 0, 32'h10, "PEAK_STATUS.LOCAL while busy");
         if (status[4:3] == 2'd2) begin
           reg_write(ADDR_START, 1);
           reg_write(ADDR_CAPLEN, 3);
@@ -2493,6 +2785,7 @@
     reg_write(ADDR_SNAPSHOTS, 0);
     reg_write(ADDR_START, 1);
     reg_expect(ADDR_STATUS, 32'h1, 32'h7, "DONE cleared by START");
+    reg_expect(ADDR_PEAK_STATUS, 32'h10, 32'h10, "PEAK_STATUS.LOCAL sampled at START");
 
     // SYSREF DURING THE RELEASE COUNTDOWN
     sysref_echo = 1'b1;
@@ -2572,6 +2865,7 @@
       "resets": test_resets();
       "link_errors": test_link_errors();
       "short": test_short();
+      "local_peaks": test_local_peaks();
       "registers": test_registers();
       "reset_sweep": test_reset_sweep();
       default: miss($sformatf("unknown test %s", test_name));
