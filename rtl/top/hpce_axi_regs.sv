module hpce_axi_regs #(
  parameter int D_FIXED = 1600
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        port_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        clear_counters,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        test_mode,
  input  logic        client_ready,
  input  logic [31:0] frames_in,
  input  logic [31:0] frames_out,
  input  logic [31:0] short_frames,
  input  logic [31:0] long_frames,
  input  logic [35:0] bist_result,
  input  logic [31:0] bist_cycles,
  input  logic [9:0]  fifo_peak
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_FRAMES_IN = 10'h004;
  localparam logic [9:0] WORD_FRAMES_OUT = 10'h005;
  localparam logic [9:0] WORD_SHORT_FRAMES = 10'h006;
  localparam logic [9:0] WORD_LONG_FRAMES = 10'h007;
  localparam logic [9:0] WORD_BIST_FAIL_LO = 10'h008;
  localparam logic [9:0] WORD_BIST_FAIL_HI = 10'h009;
  localparam logic [9:0] WORD_BIST_CYCLES = 10'h00A;
  localparam logic [9:0] WORD_SCRATCH = 10'h00B;
  localparam logic [9:0] WORD_FIFO_PEAK = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h4850_4345;
  localparam logic [31:0] CONFIG_VALUE = {16'(D_FIXED), 8'd0, 4'd4, 4'd4};

  logic        reset;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        r_valid;
  logic [1:0]  r_resp;
  logic [31:0] r_data;
  logic        aw_ready;
  logic        aw_full;
  logic        aw_full_next;
  logic [9:0]  aw_word;
  logic        w_ready;
  logic        w_full;
  logic        w_full_next;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid_next;
  logic        write_go;
  logic        write_allowed;
  logic        ar_ready;
  logic        ar_full;
  logic        ar_full_next;
  logic [9:0]  ar_word;
  logic        r_valid_next;
  logic        read_go;
  logic        read_known;
  logic [31:0] read_value;
  logic [31:0] scratch;

  // local copy of the reset, one cycle behind the synchronizer
  always_ff @(posedge axi_clk) begin
    reset <= ~axi_rst_n;
  end

  // outputs follow the reset port at once, through a synchronizer of their own. The responses and
  // read data are gated too, because the AXI clock stops while all resets are low and leaves their
  // registers unknown.
  assign s_axi_awready = aw_ready & port_rst_n;
  assign s_axi_wready = w_ready & port_rst_n;
  assign s_axi_arready = ar_ready & port_rst_n;
  assign s_axi_bvalid = b_valid & port_rst_n;
  assign s_axi_bresp = b_resp & {2{port_rst_n}};
  assign s_axi_rvalid = r_valid & port_rst_n;
  assign s_axi_rresp = r_resp & {2{port_rst_n}};
  assign s_axi_rdata = r_data & {32{port_rst_n}};

  // write channel
  // no write takes effect once the reset is asserted
  assign write_go = aw_full & w_full & ~b_valid & port_rst_n;
  assign aw_full_next = ~write_go & (aw_full | (s_axi_awvalid & aw_ready));
  assign w_full_next = ~write_go & (w_full | (s_axi_wvalid & w_ready));
  assign b_valid_next = write_go | (b_valid & ~s_axi_bready);

  assign write_allowed = aw_word == WORD_CONTROL || aw_word == WORD_SCRATCH;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
      scratch <= '0;
      clear_counters <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      aw_ready <= ~aw_full_next & ~b_valid_next;
      w_ready <= ~w_full_next & ~b_valid_next;
      b_valid <= b_valid_next;
      clear_counters <= 1'b0;
      if (write_go) begin
        b_resp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
        if (aw_word == WORD_CONTROL) begin
          clear_counters <= w_strb[0] & w_data[0];
        end
        if (aw_word == WORD_SCRATCH) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (w_strb[lane]) begin
              scratch[8*lane +: 8] <= w_data[8*lane +: 8];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && aw_ready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && w_ready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // read channel
  assign read_go = ar_full & ~r_valid;
  assign ar_full_next = ~read_go & (ar_full | (s_axi_arvalid & ar_ready));
  assign r_valid_next = read_go | (r_valid & ~s_axi_rready);
  assign read_known = ar_word <= WORD_FIFO_PEAK;

  always_comb begin
    case (ar_word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CONFIG:       read_value = CONFIG_VALUE;
      WORD_STATUS:       read_value = {27'd0, client_ready, test_mode, bist_pass, bist_done, bist_busy};
      WORD_FRAMES_IN:    read_value = frames_in;
      WORD_FRAMES_OUT:   read_value = frames_out;
      WORD_SHORT_FRAMES: read_value = short_frames;
      WORD_LONG_FRAMES:  read_value = long_frames;
      WORD_BIST_FAIL_LO: read_value = bist_result[31:0];
      WORD_BIST_FAIL_HI: read_value = {28'd0, bist_result[35:32]};
      WORD_BIST_CYCLES:  read_value = bist_cycles;
      WORD_SCRATCH:      read_value = scratch;
      WORD_FIFO_PEAK:    read_value = {22'd0, fifo_peak};
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      ar_full <= 1'b0;
      ar_ready <= 1'b0;
      r_valid <= 1'b0;
      r_resp <= RESP_OKAY;
      r_data <= '0;
    end else begin
      ar_full <= ar_full_next;
      ar_ready <= ~ar_full_next & ~r_valid_next;
      r_valid <= r_valid_next;
      if (read_go) begin
        r_resp <= read_known ? RESP_OKAY : RESP_SLVERR;
        r_data <= read_value;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && ar_ready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

endmodule
