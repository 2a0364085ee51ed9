// The write-back and its mutated copy side by side on the same inputs, for miter15.sv and miter1.sv:
// gold is the RTL, gate the copy made by mutate.py; first is 1 in the first cycle only.
  logic g_ready, g_done, g_b0v, g_b0w, g_b3v, g_b3w;
  logic m_ready, m_done, m_b0v, m_b0w, m_b3v, m_b3w;
  logic [3:0] g_move, g_zero, m_move, m_zero;
  logic [7:0] g_b0a, g_b3a, m_b0a, m_b3a;
  logic [CHUNK_BITS-1:0] g_b0d, g_b3d, m_b0d, m_b3d;

  hpce_writeback gold (.clk, .rst_n, .start, .ready(g_ready), .done(g_done), .heads, .move(g_move),
    .zero_fill(g_zero), .bank0_rdata, .bank3_rdata, .bank0_valid(g_b0v), .bank0_write(g_b0w),
    .bank0_addr(g_b0a), .bank0_wdata(g_b0d), .bank3_valid(g_b3v), .bank3_write(g_b3w),
    .bank3_addr(g_b3a), .bank3_wdata(g_b3d));
  hpce_writeback_m gate (.clk, .rst_n, .start, .ready(m_ready), .done(m_done), .heads, .move(m_move),
    .zero_fill(m_zero), .bank0_rdata, .bank3_rdata, .bank0_valid(m_b0v), .bank0_write(m_b0w),
    .bank0_addr(m_b0a), .bank0_wdata(m_b0d), .bank3_valid(m_b3v), .bank3_write(m_b3w),
    .bank3_addr(m_b3a), .bank3_wdata(m_b3d));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  logic same_outputs;
  assign same_outputs = g_ready == m_ready && g_done == m_done && g_move == m_move && g_zero == m_zero
    && g_b0v == m_b0v && g_b0w == m_b0w && g_b0a == m_b0a && g_b0d == m_b0d
    && g_b3v == m_b3v && g_b3w == m_b3w && g_b3a == m_b3a && g_b3d == m_b3d;
