module hpce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         client_valid,
  input  logic         client_last,
  input  logic [255:0] client_data,
  output logic         client_ready,
  output logic         line_valid,
  output logic         line_first,
  output logic         line_last,
  output logic [255:0] line_data,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  localparam int D_FIXED = 1600;

  logic         axi_clk;
  logic         core_rst_n;
  logic         client_rst_n;
  logic         axi_rst_n;
  logic         axi_port_rst_n;
  logic         scan_mode;
  logic         test_mode;
  logic         bist_request_tck;
  logic         bist_request;
  logic         bist_taken;

  logic         write_valid;
  logic [255:0] write_data;
  logic         fifo_space;
  logic         fifo_empty;
  logic         fifo_clear;
  logic         read_request;
  logic         read_ok;
  logic         read_valid;
  logic [255:0] read_data;
  logic         stop_request;
  logic         stop_force;
  logic         client_stopped;
  logic         frame_commit;
  logic         frame_short;
  logic         frame_long;
  logic         frame_sent;
  logic         ready_status;

  logic [3:0]   in_free;
  logic [3:0]   free_seen;
  logic [3:0]   in_valid;
  logic [3:0]   in_last;
  logic [255:0] in_data_west;
  logic [255:0] in_data_east;
  logic [3:0]   out_ready;
  logic [3:0]   out_start;
  logic [3:0]   out_valid;
  logic [3:0]   out_first;
  logic [3:0]   out_last;
  logic [255:0] out_data [4];

  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic [35:0]  bist_result;
  logic         bist_fail;
  logic [35:0]  bist_held_result;
  logic [31:0]  bist_cycles;
  logic [4:0]   bist_mode;
  logic [4:0]   bist_ce;
  logic [4:0]   bist_we;
  logic [7:0]   bist_addr [5];
  logic [4:0]   bist_data;
  logic [4:0]   bist_check;
  logic [4:0]   bist_clear;
  logic [7:0]   partition_fail [4];
  logic [3:0]   fifo_fail;

  logic         clear_counters;
  logic [31:0]  frames_in;
  logic [31:0]  frames_out;
  logic [31:0]  short_frames;
  logic [31:0]  long_frames;
  logic [9:0]   fifo_level;
  logic [9:0]   fifo_peak;

  // clocks and resets
  hpce_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .client_rst_n   (client_rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_port_rst_n (axi_port_rst_n)
  );

  assign axi_aclk = axi_clk;

  // test access
  hpce_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_mode        (scan_mode),
    .bist_request     (bist_request_tck),
    .bist_taken       (bist_taken),
    .bist_busy        (bist_busy),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .bist_held_result (bist_held_result)
  );

  hpce_sync u_sync_test_mode (
    .clk (clk),
    .d   (scan_mode),
    .q   (test_mode)
  );

  hpce_sync u_sync_bist_req (
    .clk (clk),
    .d   (bist_request_tck),
    .q   (bist_request)
  );

  // client side
  hpce_client_if #(
    .D_FIXED (D_FIXED)
  ) u_client_if (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (client_rst_n),
    .client_valid (client_valid),
    .client_last  (client_last),
    .client_data  (client_data),
    .client_ready (client_ready),
    .ready_status (ready_status),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .fifo_space   (fifo_space),
    .stop_request (stop_request),
    .stop_force   (stop_force),
    .stopped      (client_stopped),
    .frame_commit (frame_commit),
    .frame_short  (frame_short),
    .frame_long   (frame_long)
  );

  hpce_client_fifo u_client_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (fifo_clear),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .space        (fifo_space),
    .empty        (fifo_empty),
    .level        (fifo_level),
    .read_request (read_request),
    .read_ok      (read_ok),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .bist_mode    (bist_mode[4]),
    .bist_ce      (bist_ce[4]),
    .bist_we      (bist_we[4]),
    .bist_addr    (bist_addr[4]),
    .bist_data    (bist_data[4]),
    .bist_check   (bist_check[4]),
    .bist_clear   (bist_clear[4]),
    .bist_fail    (fifo_fail)
  );

  hpce_distributor u_distributor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_request (read_request),
    .read_ok      (read_ok),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .in_free      (in_free),
    .free_seen    (free_seen),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_data_west (in_data_west),
    .in_data_east (in_data_east)
  );

  // partitions: 0 and 2 in the west column, 1 and 3 in the east
  hpce_partition u_partition0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_free    (in_free[0]),
    .in_valid   (in_valid[0]),
    .in_last    (in_last[0]),
    .in_data    (in_data_west),
    .out_ready  (out_ready[0]),
    .out_start  (out_start[0]),
    .out_valid  (out_valid[0]),
    .out_first  (out_first[0]),
    .out_last   (out_last[0]),
    .out_data   (out_data[0]),
    .bist_mode  (bist_mode[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_data  (bist_data[0]),
    .bist_check (bist_check[0]),
    .bist_clear (bist_clear[0]),
    .bist_fail  (partition_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0])
  );

  hpce_partition u_partition1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_free    (in_free[1]),
    .in_valid   (in_valid[1]),
    .in_last    (in_last[1]),
    .in_data    (in_data_east),
    .out_ready  (out_ready[1]),
    .out_start  (out_start[1]),
    .out_valid  (out_valid[1]),
    .out_first  (out_first[1]),
    .out_last   (out_last[1]),
    .out_data   (out_data[1]),
    .bist_mode  (bist_mode[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_data  (bist_data[1]),
    .bist_check (bist_check[1]),
    .bist_clear (bist_clear[1]),
    .bist_fail  (partition_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16])
  );

  hpce_partition u_partition2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_free    (in_free[2]),
    .in_valid   (in_valid[2]),
    .in_last    (in_last[2]),
    .in_data    (in_data_west),
    .out_ready  (out_ready[2]),
    .out_start  (out_start[2]),
    .out_valid  (out_valid[2]),
    .out_first  (out_first[2]),
    .out_last   (out_last[2]),
    .out_data   (out_data[2]),
    .bist_mode  (bist_mode[2]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_data  (bist_data[2]),
    .bist_check (bist_check[2]),
    .bist_clear (bist_clear[2]),
    .bist_fail  (partition_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32])
  );

  hpce_partition u_partition3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_free    (in_free[3]),
    .in_valid   (in_valid[3]),
    .in_last    (in_last[3]),
    .in_data    (in_data_east),
    .out_ready  (out_ready[3]),
    .out_start  (out_start[3]),
    .out_valid  (out_valid[3]),
    .out_first  (out_first[3]),
    .out_last   (out_last[3]),
    .out_data   (out_data[3]),
    .bist_mode  (bist_mode[3]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_data  (bist_data[3]),
    .bist_check (bist_check[3]),
    .bist_clear (bist_clear[3]),
    .bist_fail  (partition_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48])
  );

  // line side
  hpce_output_sequencer u_output_sequencer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .out_ready  (out_ready),
    .out_start  (out_start),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .line_valid (line_valid),
    .line_first (line_first),
    .line_last  (line_last),
    .line_data  (line_data),
    .frame_sent (frame_sent)
  );

  // memory test
  hpce_bist_controller u_bist_controller (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (bist_request),
    .request_taken  (bist_taken),
    .busy           (bist_busy),
    .done           (bist_done),
    .pass           (bist_pass),
    .result         (bist_result),
    .fail           (bist_fail),
    .held_result    (bist_held_result),
    .cycles         (bist_cycles),
    .stop_request   (stop_request),
    .stop_force     (stop_force),
    .client_stopped (client_stopped),
    .fifo_empty     (fifo_empty),
    .in_free        (free_seen),
    .frame_commit   (frame_commit),
    .frame_sent     (frame_sent),
    .fifo_clear     (fifo_clear),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .partition_fail (partition_fail),
    .fifo_fail      (fifo_fail)
  );

  // registers
  hpce_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (clear_counters),
    .frame_in     (frame_commit),
    .frame_out    (frame_sent),
    .frame_short  (frame_short),
    .frame_long   (frame_long),
    .fifo_level   (fifo_level),
    .frames_in    (frames_in),
    .frames_out   (frames_out),
    .short_frames (short_frames),
    .long_frames  (long_frames),
    .fifo_peak    (fifo_peak)
  );

  hpce_axi_regs #(
    .D_FIXED (D_FIXED)
  ) u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .port_rst_n     (axi_port_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .clear_counters (clear_counters),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .test_mode      (test_mode),
    .client_ready   (ready_status),
    .frames_in      (frames_in),
    .frames_out     (frames_out),
    .short_frames   (short_frames),
    .long_frames    (long_frames),
    .bist_result    (bist_result),
    .bist_cycles    (bist_cycles),
    .fifo_peak      (fifo_peak)
  );

  // the layout inserts the top chains ahead of these registers
  hpce_scan_tail u_scan_tail (
    .clk      (clk),
    .scan_in  (scan_in[71:64]),
    .scan_out (scan_out[71:64])
  );

endmodule
