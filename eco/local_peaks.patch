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
 
