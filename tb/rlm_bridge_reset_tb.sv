// Core and host resets at every edge of an access, taken by each bridge register at its own edge.
module rlm_bridge_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  // TIMING
  localparam realtime HCLK_PERIOD = 2500.0;
  localparam realtime CORE_PERIOD = 941.0;
  localparam realtime CORE_START = 100.5;        // so that no core edge meets an hclk edge
  localparam realtime FALL_MARGIN = 100.0;       // pin fall before copy A's edge, after copy B's
  localparam realtime DEPOSIT_DELAY = 0.1;
  localparam realtime HRESETN_RISE = 10.0;       // after an hclk edge, within its input delay
  localparam int CORE_RESET_CYCLES = 96;
  localparam int HCLK_RESET_CYCLES = 32;
  localparam int WAIT_LIMIT = 15;
  localparam int HANG_LIMIT = 60;
  localparam int REPORTED = 3;                   // misses printed in full per kind

  localparam realtime PHASES [3] = '{0.0, 870.0, 1730.0};
  localparam int DELAYS [4] = '{1, 2, 4, 6};

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_ERROR = 2;

  localparam int PLACE_CORE = 1;
  localparam int PLACE_HOST = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // TRANSFERS
  // Every pair differs in even and odd bits of the address and the write data, so a mix of two
  // shows in either interleaved pattern.
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } transfer_t;

  localparam transfer_t FIRST = '{1'b1, 16'h0124, 32'h6B1D_C2E9};
  localparam transfer_t SECOND_READ = '{1'b0, 16'h0A58, 32'h0000_0000};
  localparam transfer_t SECOND_WRITE = '{1'b1, 16'h0A58, 32'h94E2_3D16};
  localparam transfer_t SECOND_ERROR = '{1'b0, 16'h4A58, 32'h0000_0000};
  localparam transfer_t THIRD = '{1'b0, 16'h1D3C, 32'h0000_0000};

  typedef struct {
    bit          done;
    bit          abandoned;
    bit          hung;
    bit          bad_form;
    logic        error;
    logic [31:0] rdata;
    int          waits;
    int          accept_edge;
    int          accept_core_edge;
    int          end_edge;
  } outcome_t;

  typedef struct {
    int          at;
    logic        write;
    logic [15:2] addr;
    logic [31:0] wdata;
  } access_t;

  typedef struct {
    int          at;
    logic        error;
    logic [31:0] rdata;
  } answer_t;

  // CLOCKS
  // Both clocks restart at every run from the same phases, so that every run of one scenario
  // meets the same edges.
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  bit clocks_on;
  realtime hclk_start;
  int hclk_edge;
  int core_edge;

  always begin
    wait (clocks_on);
    #(hclk_start);
    while (clocks_on) begin
      hclk_edge++;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  always begin
    wait (clocks_on);
    #(CORE_START);
    while (clocks_on) begin
      core_edge++;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  // COPIES
  // Copy A takes each fall before the reset edge and copy B just after it. Copy A is the one
  // checked, and the master follows its ready.
  logic        hresetn_a;
  logic        hresetn_b;
  logic        core_reset_n_a;
  logic        core_reset_n_b;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [2:0]  delay;
  logic        hreadyout_a;
  logic        hresp_a;
  logic [31:0] hrdata_a;
  logic        hreadyout_b;
  logic        hresp_b;
  logic [31:0] hrdata_b;

  bridge_reset_copy copy_a (
    .hclk         (hclk),
    .hresetn      (hresetn_a),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n_a),
    .delay        (delay),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout_a),
    .hresp        (hresp_a),
    .hrdata       (hrdata_a)
  );

  bridge_reset_copy copy_b (
    .hclk         (hclk),
    .hresetn      (hresetn_b),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n_b),
    .delay        (delay),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout_b),
    .hresp        (hresp_b),
    .hrdata       (hrdata_b)
  );

  assign hready = hreadyout_a;

  // MONITORS
  bit monitors_on;
  access_t performed[$];
  answer_t answers[$];
  answer_t responses[$];
  int place_now;
  int reset_edge_now;
  int release_edge;
  bit quiet_broken;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      if (copy_a.bus_valid === 1'b1 && copy_a.core_rst_n === 1'b1) begin
        performed.push_back('{core_edge, copy_a.bus_write, copy_a.bus_addr, copy_a.bus_wdata});
      end
      if (copy_a.bus_done === 1'b1) begin
        answers.push_back('{core_edge, copy_a.bus_error, copy_a.bus_rdata});
      end
    end
  end

  always @(posedge hclk) begin
    if (monitors_on) begin
      if (copy_a.rsp_valid === 1'b1) begin
        responses.push_back('{hclk_edge, copy_a.rsp_error, copy_a.rsp_rdata});
      end
      if (place_now == PLACE_HOST && reset_edge_now > 0 && hclk_edge >= reset_edge_now + 2 &&
          (release_edge == 0 || hclk_edge <= release_edge) &&
          !(hreadyout_a === 1'b1 && hresp_a === 1'b0)) begin
        quiet_broken = 1'b1;
      end
    end
  end

  // MISSES
  int misses;
  int place_misses [3];
  int place_combinations [3];
  int place_edges [3];
  int kind_misses [string];
  string kind_example [string];
  int scenario_misses [string];
  int outcomes [string];
  int choice_misses [string];                  // by kind, register and choice
  string scenario_text;
  string combination_text;
  string choice [string];                      // A, B or a pattern, for each register that differs
  bit differed [string];

  function automatic void miss(input string kind, input string seen);
    string text;

    text = $sformatf("%s, reset edge %0d, %s: %s", scenario_text, reset_edge_now, combination_text, seen);
    misses++;
    place_misses[place_now]++;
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

  // AHB MASTER
  // The master gives up a data phase when it sees hresetn low at an edge, as a master reset
  // with the bus would.
  task automatic ahb_access(input transfer_t transfer, output outcome_t outcome);
    bit error_cycle;

    outcome = '{default: 0};
    if (hresetn_a !== 1'b1) begin
      outcome.abandoned = 1'b1;
      return;
    end
    hsel <= 1'b1;
    htrans <= NONSEQ;
    haddr <= transfer.addr;
    hwrite <= transfer.write;
    hsize <= 3'd2;

    do begin
      @(posedge hclk);
      if (hresetn_a !== 1'b1 || outcome.waits++ > HANG_LIMIT) begin
        outcome.abandoned = hresetn_a !== 1'b1;
        outcome.hung = !outcome.abandoned;
        hsel <= 1'b0;
        htrans <= IDLE;
        return;
      end
    end while (hready !== 1'b1);
    outcome.waits = 0;
    outcome.accept_edge = hclk_edge;
    outcome.accept_core_edge = core_edge;
    hsel <= 1'b0;
    htrans <= IDLE;
    if (transfer.write) begin
      hwdata <= transfer.wdata;
    end

    forever begin
      @(posedge hclk);
      if (hresetn_a !== 1'b1) begin
        outcome.abandoned = 1'b1;
        return;
      end
      if (hready === 1'b1) begin
        break;
      end
      if (error_cycle) begin
        outcome.bad_form = 1'b1;
      end
      error_cycle = hresp_a === 1'b1;
      outcome.waits++;
      if (outcome.waits > HANG_LIMIT) begin
        outcome.hung = 1'b1;
        return;
      end
    end
    outcome.done = 1'b1;
    outcome.error = hresp_a;
    outcome.rdata = hrdata_a;
    outcome.end_edge = hclk_edge;
    if (outcome.error !== error_cycle) begin
      outcome.bad_form = 1'b1;
    end
  endtask

  // REGISTERS THAT TAKE THE RESET
  // Core side: every core register whose next value at the reset edge depends on core_rst_n.
  // Host side: every hclk register whose next value at that edge depends on hresetn or on
  // hclk_rst_n, the held request fields included because req_start, which loads them in the
  // sources before the change, contains hclk_rst_n. Registers of the new sources that no reset
  // reaches (answered) agree in both copies at that edge and need no choice.
  localparam int CONTROL_BITS [3] = '{0, 9, 8};
  localparam int DATA_REGISTERS [3] = '{0, 2, 3};
  localparam string CORE_CONTROL [9] = '{"active", "withdrawn", "bus_valid", "core_ack", "core_error",
                                         "count[0]", "count[1]", "count[2]", "bus_done"};
  localparam string CORE_DATA [2] = '{"core_rdata", "store"};
  localparam string HOST_CONTROL [8] = '{"ready_q", "error_q", "write_q", "issued_q", "irq",
                                         "host_req", "rsp_valid", "host_write"};
  localparam string HOST_DATA [3] = '{"addr_q", "host_addr", "host_wdata"};
  localparam string PATTERNS [4] = '{"A", "B", "even A odd B", "even B odd A"};

  function automatic logic [15:0] core_control(input bit from_b);
    if (from_b) begin
      return {7'd0, copy_b.u_regs.bus_done, copy_b.u_regs.count, copy_b.u_bridge.core_error,
              copy_b.u_bridge.core_ack, copy_b.u_bridge.bus_valid, copy_b.u_bridge.withdrawn,
              copy_b.u_bridge.active};
    end
    return {7'd0, copy_a.u_regs.bus_done, copy_a.u_regs.count, copy_a.u_bridge.core_error,
            copy_a.u_bridge.core_ack, copy_a.u_bridge.bus_valid, copy_a.u_bridge.withdrawn,
            copy_a.u_bridge.active};
  endfunction

  function automatic logic [2:0][31:0] core_data(input bit from_b);
    if (from_b) begin
      return {32'd0, copy_b.u_regs.store, copy_b.u_bridge.core_rdata};
    end
    return {32'd0, copy_a.u_regs.store, copy_a.u_bridge.core_rdata};
  endfunction

  function automatic logic [15:0] host_control(input bit from_b);
    if (from_b) begin
      return {8'd0, copy_b.u_bridge.host_write, copy_b.u_bridge.rsp_valid, copy_b.u_bridge.host_req,
              copy_b.u_slave.irq, copy_b.u_slave.issued_q, copy_b.u_slave.write_q, copy_b.u_slave.error_q,
              copy_b.u_slave.ready_q};
    end
    return {8'd0, copy_a.u_bridge.host_write, copy_a.u_bridge.rsp_valid, copy_a.u_bridge.host_req,
            copy_a.u_slave.irq, copy_a.u_slave.issued_q, copy_a.u_slave.write_q, copy_a.u_slave.error_q,
            copy_a.u_slave.ready_q};
  endfunction

  function automatic logic [2:0][31:0] host_data(input bit from_b);
    if (from_b) begin
      return {copy_b.u_bridge.host_wdata, 18'd0, copy_b.u_bridge.host_addr, 18'd0, copy_b.u_slave.addr_q};
    end
    return {copy_a.u_bridge.host_wdata, 18'd0, copy_a.u_bridge.host_addr, 18'd0, copy_a.u_slave.addr_q};
  endfunction

  logic [15:0] deposit_control;
  logic [2:0][31:0] deposit_data;

  task automatic deposit_core();
    force copy_a.u_bridge.active = deposit_control[0];
    release copy_a.u_bridge.active;
    force copy_a.u_bridge.withdrawn = deposit_control[1];
    release copy_a.u_bridge.withdrawn;
    force copy_a.u_bridge.bus_valid = deposit_control[2];
    release copy_a.u_bridge.bus_valid;
    force copy_a.u_bridge.core_ack = deposit_control[3];
    release copy_a.u_bridge.core_ack;
    force copy_a.u_bridge.core_error = deposit_control[4];
    release copy_a.u_bridge.core_error;
    force copy_a.u_regs.count = deposit_control[7:5];
    release copy_a.u_regs.count;
    force copy_a.u_regs.bus_done = deposit_control[8];
    release copy_a.u_regs.bus_done;
    force copy_a.u_bridge.core_rdata = deposit_data[0];
    release copy_a.u_bridge.core_rdata;
    force copy_a.u_regs.store = deposit_data[1];
    release copy_a.u_regs.store;
  endtask

  task automatic deposit_host();
    force copy_a.u_slave.ready_q = deposit_control[0];
    release copy_a.u_slave.ready_q;
    force copy_a.u_slave.error_q = deposit_control[1];
    release copy_a.u_slave.error_q;
    force copy_a.u_slave.write_q = deposit_control[2];
    release copy_a.u_slave.write_q;
    force copy_a.u_slave.issued_q = deposit_control[3];
    release copy_a.u_slave.issued_q;
    force copy_a.u_slave.irq = deposit_control[4];
    release copy_a.u_slave.irq;
    force copy_a.u_bridge.host_req = deposit_control[5];
    release copy_a.u_bridge.host_req;
    force copy_a.u_bridge.rsp_valid = deposit_control[6];
    release copy_a.u_bridge.rsp_valid;
    force copy_a.u_bridge.host_write = deposit_control[7];
    release copy_a.u_bridge.host_write;
    force copy_a.u_slave.addr_q = deposit_data[0][13:0];
    release copy_a.u_slave.addr_q;
    force copy_a.u_bridge.host_addr = deposit_data[1][13:0];
    release copy_a.u_bridge.host_addr;
    force copy_a.u_bridge.host_wdata = deposit_data[2];
    release copy_a.u_bridge.host_wdata;
  endtask

  // COMBINATIONS
  // Each control bit that differs between the copies takes A or B, in every combination. A
  // register that agrees in both copies gives the same state either way and is not counted.
  // The data registers (core_rdata, store, addr_q, host_addr, host_wdata) load each bit from
  // its own input bit or reset it, and pass each bit only to the same bit of another data
  // register or of an output, so no control register of their domain reads them. The outcome at each output
  // bit then depends on that bit's choices alone, and all A, all B and the two interleaved
  // patterns, taken for each data register in every combination, show any mix of two values.
  logic [1:0][15:0] survey_control;
  logic [1:0][2:0][31:0] survey_data;
  int control_differ[$];
  int data_differ[$];
  int combinations;

  function automatic logic [31:0] mix(input logic [31:0] value_a, input logic [31:0] value_b,
                                      input int pattern);
    logic [31:0] take_b;

    case (pattern)
      0: take_b = 32'h0000_0000;
      1: take_b = 32'hFFFF_FFFF;
      2: take_b = 32'hAAAA_AAAA;
      default: take_b = 32'h5555_5555;
    endcase
    return (value_a & ~take_b) | (value_b & take_b);
  endfunction

  task automatic take_edge(input int place, input int combination);
    logic [1:0][15:0] control;
    logic [1:0][2:0][31:0] data;
    int code;
    int pattern;
    string name;

    for (int copy = 0; copy < 2; copy++) begin
      control[copy] = place == PLACE_CORE ? core_control(copy) : host_control(copy);
      data[copy] = place == PLACE_CORE ? core_data(copy) : host_data(copy);
    end

    if (combination == 0) begin
      survey_control = control;
      survey_data = data;
      control_differ.delete();
      data_differ.delete();
      for (int i = 0; i < CONTROL_BITS[place]; i++) begin
        if (control[0][i] !== control[1][i]) begin
          control_differ.push_back(i);
        end
      end
      for (int i = 0; i < DATA_REGISTERS[place]; i++) begin
        if (data[0][i] !== data[1][i]) begin
          data_differ.push_back(i);
        end
      end
      combinations = (1 << control_differ.size()) * (1 << (2 * data_differ.size()));
    end else if (control !== survey_control || data !== survey_data) begin
      miss("run not repeatable", "the copies differ from the first run at the reset edge");
    end

    deposit_control = control[0];
    deposit_data = data[0];
    code = combination;
    combination_text = "";
    choice.delete();
    foreach (control_differ[i]) begin
      name = place == PLACE_CORE ? CORE_CONTROL[control_differ[i]] : HOST_CONTROL[control_differ[i]];
      differed[$sformatf("place %0d %s", place, name)] = 1'b1;
      if (code % 2) begin
        deposit_control[control_differ[i]] = control[1][control_differ[i]];
      end
      choice[name] = code % 2 ? "B" : "A";
      combination_text = {combination_text, $sformatf("%s %s, ", name, code % 2 ? "B" : "A")};
      code /= 2;
    end
    foreach (data_differ[i]) begin
      name = place == PLACE_CORE ? CORE_DATA[data_differ[i]] : HOST_DATA[data_differ[i]];
      differed[$sformatf("place %0d %s", place, name)] = 1'b1;
      pattern = code % 4;
      deposit_data[data_differ[i]] = mix(data[0][data_differ[i]], data[1][data_differ[i]], pattern);
      choice[name] = PATTERNS[pattern];
      combination_text = {combination_text, $sformatf("%s %s, ", name, PATTERNS[pattern])};
      code /= 4;
    end
    combination_text = combination_text == "" ? "all registers agree" :
                       combination_text.substr(0, combination_text.len() - 3);

    if (place == PLACE_CORE) begin
      deposit_core();
    end else begin
      deposit_host();
    end
  endtask

  // RESET INJECTION
  bit reset_done;

  task automatic inject_core(input int reset_edge, input int combination);
    if (core_edge >= reset_edge - 1) begin
      $fatal(1, "reset edge %0d comes before the sweep starts", reset_edge);
    end
    while (core_edge < reset_edge - 1) begin
      @(posedge core_clk);
    end
    #(CORE_PERIOD - FALL_MARGIN);
    core_reset_n_a = 1'b0;
    @(posedge core_clk);
    #(DEPOSIT_DELAY);
    take_edge(PLACE_CORE, combination);
    #(FALL_MARGIN - DEPOSIT_DELAY);
    core_reset_n_b = 1'b0;

    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(CORE_PERIOD / 3);
    core_reset_n_a = 1'b1;
    core_reset_n_b = 1'b1;
    release_edge = core_edge;
    reset_done = 1'b1;
  endtask

  task automatic inject_host(input int reset_edge, input int combination);
    if (hclk_edge >= reset_edge - 1) begin
      $fatal(1, "reset edge %0d comes before the sweep starts", reset_edge);
    end
    while (hclk_edge < reset_edge - 1) begin
      @(posedge hclk);
    end
    #(HCLK_PERIOD - FALL_MARGIN);
    hresetn_a = 1'b0;
    @(posedge hclk);
    #(DEPOSIT_DELAY);
    take_edge(PLACE_HOST, combination);
    #(FALL_MARGIN - DEPOSIT_DELAY);
    hresetn_b = 1'b0;

    repeat (HCLK_RESET_CYCLES) begin
      @(posedge hclk);
    end
    release_edge = hclk_edge;
    #(HRESETN_RISE);
    hresetn_a = 1'b1;
    hresetn_b = 1'b1;
    reset_done = 1'b1;
  endtask

  // ONE RUN
  // A write, the access under test, and a read after the reset. Without a reset edge the run
  // measures the window of edges that the access spans.
  transfer_t second;
  outcome_t outcome [3];
  int window_first;
  int window_last;

  task automatic run(input int place, input int kind, input int delay_value, input realtime phase,
                     input int reset_edge, input int combination);
    clocks_on = 1'b0;
    #(3 * HCLK_PERIOD);
    hclk_edge = 0;
    core_edge = 0;
    performed.delete();
    answers.delete();
    responses.delete();
    place_now = place;
    reset_edge_now = reset_edge;
    release_edge = 0;
    quiet_broken = 1'b0;
    reset_done = reset_edge < 0;
    combination_text = "no reset";
    choice.delete();
    foreach (outcome[i]) begin
      outcome[i] = '{default: 0};
    end
    second = kind == KIND_READ ? SECOND_READ : kind == KIND_WRITE ? SECOND_WRITE : SECOND_ERROR;
    hresetn_a = 1'b0;
    hresetn_b = 1'b0;
    core_reset_n_a = 1'b0;
    core_reset_n_b = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    delay = 3'(delay_value);
    hclk_start = phase;
    monitors_on = 1'b1;
    clocks_on = 1'b1;

    repeat (8) begin
      @(posedge hclk);
    end
    #(HRESETN_RISE);
    hresetn_a = 1'b1;
    hresetn_b = 1'b1;
    core_reset_n_a = 1'b1;
    core_reset_n_b = 1'b1;
    repeat (6) begin
      @(posedge hclk);
    end

    if (reset_edge >= 0) begin
      fork
        if (place == PLACE_CORE) begin
          inject_core(reset_edge, combination);
        end else begin
          inject_host(reset_edge, combination);
        end
      join_none
    end

    ahb_access(FIRST, outcome[0]);
    repeat (4) begin
      @(posedge hclk);
    end
    ahb_access(second, outcome[1]);

    if (reset_edge < 0) begin
      window_first = place == PLACE_CORE ? outcome[1].accept_core_edge + 1 : outcome[1].accept_edge;
      while (!(copy_a.bridge_idle === 1'b1 && copy_a.u_bridge.core_ack === 1'b0 &&
               copy_a.u_bridge.core_req === 1'b0)) begin
        @(posedge hclk);
      end
      window_last = place == PLACE_CORE ? core_edge + 1 : hclk_edge + 1;
    end

    wait (reset_done);
    if (place == PLACE_CORE || reset_edge < 0) begin
      repeat (8) begin
        @(posedge hclk);
      end
    end
    ahb_access(THIRD, outcome[2]);
    repeat (12) begin
      @(posedge hclk);
    end
    monitors_on = 1'b0;
    disable fork;

    if (reset_edge >= 0) begin
      check(place, kind);
    end
  endtask

  // CHECKS
  function automatic void tally(input string outcome);
    if (!outcomes.exists(outcome)) begin
      outcomes[outcome] = 0;
    end
    outcomes[outcome]++;
  endfunction

  function automatic bit same_fields(input access_t access, input transfer_t transfer);
    return access.write === transfer.write && access.addr === transfer.addr[15:2] &&
           (!transfer.write || access.wdata === transfer.wdata);
  endfunction

  function automatic string show(input logic error, input logic [31:0] rdata);
    return error === 1'b1 ? "ERROR" : error === 1'b0 ? $sformatf("OKAY %h", rdata) : "X";
  endfunction

  function automatic bit own(input answer_t response, input answer_t answer, input bit write);
    return response.error === answer.error &&
           (answer.error === 1'b1 || write || response.rdata === answer.rdata);
  endfunction

  function automatic void check(input int place, input int kind);
    bit seen_first;
    bit seen_second;
    int third_valid;
    answer_t second_answer;
    bit second_answered;
    answer_t second_response [$];
    answer_t third_response [$];
    answer_t third_answer;
    bit third_answered;
    bit second_write;

    second_write = kind == KIND_WRITE;

    // Accesses performed in the core: the write, the access under test at most once, the read
    third_valid = 0;
    foreach (performed[i]) begin
      if (!seen_first && same_fields(performed[i], FIRST)) begin
        seen_first = 1'b1;
      end else if (seen_first && !seen_second && third_valid == 0 && same_fields(performed[i], second)) begin
        seen_second = 1'b1;
      end else if (seen_first && third_valid == 0 && same_fields(performed[i], THIRD)) begin
        third_valid = performed[i].at;
      end else begin
        miss(same_fields(performed[i], FIRST) || same_fields(performed[i], second) ||
             same_fields(performed[i], THIRD) ? "access repeated or out of order" : "access with the fields of no transfer",
             $sformatf("core edge %0d: %s %h data %h", performed[i].at, performed[i].write ? "write" : "read",
                       {performed[i].addr, 2'b00}, performed[i].wdata));
      end
    end
    if (!seen_first) begin
      miss("first access not performed", $sformatf("%0d accesses", performed.size()));
    end
    if (third_valid == 0) begin
      miss("read after the reset not performed", $sformatf("%0d accesses", performed.size()));
    end

    // Answers of the register block and responses at the host side of the bridge
    foreach (answers[i]) begin
      if (i > 0 && (third_valid == 0 || answers[i].at < third_valid) && !second_answered) begin
        second_answer = answers[i];
        second_answered = 1'b1;
      end
      if (third_valid != 0 && answers[i].at > third_valid && !third_answered) begin
        third_answer = answers[i];
        third_answered = 1'b1;
      end
    end
    foreach (responses[i]) begin
      if (responses[i].at > outcome[0].end_edge &&
          (!outcome[2].done || responses[i].at < outcome[2].accept_edge)) begin
        second_response.push_back(responses[i]);
      end
      if (outcome[2].done && responses[i].at >= outcome[2].accept_edge) begin
        third_response.push_back(responses[i]);
      end
    end

    if (!outcome[0].done || outcome[0].error !== 1'b0) begin
      miss("first access not answered OKAY", show(outcome[0].error, outcome[0].rdata));
    end

    // The access under test
    tally($sformatf("place %0d: access under test %s, %s", place,
                    !seen_second ? "not performed" : place == PLACE_HOST ? "performed" :
                    !second_answered ? "performed, not answered" :
                    second_answer.at < reset_edge_now ? "answered before the reset edge" :
                    second_answer.at == reset_edge_now ? "answered at the reset edge" : "answered after the reset edge",
                    second_response.size() == 0 ? "no response" :
                    second_response.size() > 1 ? "more than one response" :
                    second_response[0].error === 1'b1 ? "response ERROR" : "response OKAY"));
    if (place == PLACE_CORE) begin
      if (second_response.size() != 1) begin
        miss("access under test without one response", $sformatf("%0d responses", second_response.size()));
      end else if (second_answered && second_answer.at < reset_edge_now) begin
        if (!own(second_response[0], second_answer, second_write)) begin
          miss("answered before the reset, response not its own",
               $sformatf("answer at core edge %0d %s, response %s", second_answer.at,
                         show(second_answer.error, second_answer.rdata),
                         show(second_response[0].error, second_response[0].rdata)));
        end
      end else if (second_answered && second_answer.at == reset_edge_now) begin
        if (!own(second_response[0], second_answer, second_write) && second_response[0].error !== 1'b1) begin
          miss("answered at the reset edge, response neither its own nor ERROR",
               $sformatf("answer %s, response %s", show(second_answer.error, second_answer.rdata),
                         show(second_response[0].error, second_response[0].rdata)));
        end
      end else if (second_response[0].error !== 1'b1) begin
        miss("not answered before the reset, response not ERROR",
             $sformatf("%s, response %s",
                       second_answered ? $sformatf("answer at core edge %0d", second_answer.at) : "no answer",
                       show(second_response[0].error, second_response[0].rdata)));
      end
      if (!outcome[1].done) begin
        miss("access under test did not end", outcome[1].hung ? "no response" : "abandoned");
      end else if (second_response.size() == 1 &&
                   (outcome[1].error !== second_response[0].error ||
                    (outcome[1].error === 1'b0 && !second_write && outcome[1].rdata !== second_response[0].rdata))) begin
        miss("AHB outcome differs from the bridge response",
             $sformatf("AHB %s", show(outcome[1].error, outcome[1].rdata)));
      end
    end else begin
      if (second_response.size() > 1) begin
        miss("access under test with more than one response", $sformatf("%0d responses", second_response.size()));
      end else if (second_response.size() == 1 &&
                   !(second_answered && own(second_response[0], second_answer, second_write))) begin
        miss("response of the access under test not its own",
             $sformatf("response %s", show(second_response[0].error, second_response[0].rdata)));
      end
      if (outcome[1].hung) begin
        miss("access under test did not end", "no response");
      end else if (outcome[1].done && second_response.size() != 1) begin
        miss("AHB outcome without a bridge response", show(outcome[1].error, outcome[1].rdata));
      end
      if (quiet_broken) begin
        miss("hreadyout low or hresp high from the second edge of hresetn", "");
      end
    end

    // The read after the reset
    if (!outcome[2].done) begin
      miss("read after the reset did not end", outcome[2].hung ? "no response" : "abandoned");
    end else if (third_response.size() != 1 || !third_answered ||
                 !own(third_response[0], third_answer, 1'b0) ||
                 outcome[2].error !== third_response[0].error || outcome[2].rdata !== third_response[0].rdata) begin
      miss("read after the reset not answered with its own response",
           $sformatf("%0d responses, AHB %s", third_response.size(), show(outcome[2].error, outcome[2].rdata)));
    end

    // Form and length of every data phase
    for (int i = 0; i < 3; i++) begin
      if (outcome[i].bad_form) begin
        miss("ERROR not in its two-cycle form", $sformatf("access %0d", i + 1));
      end
      if (outcome[i].done && outcome[i].waits > WAIT_LIMIT) begin
        miss("more wait states than allowed", $sformatf("access %0d, %0d wait states", i + 1, outcome[i].waits));
      end
    end
  endfunction

  // SWEEPS
  task automatic sweep(input int place);
    for (int kind = 0; kind < 3; kind++) begin
      foreach (DELAYS[d]) begin
        if (place == PLACE_HOST && d % 2 == 1) begin
          continue;
        end
        foreach (PHASES[p]) begin
          scenario_text = $sformatf("place %0d, %s, answer delay %0d, hclk phase %0.0f ps", place,
                                    kind == KIND_READ ? "read" : kind == KIND_WRITE ? "write" : "read of 0x4000-0x7FFC",
                                    DELAYS[d], PHASES[p]);
          reset_edge_now = -1;
          run(place, kind, DELAYS[d], PHASES[p], -1, 0);
          for (int reset_edge = window_first; reset_edge <= window_last; reset_edge++) begin
            place_edges[place]++;
            combinations = 1;
            for (int combination = 0; combination < combinations; combination++) begin
              run(place, kind, DELAYS[d], PHASES[p], reset_edge, combination);
              place_combinations[place]++;
            end
          end
        end
      end
    end
  endtask

  initial begin
    sweep(PLACE_CORE);
    $display("core reset: %0d reset edges, %0d combinations, %0d misses", place_edges[PLACE_CORE],
             place_combinations[PLACE_CORE], place_misses[PLACE_CORE]);
    sweep(PLACE_HOST);
    $display("host reset: %0d reset edges, %0d combinations, %0d misses", place_edges[PLACE_HOST],
             place_combinations[PLACE_HOST], place_misses[PLACE_HOST]);

    foreach (outcomes[outcome]) begin
      $display("  %0d runs, %s", outcomes[outcome], outcome);
    end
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

// Slave, bridge and a register block behind the two reset synchronizers.
module bridge_reset_copy (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [2:0]  delay,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata
);
  timeunit 1ps;
  timeprecision 10fs;

  logic        hclk_rst_n;
  logic        core_rst_n;
  logic        req_take;                // a port only where the fields load apart from the request
  logic        req_start;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        bridge_idle;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        irq_sync;
  logic        irq;
  logic        bus_valid;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  assign irq_sync = 1'b0;

  rlm_reset_sync u_hclk_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (1'b0),
    .rst_n_sync (hclk_rst_n)
  );

  rlm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  rlm_ahb_slave u_slave (.*);

  rlm_bridge u_bridge (
    .idle (bridge_idle),
    .*
  );

  bridge_reset_regs u_regs (.*);

endmodule

// Register block that answers delay + 1 core cycles after bus_valid, with synchronous resets.
module bridge_reset_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  delay,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:2] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata
);
  timeunit 1ps;
  timeprecision 10fs;

  logic [2:0]  count;
  logic [31:0] store;
  logic        refused;

  assign refused = bus_addr[15:14] == 2'b01;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= 3'd0;
      bus_done <= 1'b0;
    end else begin
      bus_done <= count == 3'd1;
      if (bus_valid) begin
        count <= delay;
      end else if (count != 3'd0) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (count == 3'd1) begin
      bus_error <= refused;
      bus_rdata <= (bus_write || refused) ? 32'd0 : store;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      store <= 32'd0;
    end else if (count == 3'd1 && bus_write && !refused) begin
      store <= bus_wdata;
    end
  end

endmodule
