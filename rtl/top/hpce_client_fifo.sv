module hpce_client_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         space,
  output logic         empty,
  output logic [9:0]   level,
  input  logic         read_request,
  output logic         read_ok,
  output logic         read_valid,
  output logic [255:0] read_data,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  localparam int DEPTH = 512;
  localparam int SPACE_MARGIN = 8;

  logic         reset;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [9:0]   occupancy;
  logic         grow;
  logic         shrink;
  logic         empty_next;
  logic         space_next;
  logic         collision;
  logic         read_now;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata [2];
  logic [2:0]   read_pipe;
  logic [2:0]   bank_pipe;
  logic         shift_hold;
  logic         bist_mode_next_n;
  logic [3:0]   bist_mode_q;
  logic         bist_ce_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic [3:0]   bist_data_q;
  logic         bist_check_q;
  logic         bist_clear_q;

  // local copy of the reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // when a write and a read meet in one bank, the write wins and the read waits a cycle, which
  // makes the occupancy odd again
  assign collision = write_valid & (write_pointer[0] == read_pointer[0]);
  assign read_ok = ~empty & ~collision;
  assign read_now = read_request & read_ok;

  assign grow = write_valid & ~read_now;
  assign shrink = read_now & ~write_valid;

  // flags from the old count, ahead of the adder
  always_comb begin
    if (grow) begin
      empty_next = 1'b0;
      space_next = occupancy < 10'(DEPTH - SPACE_MARGIN);
    end else if (shrink) begin
      empty_next = occupancy == 10'd1;
      space_next = occupancy <= 10'(DEPTH - SPACE_MARGIN + 1);
    end else begin
      empty_next = occupancy == '0;
      space_next = occupancy <= 10'(DEPTH - SPACE_MARGIN);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      empty <= 1'b1;
      space <= 1'b0;
      read_pipe <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (grow) begin
        occupancy <= occupancy + 10'd1;
      end else if (shrink) begin
        occupancy <= occupancy - 10'd1;
      end
      empty <= empty_next;
      space <= space_next;
      read_pipe <= {read_pipe[1:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    bank_pipe <= {bank_pipe[1:0], read_pointer[0]};
  end

  // memory commands
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ce[bank] <= (write_valid && write_pointer[0] == 1'(bank)) || (read_now && read_pointer[0] == 1'(bank));
        bank_we[bank] <= write_valid && write_pointer[0] == 1'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_addr[bank] <= (write_valid && write_pointer[0] == 1'(bank)) ? write_pointer[8:1] : read_pointer[8:1];
    end
    bank_wdata <= write_data;
  end

  assign shift_hold = test_mode & scan_en;

  // BIST command, registered beside the SRAMs as at the partition pins, so that no path from the
  // spine ends at an SRAM pin. Mode and data have a copy for each SRAM, because each fans out to
  // the write data mux of a whole word.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ce_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_ce_q <= bist_ce;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= {4{bist_data}};
  end

  // the mode registers are kit flops with fixed names, so that constraints can hold them at
  // u_bist_mode_reg*/QN. They take the inverse, and QN gives the mode itself.
  assign bist_mode_next_n = reset | ~bist_mode;

  DFFHQNx1_ASAP7_75t_R u_bist_mode_reg [3:0] (
    .CLK (clk),
    .D   (bist_mode_next_n),
    .QN  (bist_mode_q)
  );

  // bank b half h is memory 32 + 2b + h
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      hpce_sram u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .hold       (shift_hold),
        .ce         (bank_ce[bank]),
        .we         (bank_we[bank]),
        .addr       (bank_addr[bank]),
        .wdata      (bank_wdata[128*half +: 128]),
        .rdata      (bank_rdata[bank][128*half +: 128]),
        .bist_mode  (bist_mode_q[2*bank + half]),
        .bist_ce    (bist_ce_q),
        .bist_we    (bist_we_q),
        .bist_addr  (bist_addr_q),
        .bist_data  (bist_data_q[2*bank + half]),
        .bist_check (bist_check_q),
        .bist_clear (bist_clear_q),
        .bist_fail  (bist_fail[2*bank + half])
      );
    end
  end

  assign level = occupancy;
  assign read_valid = read_pipe[2];
  assign read_data = read_valid ? bank_rdata[bank_pipe[2]] : '0;

endmodule
