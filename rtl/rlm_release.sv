// Release: SYSREF-timed start of the lockstep read and the link state.
module rlm_release (
  input  logic         clk,                 // core_clk
  input  logic         rst_n,               // core reset, synchronized
  input  logic         sysref,              // straight from the port
  input  logic         link_en,
  input  logic [9:0]   rbd,

  // BUFFER HEADS
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_tag,
  input  logic [255:0] head_data,           // lane 3 in the top 64 bits
  input  logic [3:0]   full,
  input  logic [3:0]   buffer_req,          // buffer reset request per lane
  input  logic [3:0]   block_lock,          // synchronized lane status
  input  logic [3:0]   mb_lock,
  output logic [3:0]   pop,

  // READ REGISTER
  output logic         read_valid,
  output logic         read_tag,
  output logic [255:0] read_data,

  // STATUS
  output logic         link_up,
  output logic         link_up_pulse,
  output logic         link_drop,
  output logic         release_fail,
  output logic [16:0]  drop_cause
);

  localparam logic [16:0] WORD_STEP = 17'd18432;
  localparam logic [16:0] CORE_STEP = 17'd53125;
  localparam logic [16:0] WRAP_STEP = CORE_STEP - WORD_STEP;

  // CONFIGURATION COPY
  // Local copies keep the long wires from the register block out of the
  // release decision. A change takes effect one cycle later.
  logic       enable;
  logic [9:0] delay;
  logic       delay_zero;

  always_ff @(posedge clk) begin
    enable <= link_en;
    delay <= rbd;
    delay_zero <= (rbd == 10'd0);
  end

  // SYSREF PORT REGISTER AND EDGE
  logic sysref_q;
  logic sysref_prev;
  logic sysref_rise;

  always_ff @(posedge clk) begin
    sysref_q <= sysref;
    sysref_prev <= sysref_q;
  end

  assign sysref_rise = sysref_q && !sysref_prev;

  // RELEASE COUNTDOWN
  logic       counting;
  logic [9:0] count;
  logic       due;                    // the coming edge is the release instant
  logic       start;
  logic       release_now;
  logic       lanes_ready;
  logic       release_ok;

  assign start = enable && !link_up && !counting && sysref_rise;
  assign release_now = enable && ((start && delay_zero) || due);
  assign lanes_ready = &(head_valid & head_tag & ~full & ~buffer_req & block_lock & mb_lock);
  assign release_ok = release_now && lanes_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      due <= 1'b0;
      count <= 10'd0;
    end else if (!enable || release_now) begin
      counting <= 1'b0;
      due <= 1'b0;
    end else if (start) begin
      counting <= 1'b1;
      due <= (delay == 10'd1);
      count <= delay;
    end else if (counting) begin
      due <= (count == 10'd2);
      count <= count - 10'd1;
    end
  end

  // PACER
  // pace holds the accumulator plus one word step, so the strobe for the
  // coming edge is already known from a register.
  logic [16:0] pace;
  logic [16:0] pace_next;
  logic        strobe_due;

  assign pace_next = strobe_due ? pace - WRAP_STEP : pace + WORD_STEP;

  // Held at its start value while the link is down, so the pacer is ready
  // at the release edge without waiting on the release decision.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pace <= WORD_STEP;
      strobe_due <= 1'b0;
    end else begin
      pace <= pace_next;
      strobe_due <= (pace_next >= CORE_STEP);
    end
  end

  // STROBE CHECKS
  logic       strobe;
  logic [3:0] underflow;
  logic       tags_differ;
  logic [3:0] block_lost;
  logic [3:0] mb_lost;
  logic       strobe_bad;
  logic       strobe_ok;
  logic       drop_now;

  assign strobe = link_up && strobe_due;
  assign underflow = ~head_valid;
  assign tags_differ = (&head_valid) && (head_tag != 4'b0000) && (head_tag != 4'b1111);
  assign block_lost = ~block_lock | buffer_req;
  assign mb_lost = ~mb_lock | buffer_req;
  assign strobe_bad = (|underflow) || tags_differ || (|full) || (|block_lost) || (|mb_lost);
  assign strobe_ok = strobe && !strobe_bad;

  // A buffer reset drops the link at once, without waiting for a strobe.
  assign drop_now = link_up && ((|buffer_req) || (strobe && strobe_bad));

  // READ
  logic read;

  assign read = release_ok || strobe_ok;

  // Before release a lane out of multiblock lock lets its held word go,
  // because that lane writes nothing new and the word would go stale.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = read || (!link_up && !release_now && head_valid[lane] && (!head_tag[lane] || full[lane] || !mb_lock[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  // The heads hold still for the cycle after a read, so the read register
  // loads every cycle and read_valid marks the word.
  always_ff @(posedge clk) begin
    read_tag <= head_tag[0];
    read_data <= head_data;
  end

  // LINK STATE AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      link_up_pulse <= 1'b0;
      link_drop <= 1'b0;
      release_fail <= 1'b0;
      drop_cause <= 17'd0;
    end else begin
      link_up_pulse <= release_ok;
      link_drop <= drop_now;
      release_fail <= release_now && !lanes_ready;
      drop_cause <= 17'd0;
      if (release_ok) begin
        link_up <= 1'b1;
      end else if (drop_now) begin
        link_up <= 1'b0;
        if (|buffer_req) begin
          drop_cause <= {1'b0, mb_lost, block_lost, 8'd0};
        end else begin
          drop_cause <= {tags_differ, mb_lost, block_lost, full, underflow};
        end
      end
    end
  end

endmodule
