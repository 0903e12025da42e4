// Control and status registers, interrupt sources and the memory windows.
module rlm_regs (
  input  logic              core_clk,
  input  logic              core_rst_n,       // synchronized core reset

  // BRIDGE
  input  logic              bus_valid,        // pulse
  input  logic              bus_write,
  input  logic [15:2]       bus_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       bus_wdata,        // bits 31:17 are never stored
  // verilator lint_on UNUSEDSIGNAL
  output logic              bus_done,         // pulse
  output logic              bus_error,
  output logic [31:0]       bus_rdata,

  // LINK
  output logic              link_en,
  output logic [9:0]        rbd,
  input  logic              link_up,
  input  logic              link_up_pulse,
  input  logic              link_drop,
  input  logic              release_fail,
  input  logic [16:0]       drop_cause,       // valid with link_drop
  input  logic [3:0]        block_lock,
  input  logic [3:0]        mb_lock,
  input  logic [3:0]        lane_overflow,

  // COMPUTE CONTROL AND STATUS
  output logic              start,            // pulse
  output logic [3:0]        cap_blocks,
  output logic [7:0]        snapshots_m1,
  input  logic              busy,
  input  logic              engine_done,
  input  logic              engine_abort,
  input  logic [1:0]        phase,
  input  logic [7:0]        snapshot_index,
  input  logic [47:0]       power_fwd,
  input  logic [47:0]       power_rev,
  input  logic [3:0][8:0]   peak_lag,
  input  logic [3:0][47:0]  peak_mag,

  // MEMORY WINDOW
  output logic              mem_req,          // pulse
  output logic              mem_sel,          // 0 capture, 1 accumulator
  output logic [12:0]       mem_addr,
  input  logic              mem_ack,
  input  logic [31:0]       mem_rdata,

  // INTERRUPT
  output logic              irq               // core_clk level
);

  localparam logic [31:0] ID_VALUE = 32'h524C_4D01;

  // ADDRESS DECODE
  logic        page;
  logic        acc_window;
  logic        capture_window;
  logic        engine_busy;
  logic        window_read;
  logic        page_write;
  logic [31:0] read_value;

  assign page           = bus_addr[15:13] == 3'b000;
  assign acc_window     = bus_addr[15:13] == 3'b001;
  assign capture_window = bus_addr[15];
  assign engine_busy    = busy | start;
  assign window_read    = bus_valid & (acc_window | capture_window) & ~bus_write & ~engine_busy;
  assign page_write     = bus_valid & page & bus_write;

  // CONFIGURATION
  logic [3:0] caplen_q;
  logic [7:0] snapshots_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_en     <= 1'b0;
      rbd         <= '0;
      caplen_q    <= 4'd15;
      snapshots_q <= '0;
    end else if (page_write) begin
      case (bus_addr[12:2])
        11'h001: link_en     <= bus_wdata[0];
        11'h002: rbd         <= bus_wdata[9:0];
        11'h003: caplen_q    <= bus_wdata[3:0];
        11'h004: snapshots_q <= bus_wdata[7:0];
        default: ;
      endcase
    end
  end

  assign cap_blocks   = caplen_q;
  assign snapshots_m1 = snapshots_q;

  // START AND SEQUENCE STATUS
  logic start_write;
  logic status_done;
  logic status_aborted;

  assign start_write = page_write & (bus_addr[12:2] == 11'h005) & bus_wdata[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start          <= 1'b0;
      status_done    <= 1'b0;
      status_aborted <= 1'b0;
    end else begin
      start <= start_write & ~engine_busy;
      if (start) begin
        status_done    <= 1'b0;
        status_aborted <= 1'b0;
      end else begin
        status_done    <= status_done | engine_done;
        status_aborted <= status_aborted | engine_abort;
      end
    end
  end

  // INTERRUPT SOURCES
  // A clear and a new event of the same bit in one cycle leave the bit set.
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;
  logic [16:0] drop_status;
  logic [16:0] drop_events;
  logic [16:0] drop_clear;

  assign irq_events  = {link_up_pulse, release_fail, link_drop, engine_abort, engine_done};
  assign irq_clear   = (page_write && bus_addr[12:2] == 11'h008) ? bus_wdata[4:0] : 5'd0;
  assign drop_events = link_drop ? drop_cause : 17'd0;
  assign drop_clear  = (page_write && bus_addr[12:2] == 11'h00A) ? bus_wdata[16:0] : 17'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      drop_status <= '0;
      irq         <= 1'b0;
    end else begin
      irq_status  <= (irq_status & ~irq_clear) | irq_events;
      drop_status <= (drop_status & ~drop_clear) | drop_events;
      if (page_write && bus_addr[12:2] == 11'h009) begin
        irq_enable <= bus_wdata[4:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // BUSY covers the cycle of the done or abort pulse, because the engine
  // drops busy one edge before DONE or ABORTED is set here.
  logic sequence_busy;

  assign sequence_busy = busy | engine_done | engine_abort;

  // READ MUX
  // The read takes two cycles: the first picks a word in each group of eight
  // registers on every edge, the second picks the group. A single 32-way mux
  // missed 941 ps by about 90 ps in synthesis before repair, and the result
  // registers of the compute block are placed far from here.
  logic [3:0][31:0] read_group;

  always_ff @(posedge core_clk) begin
    case (bus_addr[4:2])
      3'd0: read_group[0] <= ID_VALUE;
      3'd1: read_group[0] <= {31'd0, link_en};
      3'd2: read_group[0] <= {22'd0, rbd};
      3'd3: read_group[0] <= {28'd0, caplen_q};
      3'd4: read_group[0] <= {24'd0, snapshots_q};
      3'd6: read_group[0] <= {15'd0, link_up, snapshot_index, 3'd0, phase, status_aborted, status_done, sequence_busy};
      3'd7: read_group[0] <= {20'd0, lane_overflow, mb_lock, block_lock};
      default: read_group[0] <= '0;
    endcase
    case (bus_addr[4:2])
      3'd0: read_group[1] <= {27'd0, irq_status};
      3'd1: read_group[1] <= {27'd0, irq_enable};
      3'd2: read_group[1] <= {15'd0, drop_status};
      3'd4: read_group[1] <= power_fwd[31:0];
      3'd5: read_group[1] <= {16'd0, power_fwd[47:32]};
      3'd6: read_group[1] <= power_rev[31:0];
      3'd7: read_group[1] <= {16'd0, power_rev[47:32]};
      default: read_group[1] <= '0;
    endcase
    for (int group = 2; group < 4; group++) begin
      case (bus_addr[3:2])
        2'd0: read_group[group] <= {23'd0, peak_lag[2 * (group - 2) + int'(bus_addr[4])]};
        2'd1: read_group[group] <= peak_mag[2 * (group - 2) + int'(bus_addr[4])][31:0];
        2'd2: read_group[group] <= {16'd0, peak_mag[2 * (group - 2) + int'(bus_addr[4])][47:32]};
        default: read_group[group] <= '0;
      endcase
    end
  end

  assign read_value = (bus_addr[12:7] == 6'd0) ? read_group[bus_addr[6:5]] : 32'd0;

  // MEMORY WINDOW
  // A window write, a window access while the engine is busy and any offset
  // from 0x4000 to 0x7FFC end with ERROR and never reach the memories.
  logic waiting;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mem_req <= 1'b0;
      waiting <= 1'b0;
    end else begin
      mem_req <= window_read;
      if (window_read) begin
        waiting <= 1'b1;
      end else if (mem_ack) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_read) begin
      mem_sel  <= acc_window;
      mem_addr <= acc_window ? {2'b00, bus_addr[12:2]} : bus_addr[14:2];
    end
  end

  // RESPONSE
  logic page_step;                      // second cycle of a register access

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      page_step <= 1'b0;
      bus_done  <= 1'b0;
    end else begin
      page_step <= bus_valid & ~window_read;
      bus_done  <= page_step | (waiting & mem_ack);
    end
  end

  always_ff @(posedge core_clk) begin
    if (waiting && mem_ack) begin
      bus_error <= 1'b0;
      bus_rdata <= mem_rdata;
    end else if (page_step) begin
      bus_error <= ~page;
      bus_rdata <= (page && !bus_write) ? read_value : 32'd0;
    end
  end

endmodule
