module hpce_partition
  import hpce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 in_free,
  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic                 out_ready,
  input  logic                 out_start,
  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic [BEAT_BITS-1:0] out_data,
  input  logic                 bist_mode,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_clear,
  output logic [7:0]           bist_fail,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // input registers
  logic                 reset_q;
  logic                 in_valid_q;
  logic                 in_last_q;
  logic [BEAT_BITS-1:0] in_data_q;
  logic                 out_start_q;
  logic                 bist_mode_q;
  logic                 bist_ce_q;
  logic                 bist_we_q;
  logic [7:0]           bist_addr_q;
  logic                 bist_data_q;
  logic                 bist_check_q;
  logic                 bist_clear_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
      out_start_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_last_q <= in_last;
      out_start_q <= out_start;
      bist_mode_q <= bist_mode;
      bist_ce_q <= bist_ce;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // control is held in reset while the memories belong to the BIST port
  logic control_rst_n;
  logic sram_rst_n;
  logic sram_hold;
  logic check_enable;

  assign control_rst_n = ~reset_q & ~bist_mode_q;
  assign sram_rst_n = ~reset_q;

  // assertions also wait for the port, because reset_q and the state it clears are random until
  // the port has been low at a clock edge
  assign check_enable = rst_n & ~reset_q;

  // test_mode and scan_en are static in shift, so they are used here without a register
  assign sram_hold = test_mode & scan_en;

  // frame control
  logic [1:0] own_fill;
  logic [1:0] own_pass;
  logic [1:0] own_writeback;
  logic [1:0] own_drain;
  logic       engine_triangle;
  logic       drain_triangle;
  logic       issue_valid;
  logic [8:0] issue_count;
  logic       data_valid;
  logic [8:0] data_count;
  logic       writeback_start;
  logic       writeback_ready;
  logic       writeback_done;
  logic       drain_start;
  logic       drain_done;
  logic       fill_done;
  logic       in_free_d;
  logic       out_ready_d;

  hpce_frame_control u_frame_control (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .check_enable    (check_enable),
    .beat_valid      (in_valid_q),
    .fill_done       (fill_done),
    .engine_ready    (writeback_ready),
    .writeback_done  (writeback_done),
    .drain_request   (out_start_q),
    .drain_done      (drain_done),
    .in_free         (in_free_d),
    .out_ready       (out_ready_d),
    .own_fill        (own_fill),
    .own_pass        (own_pass),
    .own_writeback   (own_writeback),
    .own_drain       (own_drain),
    .engine_triangle (engine_triangle),
    .drain_triangle  (drain_triangle),
    .issue_valid     (issue_valid),
    .issue_count     (issue_count),
    .data_valid      (data_valid),
    .data_count      (data_count),
    .writeback_start (writeback_start),
    .drain_start     (drain_start)
  );

  // fold writer
  logic                  word_valid;
  logic [7:0]            word_addr;
  logic [FRAME_SIZE-1:0] word_data;

  hpce_fold_writer u_fold_writer (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .in_valid     (in_valid_q),
    .in_last      (in_last_q),
    .in_data      (in_data_q),
    .word_valid   (word_valid),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .frame_done   (fill_done)
  );

  // memories and their arbiters
  logic [FRAME_SIZE-1:0]  engine_rdata;
  logic [FRAME_SIZE-1:0]  drain_rdata;
  logic [LANES-1:0]       lane_valid;
  logic [LANES*2-1:0]     lane_bank;
  logic [LANES*8-1:0]     lane_addr;
  logic                   writeback_valid [2];
  logic                   writeback_write [2];
  logic [7:0]             writeback_addr [2];
  logic [CHUNK_BITS-1:0]  writeback_wdata [2];
  logic                   drain_valid;
  logic [7:0]             drain_addr;
  logic [2*BANKS-1:0]     sram_fail;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [1:0]              sram_ce;
    logic [1:0]              sram_we;
    logic [15:0]             sram_addr;
    logic [2*CHUNK_BITS-1:0] sram_wdata;
    logic [CHUNK_BITS-1:0]   sram_rdata [2];
    logic                    bank_writeback_valid;
    logic                    bank_writeback_write;
    logic [7:0]              bank_writeback_addr;
    logic [CHUNK_BITS-1:0]   bank_writeback_wdata;

    if (k == 0 || k == BANKS - 1) begin : g_writeback
      assign bank_writeback_valid = writeback_valid[k / (BANKS - 1)];
      assign bank_writeback_write = writeback_write[k / (BANKS - 1)];
      assign bank_writeback_addr = writeback_addr[k / (BANKS - 1)];
      assign bank_writeback_wdata = writeback_wdata[k / (BANKS - 1)];
    end else begin : g_no_writeback
      assign bank_writeback_valid = 1'b0;
      assign bank_writeback_write = 1'b0;
      assign bank_writeback_addr = '0;
      assign bank_writeback_wdata = '0;
    end

    hpce_bank_arbiter #(
      .BANK  (k),
      .LANES (LANES)
    ) u_arbiter (
      .clk             (clk),
      .rst_n           (control_rst_n),
      .check_enable    (check_enable),
      .own_fill        (own_fill),
      .own_pass        (own_pass),
      .own_writeback   (own_writeback),
      .own_drain       (own_drain),
      .fill_valid      (word_valid),
      .fill_addr       (word_addr),
      .fill_data       (word_data[k*CHUNK_BITS +: CHUNK_BITS]),
      .lane_valid      (lane_valid),
      .lane_bank       (lane_bank),
      .lane_addr       (lane_addr),
      .writeback_valid (bank_writeback_valid),
      .writeback_write (bank_writeback_write),
      .writeback_addr  (bank_writeback_addr),
      .writeback_data  (bank_writeback_wdata),
      .drain_valid     (drain_valid),
      .drain_addr      (drain_addr),
      .sram_ce         (sram_ce),
      .sram_we         (sram_we),
      .sram_addr       (sram_addr),
      .sram_wdata      (sram_wdata)
    );

    for (genvar t = 0; t < 2; t++) begin : g_triangle
      hpce_sram u_sram (
        .clk        (clk),
        .rst_n      (sram_rst_n),
        .hold       (sram_hold),
        .ce         (sram_ce[t]),
        .we         (sram_we[t]),
        .addr       (sram_addr[t*8 +: 8]),
        .wdata      (sram_wdata[t*CHUNK_BITS +: CHUNK_BITS]),
        .rdata      (sram_rdata[t]),
        .bist_mode  (bist_mode_q),
        .bist_ce    (bist_ce_q),
        .bist_we    (bist_we_q),
        .bist_addr  (bist_addr_q),
        .bist_data  (bist_data_q),
        .bist_check (bist_check_q),
        .bist_clear (bist_clear_q),
        .bist_fail  (sram_fail[4*t+k])
      );
    end

    assign engine_rdata[k*CHUNK_BITS +: CHUNK_BITS] = engine_triangle ? sram_rdata[1] : sram_rdata[0];
    assign drain_rdata[k*CHUNK_BITS +: CHUNK_BITS] = drain_triangle ? sram_rdata[1] : sram_rdata[0];
  end

  // row lanes
  logic [LANES*PARITY_BITS-1:0] heads;
  logic [3:0]                   lane_move;
  logic [3:0]                   lane_zero_fill;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hpce_row_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (control_rst_n),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_count   (issue_count),
      .request_valid (lane_valid[lane]),
      .request_bank  (lane_bank[lane*2 +: 2]),
      .request_addr  (lane_addr[lane*8 +: 8]),
      .data_valid    (data_valid),
      .data_count    (data_count),
      .bank_data     (engine_rdata),
      .move          (lane_move[lane]),
      .zero_fill     (lane_zero_fill[lane]),
      .head          (heads[lane*PARITY_BITS +: PARITY_BITS])
    );
  end

  // write-back and corner
  hpce_writeback u_writeback (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .start       (writeback_start),
    .ready       (writeback_ready),
    .done        (writeback_done),
    .heads       (heads),
    .move        (lane_move),
    .zero_fill   (lane_zero_fill),
    .bank0_rdata (engine_rdata[0 +: CHUNK_BITS]),
    .bank3_rdata (engine_rdata[3*CHUNK_BITS +: CHUNK_BITS-PARITY_BITS]),
    .bank0_valid (writeback_valid[0]),
    .bank0_write (writeback_write[0]),
    .bank0_addr  (writeback_addr[0]),
    .bank0_wdata (writeback_wdata[0]),
    .bank3_valid (writeback_valid[1]),
    .bank3_write (writeback_write[1]),
    .bank3_addr  (writeback_addr[1]),
    .bank3_wdata (writeback_wdata[1])
  );

  // drain
  hpce_drain u_drain (
    .clk        (clk),
    .rst_n      (control_rst_n),
    .scan_en    (scan_en),
    .start      (drain_start),
    .read_valid (drain_valid),
    .read_addr  (drain_addr),
    .read_done  (drain_done),
    .rdata      (drain_rdata),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_free <= 1'b0;
      out_ready <= 1'b0;
      bist_fail <= '0;
    end else begin
      in_free <= in_free_d & ~bist_mode_q;
      out_ready <= out_ready_d & ~bist_mode_q;
      bist_fail <= sram_fail;
    end
  end

  // scan tails, where the chains are joined in layout
  logic [15:0] scan_tail;

  always_ff @(posedge clk) begin
    scan_tail <= scan_in;
  end

  assign scan_out = scan_tail;

  // only four lanes follow the phase table, and the drain keeps its latency
  logic [DRAIN_LATENCY-1:0] start_history;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[DRAIN_LATENCY-2:0], out_start};
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (LANES == 4);
      if (out_valid && out_first) begin
        assert (start_history[DRAIN_LATENCY-1]);
      end
    end
  end

endmodule
