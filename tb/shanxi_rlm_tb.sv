module shanxi_rlm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rlm_model_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RBD = 16'h0008;
  localparam logic [15:0] ADDR_CAPLEN = 16'h000C;
  localparam logic [15:0] ADDR_SNAPSHOTS = 16'h0010;
  localparam logic [15:0] ADDR_START = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_LINK_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0024;
  localparam logic [15:0] ADDR_DROP_CAUSE = 16'h0028;
  localparam logic [15:0] ADDR_POWER_F_LO = 16'h0030;
  localparam logic [15:0] ADDR_POWER_F_HI = 16'h0034;
  localparam logic [15:0] ADDR_POWER_R_LO = 16'h0038;
  localparam logic [15:0] ADDR_POWER_R_HI = 16'h003C;
  localparam logic [15:0] ADDR_PEAK = 16'h0040;
  localparam logic [15:0] ADDR_ACC = 16'h2000;
  localparam logic [15:0] ADDR_CAPTURE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h524C4D01;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ABORT = 1;
  localparam int IRQ_LINK_DROP = 2;
  localparam int IRQ_RELEASE_FAIL = 3;
  localparam int IRQ_LINK_UP = 4;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_LINK_UP = 16;

  // MINIMUM RESET LENGTHS
  localparam int LANE_RESET_CYCLES = 32;
  localparam int CORE_RESET_CYCLES = 96;
  localparam int HCLK_RESET_CYCLES = 32;

  // Lane-side delay from the pins to a visible buffer write, in words. A sweep of RBD over
  // the latency run passed from 24 to 28; this value gives 26, the middle of that range.
  localparam real LANE_DELAY_WORDS = 3.5;

  localparam int BEAT0_LATENCY = 3;
  localparam int BEAT1_LATENCY = 4;
  localparam longint LATE_WORD = 300;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_EDGES = 1;
  localparam int MODE_TIES = 2;
  localparam int MODE_RISING = 3;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_HEADER = 1;
  localparam int FAULT_PILOT = 2;
  localparam int FAULT_ZERO = 3;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  // DUT PORTS
  logic lane_clk [4] = '{default: 0};
  logic lane_rst_n [4] = '{default: 0};
  logic [65:0] lane_data [4] = '{default: 0};
  logic sysref = '0;
  logic dpd_valid;
  logic dpd_mb_start;
  logic [127:0] dpd_data;
  logic core_clk = '0;
  logic core_rst_n = '0;
  logic hclk = '0;
  logic hresetn = '0;
  logic hsel = '0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = '0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic test_mode = '0;
  logic scan_en = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  shanxi_rlm dut (
    .lane_clk0(lane_clk[0]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_data0(lane_data[0]),
    .lane_clk1(lane_clk[1]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_data1(lane_data[1]),
    .lane_clk2(lane_clk[2]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_data2(lane_data[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_data3(lane_data[3]),
    .sysref(sysref),
    .dpd_valid(dpd_valid),
    .dpd_mb_start(dpd_mb_start),
    .dpd_data(dpd_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  longint core_cycle = 0;
  longint unsigned seed = 0;
  int misses = 0;
  bit checks_armed = 0;
  real watchdog_ns = 0.0;
  bit verbose = 0;

  function automatic void miss(input string text);
    misses++;
    $display("MISS at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    if (misses >= 25) begin
      $display("BENCH FAIL: %0d misses, run stopped", misses);
      $error("testbench misses");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 0;

  function automatic longint unsigned mix64(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned random64();
    random_state += 64'h9E3779B97F4A7C15;
    return mix64(random_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  // CLOCKS
  real core_period = 0.0;
  real lane_period = 0.0;
  real hclk_period = 0.0;
  bit clocks_go = 0;
  longint hclk_cycle = 0;
  real core_next = 0.0;
  real core_stretch = 0.0;
  real hclk_next = 0.0;
  real hclk_stretch = 0.0;
  event hclk_sample;

  real lane_next [4] = '{default: 0};
  real lane_scale [4] = '{default: 0};
  real lane_offset [4] = '{default: 0};
  bit lane_retime [4] = '{default: 0};
  bit lane_hold [4] = '{default: 0};
  longint lane_word [4] = '{default: 0};
  int lane_bit_offset [4] = '{default: 0};

  initial begin
    core_clk = 1'b0;
    wait (clocks_go);
    forever begin
      #(core_next - $realtime);
      core_cycle++;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      core_next += core_period + core_stretch;
      core_stretch = 0.0;
    end
  end

  // Outputs are sampled just before the rising edge and inputs change at the falling edge.
  initial begin
    hclk = 1'b0;
    wait (clocks_go);
    forever begin
      #(hclk_next - 0.05 - $realtime);
      ->hclk_sample;
      #0.05;
      hclk_cycle++;
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      hclk_next += hclk_period + hclk_stretch;
      hclk_stretch = 0.0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_clk[lane] = 1'b0;
      wait (clocks_go);
      forever begin
        #(lane_next[lane] - $realtime);
        if (!lane_hold[lane])
          lane_clk[lane] = 1'b1;
        #(lane_period * lane_scale[lane] / 2.0);
        lane_clk[lane] = 1'b0;
        if (lane_retime[lane])
          retime_lane(lane);
        else begin
          lane_next[lane] += lane_period * lane_scale[lane];
          lane_word[lane]++;
        end
        if (!lane_hold[lane])
          lane_data[lane] = lane_word_bits(lane, lane_word[lane]);
      end
    end
  end

  // A lane presents block index k at the edge at (k + offset) lane periods.
  function automatic void retime_lane(input int lane);
    real fraction;
    real position;
    fraction = lane_offset[lane] - $floor(lane_offset[lane]);
    position = $ceil(($realtime + lane_period / 2.0) / lane_period - fraction);
    lane_next[lane] = (position + fraction) * lane_period;
    lane_word[lane] = longint'(position) - longint'($floor(lane_offset[lane]));
    lane_retime[lane] = 1'b0;
  endfunction

  function automatic longint reference_block();
    return longint'($floor($realtime / lane_period));
  endfunction

  // Random phase steps are taken by stretching one low phase, so no clock glitches.
  task automatic shift_clock_phases(input bit lanes_too);
    core_stretch = random_unit() * core_period;
    hclk_stretch = random_unit() * hclk_period;
    if (lanes_too)
      for (int lane = 0; lane < 4; lane++)
        lane_retime[lane] = 1'b1;
  endtask

  // LANE DATA
  int mode_count = 0;
  longint mode_from [32] = '{default: 0};
  int mode_kind [32] = '{default: 0};

  function automatic int data_mode(input longint block);
    int kind;
    kind = MODE_RANDOM;
    for (int i = 0; i < mode_count; i++)
      if (mode_from[i] <= block)
        kind = mode_kind[i];
    return kind;
  endfunction

  // The new mode starts a few blocks ahead of every lane.
  function automatic void set_data_mode(input int kind);
    mode_from[mode_count] = reference_block() + 8;
    mode_kind[mode_count] = kind;
    mode_count++;
  endfunction

  function automatic logic [15:0] edge_value(input longint unsigned pick);
    logic [15:0] table_values [24];
    table_values = '{16'h8000, 16'h7FFF, 16'h7FF8, 16'h7FF7, 16'h7FF0, 16'h8008,
                     16'h0008, 16'h0018, 16'hFFF8, 16'hFFE8, 16'h0028, 16'h0038,
                     16'hFFD8, 16'h0000, 16'h0001, 16'hFFFF, 16'h0007, 16'h0009,
                     16'hFFF9, 16'hFFF7, 16'h0010, 16'hFFF0, 16'h3039, 16'hCFC7};
    if (pick % 5 == 0)
      return 16'(pick >> 8);
    return table_values[(pick >> 3) % 24];
  endfunction

  function automatic logic [63:0] payload_of(input int lane, input longint block);
    longint unsigned hash;
    logic [63:0] value;
    hash = mix64(seed ^ (longint'(lane) << 58) ^ (block * 64'h2545F4914F6CDD1D));
    case (data_mode(block))
      MODE_EDGES: begin
        for (int c = 0; c < 4; c++)
          value[16*c +: 16] = edge_value(mix64(hash + longint'(c)));
      end
      // Forward samples are constant and reverse samples repeat c, d, -c, -d, so every lag in
      // a residue class mod 4 gets the same correlation and the peak list is all ties.
      MODE_TIES: begin
        case (lane)
          0, 1: value = {16'hFBB0, 16'h1230, 16'hFBB0, 16'h1230};
          2: value = {16'h0960, 16'h0640, 16'hFCE0, 16'h0C80};
          default: value = {16'hF6A0, 16'hF9C0, 16'h0320, 16'hF380};
        endcase
      end
      // Forward samples are constant and reverse samples repeat -a, -a, 3a, 3a. The sums over
      // the reverse stream then rise from lag 0 to lag 2 and fall after it, so lags 0 to 2 are
      // the three largest and each enters the peak list at its head.
      MODE_RISING: begin
        case (lane)
          0, 1: value = {16'h0000, 16'h0640, 16'h0000, 16'h0640};
          2: value = {16'h0000, 16'hFC00, 16'h0000, 16'hFC00};
          default: value = {16'h0000, 16'h0C00, 16'h0000, 16'h0C00};
        endcase
      end
      default: value = hash;
    endcase
    return value;
  endfunction

  function automatic logic [127:0] beat_data(input longint block, input int beat);
    if (beat == 0)
      return {payload_of(1, block), payload_of(0, block)};
    return {payload_of(3, block), payload_of(2, block)};
  endfunction

  // LANE TRANSMITTER
  int fault_kind [4] = '{default: 0};
  longint fault_from [4] = '{default: 0};
  longint fault_to [4] = '{default: 0};
  int fault_stride [4] = '{default: 0};
  longint generated [4] = '{default: 0};
  longint lane_slip [4] = '{default: 0};            // blocks the transmitter has skipped
  logic [57:0] scrambler [4] = '{default: 0};
  logic [65:0] block_cache [4][8] = '{default: '{default: 0}};

  function automatic logic [65:0] encode_block(input int lane, input longint block);
    int position;
    logic sync_bit;
    logic [63:0] scrambled;
    logic [65:0] coded;
    position = int'(((block % 32) + 32) % 32);
    sync_bit = multiblock_sync_bit(position, mix64(seed + 77 + (block << 2) + longint'(lane)) & 1);
    if (fault_kind[lane] == FAULT_PILOT && block >= fault_from[lane] && block <= fault_to[lane]
        && position == 31)
      sync_bit = 1'b0;
    scrambled = scramble(payload_of(lane, block), scrambler[lane]);
    scrambler[lane] = scrambled[63:6];
    coded = make_block(scrambled, sync_bit);
    if (fault_kind[lane] == FAULT_HEADER && block >= fault_from[lane] && block <= fault_to[lane]
        && (block - fault_from[lane]) % fault_stride[lane] == 0 && position < 27)
      coded[1:0] = block[0] ? 2'b00 : 2'b11;
    return coded;
  endfunction

  // Blocks are scrambled in order; a forward jump runs the scrambler over the skipped blocks.
  function automatic logic [65:0] block_at(input int lane, input longint block);
    if (block > generated[lane] + 4000 || block <= generated[lane] - 8)
      generated[lane] = block - 1;
    while (generated[lane] < block) begin
      generated[lane]++;
      block_cache[lane][generated[lane] & 7] = encode_block(lane, generated[lane]);
    end
    return block_cache[lane][block & 7];
  endfunction

  function automatic logic [65:0] lane_word_bits(input int lane, input longint word);
    logic [65:0] current;
    logic [65:0] next;
    logic [131:0] both;
    if (fault_kind[lane] == FAULT_ZERO && word >= fault_from[lane] && word <= fault_to[lane])
      return '0;
    current = block_at(lane, word + lane_slip[lane]);
    next = block_at(lane, word + 1 + lane_slip[lane]);
    both = {next, current};
    return both[lane_bit_offset[lane] +: 66];
  endfunction

  function automatic void set_fault(input int lane, input int kind, input longint first,
                                    input longint last, input int stride);
    fault_kind[lane] = kind;
    fault_from[lane] = first;
    fault_to[lane] = last;
    fault_stride[lane] = stride;
  endfunction

  // SYSREF
  // A pulse is requested at every multiblock boundary of the transmitters' reference time,
  // driven after a falling edge of core_clk, so the port register sees it at the next edge.
  bit sysref_enable = 0;
  longint sysref_next_block = 0;
  int sysref_high_left = 0;
  longint sysref_extra_cycle = 0;
  bit sysref_echo = 0;
  bit sysref_last = 0;
  longint sysref_edges [16] = '{default: 0};
  longint sysref_blocks [16] = '{default: 0};    // multiblock boundary that each edge marks
  longint sysref_pulse_block = 0;
  int sysref_edge_count = 0;

  function automatic void drive_sysref();
    if (sysref_high_left > 0) begin
      sysref_high_left--;
      if (sysref_high_left == 0)
        sysref = 1'b0;
    end
    if (!sysref_enable)
      sysref_next_block = (reference_block() / 32 + 1) * 32;
    else if ($realtime >= real'(sysref_next_block) * lane_period) begin
      sysref = 1'b1;
      sysref_high_left = 4;
      sysref_pulse_block = sysref_next_block;
      sysref_next_block += 32;
      if (sysref_echo)
        sysref_extra_cycle = core_cycle + 6;
    end
    if (core_cycle == sysref_extra_cycle) begin
      sysref = 1'b1;
      sysref_high_left = 2;
    end
  endfunction

  function automatic longint last_sysref_edge();
    if (sysref_edge_count == 0)
      return -1000000;
    return sysref_edges[(sysref_edge_count - 1) % 16];
  endfunction

  // RELEASE DELAY
  // Times are in core cycles after the SYSREF boundary, where a lane without skew completes
  // its tagged block at the pins. The port register shows SYSREF 0.5 to 1.5 cycles after the
  // boundary, and the release edge is RBD + 1 cycles later. The latest lane, 4 words behind,
  // is held after the lane-side delay, two synchronizer stages and the hold register. The
  // earliest lane gives its tagged word up once its eighth word is seen, 7 words later.
  function automatic int release_delay();
    real ratio;
    real low;
    real high;
    ratio = lane_period / core_period;
    low = (4.0 + LANE_DELAY_WORDS) * ratio + 3.0 - 1.5;
    high = (7.0 + LANE_DELAY_WORDS) * ratio + 2.0 - 3.5;
    return int'((low + high) / 2.0);
  endfunction

  // STREAM MONITOR
  // After the writer has lapped the reader every word up to the drop is suspect, so
  // stream_lapped turns off the data and tag checks until the stream ends.
  bit stream_on = 0;
  bit stream_lapped = 0;
  bit expect_beat1 = 0;
  longint stream_word0 = 0;
  longint stream_cycle0 = 0;
  longint stream_n = 0;
  longint next_beat0_cycle = 0;
  int streams_started = 0;
  int streams_ended = 0;
  longint beats_checked = 0;
  longint release_edge = 0;
  int release_latency = 0;
  int worst_release_latency = 0;
  longint late_word_cycle = 0;
  int rbd_value = 0;

  // Either lane of beat 0 names the multiblock, so a wrong lane is reported as a data miss.
  function automatic longint find_multiblock(input logic [127:0] beat);
    longint now_block;
    logic [127:0] expected;
    now_block = (reference_block() / 32) * 32;
    for (longint block = now_block + 64; block >= now_block - 64 * 32; block -= 32) begin
      expected = beat_data(block, 0);
      if (expected[63:0] == beat[63:0] || expected[127:64] == beat[127:64])
        return block;
    end
    return -1;
  endfunction

  function automatic void start_stream();
    longint block;
    longint sysref_edge;
    block = find_multiblock(dpd_data);
    if (verbose)
      $display("release at %0.1f ns, block %0d", $realtime, block);
    if (block < 0) begin
      miss("first beat after release matches no multiblock start of lanes 0 and 1");
      return;
    end
    stream_on = 1'b1;
    stream_lapped = 1'b0;
    expect_beat1 = 1'b1;
    stream_word0 = block;
    if (dpd_data !== beat_data(block, 0))
      miss($sformatf("beat 0 of word 0 (block %0d) is %h, expected %h", block, dpd_data,
                     beat_data(block, 0)));
    stream_cycle0 = core_cycle;
    stream_n = 0;
    streams_started++;
    late_word_cycle = -1;
    release_edge = core_cycle - BEAT0_LATENCY;
    release_latency = -1;
    for (int i = 0; i < 16 && i < sysref_edge_count; i++) begin
      sysref_edge = sysref_edges[(sysref_edge_count - 1 - i) % 16];
      if (sysref_edge + 1 + rbd_value <= core_cycle) begin
        release_latency = int'(core_cycle + 1 - (sysref_edge + 1 + rbd_value));
        break;
      end
    end
    if (release_latency > worst_release_latency)
      worst_release_latency = release_latency;
    if (release_latency != BEAT1_LATENCY)
      miss($sformatf("beat 1 of the released word is %0d cycles after the release instant, not %0d",
                     release_latency, BEAT1_LATENCY));
  endfunction

  // Blocks sent as zeros, and the one after them that the descrambler spoils, are not compared.
  longint spoiled_from [4] = '{default: 0};
  longint spoiled_to [4] = '{default: 0};

  function automatic logic [127:0] compare_mask(input longint block, input int beat);
    logic [127:0] mask;
    mask = '1;
    if (stream_lapped)
      return '0;
    for (int half = 0; half < 2; half++)
      if (block >= spoiled_from[2 * beat + half] && block <= spoiled_to[2 * beat + half])
        mask[64 * half +: 64] = '0;
    return mask;
  endfunction

  function automatic void check_stream();
    logic [127:0] expected;
    logic [127:0] mask;
    if (stream_on && expect_beat1) begin
      expect_beat1 = 1'b0;
      expected = beat_data(stream_word0 + stream_n, 1);
      mask = compare_mask(stream_word0 + stream_n, 1);
      if (!dpd_valid) begin
        if (core_reset_recent == 0)
          miss($sformatf("beat 1 of word %0d missing", stream_n));
        stream_on = 1'b0;
        streams_ended++;
        return;
      end else if ((dpd_data & mask) !== (expected & mask))
        miss($sformatf("beat 1 of word %0d (block %0d) is %h, expected %h", stream_n,
                       stream_word0 + stream_n, dpd_data, expected));
      if (dpd_mb_start && !stream_lapped)
        miss("dpd_mb_start on beat 1");
      beats_checked++;
      stream_n++;
      next_beat0_cycle = stream_cycle0 + strobe_offset(stream_n);
      return;
    end
    if (stream_on && core_cycle == next_beat0_cycle) begin
      if (!dpd_valid) begin
        stream_on = 1'b0;
        streams_ended++;
        if (dpd_mb_start)
          miss("dpd_mb_start without dpd_valid");
        return;
      end
      expected = beat_data(stream_word0 + stream_n, 0);
      mask = compare_mask(stream_word0 + stream_n, 0);
      if ((dpd_data & mask) !== (expected & mask))
        miss($sformatf("beat 0 of word %0d (block %0d) is %h, expected %h", stream_n,
                       stream_word0 + stream_n, dpd_data, expected));
      if (!stream_lapped && dpd_mb_start !== ((stream_word0 + stream_n) % 32 == 0))
        miss($sformatf("dpd_mb_start is %b on word %0d", dpd_mb_start, stream_n));
      if (stream_n == LATE_WORD)
        late_word_cycle = core_cycle;
      beats_checked++;
      expect_beat1 = 1'b1;
      return;
    end
    if (dpd_valid) begin
      if (stream_on) begin
        miss($sformatf("valid beat off the read pacer at word %0d", stream_n));
        stream_on = 1'b0;
        streams_ended++;
        return;
      end
      if (!dpd_mb_start) begin
        miss("valid beat without a released stream");
        return;
      end
      start_stream();
      return;
    end
    if (dpd_mb_start)
      miss("dpd_mb_start without dpd_valid");
  endfunction

  function automatic logic [4:0] control_outputs();
    return {dpd_valid, dpd_mb_start, hreadyout, hresp, irq};
  endfunction

  // A core reset may cut a word between its two beats.
  int core_reset_recent = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n)
      core_reset_recent = 3;
    else if (core_reset_recent > 0)
      core_reset_recent--;
    if (sysref && !sysref_last) begin
      sysref_edges[sysref_edge_count % 16] = core_cycle;
      sysref_blocks[sysref_edge_count % 16] = sysref_pulse_block;
      sysref_edge_count++;
    end
    sysref_last = sysref;
    if (checks_armed) begin
      if ($isunknown(control_outputs()))
        miss($sformatf("control output unknown: valid %b mb_start %b hreadyout %b hresp %b irq %b",
                       dpd_valid, dpd_mb_start, hreadyout, hresp, irq));
      else
        check_stream();
    end
    drive_sysref();
  end

  // AHB BUS
  // hready is the data-phase mux of this slave and one other slave with its own wait states.
  int data_owner = 0;
  int other_wait_left = 0;
  bit other_mix = 0;

  assign hready = data_owner == OWNER_DUT ? hreadyout
                : data_owner == OWNER_OTHER ? other_wait_left == 0 : 1'b1;

  always @(posedge hclk)
    if (data_owner == OWNER_OTHER && other_wait_left > 0)
      other_wait_left <= other_wait_left - 1;

  localparam int MAX_TRANSFERS = 8;
  int transfer_count = 0;
  bit transfer_dut [MAX_TRANSFERS] = '{default: 0};
  bit transfer_write [MAX_TRANSFERS] = '{default: 0};
  logic [15:0] transfer_addr [MAX_TRANSFERS] = '{default: 0};
  logic [2:0] transfer_size [MAX_TRANSFERS] = '{default: 0};
  logic [31:0] transfer_data [MAX_TRANSFERS] = '{default: 0};
  bit transfer_error [MAX_TRANSFERS] = '{default: 0};
  int transfer_wait [MAX_TRANSFERS] = '{default: 0};
  longint transfer_accept [MAX_TRANSFERS] = '{default: 0};
  longint transfer_done [MAX_TRANSFERS] = '{default: 0};
  longint transfer_accept_hclk [MAX_TRANSFERS] = '{default: 0};
  longint transfer_done_hclk [MAX_TRANSFERS] = '{default: 0};
  event transfer_accepted;

  function automatic void drive_address(input int index);
    if (index < transfer_count) begin
      hsel = transfer_dut[index];
      htrans = 2'b10;
      haddr = transfer_addr[index];
      hwrite = transfer_write[index];
      hsize = transfer_size[index];
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 16'(random64());
      hwrite = 1'b0;
      hsize = 3'd2;
    end
  endfunction

  function automatic void add_transfer(input bit to_dut, input bit write, input logic [15:0] addr,
                                       input logic [2:0] size, input logic [31:0] data);
    transfer_dut[transfer_count] = to_dut;
    transfer_write[transfer_count] = write;
    transfer_addr[transfer_count] = addr;
    transfer_size[transfer_count] = size;
    transfer_data[transfer_count] = data;
    transfer_wait[transfer_count] = to_dut ? 0 : random_range(0, 3);
    transfer_error[transfer_count] = 1'b0;
    transfer_count++;
  endfunction

  // Runs the queued transfers back to back, address phase of one in the data phase of the last.
  task automatic ahb_run(input bit at_once);
    int address_index;
    int data_index;
    bit ready;
    address_index = 0;
    data_index = -1;
    if (!at_once)
      @(negedge hclk);
    drive_address(0);
    forever begin
      @(hclk_sample);
      ready = hready;
      if (ready) begin
        if (data_index >= 0) begin
          if (transfer_dut[data_index]) begin
            if (!transfer_write[data_index])
              transfer_data[data_index] = hrdata;
            transfer_error[data_index] = hresp;
          end
          transfer_done[data_index] = core_cycle;
          transfer_done_hclk[data_index] = hclk_cycle;
        end
        data_index = address_index < transfer_count ? address_index : -1;
        if (data_index >= 0) begin
          transfer_accept[data_index] = core_cycle;
          transfer_accept_hclk[data_index] = hclk_cycle;
          ->transfer_accepted;
        end
        address_index++;
      end
      @(negedge hclk);
      if (ready) begin
        if (data_index >= 0) begin
          data_owner = transfer_dut[data_index] ? OWNER_DUT : OWNER_OTHER;
          other_wait_left = transfer_wait[data_index];
          hwdata = transfer_write[data_index] ? transfer_data[data_index] : 32'(random64());
        end else
          data_owner = OWNER_NONE;
        drive_address(address_index);
        if (data_index < 0)
          break;
      end
    end
  endtask

  // One process runs every bus cycle, so the bus sequence exists once in the compiled bench.
  bit ahb_request = 0;
  bit ahb_at_once = 0;
  bit access_request = 0;
  bit access_write = 0;
  logic [15:0] access_addr = '0;
  logic [2:0] access_size = '0;
  logic [31:0] access_data = '0;
  bit access_error = 0;

  initial begin
    forever begin
      wait (ahb_request || access_request);
      if (access_request) begin
        transfer_count = 0;
        if (other_mix && random_range(0, 3) == 0)
          add_transfer(1'b0, random_range(0, 1) == 1, 16'(random64()), 3'd2, 32'(random64()));
        add_transfer(1'b1, access_write, access_addr, access_size, access_data);
        ahb_run(1'b0);
        access_data = transfer_data[transfer_count - 1];
        access_error = transfer_error[transfer_count - 1];
        access_request = 1'b0;
      end else begin
        ahb_run(ahb_at_once);
        ahb_request = 1'b0;
      end
    end
  end

  task automatic ahb_execute(input bit at_once);
    ahb_at_once = at_once;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  // One access to the block, now and then behind an access to the other slave.
  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [2:0] size,
                            inout logic [31:0] data, output bit error);
    access_write = write;
    access_addr = addr;
    access_size = size;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
    data = access_data;
    error = access_error;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    data = 0;
    ahb_access(1'b0, addr, 3'd2, data, error);
    if (error)
      miss($sformatf("read of %h ended with ERROR", addr));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    bit error;
    ahb_access(1'b1, addr, 3'd2, data, error);
    if (error)
      miss($sformatf("write of %h to %h ended with ERROR", data, addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      miss($sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    bit error;
    data = 32'(random64());
    ahb_access(write, addr, size, data, error);
    if (!error)
      miss($sformatf("%s: %s of %h size %0d ended OKAY, expected ERROR", what,
                     write ? "write" : "read", addr, size));
  endtask

  // AHB MONITOR
  bit monitor_data_phase = 0;
  bit monitor_error_first = 0;
  int hresetn_high_cycles = 0;

  always @(hclk_sample) begin
    if (!hresetn)
      hresetn_high_cycles = 0;
    else if (hresetn_high_cycles < 1000)
      hresetn_high_cycles++;
    if (checks_armed && hresetn_high_cycles > 3) begin
      if (monitor_data_phase) begin
        if (hresp && hreadyout && !monitor_error_first)
          miss("ERROR response without its first cycle");
        if (!hresp && hreadyout && monitor_error_first)
          miss("ERROR response with an OKAY second cycle");
        if (hresp && !hreadyout && monitor_error_first)
          miss("ERROR response longer than two cycles");
      end else if (!hreadyout || hresp)
        miss($sformatf("no data phase, but hreadyout %b hresp %b", hreadyout, hresp));
    end
    monitor_error_first = monitor_data_phase && hresp && !hreadyout;
    if (hready || !monitor_data_phase)
      monitor_data_phase = hresetn && hready && hsel && htrans[1];
  end

  // RESET OUTPUT RULES
  // A reset that falls between two edges may miss the first edge of its clock at the flops
  // with synchronous resets, so the outputs are held to their reset values from the second
  // edge. irq follows the core reset through its synchronizer and output register.
  longint core_fall_cycle = -1;
  longint core_quiet_hclk = -1;
  longint hresetn_fall_hclk = -1;

  real core_fall_time = -1.0;
  real core_sample_time = 0.0;
  bit core_sample_high = 0;
  longint lane_fall_cycle [4] = '{default: -1};
  real lane_fall_time [4] = '{default: -1.0};
  bit lane_sample_high [4] = '{default: 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset_watch
    always @(negedge lane_rst_n[lane]) begin
      lane_fall_cycle[lane] = core_cycle;
      lane_fall_time[lane] = $realtime;
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_cycle = core_cycle;
    core_fall_time = $realtime;
  end

  always @(negedge hresetn)
    hresetn_fall_hclk = hclk_cycle;

  // A reset driven at a falling edge of core_clk may be seen here before its own event.
  always @(negedge core_clk) begin
    if (!core_rst_n && core_sample_high && core_fall_time <= core_sample_time)
      core_fall_cycle = core_cycle;
    core_sample_high = core_rst_n;
    if (checks_armed && !core_rst_n && core_fall_cycle >= 0 && core_cycle >= core_fall_cycle + 2)
      if (dpd_valid || dpd_mb_start)
        miss($sformatf("dpd_valid %b dpd_mb_start %b %0d core edges into a core reset", dpd_valid,
                       dpd_mb_start, core_cycle - core_fall_cycle));
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_rst_n[lane] && lane_sample_high[lane] && lane_fall_time[lane] <= core_sample_time)
        lane_fall_cycle[lane] = core_cycle;
      lane_sample_high[lane] = lane_rst_n[lane];
      if (checks_armed && !lane_rst_n[lane] && lane_fall_cycle[lane] >= 0
          && core_cycle >= lane_fall_cycle[lane] + 9 && dpd_valid)
        miss($sformatf("dpd_valid %0d core edges into a lane %0d reset",
                       core_cycle - lane_fall_cycle[lane], lane));
    end
    core_sample_time = $realtime;
  end

  // hclk edges are counted from the second core edge of the reset.
  always @(posedge core_clk) begin
    if (core_rst_n)
      core_quiet_hclk = -1;
    else if (core_quiet_hclk < 0 && core_fall_cycle >= 0 && core_cycle >= core_fall_cycle + 2)
      core_quiet_hclk = hclk_cycle;
  end

  always @(hclk_sample) begin
    if (checks_armed && !hresetn && hresetn_fall_hclk >= 0 && hclk_cycle >= hresetn_fall_hclk + 2)
      if (!hreadyout || hresp || irq)
        miss($sformatf("hreadyout %b hresp %b irq %b %0d hclk edges into hresetn", hreadyout, hresp,
                       irq, hclk_cycle - hresetn_fall_hclk));
    if (checks_armed && !core_rst_n && core_quiet_hclk >= 0 && hclk_cycle >= core_quiet_hclk + 4
        && irq)
      miss($sformatf("irq high %0d hclk edges after the core reset took effect",
                     hclk_cycle - core_quiet_hclk));
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0t ns in %s", $realtime, test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

  // RESETS
  task automatic assert_all_resets();
    for (int lane = 0; lane < 4; lane++)
      lane_rst_n[lane] = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  endtask

  task automatic lane_reset(input int lane, input int cycles);
    lane_rst_n[lane] = 1'b0;
    #(cycles * lane_period);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  // hresetn may fall at any time but rises just after an hclk edge
  task automatic hclk_reset(input int cycles);
    hresetn = 1'b0;
    data_owner = OWNER_NONE;
    drive_address(MAX_TRANSFERS);
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Every domain at its minimum length or a little more, each released on its own.
  task automatic reset_everything(input bit new_phases);
    real lane_length [4];
    real core_length;
    int hclk_length;
    assert_all_resets();
    data_owner = OWNER_NONE;
    drive_address(MAX_TRANSFERS);
    if (new_phases)
      shift_clock_phases(1'b1);
    for (int lane = 0; lane < 4; lane++)
      lane_length[lane] = (LANE_RESET_CYCLES + random_unit() * 4.0) * lane_period;
    core_length = (CORE_RESET_CYCLES + random_unit() * 8.0) * core_period;
    hclk_length = HCLK_RESET_CYCLES + random_range(0, 3);
    fork
      begin
        #(lane_length[0]);
        lane_rst_n[0] = 1'b1;
      end
      begin
        #(lane_length[1]);
        lane_rst_n[1] = 1'b1;
      end
      begin
        #(lane_length[2]);
        lane_rst_n[2] = 1'b1;
      end
      begin
        #(lane_length[3]);
        lane_rst_n[3] = 1'b1;
      end
      begin
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        repeat (hclk_length) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    rbd_value = 0;
  endtask

  function automatic void randomize_lanes(input real spread);
    real base;
    base = random_unit() * (4.0 - spread);
    for (int lane = 0; lane < 4; lane++) begin
      lane_offset[lane] = base + random_unit() * spread;
      lane_bit_offset[lane] = random_range(0, 65);
      scrambler[lane] = 58'(random64());
      lane_retime[lane] = 1'b1;
    end
    if (spread >= 4.0) begin
      lane_offset[random_range(0, 1)] = 0.0;
      lane_offset[random_range(2, 3)] = 4.0;
    end
  endfunction

  // FIRMWARE
  task automatic wait_core_cycles(input longint cycles);
    longint end_cycle;
    end_cycle = core_cycle + cycles;
    while (core_cycle < end_cycle)
      @(negedge core_clk);
  endtask

  task automatic wait_lane_locks();
    logic [31:0] value;
    longint limit;
    limit = core_cycle + 20000;
    do begin
      reg_read(ADDR_LINK_STATUS, value);
      if (core_cycle > limit) begin
        miss($sformatf("lanes not in block and multiblock lock: LINK_STATUS %h", value));
        break;
      end
    end while (value[7:0] != 8'hFF);
  endtask

  // Waits for the next released stream; returns 0 if none came in time.
  task automatic wait_stream_start(input int count_before, input longint cycles, output bit started);
    longint limit;
    limit = core_cycle + cycles;
    while (streams_started == count_before && core_cycle < limit)
      @(negedge core_clk);
    started = streams_started != count_before;
  endtask

  task automatic wait_late_word();
    longint limit;
    limit = core_cycle + 2000;
    while (late_word_cycle < 0 && stream_on && core_cycle < limit)
      @(negedge core_clk);
  endtask

  // Locks, enables the link and checks that the next SYSREF edge releases it.
  task automatic bring_link_up(output longint late_from_sysref);
    int count_before;
    bit started;
    longint first_edge;
    longint enable_accept;
    longint release_sysref;
    late_from_sysref = -1;
    rbd_value = release_delay();
    reg_write(ADDR_RBD, rbd_value);
    wait_lane_locks();
    sysref_enable = 1'b1;
    count_before = streams_started;
    reg_write(ADDR_CTRL, 1);
    enable_accept = transfer_accept[transfer_count - 1];
    first_edge = core_cycle;
    wait_stream_start(count_before, 400, started);
    if (!started) begin
      miss("link not released within four SYSREF periods");
      return;
    end
    release_sysref = -1;
    for (int i = 0; i < 16 && i < sysref_edge_count; i++)
      if (sysref_edges[(sysref_edge_count - 1 - i) % 16] + 1 + rbd_value == release_edge) begin
        release_sysref = sysref_edges[(sysref_edge_count - 1 - i) % 16];
        if (release_sysref < enable_accept)
          miss("release from a SYSREF edge before LINK_EN was written");
        if (i + 1 < sysref_edge_count
            && sysref_edges[(sysref_edge_count - 2 - i) % 16] > first_edge + 4)
          miss("release not at the first SYSREF edge after LINK_EN");
        break;
      end
    if (release_sysref < 0) begin
      miss("release instant is not RBD cycles after a SYSREF edge");
      return;
    end
    wait_late_word();
    if (late_word_cycle < 0)
      miss($sformatf("stream ended before word %0d", LATE_WORD));
    else
      late_from_sysref = late_word_cycle - release_sysref;
  endtask

  task automatic show_link_state();
    logic [31:0] status;
    logic [31:0] link;
    logic [31:0] pending;
    logic [31:0] cause;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_LINK_STATUS, link);
    reg_read(ADDR_IRQ_STATUS, pending);
    reg_read(ADDR_DROP_CAUSE, cause);
    $display("  STATUS %h, LINK_STATUS %h, IRQ_STATUS %h, DROP_CAUSE %h", status, link, pending, cause);
  endtask

  task automatic expect_link_dropped(input longint cycles, input string what);
    longint limit;
    limit = core_cycle + cycles;
    while (stream_on && core_cycle < limit)
      @(negedge core_clk);
    if (stream_on)
      miss($sformatf("%s: stream still running", what));
  endtask

  // The link was dropped before; the stream running now, or the next one, is the re-release.
  task automatic expect_rerelease(input string what);
    longint limit;
    longint late_cycle;
    longint expected;
    limit = core_cycle + 3000;
    while (!stream_on && core_cycle < limit)
      @(negedge core_clk);
    if (!stream_on) begin
      miss($sformatf("%s: no new release", what));
      show_link_state();
      return;
    end
    wait_late_word();
    expected = 1 + rbd_value + strobe_offset(LATE_WORD) + BEAT0_LATENCY;
    for (int i = 0; i < 16 && i < sysref_edge_count; i++)
      if (sysref_edges[(sysref_edge_count - 1 - i) % 16] + 1 + rbd_value == release_edge) begin
        late_cycle = late_word_cycle - sysref_edges[(sysref_edge_count - 1 - i) % 16];
        if (late_cycle != expected)
          miss($sformatf("%s: word %0d out %0d cycles after SYSREF, expected %0d", what,
                         LATE_WORD, late_cycle, expected));
        return;
      end
    miss($sformatf("%s: release instant is not RBD cycles after a SYSREF edge", what));
  endtask

  task automatic clear_irq_status();
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    reg_write(ADDR_DROP_CAUSE, 32'h1FFFF);
  endtask

  task automatic power_on();
    assert_all_resets();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sysref = 1'b0;
    sysref_extra_cycle = -1;
    data_owner = OWNER_NONE;
    drive_address(MAX_TRANSFERS);
    hwdata = '0;
    core_next = 1.0 + random_unit() * core_period;
    hclk_next = 1.0 + random_unit() * hclk_period;
    randomize_lanes(random_unit() * 4.0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_scale[lane] = 1.0;
      lane_next[lane] = 1.0 + random_unit() * lane_period;
      lane_data[lane] = 66'(random64());
      generated[lane] = -100;
    end
    clocks_go = 1'b1;
    reset_everything(1'b0);
    repeat (8) @(negedge hclk);
    checks_armed = 1'b1;
  endtask

  // SNAPSHOT SEQUENCES
  localparam int MAX_POLLS = 20000;
  int poll_count = 0;
  longint poll_accept [MAX_POLLS] = '{default: 0};
  longint poll_done [MAX_POLLS] = '{default: 0};
  logic [31:0] poll_value [MAX_POLLS] = '{default: 0};
  longint start_accept = 0;
  longint irq_cycle = 0;
  longint sequence_word0 = 0;
  longint sequence_cycle0 = 0;

  // The capture phase covers the wait for the first beat, so BUSY with phase 0 is only seen
  // in the last cycle of a sequence, before DONE or ABORTED shows.
  function automatic int progress(input logic [31:0] status, input int snapshots);
    if (!status[STATUS_BUSY])
      return 3 * snapshots;
    case (status[4:3])
      2'd1: return 3 * int'(status[15:8]);
      2'd2: return 3 * int'(status[15:8]) + 1;
      default: return 3 * snapshots - 1;
    endcase
  endfunction

  task automatic start_sequence(input int caplen_code, input int snapshots_code);
    bit error;
    logic [31:0] data;
    reg_write(ADDR_CAPLEN, caplen_code);
    reg_write(ADDR_SNAPSHOTS, snapshots_code);
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    poll_count = 0;
    sequence_word0 = stream_word0;
    sequence_cycle0 = stream_cycle0;
    data = 1;
    transfer_count = 0;
    add_transfer(1'b1, 1'b1, ADDR_START, 3'd2, data);
    ahb_execute(1'b0);
    if (transfer_error[0])
      miss("START ended with ERROR");
    start_accept = transfer_accept[0];
  endtask

  // Once a sequence has started, STATUS shows it busy, done or aborted.
  task automatic poll_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
    if (value[2:0] == 3'b000)
      miss($sformatf("STATUS %h during a sequence: neither busy, done nor aborted", value));
    if (poll_count < MAX_POLLS) begin
      poll_accept[poll_count] = transfer_accept[transfer_count - 1];
      poll_done[poll_count] = transfer_done[transfer_count - 1];
      poll_value[poll_count] = value;
      poll_count++;
    end
  endtask

  // Polls STATUS until the sequence ends or reaches the given progress, then waits for irq.
  task automatic follow_sequence(input int snapshots, input int poll_until, input longint cycles,
                                 output logic [31:0] final_status);
    logic [31:0] value;
    longint limit;
    limit = core_cycle + cycles;
    do
      poll_status(value);
    while (value[STATUS_BUSY] && progress(value, snapshots) < poll_until && core_cycle < limit);
    while (!irq && core_cycle < limit)
      @(hclk_sample);
    irq_cycle = core_cycle;
    reg_read(ADDR_STATUS, final_status);
    if (core_cycle >= limit)
      miss($sformatf("sequence not finished after %0d cycles, STATUS %h", cycles, final_status));
  endtask

  // Word w's beat 0 stood in the mid-die register one cycle before the output register.
  function automatic longint middle_cycle(input longint word);
    return sequence_cycle0 + strobe_offset(word - sequence_word0) - 1;
  endfunction

  localparam int MAX_CANDIDATES = 256;
  int candidate_count [4] = '{default: 0};
  longint candidate_word [4][MAX_CANDIDATES] = '{default: '{default: 0}};
  longint candidate_pf [4][MAX_CANDIDATES] = '{default: '{default: 0}};
  longint candidate_pr [4][MAX_CANDIDATES] = '{default: '{default: 0}};
  longint read_re [LAGS] = '{default: 0};
  longint read_im [LAGS] = '{default: 0};
  int read_peak_lag [4] = '{default: 0};
  logic [47:0] read_peak_mag [4] = '{default: 0};
  longint read_pf = 0;
  longint read_pr = 0;

  function automatic void load_samples(input longint first_word, input int samples);
    logic [127:0] forward;
    logic [127:0] reverse;
    for (int m = 0; m < samples / 4; m++) begin
      forward = beat_data(first_word + m, 0);
      reverse = beat_data(first_word + m, 1);
      for (int p = 0; p < 4; p++)
        set_sample(4 * m + p, forward[32*p +: 32], reverse[32*p +: 32]);
    end
  endfunction

  // Capture k starts at the first beat 0 after the core enters its capture phase, which
  // lies between the last poll before that phase and the first poll at or after it.
  function automatic void find_candidates(input int samples, input int snapshots);
    longint low;
    longint high;
    longint word;
    for (int k = 0; k < snapshots; k++) begin
      low = k == 0 ? start_accept : 0;
      high = irq_cycle;
      for (int i = 0; i < poll_count; i++) begin
        if (progress(poll_value[i], snapshots) < 3 * k) begin
          if (poll_accept[i] > low)
            low = poll_accept[i];
        end else if (poll_done[i] + 4 < high)
          high = poll_done[i] + 4;
      end
      candidate_count[k] = 0;
      word = sequence_word0;
      while (middle_cycle(word) < low - 2)
        word++;
      while (middle_cycle(word) <= high + 2 && candidate_count[k] < MAX_CANDIDATES) begin
        load_samples(word, samples);
        candidate_word[k][candidate_count[k]] = word;
        candidate_pf[k][candidate_count[k]] = snapshot_power_f(samples);
        candidate_pr[k][candidate_count[k]] = snapshot_power_r(samples);
        candidate_count[k]++;
        word++;
      end
    end
  endfunction

  // Sequences run only for their peak list leave the accumulator window unread, to save time.
  bit lags_checked = 1;

  task automatic read_results();
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_POWER_F_LO, low);
    reg_read(ADDR_POWER_F_HI, high);
    read_pf = longint'({high[15:0], low});
    if (high[31:16] != 0)
      miss($sformatf("POWER_F_HI upper half %h", high[31:16]));
    reg_read(ADDR_POWER_R_LO, low);
    reg_read(ADDR_POWER_R_HI, high);
    read_pr = longint'({high[15:0], low});
    if (high[31:16] != 0)
      miss($sformatf("POWER_R_HI upper half %h", high[31:16]));
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_PEAK + 16'(16 * i), low);
      read_peak_lag[i] = int'(low[8:0]);
      if (low[31:9] != 0)
        miss($sformatf("PEAK_LAG[%0d] upper bits %h", i, low));
      reg_read(ADDR_PEAK + 16'(16 * i + 4), low);
      reg_read(ADDR_PEAK + 16'(16 * i + 8), high);
      read_peak_mag[i] = {high[15:0], low};
    end
    for (int k = 0; k < LAGS && lags_checked; k++) begin
      reg_read(ADDR_ACC + 16'(16 * k), low);
      reg_read(ADDR_ACC + 16'(16 * k + 4), high);
      read_re[k] = longint'($signed({high[15:0], low}));
      if (high[31:16] != {16{high[15]}})
        miss($sformatf("lag %0d re[47:32] not sign-extended: %h", k, high));
      reg_read(ADDR_ACC + 16'(16 * k + 8), low);
      reg_read(ADDR_ACC + 16'(16 * k + 12), high);
      read_im[k] = longint'($signed({high[15:0], low}));
      if (high[31:16] != {16{high[15]}})
        miss($sformatf("lag %0d im[47:32] not sign-extended: %h", k, high));
    end
  endtask

  function automatic int compare_results(input bit report);
    int wrong;
    wrong = 0;
    for (int k = 0; k < LAGS && lags_checked; k++)
      if (read_re[k] != acc_re[k] || read_im[k] != acc_im[k]) begin
        if (report && wrong < 4)
          miss($sformatf("lag %0d is (%0d, %0d), expected (%0d, %0d)", k, read_re[k], read_im[k],
                         acc_re[k], acc_im[k]));
        wrong++;
      end
    for (int i = 0; i < 4; i++)
      if (read_peak_lag[i] != peak_lag[i] || read_peak_mag[i] != peak_mag[i]) begin
        if (report)
          miss($sformatf("peak %0d is lag %0d magnitude %0d, expected lag %0d magnitude %0d", i,
                         read_peak_lag[i], read_peak_mag[i], peak_lag[i], peak_mag[i]));
        wrong++;
      end
    return wrong;
  endfunction

  // The result check runs in a process of its own, so it is compiled once.
  bit check_request = 0;
  int check_samples = 0;
  int check_snapshots = 0;
  bit check_read_capture = 0;

  initial begin
    forever begin
      wait (check_request);
      check_sequence_now(check_samples, check_snapshots, check_read_capture);
      check_request = 1'b0;
    end
  end

  task automatic check_sequence(input int samples, input int snapshots, input bit read_capture);
    check_samples = samples;
    check_snapshots = snapshots;
    check_read_capture = read_capture;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  // Tries every choice of capture start that gives the power sums read back.
  longint capture_first_word = -1;    // first word of the last capture that matched

  task automatic check_sequence_now(input int samples, input int snapshots, input bit read_capture);
    int choice [4];
    int tried;
    bit done;
    bit matched;
    longint pf;
    longint pr;
    longint first_of_last;
    read_results();
    find_candidates(samples, snapshots);
    for (int k = 0; k < snapshots; k++)
      if (candidate_count[k] == 0) begin
        miss($sformatf("no stream word can start capture %0d", k));
        return;
      end
    for (int k = 0; k < 4; k++)
      choice[k] = 0;
    tried = 0;
    matched = 1'b0;
    done = 1'b0;
    while (!done) begin
      pf = 0;
      pr = 0;
      for (int k = 0; k < snapshots; k++) begin
        pf += candidate_pf[k][choice[k]];
        pr += candidate_pr[k][choice[k]];
      end
      if (48'(pf) == 48'(read_pf) && 48'(pr) == 48'(read_pr) && tried < 4) begin
        tried++;
        clear_results();
        for (int k = 0; k < snapshots; k++) begin
          load_samples(candidate_word[k][choice[k]], samples);
          add_snapshot(samples);
        end
        find_peaks();
        if (compare_results(1'b0) == 0) begin
          matched = 1'b1;
          first_of_last = candidate_word[snapshots - 1][choice[snapshots - 1]];
          capture_first_word = first_of_last;
          done = 1'b1;
        end
      end
      for (int k = 0; k <= snapshots && !done; k++) begin
        if (k == snapshots)
          done = 1'b1;
        else if (choice[k] + 1 < candidate_count[k]) begin
          choice[k]++;
          break;
        end else
          choice[k] = 0;
      end
    end
    if (!matched) begin
      capture_first_word = -1;
      miss($sformatf("power sums %0d and %0d match no capture start (%0d choices with a match)",
                     read_pf, read_pr, tried));
      clear_results();
      for (int k = 0; k < snapshots; k++) begin
        load_samples(candidate_word[k][candidate_count[k] / 2], samples);
        add_snapshot(samples);
      end
      find_peaks();
      void'(compare_results(1'b1));
      return;
    end
    $display("snapshots checked: N %0d, S %0d, first word %0d, peak lag %0d", samples, snapshots,
             candidate_word[0][choice[0]], peak_lag[0]);
    if (read_capture)
      check_capture(samples, first_of_last);
  endtask

  // Bank b holds words m with m mod 4 = b mod 4; banks 4..7 hold the reverse beats.
  task automatic check_capture(input int samples, input longint first_word);
    logic [31:0] value;
    logic [127:0] beat;
    int wrong;
    wrong = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < samples / 16; row++) begin
        beat = beat_data(first_word + 4 * row + bank % 4, bank / 4);
        for (int j = 0; j < 4; j++) begin
          reg_read(ADDR_CAPTURE + 16'(16'h1000 * bank + 16 * row + 4 * j), value);
          if (value !== beat[32*j +: 32]) begin
            if (wrong < 4)
              miss($sformatf("capture bank %0d row %0d word %0d is %h, expected %h", bank, row, j,
                             value, beat[32*j +: 32]));
            wrong++;
          end
        end
      end
  endtask

  // Runs one sequence with STATUS polled throughout and checks everything it produced.
  task automatic checked_sequence(input int caplen_code, input int snapshots_code,
                                  input bit read_capture);
    logic [31:0] status;
    int samples;
    int snapshots;
    samples = 256 * (caplen_code + 1);
    snapshots = snapshots_code + 1;
    start_sequence(caplen_code, snapshots_code);
    follow_sequence(snapshots, 3 * snapshots, 200000 * snapshots, status);
    if (status[2:0] != 3'b010)
      miss($sformatf("STATUS %h after the sequence, expected DONE alone", status));
    reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'h3, "DONE interrupt");
    check_sequence(samples, snapshots, read_capture);
  endtask

  // TESTS
  task automatic test_workload();
    longint late;
    logic [31:0] status;
    longint cycles;
    other_mix = 1'b0;
    bring_link_up(late);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_sequence(15, 0);
    follow_sequence(1, 1, 600000, status);
    cycles = irq_cycle - start_accept;
    $display("FIGURE snapshot_cycles %0d", cycles);
    if (status[2:0] != 3'b010)
      miss($sformatf("STATUS %h after the snapshot, expected DONE alone", status));
    check_sequence(4096, 1, 1'b0);
    if (streams_ended != 0)
      miss($sformatf("the stream stopped %0d times", streams_ended));
    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, "no drop cause");
    reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "locked, no overflow");
  endtask

  task automatic test_latency();
    longint late;
    longint first_late;
    longint began;
    first_late = -1;
    for (int run = 0; run < 50; run++) begin
      began = core_cycle;
      sysref_enable = 1'b0;
      assert_all_resets();
      randomize_lanes(run % 5 == 0 ? 0.0 : run % 5 == 1 ? 4.0 : random_unit() * 4.0);
      reset_everything(1'b1);
      other_mix = run % 2 == 1;
      reg_write(ADDR_IRQ_ENABLE, 32'h1C);
      bring_link_up(late);
      if (first_late < 0)
        first_late = late;
      else if (late != first_late)
        miss($sformatf("reset %0d: word %0d out %0d cycles after SYSREF, first reset %0d", run,
                       LATE_WORD, late, first_late));
      reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1F, "only LINK_UP after release");
      reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "locked, no overflow");
      reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, "no drop cause");
      if (core_cycle - began >= 50000)
        miss($sformatf("reset %0d took %0d cycles", run, core_cycle - began));
    end
    $display("FIGURE release_latency_cycles %0d", worst_release_latency);
  endtask

  task automatic test_smoke();
    longint late;
    bring_link_up(late);
    checked_sequence(0, 0, 1'b1);
  endtask

  function automatic bit sysref_edge_at(input longint cycle);
    for (int i = 0; i < 16 && i < sysref_edge_count; i++)
      if (sysref_edges[(sysref_edge_count - 1 - i) % 16] == cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // irq is the OR of the enabled status bits; it crosses into hclk, so give it time.
  task automatic check_irq_pin(input string what);
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(ADDR_IRQ_STATUS, status);
    reg_read(ADDR_IRQ_ENABLE, enable);
    repeat (8) @(hclk_sample);
    if (irq !== |(status[4:0] & enable[4:0]))
      miss($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, status, enable));
  endtask

  task automatic expect_drop_cause(input int bit_index, input string what);
    logic [31:0] value;
    reg_read(ADDR_DROP_CAUSE, value);
    if (!value[bit_index])
      miss($sformatf("%s: DROP_CAUSE %h lacks bit %0d", what, value, bit_index));
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, what);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, what);
    reg_expect(ADDR_CTRL, 0, 32'h1, what);
    reg_expect(ADDR_RBD, 0, 32'h3FF, what);
    reg_expect(ADDR_CAPLEN, 15, 32'hF, what);
    reg_expect(ADDR_SNAPSHOTS, 0, 32'hFF, what);
    reg_expect(ADDR_START, 0, 32'hFFFFFFFF, what);
    reg_expect(ADDR_STATUS, 0, 32'h1FFFF, what);
    reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
    reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1F, what);
    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
  endtask

  // Takes the link down with a burst of zeros on one lane. With before_tag set, the burst
  // starts 12 blocks ahead of a multiblock start, so the lane writes a tagged block of
  // zeros just before it loses block lock.
  task automatic drop_link(input int lane, input bit before_tag);
    longint first;
    first = lane_word[lane] + 2;
    if (before_tag)
      first = ((first + 12) / 32 + 1) * 32 - 12;
    set_fault(lane, FAULT_ZERO, first, first + 38, 1);
    spoiled_from[lane] = first;
    spoiled_to[lane] = first + 41;
    if (verbose)
      $display("zeros on lane %0d, blocks %0d to %0d, at %0.1f ns", lane, spoiled_from[lane],
               spoiled_to[lane], $realtime);
    expect_link_dropped(500, "zeros on a lane");
    wait_core_cycles(150);
    set_fault(lane, FAULT_NONE, 0, 0, 1);
  endtask

  // A single write whose bus cycle is cut by hresetn at the given falling edge of hclk.
  task automatic interrupted_write(input logic [15:0] addr, input logic [31:0] data,
                                   input int offset);
    bit accepted;
    bit ready;
    accepted = 1'b0;
    transfer_count = 1;
    transfer_dut[0] = 1'b1;
    transfer_addr[0] = addr;
    transfer_write[0] = 1'b1;
    transfer_size[0] = 3'd2;
    @(negedge hclk);
    drive_address(0);
    for (int cycle = 0; cycle < offset; cycle++) begin
      @(hclk_sample);
      ready = hready;
      @(negedge hclk);
      if (ready && !accepted) begin
        accepted = 1'b1;
        data_owner = OWNER_DUT;
        hwdata = data;
        drive_address(1);
      end else if (ready)
        data_owner = OWNER_NONE;
    end
  endtask

  task automatic test_resets();
    longint late;
    longint first_late;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int ended;
    int hclk_length;
    int core_length;
    other_mix = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
    bring_link_up(first_late);

    // LANE RESETS ALONE
    for (int lane = 0; lane < 4; lane++) begin
      wait_core_cycles(random_range(100, 400));
      clear_irq_status();
      lane_reset(lane, LANE_RESET_CYCLES);
      reg_read(ADDR_LINK_STATUS, value);
      if (value[lane] || value[4 + lane])
        miss($sformatf("lane %0d locks %b %b just after its reset", lane, value[lane], value[4 + lane]));
      expect_link_dropped(200, $sformatf("lane %0d reset", lane));
      reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, $sformatf("LINK_DROP after lane %0d reset", lane));
      check_irq_pin($sformatf("lane %0d reset", lane));
      expect_rerelease($sformatf("after lane %0d reset", lane));
    end

    // LANE RESETS IN TEST MODE
    // test_mode passes each raw reset around its synchronizer, so the lanes must lose
    // lock while the pins are low, as in functional mode.
    wait_core_cycles(random_range(100, 400));
    clear_irq_status();
    test_mode = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      lane_rst_n[lane] = 1'b0;
    #(LANE_RESET_CYCLES * lane_period);
    reg_expect(ADDR_LINK_STATUS, 32'h0, 32'hFF, "locks in test mode with the lane resets low");
    for (int lane = 0; lane < 4; lane++)
      lane_rst_n[lane] = 1'b1;
    test_mode = 1'b0;
    expect_link_dropped(20, "lane resets in test mode");
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after lane resets in test mode");
    clear_irq_status();
    expect_rerelease("after lane resets in test mode");

    // CORE RESET ALONE
    wait_core_cycles(random_range(100, 400));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_core_cycles(8);
        data = 0;
        ahb_access(1'b0, ADDR_ID, 3'd2, data, error);
        if (!error && transfer_done[transfer_count - 1] < core_cycle + 20)
          miss("read during core reset ended OKAY");
      end
    join
    data = 0;
    ahb_access(1'b0, ADDR_RBD, 3'd2, data, error);
    if (!error && data[9:0] != 0)
      miss($sformatf("first read after core reset: RBD %h", data));
    expect_link_dropped(20, "core reset");
    wait_core_cycles(10);
    check_reset_values("after core reset");
    reg_expect(ADDR_LINK_STATUS, 0, 32'hF00, "lane-side overflow after core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
    bring_link_up(late);
    if (late != first_late)
      miss($sformatf("after core reset word %0d is %0d cycles after SYSREF, was %0d", LATE_WORD,
                     late, first_late));

    // HCLK RESET ALONE, FIRST ACCESS WITH HREADY FROM ANOTHER SLAVE
    ended = streams_ended;
    wait_core_cycles(random_range(100, 400));
    hclk_reset(HCLK_RESET_CYCLES);
    data_owner = OWNER_OTHER;
    other_wait_left = 0;
    transfer_count = 0;
    add_transfer(1'b1, 1'b0, ADDR_ID, 3'd2, 0);
    ahb_execute(1'b1);
    if (transfer_error[0] || transfer_data[0] !== ID_VALUE)
      miss($sformatf("first access after hresetn: error %b, data %h", transfer_error[0],
                     transfer_data[0]));
    reg_expect(ADDR_CTRL, 1, 32'h1, "CTRL kept over hresetn");
    reg_expect(ADDR_RBD, rbd_value, 32'h3FF, "RBD kept over hresetn");
    if (streams_ended != ended)
      miss("hresetn stopped the stream");

    // ALL RESETS TOGETHER AT MINIMUM LENGTH
    sysref_enable = 1'b0;
    assert_all_resets();
    fork
      lane_reset(0, LANE_RESET_CYCLES);
      lane_reset(1, LANE_RESET_CYCLES);
      lane_reset(2, LANE_RESET_CYCLES);
      lane_reset(3, LANE_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES);
      hclk_reset(HCLK_RESET_CYCLES);
    join
    rbd_value = 0;
    repeat (2) @(negedge hclk);
    check_reset_values("after all resets");
    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
    bring_link_up(late);
    if (late != first_late)
      miss($sformatf("after all resets word %0d is %0d cycles after SYSREF, was %0d", LATE_WORD,
                     late, first_late));

    // HRESETN IN EACH CYCLE OF A TRANSFER
    reg_write(ADDR_SNAPSHOTS, 32'h5);
    hclk_length = int'(transfer_done_hclk[transfer_count - 1] - transfer_accept_hclk[transfer_count - 1]);
    core_length = int'(transfer_done[transfer_count - 1] - transfer_accept[transfer_count - 1]);
    $display("write through the bridge: %0d hclk cycles, %0d core cycles", hclk_length, core_length);
    ended = streams_ended;
    for (int offset = 0; offset <= hclk_length + 2; offset++) begin
      reg_write(ADDR_SNAPSHOTS, 32'h5);
      interrupted_write(ADDR_SNAPSHOTS, 32'hA, offset);
      hclk_reset(HCLK_RESET_CYCLES);
      wait_core_cycles(20);
      reg_read(ADDR_SNAPSHOTS, value);
      if (value[7:0] != 8'h5 && value[7:0] != 8'hA)
        miss($sformatf("hresetn at cycle %0d of a write: SNAPSHOTS %h", offset, value));
      reg_write(ADDR_SNAPSHOTS, 32'h3);
      wait_core_cycles(60);
      reg_expect(ADDR_SNAPSHOTS, 32'h3, 32'hFF, $sformatf("no replay after hresetn at cycle %0d", offset));
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "read after hresetn");
    end
    if (streams_ended != ended)
      miss("hresetn stopped the stream");

    // CORE RESET IN EACH CYCLE OF A TRANSFER
    for (int offset = 0; offset <= core_length + 4; offset++) begin
      transfer_count = 0;
      if (offset % 2 == 0)
        add_transfer(1'b1, 1'b1, ADDR_RBD, 3'd2, 32'h2A5);
      else
        add_transfer(1'b1, 1'b0, ADDR_ID, 3'd2, 0);
      fork
        ahb_execute(1'b0);
        begin
          @(transfer_accepted);
          repeat (offset) @(negedge core_clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (!transfer_write[0] && !transfer_error[0] && transfer_data[0] !== ID_VALUE)
        miss($sformatf("core reset at cycle %0d of a read: OKAY with %h", offset, transfer_data[0]));
      wait_core_cycles(10);
      reg_expect(ADDR_RBD, 0, 32'h3FF, $sformatf("no replay after core reset at cycle %0d", offset));
      reg_write(ADDR_RBD, 32'h155);
      reg_expect(ADDR_RBD, 32'h155, 32'h3FF, "bridge after core reset");
    end
    reg_write(ADDR_RBD, 0);
    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
    bring_link_up(late);
    if (late != first_late)
      miss($sformatf("after the bridge resets word %0d is %0d cycles after SYSREF, was %0d",
                     LATE_WORD, late, first_late));
  endtask

  // RESET SWEEP
  localparam int SWEEP_STEPS = 18;
  localparam int THRESHOLD_STOPS = 24;
  localparam longint SWEEP_WORDS = 70;

  task automatic wait_lane_edge(input int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  task automatic restore_link_setup();
    rbd_value = release_delay();
    reg_write(ADDR_RBD, rbd_value);
    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
    reg_write(ADDR_CTRL, 1);
  endtask

  // SYSREF is held off until every lane is locked again, so the first SYSREF edge after that
  // must release the multiblock it marks, from empty buffers and with the same latency.
  task automatic sweep_release(input string what);
    logic [31:0] value;
    int count_before;
    int first;
    bit started;
    longint enable_cycle;
    wait_lane_locks();
    reg_read(ADDR_LINK_STATUS, value);
    if (value[11:0] != 12'h0FF)
      miss($sformatf("%s: LINK_STATUS %h before the release", what, value));
    clear_irq_status();
    count_before = streams_started;
    enable_cycle = core_cycle;
    sysref_enable = 1'b1;
    wait_stream_start(count_before, 300, started);
    if (!started) begin
      miss($sformatf("%s: no release at the first SYSREF edge", what));
      show_link_state();
      return;
    end
    first = -1;
    for (int i = sysref_edge_count - 1; i >= 0 && i >= sysref_edge_count - 16; i--)
      if (sysref_edges[i % 16] >= enable_cycle)
        first = i;
    if (first < 0 || sysref_edges[first % 16] + 1 + rbd_value != release_edge)
      miss($sformatf("%s: release at edge %0d is not RBD cycles after the first SYSREF edge", what,
                     release_edge));
    else if (stream_word0 != sysref_blocks[first % 16])
      miss($sformatf("%s: released block %0d, SYSREF marked block %0d", what, stream_word0,
                     sysref_blocks[first % 16]));
    while (stream_on && stream_n < SWEEP_WORDS)
      @(negedge core_clk);
    if (!stream_on)
      miss($sformatf("%s: stream stopped at word %0d", what, stream_n));
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1F, $sformatf("%s: LINK_UP alone", what));
    reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, $sformatf("%s: no drop cause", what));
    reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, $sformatf("%s: locks, no lane-side overflow", what));
  endtask

  task automatic test_reset_sweep();
    longint late;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int lane;
    int ended;
    real offset;
    string what;
    other_mix = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, 32'h1C);
    bring_link_up(late);

    // LANE RESETS OVER A POINTER TRANSFER
    // Steps of one core cycle with a random fraction, counted from a write of the lane, span
    // the write pointer's path into the core, the read pointer's path back and the whole
    // buffer reset handshake.
    for (int reset_lane = 0; reset_lane < 4; reset_lane++)
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        what = $sformatf("lane %0d reset at step %0d", reset_lane, step);
        sysref_enable = 1'b0;
        wait_lane_edge(reset_lane);
        #((step + random_unit()) * core_period);
        lane_reset(reset_lane, LANE_RESET_CYCLES);
        expect_link_dropped(20, what);
        reg_expect(ADDR_DROP_CAUSE, 32'h1100 << reset_lane, 32'h1FFFF, what);
        reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'hF, what);
        sweep_release(what);
      end

    // CORE RESETS OVER A POINTER TRANSFER
    // Each assertion falls at a random phase of every clock, with a register read in flight.
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      what = $sformatf("core reset at step %0d", step);
      lane = random_range(0, 3);
      sysref_enable = 1'b0;
      wait_lane_edge(lane);
      fork
        begin
          #((step + random_unit()) * core_period);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          #(random_unit() * 20.0);
          data = 0;
          ahb_access(1'b0, ADDR_ID, 3'd2, data, error);
          if (!error && data !== ID_VALUE)
            miss($sformatf("%s: ID read OKAY with %h", what, data));
          if (transfer_done_hclk[transfer_count - 1] - transfer_accept_hclk[transfer_count - 1] > 16)
            miss($sformatf("%s: ID read took %0d hclk cycles from its address phase", what,
                           transfer_done_hclk[transfer_count - 1] - transfer_accept_hclk[transfer_count - 1]));
        end
      join
      wait_core_cycles(4);
      reg_expect(ADDR_CTRL, 0, 32'h1, what);
      reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
      reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
      restore_link_setup();
      sweep_release(what);
    end

    // LANE AND CORE RESETS OVER EACH OTHER'S HANDSHAKE
    for (int order = 0; order < 2; order++)
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        lane = random_range(0, 3);
        what = $sformatf("%s reset %0d steps after the %s reset", order == 0 ? "core" : $sformatf("lane %0d", lane),
                         step, order == 0 ? $sformatf("lane %0d", lane) : "core");
        sysref_enable = 1'b0;
        wait_lane_edge(lane);
        offset = (step + random_unit()) * core_period;
        fork
          begin
            if (order == 1)
              #(offset);
            lane_reset(lane, LANE_RESET_CYCLES);
          end
          begin
            if (order == 0)
              #(offset);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        wait_core_cycles(4);
        reg_expect(ADDR_IRQ_STATUS, 0, 32'h1F, what);
        reg_expect(ADDR_DROP_CAUSE, 0, 32'h1FFFF, what);
        restore_link_setup();
        sweep_release(what);
      end

    // HRESETN OVER A BRIDGE TRANSFER
    // Each assertion falls at a random phase of hclk and lasts at least the minimum, because
    // the release must come just after a falling edge.
    ended = streams_ended;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reg_write(ADDR_SNAPSHOTS, 32'h5);
      interrupted_write(ADDR_SNAPSHOTS, 32'hA, step);
      #(random_unit() * hclk_period);
      hresetn = 1'b0;
      data_owner = OWNER_NONE;
      drive_address(MAX_TRANSFERS);
      #(HCLK_RESET_CYCLES * hclk_period);
      @(negedge hclk);
      hresetn = 1'b1;
      wait_core_cycles(20);
      reg_read(ADDR_SNAPSHOTS, value);
      if (value[7:0] != 8'h5 && value[7:0] != 8'hA)
        miss($sformatf("hresetn at step %0d of a write: SNAPSHOTS %h", step, value));
      reg_write(ADDR_SNAPSHOTS, 32'h3);
      wait_core_cycles(60);
      reg_expect(ADDR_SNAPSHOTS, 32'h3, 32'hFF, $sformatf("no replay after hresetn at step %0d", step));
    end
    if (streams_ended != ended)
      miss("hresetn stopped the stream");
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1F, "interrupt status kept over hresetn");
    check_irq_pin("after the hresetn sweep");
  endtask

  // ABORTED CAPTURE CHECK
  // The words taken run from the one in forward bank 0, row 0 to the last word that left
  // the stream before the drop. The drop may cut that last word after its forward beat or
  // before it, because a read one or two edges before the link goes down leaves beats in
  // the stream after the capture has stopped. Words of the previous snapshot stay where
  // this capture did not reach.
  longint capture_shadow [2][64] = '{default: '{default: -1}};

  task automatic check_aborted_capture(inout logic [7:0] positions);
    logic [31:0] value;
    logic [127:0] first_beat;
    logic [127:0] found [2][6];
    logic [127:0] taken;
    logic [127:0] kept;
    longint first_word;
    longint last_word;
    int last;
    int low;
    int beat_last [2];
    for (int j = 0; j < 4; j++) begin
      reg_read(ADDR_CAPTURE + 16'(4 * j), value);
      first_beat[32*j +: 32] = value;
    end
    last_word = stream_word0 + stream_n - 1;
    first_word = -1;
    for (longint word = last_word; word >= stream_word0 && word > last_word - 64; word--)
      if (beat_data(word, 0) == first_beat)
        first_word = word;
    if (first_word < 0) begin
      miss($sformatf("forward bank 0 row 0 holds no word of the aborted capture: %h", first_beat));
      return;
    end
    last = int'(last_word - first_word);
    if (last >= 63) begin
      miss($sformatf("aborted capture took %0d words", last + 1));
      return;
    end
    low = last > 2 ? last - 2 : 0;
    for (int m = low; m < low + 6; m++)
      for (int beat = 0; beat < 2; beat++)
        for (int j = 0; j < 4; j++) begin
          reg_read(ADDR_CAPTURE + 16'(16'h1000 * (4 * beat + m % 4) + 16 * (m / 4) + 4 * j), value);
          found[beat][m - low][32*j +: 32] = value;
        end
    beat_last[0] = found[0][last - low] == beat_data(first_word + last, 0) ? last : last - 1;
    beat_last[1] = found[1][last - low] == beat_data(first_word + last, 1) ? last : last - 1;
    if (beat_last[1] > beat_last[0])
      miss($sformatf("aborted capture of %0d words kept the reverse beat of its last word alone",
                     last + 1));
    for (int m = low; m < low + 6; m++)
      for (int beat = 0; beat < 2; beat++) begin
        taken = beat_data(first_word + m, beat);
        kept = capture_shadow[beat][m] < 0 ? found[beat][m - low] : beat_data(capture_shadow[beat][m], beat);
        if (found[beat][m - low] != (m <= beat_last[beat] ? taken : kept))
          miss($sformatf("aborted capture of %0d words: %s bank %0d row %0d is %h, expected %h",
                         last + 1, beat == 0 ? "forward" : "reverse", 4 * beat + m % 4, m / 4,
                         found[beat][m - low], m <= beat_last[beat] ? taken : kept));
      end
    for (int beat = 0; beat < 2; beat++) begin
      for (int m = 0; m <= beat_last[beat]; m++)
        capture_shadow[beat][m] = first_word + m;
      positions[4 * beat + (beat_last[beat] + 4) % 4] = 1'b1;
    end
    if (verbose)
      $display("aborted capture: words %0d to %0d, forward to %0d, reverse to %0d", first_word,
               last_word, beat_last[0], beat_last[1]);
  endtask

  task automatic test_link_errors();
    longint late;
    longint block;
    logic [31:0] value;
    logic [31:0] status;
    int ended;
    int count_before;
    int lane;
    bit overflow_seen;
    bit clear_seen;
    bit started;
    real stop_words;
    logic [7:0] positions;
    other_mix = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, 32'h1E);
    bring_link_up(late);
    clear_irq_status();

    // HEADER ERRORS BELOW THE LOSS THRESHOLD
    ended = streams_ended;
    block = reference_block() + 8;
    set_fault(1, FAULT_HEADER, block, block + 59, 4);
    wait_core_cycles(600);
    set_fault(2, FAULT_PILOT, (reference_block() / 32 + 1) * 32, (reference_block() / 32 + 1) * 32 + 31, 1);
    wait_core_cycles(400);
    set_fault(1, FAULT_NONE, 0, 0, 1);
    set_fault(2, FAULT_NONE, 0, 0, 1);
    block = reference_block() + 8;
    for (int i = 0; i < 4; i++)
      set_fault(i, FAULT_HEADER, block, block + 199, 5);
    wait_core_cycles(700);
    for (int i = 0; i < 4; i++)
      set_fault(i, FAULT_NONE, 0, 0, 1);
    if (streams_ended != ended)
      miss("sparse bad headers or one missing pilot dropped the link");
    reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "locks kept through sparse errors");
    reg_expect(ADDR_IRQ_STATUS, 0, 32'h4, "no LINK_DROP from sparse errors");

    // TWO MISSING PILOTS
    // After the loss one pilot is let through and the next is taken away again, so every
    // lane must restart its search from a later pilot.
    block = (reference_block() / 32 + 1) * 32;
    for (int i = 0; i < 4; i++)
      set_fault(i, FAULT_PILOT, block, block + 63, 1);
    expect_link_dropped(600, "two missing pilots");
    for (int i = 0; i < 4; i++)
      set_fault(i, FAULT_PILOT, block + 96, block + 127, 1);
    reg_read(ADDR_DROP_CAUSE, value);
    if (value[15:12] == 0 || value[11:0] != 0)
      miss($sformatf("two missing pilots: DROP_CAUSE %h", value));
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after two missing pilots");
    while (reference_block() < block + 80)
      @(negedge core_clk);
    reg_expect(ADDR_LINK_STATUS, 32'h00F, 32'h0FF, "multiblock lock lost on every lane");
    while (reference_block() < block + 180) begin
      reg_read(ADDR_LINK_STATUS, value);
      if (value[7:4] != 0)
        miss($sformatf("multiblock lock at block %0d with one pilot in three: LINK_STATUS %h",
                       reference_block(), value));
    end
    for (int i = 0; i < 4; i++)
      set_fault(i, FAULT_NONE, 0, 0, 1);
    check_irq_pin("multiblock lock lost");
    clear_irq_status();
    expect_rerelease("after multiblock lock loss");

    // BLOCK LOCK LOSS
    block = reference_block() + 8;
    set_fault(3, FAULT_HEADER, block, block + 39, 1);
    expect_link_dropped(600, "bad headers");
    wait_core_cycles(150);
    set_fault(3, FAULT_NONE, 0, 0, 1);
    expect_drop_cause(11, "bad headers on lane 3");
    clear_irq_status();
    expect_rerelease("after block lock loss");

    // MULTIBLOCK BOUNDARY MOVED ON ONE LANE
    // The transmitter of the earliest lane sends one block twice (or, near the late end of
    // the skew, leaves one out), so its pilot no longer ends the multiblock that the
    // receiver counts. The tags follow that count and stay in step with the other lanes, so
    // the link must drop for the lost multiblock lock alone, after two missed pilots, and
    // never for a tag mismatch. The lane then locks one word later (or earlier).
    lane = 0;
    for (int i = 1; i < 4; i++)
      if (lane_offset[i] < lane_offset[lane])
        lane = i;
    lane_slip[lane] += lane_offset[lane] <= 3.0 ? -1 : 1;
    spoiled_from[lane] = reference_block() - 4;
    spoiled_to[lane] = reference_block() + 1000;
    expect_link_dropped(600, "moved multiblock boundary");
    spoiled_to[lane] = reference_block() + 8;
    reg_expect(ADDR_DROP_CAUSE, 32'h1000 << lane, 32'h1FFFF,
               $sformatf("multiblock boundary moved on lane %0d", lane));
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after a moved multiblock boundary");
    clear_irq_status();
    expect_rerelease("after a moved multiblock boundary");

    // SILENT LANE
    drop_link(1, 1'b0);
    expect_drop_cause(9, "zeros on lane 1");
    clear_irq_status();
    expect_rerelease("after a silent lane");

    // STOPPED LANE CLOCK
    lane_hold[2] = 1'b1;
    expect_link_dropped(300, "stopped lane clock");
    wait_core_cycles(100);
    lane_hold[2] = 1'b0;
    expect_drop_cause(2, "underflow on lane 2");
    clear_irq_status();
    expect_rerelease("after a stopped lane clock");

    // OVERFLOW
    // Lane 3 runs 2% fast and then 2% slow, which brings it back on its time grid. SYSREF
    // stays off meanwhile, because a release then would pair lanes from different multiblocks.
    // The core drops the link at a fill of eight, before the lane side can see eleven.
    sysref_enable = 1'b0;
    lane_scale[3] = 0.98;
    overflow_seen = 1'b0;
    while (stream_on) begin
      reg_read(ADDR_LINK_STATUS, value);
      overflow_seen |= value[11:8] != 0;
    end
    repeat (4) begin
      reg_read(ADDR_LINK_STATUS, value);
      overflow_seen |= value[11:8] != 0;
    end
    if (overflow_seen)
      miss("lane-side overflow read as set around an ordinary overflow");
    repeat (300) @(negedge lane_clk[3]);
    lane_scale[3] = 1.02;
    repeat (300) @(negedge lane_clk[3]);
    lane_scale[3] = 1.0;
    lane_retime[3] = 1'b1;
    expect_link_dropped(10, "fast lane");
    expect_drop_cause(7, "core-side overflow on lane 3");
    reg_expect(ADDR_LINK_STATUS, 32'h0, 32'hF00, "no lane-side overflow after an ordinary overflow");
    lane_reset(3, LANE_RESET_CYCLES);
    wait_core_cycles(20);
    clear_irq_status();
    sysref_enable = 1'b1;
    expect_rerelease("after overflow");

    // STOPPED CORE CLOCK
    // Every lane is moved to the late end of the release window first, so all fills are low
    // and alike. A stop of 12 words then takes each lane's fill against its frozen copy of
    // the read pointer past eleven, while the core-side fill stays below 16 and reads as an
    // overflow. Words read after the restart may come from lapped entries and are not compared.
    sysref_enable = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lane_offset[i] = 4.0;
      lane_slip[i] = 0;
      lane_retime[i] = 1'b1;
    end
    fork
      lane_reset(0, LANE_RESET_CYCLES);
      lane_reset(1, LANE_RESET_CYCLES);
      lane_reset(2, LANE_RESET_CYCLES);
      lane_reset(3, LANE_RESET_CYCLES);
    join
    expect_link_dropped(20, "all lane resets");
    wait_core_cycles(100);
    clear_irq_status();
    sysref_enable = 1'b1;
    expect_rerelease("after the lanes moved");
    reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "working link before the core clock stops");
    clear_irq_status();
    sysref_enable = 1'b0;
    @(posedge core_clk);
    stream_lapped = 1'b1;
    core_stretch = 12.0 * lane_period;
    expect_link_dropped(100, "stopped core clock");
    reg_expect(ADDR_DROP_CAUSE, 32'h000F0, 32'h1FFFF, "core-side overflow after the core clock stopped");
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "LINK_DROP after the core clock stopped");
    reg_expect(ADDR_LINK_STATUS, 32'hFFF, 32'hFFF, "lane-side overflow after the core clock stopped");
    clear_irq_status();
    sysref_enable = 1'b1;
    expect_rerelease("after the core clock stopped");
    wait_core_cycles(random_range(200, 600));
    reg_expect(ADDR_LINK_STATUS, 32'hFFF, 32'hFFF, "lane-side overflow kept while the link runs");

    // OVERFLOW STATUS CLEARED BY BUFFER RESETS
    lane = random_range(0, 3);
    lane_reset(lane, LANE_RESET_CYCLES);
    wait_core_cycles(20);
    reg_expect(ADDR_LINK_STATUS, 32'hF00 & ~(32'h100 << lane), 32'hF00,
               $sformatf("lane-side overflow cleared by the lane %0d reset alone", lane));
    clear_irq_status();
    expect_rerelease("after the lane reset");
    reg_expect(ADDR_LINK_STATUS, 32'hFFF & ~(32'h100 << lane), 32'hFFF,
               "lane-side overflow kept by the other lanes");
    core_reset(CORE_RESET_CYCLES);
    wait_core_cycles(20);
    reg_expect(ADDR_LINK_STATUS, 32'h0, 32'hF00, "lane-side overflow cleared by the core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h1E);
    bring_link_up(late);

    // LANE-SIDE OVERFLOW THRESHOLD
    // The lanes still share one offset, so their fills are equal and every lane's status bit
    // must match the others after each core clock stop. The stops start at random reads and
    // last 5 to 7 words, which takes the largest fill to ten or eleven (the bit sets from
    // about 6 words here), so the threshold is met with the frozen read pointer at every
    // value.
    overflow_seen = 1'b0;
    clear_seen = 1'b0;
    for (int stop = 0; stop < THRESHOLD_STOPS; stop++) begin
      stop_words = 5.0 + random_unit() * 2.0;
      core_reset(CORE_RESET_CYCLES);
      wait_core_cycles(4);
      count_before = streams_started;
      restore_link_setup();
      wait_stream_start(count_before, 400, started);
      if (!started) begin
        miss("no release before a core clock stop");
        break;
      end
      while (stream_on && stream_n < 16 + random_range(0, 7))
        @(negedge core_clk);
      @(posedge core_clk);
      stream_lapped = 1'b1;
      core_stretch = stop_words * lane_period;
      wait_core_cycles(100);
      reg_read(ADDR_LINK_STATUS, value);
      if (verbose)
        $display("stop of %0.2f words: LINK_STATUS %h", stop_words, value);
      if (value[11:8] != 4'h0 && value[11:8] != 4'hF)
        miss($sformatf("lanes of equal fill disagree after a stop of %0.2f words: LINK_STATUS %h",
                       stop_words, value));
      overflow_seen |= value[11:8] == 4'hF;
      clear_seen |= value[11:8] == 4'h0;
    end
    if (!overflow_seen || !clear_seen)
      miss($sformatf("the stops did not straddle the lane-side threshold: set %b, clear %b",
                     overflow_seen, clear_seen));
    core_reset(CORE_RESET_CYCLES);
    wait_core_cycles(4);
    restore_link_setup();
    clear_irq_status();
    expect_rerelease("after the threshold stops");

    // RELEASE FAIL
    reg_write(ADDR_RBD, 0);
    rbd_value = 0;
    drop_link(0, 1'b0);
    clear_irq_status();
    wait_core_cycles(400);
    reg_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8, "RELEASE_FAIL with RBD 0");
    if (stream_on)
      miss("released with RBD 0");
    check_irq_pin("release fail");
    rbd_value = release_delay();
    reg_write(ADDR_RBD, rbd_value);
    clear_irq_status();
    expect_rerelease("after release failures");

    // LINK DROP DURING CAPTURE
    start_sequence(15, 0);
    do
      poll_status(status);
    while (status[4:3] != 2'd1 && status[STATUS_BUSY]);
    wait_core_cycles(1400);
    drop_link(2, 1'b1);
    follow_sequence(1, 3, 20000, status);
    if (status[2:0] != 3'b100)
      miss($sformatf("STATUS %h after a drop in capture, expected ABORTED alone", status));
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'h3, "ABORT without DONE");
    check_irq_pin("abort");
    clear_irq_status();
    expect_rerelease("after a drop in capture");

    // LINK DROP DURING CORRELATION
    // This sequence must capture from its first beat 0 after the abort, and a drop once its
    // samples are in the memories must not abort it.
    start_sequence(0, 0);
    do
      poll_status(status);
    while (status[4:3] != 2'd2 && status[STATUS_BUSY]);
    count_before = streams_started;
    drop_link(1, 1'b0);
    follow_sequence(1, 3, 60000, status);
    if (status[2:0] != 3'b010)
      miss($sformatf("STATUS %h after a drop in correlation, expected DONE alone", status));
    reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'h3, "DONE without ABORT");
    check_sequence(256, 1, 1'b1);
    if (streams_started == count_before || !stream_on)
      miss("no release after the drop in correlation");

    // ABORTED CAPTURE CONTENTS
    // A lane reset drops the link at once, one word later on each try, until the last word
    // taken has been in every bank of its group of four, forward and reverse.
    for (int beat = 0; beat < 2; beat++)
      for (int m = 0; m < 64; m++)
        capture_shadow[beat][m] = capture_first_word < 0 ? -1 : capture_first_word + m;
    positions = 0;
    for (int attempt = 0; attempt < 16 && positions != 8'hFF; attempt++) begin
      start_sequence(0, 0);
      do
        poll_status(status);
      while (status[4:3] != 2'd1 && status[STATUS_BUSY]);
      wait_core_cycles(30 + 3 * attempt);
      lane_reset(random_range(0, 3), LANE_RESET_CYCLES);
      follow_sequence(1, 3, 20000, status);
      if (status[2:0] != 3'b100) begin
        miss($sformatf("STATUS %h after a lane reset in capture, expected ABORTED alone", status));
        break;
      end
      check_aborted_capture(positions);
      clear_irq_status();
      expect_rerelease("after an aborted capture");
    end
    if (positions != 8'hFF)
      miss($sformatf("the last word of an aborted capture missed some banks: %b", positions));
  endtask

  task automatic test_short();
    longint late;
    other_mix = 1'b1;
    bring_link_up(late);
    checked_sequence(0, 2, 1'b1);
    set_data_mode(MODE_EDGES);
    wait_core_cycles(200);
    checked_sequence(0, 0, 1'b1);
    set_data_mode(MODE_TIES);
    wait_core_cycles(200);
    lags_checked = 1'b0;
    checked_sequence(1, 0, 1'b0);
    lags_checked = 1'b1;
    if (peak_lag[1] != peak_lag[0] + 4 || peak_lag[3] != peak_lag[0] + 12)
      miss($sformatf("tie pattern gave peaks at %0d %0d %0d %0d", peak_lag[0], peak_lag[1],
                     peak_lag[2], peak_lag[3]));
    set_data_mode(MODE_RANDOM);
  endtask

  task automatic test_registers();
    longint late;
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] unmapped [5];
    bit phase_seen [4];
    int count_before;
    bit started;
    bit error;
    other_mix = 1'b1;

    // RESET VALUES AND FIELDS
    check_reset_values("after power-on");
    reg_write(ADDR_RBD, 32'hFFFFFFFF);
    reg_write(ADDR_CAPLEN, 32'hFFFFFFFF);
    reg_write(ADDR_SNAPSHOTS, 32'hFFFFFFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(ADDR_RBD, 32'h3FF, 32'h3FF, "RBD field");
    reg_expect(ADDR_CAPLEN, 32'hF, 32'hF, "CAPLEN field");
    reg_expect(ADDR_SNAPSHOTS, 32'hFF, 32'hFF, "SNAPSHOTS field");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE field");
    check_irq_pin("all enabled, none pending");
    reg_write(ADDR_RBD, 0);
    reg_write(ADDR_CAPLEN, 15);
    reg_write(ADDR_SNAPSHOTS, 0);
    reg_write(ADDR_IRQ_ENABLE, 0);

    // UNMAPPED OFFSETS
    unmapped = '{16'h002C, 16'h004C, 16'h0080, 16'h0100, 16'h1FFC};
    for (int i = 0; i < 5; i++) begin
      reg_write(unmapped[i], 32'(random64()));
      reg_expect(unmapped[i], 0, 32'hFFFFFFFF, "unmapped offset");
    end

    // ERROR RESPONSES
    reg_write(ADDR_RBD, 32'h12);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b0, ADDR_RBD, 3'(size), "size");
        expect_error(1'b1, ADDR_RBD, 3'(size), "size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, ADDR_RBD + 16'(offset), 3'd2, "misaligned");
      expect_error(1'b1, ADDR_RBD + 16'(offset), 3'd2, "misaligned");
    end
    reg_expect(ADDR_RBD, 32'h12, 32'h3FF, "RBD after refused writes");
    expect_error(1'b1, ADDR_ACC, 3'd2, "accumulator window write");
    expect_error(1'b1, ADDR_ACC + 16'h1FFC, 3'd2, "accumulator window write");
    expect_error(1'b1, ADDR_CAPTURE, 3'd2, "capture window write");
    expect_error(1'b1, 16'hFFFC, 3'd2, "capture window write");
    reg_read(ADDR_ACC + 16'h0010, value);
    reg_read(ADDR_CAPTURE + 16'h7000, value);

    // BACK-TO-BACK TRANSFERS BESIDE ANOTHER SLAVE
    transfer_count = 0;
    add_transfer(1'b0, 1'b1, 16'h1234, 3'd2, 32'h0);
    transfer_wait[0] = 3;
    add_transfer(1'b1, 1'b0, ADDR_ID, 3'd2, 0);
    add_transfer(1'b1, 1'b1, ADDR_RBD, 3'd2, 32'h77);
    add_transfer(1'b0, 1'b0, 16'h4321, 3'd2, 0);
    add_transfer(1'b1, 1'b0, ADDR_RBD, 3'd2, 0);
    add_transfer(1'b1, 1'b1, ADDR_SNAPSHOTS, 3'd1, 32'h9);
    add_transfer(1'b1, 1'b0, ADDR_SNAPSHOTS, 3'd2, 0);
    ahb_execute(1'b0);
    if (transfer_error[1] || transfer_data[1] !== ID_VALUE)
      miss($sformatf("pipelined ID read: %b %h", transfer_error[1], transfer_data[1]));
    if (transfer_error[4] || transfer_data[4][9:0] !== 10'h77)
      miss($sformatf("pipelined RBD read: %b %h", transfer_error[4], transfer_data[4]));
    if (!transfer_error[5])
      miss("pipelined halfword write ended OKAY");
    if (transfer_error[6] || transfer_data[6][7:0] !== 8'h0)
      miss($sformatf("SNAPSHOTS after a refused write: %b %h", transfer_error[6], transfer_data[6]));

    // SEQUENCE WITH ACCESSES IN EVERY PHASE
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    bring_link_up(late);
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h1F, "LINK_UP");
    check_irq_pin("LINK_UP");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1F, "LINK_UP cleared");
    check_irq_pin("LINK_UP cleared");
    for (int p = 0; p < 4; p++)
      phase_seen[p] = 1'b0;
    set_data_mode(MODE_RISING);
    wait_core_cycles(200);
    start_sequence(0, 1);
    do begin
      poll_status(status);
      if (status[STATUS_BUSY] && !phase_seen[status[4:3]]) begin
        phase_seen[status[4:3]] = 1'b1;
        expect_error(1'b0, ADDR_ACC + 16'h0100, 3'd2, "accumulator read while busy");
        expect_error(1'b0, ADDR_CAPTURE + 16'h4010, 3'd2, "capture read while busy");
        expect_error(1'b1, ADDR_ACC + 16'h0200, 3'd2, "accumulator write while busy");
        expect_error(1'b1, ADDR_CAPTURE + 16'h0020, 3'd2, "capture write while busy");
        if (status[4:3] == 2'd2) begin
          reg_write(ADDR_START, 1);
          reg_write(ADDR_CAPLEN, 3);
          reg_write(ADDR_SNAPSHOTS, 7);
          reg_expect(ADDR_CAPLEN, 3, 32'hF, "CAPLEN written while busy");
          reg_expect(ADDR_SNAPSHOTS, 7, 32'hFF, "SNAPSHOTS written while busy");
          reg_expect(ADDR_LINK_STATUS, 32'h0FF, 32'hFFF, "LINK_STATUS while busy");
        end
      end
      if (status[STATUS_BUSY] && status[15:8] > 1)
        miss($sformatf("snapshot index %0d with two snapshots", status[15:8]));
    end while (status[STATUS_BUSY]);
    for (int p = 1; p < 4; p++)
      if (!phase_seen[p])
        miss($sformatf("phase %0d never seen while polling", p));
    irq_cycle = core_cycle;
    if (status[2:0] != 3'b010)
      miss($sformatf("STATUS %h after the sequence, expected DONE alone", status));
    lags_checked = 1'b0;
    check_sequence(256, 2, 1'b0);
    lags_checked = 1'b1;
    if (read_peak_lag[0] != 2 || read_peak_lag[1] != 1 || read_peak_lag[2] != 0
        || read_peak_lag[3] != 3)
      miss($sformatf("rising pattern gave peaks at %0d %0d %0d %0d", read_peak_lag[0],
                     read_peak_lag[1], read_peak_lag[2], read_peak_lag[3]));
    set_data_mode(MODE_RANDOM);
    reg_write(ADDR_CAPLEN, 0);
    reg_write(ADDR_SNAPSHOTS, 0);
    reg_write(ADDR_START, 1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h7, "DONE cleared by START");

    // SYSREF DURING THE RELEASE COUNTDOWN
    sysref_echo = 1'b1;
    drop_link(0, 1'b0);
    count_before = streams_started;
    wait_stream_start(count_before, 3000, started);
    if (!started)
      miss("no release with a second SYSREF edge in the countdown");
    else if (!sysref_edge_at(release_edge - 1 - rbd_value)
             || sysref_edge_at(release_edge - 1 - rbd_value - 6))
      miss("release counted from the second SYSREF edge");
    sysref_echo = 1'b0;

    // RELEASE FAIL AGAINST WRITE-ONE-TO-CLEAR
    reg_write(ADDR_RBD, 0);
    rbd_value = 0;
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    drop_link(3, 1'b0);
    for (int delay = 0; delay < 92; delay += 4) begin
      count_before = sysref_edge_count;
      while (sysref_edge_count == count_before)
        @(negedge core_clk);
      wait_core_cycles(delay);
      reg_write(ADDR_IRQ_STATUS, 32'h8);
      count_before = sysref_edge_count;
      while (sysref_edge_count == count_before)
        @(negedge core_clk);
      wait_core_cycles(12);
      reg_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8, $sformatf("RELEASE_FAIL after a clear %0d cycles in",
                                                         delay));
    end
    check_irq_pin("release failing");
    reg_write(ADDR_IRQ_ENABLE, 0);
    check_irq_pin("release failing, not enabled");
    rbd_value = release_delay();
    reg_write(ADDR_RBD, rbd_value);
    expect_rerelease("after the clear sweep");
  endtask

  // RUN
  initial begin
    real period;
    longint unsigned seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    seed = mix64(seed_value + 64'h1234);
    random_state = seed;
    core_period = period;
    lane_period = period * 53125.0 / 18432.0;
    hclk_period = 2.5;
    watchdog_ns = 60000.0;
    mode_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
      fault_kind[lane] = FAULT_NONE;
      spoiled_from[lane] = -1;
      spoiled_to[lane] = -2;
    end
    $display("test %s, seed %0d, core period %f ns, lane period %f ns", test_name, seed_value,
             core_period, lane_period);
    case (test_name)
      "workload": watchdog_ns = 900000.0;
      "latency": watchdog_ns = 300000.0;
      "short": watchdog_ns = 700000.0;
      default: watchdog_ns = 400000.0;
    endcase
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "smoke": test_smoke();
      "resets": test_resets();
      "link_errors": test_link_errors();
      "short": test_short();
      "registers": test_registers();
      "reset_sweep": test_reset_sweep();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d beats checked, %0d releases, %0d stream stops", beats_checked, streams_started,
             streams_ended);
    if (misses != 0) begin
      $display("BENCH FAIL: %0d misses", misses);
      $error("testbench misses");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
