module hpce_frame_control
  import hpce_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check_enable,
  input  logic       beat_valid,
  input  logic       fill_done,
  input  logic       engine_ready,
  input  logic       writeback_done,
  input  logic       drain_request,
  input  logic       drain_done,
  output logic       in_free,
  output logic       out_ready,
  output logic [1:0] own_fill,
  output logic [1:0] own_pass,
  output logic [1:0] own_writeback,
  output logic [1:0] own_drain,
  output logic       engine_triangle,
  output logic       drain_triangle,
  output logic       issue_valid,
  output logic [8:0] issue_count,
  output logic       data_valid,
  output logic [8:0] data_count,
  output logic       writeback_start,
  output logic       drain_start
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FILLED,
    PASS,
    WRITEBACK,
    ENCODED,
    DRAINING
  } triangle_state_t;

  localparam int PASS_DRAINED = PASS_CYCLES + 5;

  triangle_state_t state [2];
  logic            fill_pointer;
  logic            engine_pointer;
  logic            drain_pointer;
  logic            fill_done_q;
  logic            writeback_done_q;
  logic            drain_done_q;
  logic [9:0]      engine_count;
  logic            pass_start;

  // completions take effect one cycle after the last request, which is then at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_q <= 1'b0;
      writeback_done_q <= 1'b0;
      drain_done_q <= 1'b0;
    end else begin
      fill_done_q <= fill_done;
      writeback_done_q <= writeback_done;
      drain_done_q <= drain_done;
    end
  end

  assign pass_start = state[engine_pointer] == FILLED && engine_ready;
  assign writeback_start = state[engine_pointer] == PASS && engine_count == 10'(PASS_DRAINED);
  assign drain_start = drain_request && state[drain_pointer] == ENCODED;

  // triangle states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      fill_pointer <= 1'b0;
      engine_pointer <= 1'b0;
      drain_pointer <= 1'b0;
      engine_count <= '0;
    end else begin
      if (beat_valid && state[fill_pointer] == FREE) begin
        state[fill_pointer] <= FILLING;
      end
      if (fill_done_q) begin
        state[fill_pointer] <= FILLED;
        fill_pointer <= ~fill_pointer;
      end

      if (pass_start) begin
        state[engine_pointer] <= PASS;
        engine_count <= '0;
      end else if (state[engine_pointer] == PASS) begin
        engine_count <= engine_count + 10'd1;
      end
      if (writeback_start) begin
        state[engine_pointer] <= WRITEBACK;
      end
      if (writeback_done_q) begin
        state[engine_pointer] <= ENCODED;
        engine_pointer <= ~engine_pointer;
      end

      if (drain_start) begin
        state[drain_pointer] <= DRAINING;
      end
      if (drain_done_q) begin
        state[drain_pointer] <= FREE;
        drain_pointer <= ~drain_pointer;
      end
    end
  end

  // owners
  for (genvar t = 0; t < 2; t++) begin : g_owner
    assign own_fill[t] = state[t] == FILLING;
    assign own_pass[t] = state[t] == PASS;
    assign own_writeback[t] = state[t] == WRITEBACK;
    assign own_drain[t] = state[t] == DRAINING;
  end

  // pass issue, and the same count three cycles later with the read data
  logic [2:0] valid_pipe;
  logic [8:0] count_pipe [3];

  assign issue_valid = state[engine_pointer] == PASS && engine_count < 10'(PASS_CYCLES);
  assign issue_count = engine_count[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    count_pipe[0] <= issue_count;
    count_pipe[1] <= count_pipe[0];
    count_pipe[2] <= count_pipe[1];
  end

  assign data_valid = valid_pipe[2];
  assign data_count = count_pipe[2];

  // read data selects, held past the end of each job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_triangle <= 1'b0;
      drain_triangle <= 1'b0;
    end else begin
      if (pass_start) begin
        engine_triangle <= engine_pointer;
      end
      if (drain_start) begin
        drain_triangle <= drain_pointer;
      end
    end
  end

  // status
  assign in_free = state[fill_pointer] == FREE && !beat_valid;
  assign out_ready = state[drain_pointer] == ENCODED && !drain_request;

  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      assert (!(beat_valid && state[fill_pointer] != FREE && state[fill_pointer] != FILLING));
      assert (!(drain_request && state[drain_pointer] != ENCODED));
    end
  end

endmodule
