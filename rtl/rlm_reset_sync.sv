// Reset synchronizer: asserts at once, releases after two clk edges.
module rlm_reset_sync (
  input  logic clk,
  input  logic rst_n,         // raw reset input, active low
  input  logic test_mode,     // 1 passes rst_n straight through for scan
  output logic rst_n_sync     // active low, released on clk
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
