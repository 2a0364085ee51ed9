`timescale 1ns/1ps

package hpce_ref_pkg;

  localparam int N = 512;
  localparam int INFO = 493;
  localparam int PARITY = 19;
  localparam int WORDS = 256;
  localparam int BEAT_BITS = 256;
  localparam int PAYLOAD_BITS = 121278;
  localparam int PAYLOAD_BEATS = 474;
  localparam int LINE_BEATS = 511;
  localparam logic [18:0] GENERATOR = 19'h495C9;

  typedef bit [BEAT_BITS-1:0] beat_t;
  typedef beat_t payload_t [PAYLOAD_BEATS];
  typedef beat_t line_t [LINE_BEATS];

  bit [18:0] parity_column [N];
  int unsigned payload_row [PAYLOAD_BITS];
  int unsigned payload_column [PAYLOAD_BITS];
  bit tables_built = 1'b0;

  bit [N-1:0] frame_rows [N];
  bit [18:0] row_parity [INFO];

  // h(c): parity of a row holding only column c, from x^(510-c) mod g(x)
  function automatic void build_tables();
    bit [17:0] remainder [N-1];
    bit [18:0] value;
    int n;

    value = 19'd1;
    for (int j = 0; j < N - 1; j++) begin
      remainder[j] = value[17:0];
      value = value << 1;
      if (value[18]) begin
        value = value ^ GENERATOR;
      end
    end

    for (int c = 0; c < N; c++) begin
      parity_column[c] = '0;
      if (c < INFO) begin
        for (int k = 0; k < 18; k++) begin
          parity_column[c][k] = remainder[510 - c][17 - k];
        end
        parity_column[c][18] = ~(^parity_column[c][17:0]);
      end
    end

    n = 0;
    for (int w = 0; w < WORDS; w++) begin
      for (int p = (w < PARITY) ? w + 1 : PARITY; p < INFO; p++) begin
        if (p > w) begin
          payload_row[n] = w;
          payload_column[n] = p;
          n++;
        end else if (p < w) begin
          payload_row[n] = N - 1 - w;
          payload_column[n] = N - 1 - p;
          n++;
        end
      end
    end
    if (n != PAYLOAD_BITS) begin
      $fatal(1, "payload order holds %0d bits, not %0d", n, PAYLOAD_BITS);
    end
    tables_built = 1'b1;
  endfunction

  function automatic bit folded_bit(int w, int p);
    if (p > w) begin
      return frame_rows[w][p];
    end
    if (p == w) begin
      return 1'b0;
    end
    return frame_rows[N - 1 - w][N - 1 - p];
  endfunction

  function automatic void encode(input payload_t payload, output line_t line);
    bit [18:0] vector;
    int s;

    if (!tables_built) begin
      build_tables();
    end

    // information triangle, mirrored
    for (int r = 0; r < N; r++) begin
      frame_rows[r] = '0;
    end
    for (int n = 0; n < PAYLOAD_BITS; n++) begin
      if (payload[n / BEAT_BITS][n % BEAT_BITS]) begin
        frame_rows[payload_row[n]][payload_column[n]] = 1'b1;
        frame_rows[payload_column[n]][payload_row[n]] = 1'b1;
      end
    end

    // row parity
    for (int r = 0; r < INFO; r++) begin
      vector = '0;
      for (int c = 0; c < INFO; c++) begin
        if (frame_rows[r][c]) begin
          vector = vector ^ parity_column[c];
        end
      end
      row_parity[r] = vector;
      for (int k = 0; k < PARITY; k++) begin
        frame_rows[r][INFO + k] = vector[k];
        frame_rows[INFO + k][r] = vector[k];
      end
    end

    // corner rows
    for (int k = 0; k < PARITY; k++) begin
      vector = '0;
      for (int c = 0; c < INFO; c++) begin
        if (row_parity[c][k]) begin
          vector = vector ^ parity_column[c];
        end
      end
      for (int m = 0; m < PARITY; m++) begin
        frame_rows[INFO + k][INFO + m] = vector[m];
      end
    end

    // line order
    s = 0;
    for (int w = 0; w < WORDS; w++) begin
      for (int p = 0; p < N; p++) begin
        if (p != w) begin
          line[s / BEAT_BITS][s % BEAT_BITS] = folded_bit(w, p);
          s++;
        end
      end
    end
  endfunction

endpackage
