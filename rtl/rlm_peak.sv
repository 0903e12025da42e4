// Keeps the four largest lag magnitudes after the last snapshot.
module rlm_peak (
  input  logic                clk,                 // correlator gated clock
  input  logic                rst_n,
  input  logic                go,                  // pulse, starts the pass
  output logic                peak_done,           // pulse

  // ACCUMULATOR READS
  output logic                acc_read_enable,
  output logic [6:0]          acc_read_address,
  input  logic [383:0]        acc_read_data,       // three edges after the request

  // LIST, ENTRY 0 IS THE LARGEST
  output logic [3:0][8:0]     peak_lag,
  output logic [3:0][47:0]    peak_mag
);

  // LAG COUNTER
  // One lag a cycle. A word of four lags is read every fourth cycle and held.
  logic       running;
  logic [8:0] lag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (go) begin
      running <= 1'b1;
    end else if (lag == 9'd511) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go)
      lag <= '0;
    else if (running)
      lag <= lag + 9'd1;
  end

  assign acc_read_enable  = running && lag[1:0] == 2'd0;
  assign acc_read_address = lag[8:2];

  // WAIT FOR THE READ
  logic [3:1]       valid_wait;
  logic [3:1][8:0]  lag_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_wait <= '0;
    else
      valid_wait <= {valid_wait[2:1], running};
    lag_wait <= {lag_wait[2:1], lag};
  end

  // ABSOLUTE VALUES
  logic signed [47:0] real_part;
  logic signed [47:0] imag_part;
  logic        valid_abs;
  logic [8:0]  lag_abs;
  logic [47:0] real_abs;
  logic [47:0] imag_abs;

  assign real_part = acc_read_data[96*lag_wait[3][1:0] +: 48];
  assign imag_part = acc_read_data[96*lag_wait[3][1:0] + 48 +: 48];

  // The most negative value gives 2^47, which still fits the unsigned 48 bits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_abs <= 1'b0;
    else
      valid_abs <= valid_wait[3];
    lag_abs  <= lag_wait[3];
    real_abs <= real_part[47] ? 48'(-real_part) : real_part;
    imag_abs <= imag_part[47] ? 48'(-imag_part) : imag_part;
  end

  // LARGER AND HALF THE SMALLER
  logic        valid_order;
  logic [8:0]  lag_order;
  logic [47:0] larger;
  logic [46:0] smaller_half;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_order <= 1'b0;
    else
      valid_order <= valid_abs;
    lag_order <= lag_abs;
    if (real_abs >= imag_abs) begin
      larger       <= real_abs;
      smaller_half <= imag_abs[47:1];
    end else begin
      larger       <= imag_abs;
      smaller_half <= real_abs[47:1];
    end
  end

  // MAGNITUDE
  logic        valid_mag;
  logic        last_mag;
  logic [8:0]  lag_mag;
  logic [47:0] magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_mag <= 1'b0;
    else
      valid_mag <= valid_order;
    lag_mag   <= lag_order;
    last_mag  <= lag_order == 9'd511;
    magnitude <= larger + 48'(smaller_half);
  end

  // SORTED INSERT
  // Entries at or above the new magnitude stay, so on a tie the lower lag keeps its place.
  logic [3:0] entry_valid;
  logic [3:0] keep;
  logic [3:0] insert;
  logic [3:0] shift;

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      keep[entry] = entry_valid[entry] && peak_mag[entry] >= magnitude;
    insert[0] = !keep[0];
    shift[0]  = 1'b0;
    for (int entry = 1; entry < 4; entry++) begin
      insert[entry] = !keep[entry] && keep[entry - 1];
      shift[entry]  = !keep[entry] && !keep[entry - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      peak_lag    <= '0;
      peak_mag    <= '0;
    end else if (go) begin
      entry_valid <= '0;
    end else if (valid_mag) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (insert[entry]) begin
          entry_valid[entry] <= 1'b1;
          peak_lag[entry]    <= lag_mag;
          peak_mag[entry]    <= magnitude;
        end
      end
      for (int entry = 1; entry < 4; entry++) begin
        if (shift[entry]) begin
          entry_valid[entry] <= entry_valid[entry - 1];
          peak_lag[entry]    <= peak_lag[entry - 1];
          peak_mag[entry]    <= peak_mag[entry - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      peak_done <= 1'b0;
    else
      peak_done <= valid_mag && last_mag;
  end

endmodule
