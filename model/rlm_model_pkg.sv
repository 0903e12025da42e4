package rlm_model_pkg;

  localparam int LAGS = 512;
  localparam int MAX_SAMPLES = 4096;
  localparam int BLOCKS_PER_MULTIBLOCK = 32;
  localparam longint PACER_STEP = 18432;
  localparam longint PACER_MODULUS = 53125;

  // LANE CODING

  function automatic logic [1:0] sync_header(input logic sync_bit);
    return sync_bit ? 2'b10 : 2'b01;
  endfunction

  // Sync bit of the block at position 0..31 of its multiblock. The free bits carry CRC in a
  // real transmitter; the receiver does not check them, so the caller passes any value.
  function automatic logic multiblock_sync_bit(input int position, input logic free_bit);
    if (position >= 27)
      return position == 31;
    if (position % 4 == 3)
      return 1'b1;
    return free_bit;
  endfunction

  // previous holds the last 58 scrambled bits, oldest in bit 0. The next previous value
  // is bits [63:6] of the scrambled block.
  function automatic logic [63:0] scramble(input logic [63:0] data, input logic [57:0] previous);
    logic [121:0] stream;
    stream = {64'b0, previous};
    for (int i = 0; i < 64; i++)
      stream[58 + i] = data[i] ^ stream[i + 19] ^ stream[i];
    return stream[121:58];
  endfunction

  function automatic logic [63:0] descramble(input logic [63:0] scrambled, input logic [57:0] previous);
    logic [121:0] stream;
    logic [63:0] data;
    stream = {scrambled, previous};
    for (int i = 0; i < 64; i++)
      data[i] = stream[58 + i] ^ stream[i + 19] ^ stream[i];
    return data;
  endfunction

  function automatic logic [65:0] make_block(input logic [63:0] scrambled, input logic sync_bit);
    return {scrambled, sync_header(sync_bit)};
  endfunction

  // Word n of a released multiblock is read this many core edges after the release edge.
  function automatic longint strobe_offset(input longint word);
    return (PACER_MODULUS * word + PACER_STEP - 1) / PACER_STEP;
  endfunction

  // FIXED POINT

  // Q1.15 to Q1.11, round half to even on the four dropped bits, then saturate
  function automatic int q15_to_q11(input logic [15:0] sample);
    int value;
    int rounded;
    int dropped;
    value = int'($signed(sample));
    rounded = value >>> 4;
    dropped = value & 15;
    if (dropped > 8 || (dropped == 8 && (rounded & 1) == 1))
      rounded++;
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded;
  endfunction

  function automatic longint wrap48(input longint value);
    logic [47:0] low;
    low = value[47:0];
    return longint'($signed(low));
  endfunction

  function automatic logic [47:0] magnitude(input longint re, input longint im);
    longint a;
    longint b;
    longint larger;
    longint smaller;
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    larger = a > b ? a : b;
    smaller = a > b ? b : a;
    return 48'(larger + (smaller >> 1));
  endfunction

  // MEASUREMENT STATE
  // Samples of the snapshot being added, as Q1.11 integers
  int forward_i [MAX_SAMPLES] = '{default: 0};
  int forward_q [MAX_SAMPLES] = '{default: 0};
  int reverse_i [MAX_SAMPLES] = '{default: 0};
  int reverse_q [MAX_SAMPLES] = '{default: 0};

  longint acc_re [LAGS] = '{default: 0};
  longint acc_im [LAGS] = '{default: 0};
  longint power_f = 0;
  longint power_r = 0;
  int peak_lag [4] = '{default: 0};
  logic [47:0] peak_mag [4] = '{default: 0};

  function automatic void clear_results();
    for (int k = 0; k < LAGS; k++) begin
      acc_re[k] = 0;
      acc_im[k] = 0;
    end
    power_f = 0;
    power_r = 0;
  endfunction

  // One sample of each stream as carried in a beat, {Q[15:0], I[15:0]}
  function automatic void set_sample(input int n, input logic [31:0] forward, input logic [31:0] reverse);
    forward_i[n] = q15_to_q11(forward[15:0]);
    forward_q[n] = q15_to_q11(forward[31:16]);
    reverse_i[n] = q15_to_q11(reverse[15:0]);
    reverse_q[n] = q15_to_q11(reverse[31:16]);
  endfunction

  function automatic longint snapshot_power_f(input int samples);
    longint sum;
    sum = 0;
    for (int n = 0; n < samples; n++)
      sum += longint'(forward_i[n] * forward_i[n]) + longint'(forward_q[n] * forward_q[n]);
    return sum;
  endfunction

  function automatic longint snapshot_power_r(input int samples);
    longint sum;
    sum = 0;
    for (int n = 0; n < samples; n++)
      sum += longint'(reverse_i[n] * reverse_i[n]) + longint'(reverse_q[n] * reverse_q[n]);
    return sum;
  endfunction

  // C[k] += r[n] * conj(f[n-k]) with f zero before the capture start
  function automatic void add_snapshot(input int samples);
    for (int n = 0; n < samples; n++) begin
      longint rr;
      longint ri;
      rr = reverse_i[n];
      ri = reverse_q[n];
      for (int k = 0; k < LAGS && k <= n; k++) begin
        longint fr;
        longint fi;
        fr = forward_i[n - k];
        fi = forward_q[n - k];
        acc_re[k] += rr * fr + ri * fi;
        acc_im[k] += ri * fr - rr * fi;
      end
    end
    for (int k = 0; k < LAGS; k++) begin
      acc_re[k] = wrap48(acc_re[k]);
      acc_im[k] = wrap48(acc_im[k]);
    end
    power_f = longint'(48'(power_f + snapshot_power_f(samples)));
    power_r = longint'(48'(power_r + snapshot_power_r(samples)));
  endfunction

  // Lags in order; a lag enters below every entry of equal or larger magnitude
  function automatic void find_peaks();
    int filled;
    filled = 0;
    for (int k = 0; k < LAGS; k++) begin
      logic [47:0] m;
      int position;
      m = magnitude(acc_re[k], acc_im[k]);
      position = 0;
      for (int e = 0; e < filled; e++)
        if (peak_mag[e] >= m)
          position++;
      if (position < 4) begin
        for (int e = 3; e > position; e--) begin
          peak_mag[e] = peak_mag[e - 1];
          peak_lag[e] = peak_lag[e - 1];
        end
        peak_mag[position] = m;
        peak_lag[position] = k;
        if (filled < 4)
          filled++;
      end
    end
  endfunction

endpackage
