// AHB-Lite slave front end that hands each word access to the bridge.
module rlm_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,          // raw port, used as a synchronous reset
  input  logic        hclk_rst_n,       // synchronized hclk reset

  // AHB
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,           // SEQ and NONSEQ are served alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // BRIDGE
  output logic        req_start,        // pulse
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        bridge_idle,
  input  logic        rsp_valid,        // pulse
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,

  // INTERRUPT
  input  logic        irq_sync,         // core interrupt level after the synchronizer
  output logic        irq
);

  // DATA PHASE STATE
  // The two output flops hold the state: 1/0 idle or done, 0/0 waiting for
  // the core, 0/1 first error cycle, 1/1 second error cycle.
  logic        ready_q;
  logic        error_q;
  logic        issued_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] rdata_q;

  logic        transfer;
  logic        word_access;
  logic        waiting;

  assign transfer    = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign waiting     = ~ready_q & ~error_q;

  // ADDRESS PHASE
  // These flops take the raw hresetn, which is timed on hclk, so the first
  // address phase after hresetn rises is captured while the synchronized
  // reset is still asserted.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
    end else if (ready_q) begin
      if (transfer) begin
        ready_q <= 1'b0;
        error_q <= ~word_access;
        write_q <= hwrite;
        addr_q  <= haddr[15:2];
      end else begin
        error_q <= 1'b0;
      end
    end else if (error_q) begin
      ready_q <= 1'b1;
    end else if (rsp_valid && issued_q) begin
      ready_q <= ~rsp_error;
      error_q <= rsp_error;
    end
  end

  // BRIDGE REQUEST
  // A request waits for the synchronized reset to end and for the bridge to
  // return to idle, because a response of an access cut by hresetn may still
  // be on its way back.
  assign req_start = waiting & ~issued_q & hclk_rst_n & bridge_idle;
  assign req_write = write_q;
  assign req_addr  = addr_q;
  assign req_wdata = hwdata;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      issued_q <= 1'b0;
    end else if (req_start) begin
      issued_q <= 1'b1;
    end else if (rsp_valid) begin
      issued_q <= 1'b0;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (rsp_valid && issued_q) begin
      rdata_q <= rsp_rdata;
    end
  end

  assign hreadyout = ready_q;
  assign hresp     = error_q;
  assign hrdata    = rdata_q;

  // INTERRUPT
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
