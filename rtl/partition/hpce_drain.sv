module hpce_drain
  import hpce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  read_valid,
  output logic [7:0]            read_addr,
  output logic                  read_done,
  input  logic [FRAME_SIZE-1:0] rdata,
  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic [BEAT_BITS-1:0]  out_data
);

  // one read every two cycles, the first in the start cycle
  logic       reading;
  logic [9:0] read_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_step <= 10'd1;
    end else if (reading) begin
      read_step <= read_step + 10'd1;
      if (read_step == 10'd2 * 10'(WORDS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_valid = start | (reading & ~read_step[0]);
  assign read_addr = reading ? read_step[8:1] : 8'd0;
  assign read_done = reading && read_step == 10'd2 * 10'(WORDS - 1);

  // word registers: the next word arrives one beat before it is current
  logic [3:0]            load_pipe;
  logic [FRAME_SIZE-1:0] next_word;
  logic [FRAME_SIZE-1:1] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pipe <= '0;
    end else begin
      load_pipe <= {load_pipe[2:0], read_valid};
    end
  end

  logic next_word_clk;
  logic word_clk;

  hpce_clock_gate u_next_word_gate (
    .clk       (clk),
    .enable    (load_pipe[2]),
    .scan_en   (scan_en),
    .gated_clk (next_word_clk)
  );

  hpce_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load_pipe[3]),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge next_word_clk) begin
    next_word <= rdata;
  end

  always_ff @(posedge word_clk) begin
    word <= next_word[FRAME_SIZE-1:1];
  end

  // beat counter
  logic       beating;
  logic [8:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beating <= 1'b0;
      beat <= '0;
    end else if (load_pipe[3] && !beating && beat == 9'd0) begin
      beating <= 1'b1;
    end else if (beating) begin
      beat <= beat + 9'd1;
      if (beat == 9'(LINE_BEATS - 1)) begin
        beating <= 1'b0;
        beat <= '0;
      end
    end
  end

  // beat 2w is word w from position w+1, beat 2w+1 also takes the head of word w+1
  logic [7:0]            word_index;
  logic [FRAME_SIZE-2:0] source_tail;
  logic [BEAT_BITS+14:0] coarse;

  assign word_index = beat[8:1];
  assign source_tail = beat[0] ? {next_word[BEAT_BITS-1:0], word[FRAME_SIZE-1:BEAT_BITS+1]}
                               : word[FRAME_SIZE-1:1];
  assign coarse = (BEAT_BITS + 15)'(source_tail >> {word_index[7:4], 4'd0});

  logic                  valid_s;
  logic                  first_s;
  logic                  last_s;
  logic [3:0]            fine_s;
  logic [BEAT_BITS+14:0] coarse_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s <= 1'b0;
      first_s <= 1'b0;
      last_s <= 1'b0;
    end else begin
      valid_s <= beating;
      first_s <= beating && beat == 9'd0;
      last_s <= beating && beat == 9'(LINE_BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    fine_s <= word_index[3:0];
    coarse_s <= coarse;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= valid_s;
      out_first <= first_s;
      out_last <= last_s;
      out_data <= valid_s ? BEAT_BITS'(coarse_s >> fine_s) : '0;
    end
  end

endmodule
