module hpce_client_if #(
  parameter int D_FIXED = 1600
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         client_valid,
  input  logic         client_last,
  input  logic [255:0] client_data,
  output logic         client_ready,
  output logic         ready_status,
  output logic         write_valid,
  output logic [255:0] write_data,
  input  logic         fifo_space,
  input  logic         stop_request,
  input  logic         stop_force,
  output logic         stopped,
  output logic         frame_commit,
  output logic         frame_short,
  output logic         frame_long
);

  import hpce_pkg::*;

  localparam int LAST_INDEX = PAYLOAD_BEATS - 1;
  localparam int LATENCY_LIMIT = 2300;

  // a last beat taken at edge c leaves the line by c + 1 + max(backlog + 510, D_FIXED), with the
  // backlog read two edges earlier. That allows 1791 with no frame end in flight and 1280 with one.
  localparam int BACKLOG_LIMIT = LATENCY_LIMIT - LINE_BEATS - 2;
  localparam int BACKLOG_LIMIT_PENDING = BACKLOG_LIMIT - LINE_BEATS + 1;

  typedef enum logic [1:0] {
    RECEIVE,
    PAD,
    DISCARD
  } mode_t;

  mode_t        mode;
  mode_t        mode_next;
  logic         reset;
  logic [8:0]   count;
  logic [8:0]   count_next;
  logic         count_step;
  logic         next_first;
  logic         next_last;
  logic         hold;
  logic         hold_next;
  logic         long_counted;
  logic         long_counted_next;
  logic         ready_q;
  logic         ready_next;
  logic         in_valid;
  logic         in_last;
  logic [255:0] in_data;
  logic         write_zero;
  logic         commit;
  logic         short_event;
  logic         long_event;
  logic [11:0]  backlog;
  logic         pace_ok;
  logic         pace_ok_pending;
  logic         pace_ok_now;
  logic         start_ok;
  logic         start_ok_pending;
  logic         middle_ok;
  logic         accept_next;

  // local copy of the reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign client_ready = ready_q & port_rst_n;

  // port registers
  always_ff @(posedge clk) begin
    in_valid <= client_valid & client_ready;
    in_last  <= client_last;
    in_data  <= client_data;
  end

  // frame normalisation
  always_comb begin
    mode_next = mode;
    count_next = count;
    hold_next = hold;
    long_counted_next = long_counted;
    write_valid = 1'b0;
    write_zero = 1'b0;
    commit = 1'b0;
    short_event = 1'b0;
    long_event = 1'b0;

    case (mode)
      RECEIVE: begin
        if (in_valid) begin
          write_valid = 1'b1;
          if (count == 9'(LAST_INDEX)) begin
            commit = 1'b1;
            count_next = '0;
            if (!in_last) begin
              mode_next = DISCARD;
            end
          end else begin
            count_next = count + 9'd1;
            if (in_last) begin
              mode_next = PAD;
              short_event = 1'b1;
            end
          end
        end else if (stop_force && !ready_q && count != '0) begin
          // closed by the memory test timeout, counted as short only, and the rest of its beats
          // dropped after the run
          mode_next = PAD;
          short_event = 1'b1;
          hold_next = 1'b1;
          long_counted_next = 1'b1;
        end
      end

      PAD: begin
        if (fifo_space) begin
          write_valid = 1'b1;
          write_zero = 1'b1;
          if (count == 9'(LAST_INDEX)) begin
            commit = 1'b1;
            count_next = '0;
            mode_next = hold ? DISCARD : RECEIVE;
          end else begin
            count_next = count + 9'd1;
          end
        end
      end

      default: begin
        if (in_valid) begin
          if (!long_counted) begin
            long_event = 1'b1;
            long_counted_next = 1'b1;
          end
          if (in_last) begin
            mode_next = RECEIVE;
            long_counted_next = 1'b0;
          end
        end
      end
    endcase

    if (stop_force && mode_next == DISCARD) begin
      hold_next = 1'b1;
    end
    if (!stop_request) begin
      hold_next = 1'b0;
    end
  end

  assign write_data = write_zero ? '0 : in_data;

  // position of the next beat, from the old count rather than the incremented one
  assign count_step = write_valid & ~commit;
  assign next_first = commit | (count == '0 && !count_step);
  assign next_last = (count == 9'(LAST_INDEX - 1) && count_step) || (count == 9'(LAST_INDEX) && !commit);

  // pacing
  assign pace_ok = backlog <= 12'(BACKLOG_LIMIT);
  assign pace_ok_pending = backlog <= 12'(BACKLOG_LIMIT_PENDING);
  assign pace_ok_now = commit ? pace_ok_pending : pace_ok;
  assign start_ok = fifo_space & pace_ok_now & ~stop_request;
  assign start_ok_pending = fifo_space & pace_ok_pending & ~stop_request;
  assign middle_ok = fifo_space & pace_ok_now & ~stop_force;

  // ready looks at the beat on the port directly so that it can fall right after a short last
  // beat. A beat taken blind there could be a one-beat frame that waits for two paddings.
  assign accept_next = client_valid & client_ready;

  always_comb begin
    case (mode_next)
      RECEIVE: begin
        if (!accept_next) begin
          ready_next = next_first ? start_ok : middle_ok;
        end else if (next_last) begin
          ready_next = client_last ? start_ok_pending : ~stop_force;
        end else begin
          ready_next = ~client_last & middle_ok;
        end
      end
      PAD: begin
        ready_next = 1'b0;
      end
      default: begin
        if (accept_next && client_last) begin
          ready_next = start_ok;
        end else begin
          ready_next = ~(hold_next | stop_force);
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= RECEIVE;
      count <= '0;
      hold <= 1'b0;
      long_counted <= 1'b0;
      ready_q <= 1'b0;
      ready_status <= 1'b0;
      backlog <= '0;
      stopped <= 1'b0;
      frame_commit <= 1'b0;
      frame_short <= 1'b0;
      frame_long <= 1'b0;
    end else begin
      mode <= mode_next;
      count <= count_next;
      hold <= hold_next;
      long_counted <= long_counted_next;
      ready_q <= ready_next;
      // STATUS reads a copy one cycle later, placed by the register block, so that ready_q stays
      // by the port
      ready_status <= ready_q;
      stopped <= stop_request & ~ready_q & ~in_valid & ((mode == RECEIVE && count == '0) || (mode == DISCARD && hold));
      frame_commit <= commit;
      frame_short <= short_event;
      frame_long <= long_event;
      if (commit) begin
        backlog <= (backlog > 12'(D_FIXED - LINE_BEATS + 1)) ? backlog + 12'(LINE_BEATS - 1) : 12'(D_FIXED);
      end else if (backlog != '0) begin
        backlog <= backlog - 12'd1;
      end
    end
  end

endmodule
