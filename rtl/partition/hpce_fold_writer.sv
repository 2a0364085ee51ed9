module hpce_fold_writer
  import hpce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic [BEAT_BITS-1:0]  in_data,
  output logic                  word_valid,
  output logic [7:0]            word_addr,
  output logic [FRAME_SIZE-1:0] word_data,
  output logic                  frame_done
);

  // beat queue
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [1:0]           beat_count;
  logic [BEAT_BITS-1:0] beats [3];

  for (genvar i = 0; i < 3; i++) begin : g_beat
    logic beat_clk;

    hpce_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_valid & (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    logic [BEAT_BITS-1:0] value;

    always_ff @(posedge beat_clk) begin
      value <= in_data;
    end

    assign beats[i] = value;
  end

  // word bookkeeping, with positions 19 to 492 less the diagonal holding payload
  localparam int FIRST_INFO = PARITY_BITS;
  localparam int LAST_INFO = INFO_COLUMNS - 1;
  localparam int FULL_LENGTH = INFO_COLUMNS - PARITY_BITS - 1;
  localparam int PAD = 32;

  logic [7:0] word;
  logic [9:0] word_end;
  logic [8:0] shift;
  logic       emit;
  logic [1:0] pops;
  logic [7:0] next_word;
  logic [7:0] next_offset;
  logic [8:0] next_length;
  logic [4:0] next_start;

  assign emit = word_end <= {beat_count, 8'd0};
  assign pops = word_end[9:8];
  assign next_word = word + 8'd1;
  assign next_offset = word_end[7:0];
  assign next_length = (next_word < 8'(FIRST_INFO)) ? 9'(LAST_INFO) - 9'(next_word) : 9'(FULL_LENGTH);
  assign next_start = (next_word < 8'(FIRST_INFO)) ? next_word[4:0] : 5'(FIRST_INFO);

  function automatic logic [1:0] advance(logic [1:0] pointer, logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(pointer) + 3'(step);
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat_count <= '0;
      word <= '0;
      word_end <= 10'(LAST_INFO);
      shift <= 9'(PAD - 1);
    end else begin
      if (in_valid) begin
        write_pointer <= advance(write_pointer, 2'd1);
      end

      if (emit && word == 8'(WORDS - 1)) begin
        write_pointer <= '0;
        read_pointer <= '0;
        beat_count <= '0;
        word <= '0;
        word_end <= 10'(LAST_INFO);
        shift <= 9'(PAD - 1);
      end else if (emit) begin
        read_pointer <= advance(read_pointer, pops);
        beat_count <= beat_count - pops + 2'(in_valid);
        word <= next_word;
        word_end <= 10'(next_offset) + 10'(next_length);
        shift <= 9'(next_offset) + 9'(PAD - 1) - 9'(next_start);
      end else begin
        beat_count <= beat_count + 2'(in_valid);
      end
    end
  end

  // coarse shift
  logic [3*BEAT_BITS+PAD-1:0] window;
  logic [524:0]            coarse;
  logic [524:0]            coarse_q;
  logic [4:0]              fine_q;
  logic [7:0]              word_q;
  logic                    emit_q;
  logic                    last_q;

  always_comb begin
    case (read_pointer)
      2'd1: window = {beats[0], beats[2], beats[1], PAD'(0)};
      2'd2: window = {beats[1], beats[0], beats[2], PAD'(0)};
      default: window = {beats[2], beats[1], beats[0], PAD'(0)};
    endcase
  end

  assign coarse = 525'(window >> {shift[8:5], 5'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      emit_q <= emit;
      last_q <= emit && word == 8'(WORDS - 1);
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    fine_q <= shift[4:0];
    word_q <= word;
  end

  // fine shift and diagonal
  localparam logic [INFO_COLUMNS-1:1] INFO_MASK = {(INFO_COLUMNS-1){1'b1}} << (FIRST_INFO - 1);

  logic [INFO_COLUMNS:1]   stream;
  logic [INFO_COLUMNS-1:1] above;
  logic [INFO_COLUMNS-1:1] below;
  logic [INFO_COLUMNS-1:1] positions;
  logic                    word_valid_q;
  logic                    frame_done_q;
  logic [7:0]              word_addr_q;
  logic [INFO_COLUMNS-1:1] positions_q;

  assign stream = INFO_COLUMNS'(coarse_q >> fine_q >> 1);
  assign above = {(INFO_COLUMNS-1){1'b1}} << word_q;

  // the payload is one stream bit ahead below the diagonal, where it starts at position 19, and a
  // position is below the diagonal when the next one is not above it
  assign below = ~{1'b1, above[INFO_COLUMNS-1:2]} & INFO_MASK;
  assign positions = (stream[INFO_COLUMNS:2] & below) | (stream[INFO_COLUMNS-1:1] & above);

  // the word is registered here and again at each arbiter, which sits beside its memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      word_valid_q <= emit_q;
      frame_done_q <= last_q;
    end
  end

  always_ff @(posedge clk) begin
    word_addr_q <= word_q;
    positions_q <= positions;
  end

  assign word_valid = word_valid_q;
  assign word_addr = word_addr_q;
  assign word_data = {{(FRAME_SIZE - INFO_COLUMNS){1'b0}}, positions_q, 1'b0};
  assign frame_done = frame_done_q;

  // queue never overflows and the frame ends with its last beat
  logic [8:0] beats_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || (in_valid && in_last)) begin
      beats_seen <= '0;
    end else if (in_valid) begin
      beats_seen <= beats_seen + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      if (in_valid && in_last) begin
        assert (beats_seen == 9'(PAYLOAD_BEATS - 1));
      end
      assert (!(in_valid && beat_count == 2'd3 && !emit));
      if (emit && word == 8'(WORDS - 1)) begin
        assert (next_offset == 8'd190 && beat_count - pops == 2'd1 && !in_valid);
      end
    end
  end

endmodule
