// Lane resets at every lane edge around buffer writes and reads, taken by each lane register at its own edge.
module rlm_buffer_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  // TIMING
  localparam realtime LANE_PERIOD = 2712.0;
  localparam realtime CORE_PERIOD = 941.0;
  localparam realtime FALL_MARGIN = 100.0;       // request rise before copy A's edge, after copy B's
  localparam realtime DEPOSIT_DELAY = 0.1;
  localparam realtime DRIVE_DELAY = 0.2;
  localparam realtime RELEASE_DELAY = 10.0;
  localparam int LANE_RESET_CYCLES = 32;
  localparam int FIRST_WRITE = 10;               // the writer starts after this lane edge
  localparam int WINDOW = 18;                    // reset edges from that edge on
  localparam int LAGS = 7;                       // words the reader trails the writer by
  localparam int AFTER_WORDS = 12;               // words written after the restart
  localparam int REPORTED = 3;

  // Core edges from the lane reset to the core request: the synchronizer's own delay, and a
  // late request that lets the reader take every word that the write pointer shows.
  localparam int REQUEST_DELAYS [2] = '{2, 40};
  localparam realtime PHASES [3] = '{300.5, 1200.5, 2100.5};   // of core_clk, so that no core edge meets a lane edge
  localparam logic [15:0] GAPS = 16'b1011_0111_1101_0110;

  // CLOCKS
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;
  bit clocks_on;
  realtime core_start;
  int lane_edge;
  int core_edge;

  always begin
    wait (clocks_on);
    while (clocks_on) begin
      lane_edge++;
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2);
      lane_clk = 1'b0;
      #(LANE_PERIOD / 2);
    end
  end

  always begin
    wait (clocks_on);
    #(core_start);
    while (clocks_on) begin
      core_edge++;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  // COPIES
  // Copy A sees the request rise before the reset edge and copy B just after it. Copy A is
  // the one checked, and the reader follows its head.
  logic        lane_req_a;
  logic        lane_req_b;
  logic        wr_valid;
  logic        wr_tag;
  logic        wr_confirmed;
  logic [63:0] wr_data;
  logic        core_req;
  logic        link_up;
  logic        mb_lock;
  logic        pop;
  logic        lane_overflow_a;
  logic        core_req_q_a;
  logic        head_valid_a;
  logic        head_tag_a;
  logic [63:0] head_data_a;
  logic        full_a;
  logic        stopped_a;
  logic        lane_overflow_b;
  logic        core_req_q_b;
  logic        head_valid_b;
  logic        head_tag_b;
  logic [63:0] head_data_b;
  logic        full_b;
  logic        stopped_b;

  rlm_elastic_buffer copy_a (
    .lane_clk      (lane_clk),
    .lane_req      (lane_req_a),
    .wr_valid      (wr_valid),
    .wr_tag        (wr_tag),
    .wr_confirmed  (wr_confirmed),
    .wr_data       (wr_data),
    .lane_overflow (lane_overflow_a),
    .core_clk      (core_clk),
    .core_req      (core_req),
    .core_req_q    (core_req_q_a),
    .link_up       (link_up),
    .mb_lock       (mb_lock),
    .pop           (pop),
    .head_valid    (head_valid_a),
    .head_tag      (head_tag_a),
    .head_data     (head_data_a),
    .full          (full_a),
    .stopped       (stopped_a)
  );

  rlm_elastic_buffer copy_b (
    .lane_clk      (lane_clk),
    .lane_req      (lane_req_b),
    .wr_valid      (wr_valid),
    .wr_tag        (wr_tag),
    .wr_confirmed  (wr_confirmed),
    .wr_data       (wr_data),
    .lane_overflow (lane_overflow_b),
    .core_clk      (core_clk),
    .core_req      (core_req),
    .core_req_q    (core_req_q_b),
    .link_up       (link_up),
    .mb_lock       (mb_lock),
    .pop           (pop),
    .head_valid    (head_valid_b),
    .head_tag      (head_tag_b),
    .head_data     (head_data_b),
    .full          (full_b),
    .stopped       (stopped_b)
  );

  // WORDS
  // Every word is a hash of its number, so a mix of two words is never a third one.
  function automatic logic [64:0] word_of(input int number);
    logic [63:0] value;

    value = 64'h9E37_79B9_7F4A_7C15 * 64'(number + 1);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return {value[7] ^ value[40], value};
  endfunction

  // LANE WRITER
  // The writer stops after the reset edge, as the receiver's own valid does, so at most the
  // word presented at that edge arrives under the request.
  bit driving;
  bit gaps;
  int word_limit;
  int word_count;
  int lane_cycle;
  int written;
  bit presented [logic [64:0]];

  always @(posedge lane_clk) begin
    logic [64:0] word;

    if (wr_valid === 1'b1) begin
      written++;
    end
    if (driving && word_count < word_limit && (!gaps || GAPS[lane_cycle % 16])) begin
      word = word_of(word_count);
      presented[word] = 1'b1;
      word_count++;
      wr_valid <= 1'b1;
      wr_tag <= word[64];
      wr_data <= word[63:0];
      wr_confirmed <= word[3];
    end else begin
      wr_valid <= 1'b0;
    end
    if (driving) begin
      lane_cycle++;
    end
  end

  // READER
  // Before the reset the reader trails the writer by the lag, so the fill stays near it. From
  // the reset on it pops whenever the head is valid.
  bit monitors_on;
  bit draining;
  int lag;
  int pops;
  int next_word;
  int restart_word;
  bit restarted;
  logic [64:0] after_restart[$];

  always @(posedge core_clk) begin
    logic [64:0] word;

    if (monitors_on && pop === 1'b1) begin
      word = {head_tag_a, head_data_a};
      pops++;
      if ($isunknown(word)) begin
        miss("word read with unknown bits, from an entry never written",
             $sformatf("pop %0d at core edge %0d: %h", pops, core_edge, word));
      end else if (!presented.exists(word)) begin
        miss("word read that is a mix of two words",
             $sformatf("pop %0d at core edge %0d: %h, next word %h", pops, core_edge, word, word_of(next_word)));
      end else if (!restarted && word !== word_of(next_word)) begin
        miss("whole word read out of order or twice",
             $sformatf("pop %0d at core edge %0d: %h, next word %h", pops, core_edge, word, word_of(next_word)));
      end
      next_word++;
      if (restarted) begin
        after_restart.push_back(word);
      end
    end
    #(DRIVE_DELAY);
    pop = monitors_on && head_valid_a === 1'b1 && (draining || pops + lag < written);
  end

  // MISSES
  int misses;
  int combinations_run;
  int reset_edges;
  int kind_misses [string];
  string kind_example [string];
  int scenario_misses [string];
  int choice_misses [string];
  string scenario_text;
  string combination_text;
  string choice [string];
  bit differed [string];
  int fill_at_edge;
  int fill_lowest;
  int fill_highest;
  int reset_edge_now;

  function automatic void miss(input string kind, input string seen);
    string text;

    text = $sformatf("%s, reset edge %0d, fill %0d, %s: %s", scenario_text, reset_edge_now, fill_at_edge,
                     combination_text, seen);
    misses++;
    if (!scenario_misses.exists(scenario_text)) begin
      scenario_misses[scenario_text] = 0;
    end
    scenario_misses[scenario_text]++;
    if (!kind_misses.exists(kind)) begin
      kind_misses[kind] = 0;
      kind_example[kind] = text;
    end
    kind_misses[kind]++;
    foreach (choice[name]) begin
      if (!choice_misses.exists({kind, ": ", name, " ", choice[name]})) begin
        choice_misses[{kind, ": ", name, " ", choice[name]}] = 0;
      end
      choice_misses[{kind, ": ", name, " ", choice[name]}]++;
    end
    if (kind_misses[kind] <= REPORTED) begin
      $error("MISS %s: %s", kind, text);
    end
  endfunction

  // REGISTERS THAT TAKE THE RESET
  // Every lane register whose next value at the reset edge depends on lane_req.
  localparam int CONTROL_BITS = 10;
  localparam string CONTROL [CONTROL_BITS] = '{"wr_ptr[0]", "wr_ptr[1]", "wr_ptr[2]", "wr_ptr[3]",
                                               "wr_gray[0]", "wr_gray[1]", "wr_gray[2]", "wr_gray[3]",
                                               "lane_overflow", "lane_req_q"};
  localparam string PATTERNS [4] = '{"A", "B", "even A odd B", "even B odd A"};

  function automatic logic [CONTROL_BITS-1:0] lane_control(input bit from_b);
    if (from_b) begin
      return {copy_b.lane_req_q, copy_b.lane_overflow, copy_b.wr_gray, copy_b.wr_ptr};
    end
    return {copy_a.lane_req_q, copy_a.lane_overflow, copy_a.wr_gray, copy_a.wr_ptr};
  endfunction

  function automatic logic [7:0][64:0] lane_entries(input bit from_b);
    logic [7:0][64:0] entries;

    for (int i = 0; i < 8; i++) begin
      entries[i] = from_b ? copy_b.entry[i] : copy_a.entry[i];
    end
    return entries;
  endfunction

  logic [CONTROL_BITS-1:0] deposit_control;
  logic [7:0][64:0] deposit_entries;

  task automatic deposit_lane();
    force copy_a.wr_ptr = deposit_control[3:0];
    release copy_a.wr_ptr;
    force copy_a.wr_gray = deposit_control[7:4];
    release copy_a.wr_gray;
    force copy_a.lane_overflow = deposit_control[8];
    release copy_a.lane_overflow;
    force copy_a.lane_req_q = deposit_control[9];
    release copy_a.lane_req_q;
    force copy_a.entry[0] = deposit_entries[0];
    release copy_a.entry[0];
    force copy_a.entry[1] = deposit_entries[1];
    release copy_a.entry[1];
    force copy_a.entry[2] = deposit_entries[2];
    release copy_a.entry[2];
    force copy_a.entry[3] = deposit_entries[3];
    release copy_a.entry[3];
    force copy_a.entry[4] = deposit_entries[4];
    release copy_a.entry[4];
    force copy_a.entry[5] = deposit_entries[5];
    release copy_a.entry[5];
    force copy_a.entry[6] = deposit_entries[6];
    release copy_a.entry[6];
    force copy_a.entry[7] = deposit_entries[7];
    release copy_a.entry[7];
  endtask

  task automatic clear_entries();
    force copy_a.entry[0] = 65'bx;
    release copy_a.entry[0];
    force copy_a.entry[1] = 65'bx;
    release copy_a.entry[1];
    force copy_a.entry[2] = 65'bx;
    release copy_a.entry[2];
    force copy_a.entry[3] = 65'bx;
    release copy_a.entry[3];
    force copy_a.entry[4] = 65'bx;
    release copy_a.entry[4];
    force copy_a.entry[5] = 65'bx;
    release copy_a.entry[5];
    force copy_a.entry[6] = 65'bx;
    release copy_a.entry[6];
    force copy_a.entry[7] = 65'bx;
    release copy_a.entry[7];
    force copy_b.entry[0] = 65'bx;
    release copy_b.entry[0];
    force copy_b.entry[1] = 65'bx;
    release copy_b.entry[1];
    force copy_b.entry[2] = 65'bx;
    release copy_b.entry[2];
    force copy_b.entry[3] = 65'bx;
    release copy_b.entry[3];
    force copy_b.entry[4] = 65'bx;
    release copy_b.entry[4];
    force copy_b.entry[5] = 65'bx;
    release copy_b.entry[5];
    force copy_b.entry[6] = 65'bx;
    release copy_b.entry[6];
    force copy_b.entry[7] = 65'bx;
    release copy_b.entry[7];
  endtask

  // COMBINATIONS
  // Each control bit that differs between the copies takes A or B, in every combination. A bit
  // that agrees in both copies gives the same state either way and is not counted. Each entry
  // bit is loaded from its own write data bit and feeds only the core side's head register, so
  // no lane register reads it. The word at the head then depends on each bit's choice alone,
  // and all A, all B and the two interleaved patterns over the entries show any mix of two
  // words in one entry.
  logic [1:0][CONTROL_BITS-1:0] survey_control;
  logic [1:0][7:0][64:0] survey_entries;
  int control_differ[$];
  bit entries_differ;
  int combinations;

  function automatic logic [64:0] mix(input logic [64:0] value_a, input logic [64:0] value_b, input int pattern);
    logic [64:0] take_b;

    case (pattern)
      0: take_b = '0;
      1: take_b = '1;
      2: take_b = {1'b0, 64'hAAAA_AAAA_AAAA_AAAA};
      default: take_b = {1'b1, 64'h5555_5555_5555_5555};
    endcase
    return (value_a & ~take_b) | (value_b & take_b);
  endfunction

  task automatic take_edge(input int combination);
    logic [1:0][CONTROL_BITS-1:0] control;
    logic [1:0][7:0][64:0] entries;
    int code;
    int pattern;

    for (int copy = 0; copy < 2; copy++) begin
      control[copy] = lane_control(copy);
      entries[copy] = lane_entries(copy);
    end

    if (combination == 0) begin
      survey_control = control;
      survey_entries = entries;
      control_differ.delete();
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if (control[0][i] !== control[1][i]) begin
          control_differ.push_back(i);
        end
      end
      entries_differ = entries[0] !== entries[1];
      combinations = (1 << control_differ.size()) * (entries_differ ? 4 : 1);
    end else if (control !== survey_control || entries !== survey_entries) begin
      miss("run not repeatable", "the copies differ from the first run at the reset edge");
    end

    fill_at_edge = written - pops;
    deposit_control = control[0];
    deposit_entries = entries[0];
    code = combination;
    combination_text = "";
    choice.delete();
    foreach (control_differ[i]) begin
      differed[CONTROL[control_differ[i]]] = 1'b1;
      if (code % 2) begin
        deposit_control[control_differ[i]] = control[1][control_differ[i]];
      end
      choice[CONTROL[control_differ[i]]] = code % 2 ? "B" : "A";
      combination_text = {combination_text, $sformatf("%s %s, ", CONTROL[control_differ[i]], code % 2 ? "B" : "A")};
      code /= 2;
    end
    if (entries_differ) begin
      differed["entry"] = 1'b1;
      pattern = code % 4;
      for (int i = 0; i < 8; i++) begin
        deposit_entries[i] = mix(entries[0][i], entries[1][i], pattern);
      end
      choice["entry"] = PATTERNS[pattern];
      combination_text = {combination_text, $sformatf("entry %s, ", PATTERNS[pattern])};
    end
    combination_text = combination_text == "" ? "all registers agree" :
                       combination_text.substr(0, combination_text.len() - 3);
    deposit_lane();
  endtask

  // RESET INJECTION
  int request_delay;

  task automatic inject(input int reset_edge, input int combination);
    if (lane_edge >= reset_edge - 1) begin
      $fatal(1, "reset edge %0d comes before the sweep starts", reset_edge);
    end
    while (lane_edge < reset_edge - 1) begin
      @(posedge lane_clk);
    end
    #(LANE_PERIOD - FALL_MARGIN);
    lane_req_a = 1'b1;
    @(posedge lane_clk);
    #(DEPOSIT_DELAY);
    driving = 1'b0;
    draining = 1'b1;
    take_edge(combination);
    #(FALL_MARGIN - DEPOSIT_DELAY);
    lane_req_b = 1'b1;

    fork
      begin
        repeat (request_delay) begin
          @(posedge core_clk);
        end
        #(DRIVE_DELAY);
        core_req = 1'b1;
      end
    join_none
    repeat (LANE_RESET_CYCLES) begin
      @(posedge lane_clk);
    end
    #(RELEASE_DELAY);
    lane_req_a = 1'b0;
    lane_req_b = 1'b0;
    restart_word = word_count;
    word_limit = word_count + AFTER_WORDS;
    driving = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY);
    core_req = 1'b0;
    restarted = 1'b1;
  endtask

  // ONE RUN
  task automatic run(input bit with_gaps, input int lag_words, input int delay_edges, input realtime phase,
                     input int reset_edge, input int combination);
    clocks_on = 1'b0;
    #(3 * LANE_PERIOD);
    lane_edge = 0;
    core_edge = 0;
    monitors_on = 1'b0;
    driving = 1'b0;
    draining = 1'b0;
    restarted = 1'b0;
    gaps = with_gaps;
    core_start = phase;
    lag = lag_words;
    request_delay = delay_edges;
    reset_edge_now = reset_edge;
    word_count = 0;
    word_limit = 1 << 30;
    lane_cycle = 0;
    written = 0;
    pops = 0;
    next_word = 0;
    presented.delete();
    after_restart.delete();
    combination_text = "";
    choice.delete();
    clear_entries();
    lane_req_a = 1'b1;
    lane_req_b = 1'b1;
    core_req = 1'b1;
    link_up = 1'b1;
    mb_lock = 1'b0;
    wr_valid = 1'b0;
    wr_tag = 1'b0;
    wr_confirmed = 1'b0;
    wr_data = '0;
    pop = 1'b0;
    clocks_on = 1'b1;

    repeat (6) begin
      @(posedge lane_clk);
    end
    #(RELEASE_DELAY);
    lane_req_a = 1'b0;
    lane_req_b = 1'b0;
    repeat (2) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY);
    core_req = 1'b0;
    monitors_on = 1'b1;

    fork
      inject(reset_edge, combination);
    join_none
    while (lane_edge < FIRST_WRITE) begin
      @(posedge lane_clk);
    end
    #(RELEASE_DELAY);
    driving = !draining;

    wait (restarted);
    repeat (AFTER_WORDS * 2 + 12) begin
      @(posedge lane_clk);
    end
    monitors_on = 1'b0;
    disable fork;

    if (fill_at_edge < fill_lowest) begin
      fill_lowest = fill_at_edge;
    end
    if (fill_at_edge > fill_highest) begin
      fill_highest = fill_at_edge;
    end
    if (after_restart.size() != AFTER_WORDS) begin
      miss("words after the restart not all read", $sformatf("%0d of %0d read", after_restart.size(), AFTER_WORDS));
    end
    foreach (after_restart[i]) begin
      if (after_restart[i] !== word_of(restart_word + i)) begin
        miss("words after the restart not read in order", $sformatf("word %0d after the restart: %h", i, after_restart[i]));
        break;
      end
    end
  endtask

  // SWEEP
  initial begin
    fill_lowest = 99;
    fill_highest = -99;
    for (int with_gaps = 0; with_gaps < 2; with_gaps++) begin
      for (int lag_words = 0; lag_words < LAGS; lag_words++) begin
        foreach (REQUEST_DELAYS[d]) begin
          foreach (PHASES[p]) begin
            scenario_text = $sformatf("%s, reader %0d words behind, core request %0d core edges late, core phase %0.1f ps",
                                      with_gaps ? "writes with gaps" : "a write every lane cycle", lag_words,
                                      REQUEST_DELAYS[d], PHASES[p]);
            for (int reset_edge = FIRST_WRITE; reset_edge < FIRST_WRITE + WINDOW; reset_edge++) begin
              reset_edges++;
              combinations = 1;
              for (int combination = 0; combination < combinations; combination++) begin
                run(with_gaps, lag_words, REQUEST_DELAYS[d], PHASES[p], reset_edge, combination);
                combinations_run++;
              end
            end
          end
        end
      end
    end

    $display("lane reset: %0d reset edges, %0d combinations, %0d misses", reset_edges, combinations_run, misses);
    $display("  fill at the reset edge from %0d to %0d words", fill_lowest, fill_highest);
    foreach (kind_misses[kind]) begin
      $display("  %0d misses: %s", kind_misses[kind], kind);
      $display("    first: %s", kind_example[kind]);
    end
    foreach (scenario_misses[scenario]) begin
      $display("  %0d misses, %s", scenario_misses[scenario], scenario);
    end
    foreach (choice_misses[key]) begin
      $display("  %0d misses, %s", choice_misses[key], key);
    end
    foreach (differed[name]) begin
      $display("  differs at some reset edge: %s", name);
    end

    if (misses > 0) begin
      $display("BENCH FAIL: %0d misses", misses);
      $error("testbench misses");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
