module hpce_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // port select
  assign macro_ce = (bist_mode ? bist_ce : ce) & ~hold;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // comparator
  logic [1:0] check_pipe;
  logic [1:0] expect_pipe;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[0], bist_mode & bist_ce & ~bist_we & bist_check & ~hold};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[0], bist_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= check_pipe[1] & (rdata != {128{expect_pipe[1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
