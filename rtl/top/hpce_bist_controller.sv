module hpce_bist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        request_taken,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [35:0] result,
  output logic        fail,
  output logic [35:0] held_result,
  output logic [31:0] cycles,
  output logic        stop_request,
  output logic        stop_force,
  input  logic        client_stopped,
  input  logic        fifo_empty,
  input  logic [3:0]  in_free,
  input  logic        frame_commit,
  input  logic        frame_sent,
  output logic        fifo_clear,
  output logic [4:0]  bist_mode,
  output logic [4:0]  bist_ce,
  output logic [4:0]  bist_we,
  output logic [7:0]  bist_addr [5],
  output logic [4:0]  bist_data,
  output logic [4:0]  bist_check,
  output logic [4:0]  bist_clear,
  input  logic [7:0]  partition_fail [4],
  input  logic [3:0]  fifo_fail
);

  localparam int STOP_TIMEOUT = 4096;
  localparam int SETTLE_CYCLES = 16;
  localparam int RESULT_CYCLES = 64;
  localparam int RELEASE_CYCLES = 32;

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    SETTLE,
    CLEAR,
    MARCH,
    RESULT,
    RELEASE
  } state_t;

  state_t      state;
  logic        reset;
  logic        start;
  logic [12:0] timer;
  logic [4:0]  in_flight;
  logic        traffic_idle;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        march_last;
  logic        command_ce;
  logic        command_we;
  logic        command_data;
  logic        command_check;
  logic        command_clear;
  logic        command_mode;
  logic [7:0]  command_addr;
  logic        element_down;
  logic        element_single;
  logic        element_read_value;
  logic [35:0] fail_view;
  logic [15:0] run_cycles;
  logic        run_end;

  // local copy of the reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Runs start on a rising edge of the request, which is tracked through a core reset so that a
  // request still held by the TAP does not start a second run. The TAP sees the request taken at the
  // edge that starts the run and clears the outcome.
  assign start = request & ~request_taken;

  // the count stops at 65,535, far above any run
  assign cycles = {16'd0, run_cycles};

  always_ff @(posedge clk) begin
    request_taken <= request;
  end

  // frames between the fifo input and the line
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(frame_commit) - 5'(frame_sent);
    end
  end

  assign traffic_idle = client_stopped & fifo_empty & (in_flight == '0) & (&in_free);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_single = element == 3'd0 || element == 3'd5;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_read_value = element == 3'd2 || element == 3'd4;
  assign march_last = element == 3'd5 && address == 8'd255;

  always_comb begin
    command_mode = state == CLEAR || state == MARCH || state == RESULT;
    command_clear = state == CLEAR;
    command_ce = state == MARCH;
    command_addr = element_down ? ~address : address;
    if (element == 3'd0) begin
      command_we = 1'b1;
      command_data = 1'b0;
      command_check = 1'b0;
    end else if (element == 3'd5 || !second_op) begin
      command_we = 1'b0;
      command_data = element_read_value;
      command_check = 1'b1;
    end else begin
      command_we = 1'b1;
      command_data = ~element_read_value;
      command_check = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 1'b0;
      result <= '0;
      run_cycles <= '0;
      timer <= '0;
      stop_request <= 1'b0;
      stop_force <= 1'b0;
      fifo_clear <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      fifo_clear <= 1'b0;
      if (busy && !(&run_cycles)) begin
        run_cycles <= run_cycles + 16'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= 1'b0;
            run_cycles <= '0;
            timer <= '0;
            stop_request <= 1'b1;
          end
        end

        STOP: begin
          if (timer == 13'(STOP_TIMEOUT - 1)) begin
            stop_force <= 1'b1;
          end else begin
            timer <= timer + 13'd1;
          end
          if (traffic_idle) begin
            state <= SETTLE;
            timer <= '0;
          end
        end

        SETTLE: begin
          timer <= timer + 13'd1;
          if (timer == 13'(SETTLE_CYCLES - 1)) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state <= MARCH;
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
        end

        MARCH: begin
          if (element_single || second_op) begin
            second_op <= 1'b0;
            address <= address + 8'd1;
            if (address == 8'd255) begin
              element <= element + 3'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
          if (march_last) begin
            state <= RESULT;
            timer <= '0;
          end
        end

        RESULT: begin
          timer <= timer + 13'd1;
          result <= fail_view;
          if (timer == 13'(RESULT_CYCLES - 1)) begin
            state <= RELEASE;
            timer <= '0;
            fifo_clear <= 1'b1;
          end
        end

        RELEASE: begin
          timer <= timer + 13'd1;
          if (timer == 13'(RELEASE_CYCLES - 1)) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= ~|result;
            fail <= |result;
            stop_request <= 1'b0;
            stop_force <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The TAP reads the outcome as pass and fail, each of which changes alone, and the fail bits from a
  // copy that changes only where fail rises. That is at least 2,676 cycles after fail was last
  // cleared, long after the TAP saw it clear, and a core reset leaves the copy as it is.
  assign run_end = ~reset & state == RELEASE & timer == 13'(RELEASE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (run_end) begin
      held_result <= result;
    end
  end

  // command bus, one register here and one at each partition and at the fifo. The copies may
  // differ in depth because every memory compares its own read data.
  logic        bus_mode;
  logic        bus_ce;
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic        bus_data;
  logic        bus_check;
  logic        bus_clear;
  logic        mode_next_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_mode <= 1'b0;
      bus_ce <= 1'b0;
      bus_clear <= 1'b0;
      bist_ce <= '0;
      bist_clear <= '0;
    end else begin
      bus_mode <= command_mode;
      bus_ce <= command_ce;
      bus_clear <= command_clear;
      bist_ce <= {5{bus_ce}};
      bist_clear <= {5{bus_clear}};
    end
  end

  always_ff @(posedge clk) begin
    bus_we <= command_we;
    bus_addr <= command_addr;
    bus_data <= command_data;
    bus_check <= command_check;
    bist_we <= {5{bus_we}};
    bist_data <= {5{bus_data}};
    bist_check <= {5{bus_check}};
    for (int index = 0; index < 5; index++) begin
      bist_addr[index] <= bus_addr;
    end
  end

  // the mode copies are kit flops with fixed names, so that constraints can hold them at
  // u_bist_mode_reg*/QN. They take the inverse, and QN gives the mode itself.
  assign mode_next_n = reset | ~bus_mode;

  DFFHQNx1_ASAP7_75t_R u_bist_mode_reg [4:0] (
    .CLK (clk),
    .D   (mode_next_n),
    .QN  (bist_mode)
  );

  // fail bits: SRAM 8p + 4t + k in partition p, 32 + 2b + h in the fifo
  always_ff @(posedge clk) begin
    fail_view <= {fifo_fail, partition_fail[3], partition_fail[2], partition_fail[1], partition_fail[0]};
  end

endmodule
