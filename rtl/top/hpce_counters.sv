module hpce_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        frame_in,
  input  logic        frame_out,
  input  logic        frame_short,
  input  logic        frame_long,
  input  logic [9:0]  fifo_level,
  output logic [31:0] frames_in,
  output logic [31:0] frames_out,
  output logic [31:0] short_frames,
  output logic [31:0] long_frames,
  output logic [9:0]  fifo_peak
);

  logic        clear_all;
  logic [3:0]  event_pulse;
  logic [31:0] count [4];
  logic [23:0] upper_plus [4];

  always_ff @(posedge clk) begin
    clear_all <= ~rst_n | clear;
  end

  assign event_pulse = {frame_long, frame_short, frame_out, frame_in};

  // events come at least two cycles apart, which lets the upper 24 bits take a sum formed in the
  // cycle before the carry out of the lower byte
  for (genvar index = 0; index < 4; index++) begin : g_count
    always_ff @(posedge clk) begin
      upper_plus[index] <= count[index][31:8] + 24'd1;
    end

    always_ff @(posedge clk) begin
      if (clear_all) begin
        count[index] <= '0;
      end else if (event_pulse[index]) begin
        count[index][7:0] <= count[index][7:0] + 8'd1;
        if (&count[index][7:0]) begin
          count[index][31:8] <= upper_plus[index];
        end
      end
    end
  end

  // highest FIFO occupancy, one cycle behind the count
  always_ff @(posedge clk) begin
    if (clear_all) begin
      fifo_peak <= '0;
    end else if (fifo_level > fifo_peak) begin
      fifo_peak <= fifo_level;
    end
  end

  assign frames_in = count[0];
  assign frames_out = count[1];
  assign short_frames = count[2];
  assign long_frames = count[3];

endmodule
