  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // ports
  logic         clk;
  logic         rst_n;
  logic         client_valid;
  logic         client_last;
  logic [255:0] client_data;
  logic         client_ready;
  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic [255:0] line_data;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         trst_n;
  logic         tdo;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  hpce dut (.*);

  // client, AXI, TAP and scan inputs at rest
  task automatic idle_inputs();
    client_valid = 1'b0;
    client_last = 1'b0;
    client_data = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // each clock toggles only while its flag is set, so that a bench can pulse it by hand
  real clk_period = 0.64;
  real tck_low = 10.0;
  real tck_high = 10.0;
  bit clk_running = 1'b0;
  bit tck_running = 1'b0;

  task automatic start_clk(input real period);
    clk_period = period;
    clk = 1'b0;
    clk_running = 1'b1;
    fork
      forever begin
        #(clk_period / 2.0);
        if (clk_running) begin
          clk = ~clk;
        end
      end
    join_none
  endtask

  task automatic start_tck(input real low, input real high);
    tck_low = low;
    tck_high = high;
    tck = 1'b0;
    tck_running = 1'b1;
    fork
      forever begin
        #(tck_low);
        if (tck_running) begin
          tck = 1'b1;
        end
        #(tck_high);
        if (tck_running) begin
          tck = 1'b0;
        end
      end
    join_none
  endtask

  // One TAP cycle. With tck running, tms and tdi change on the falling edge and tdo is taken at the
  // rising edge. With tck stopped, the step makes its own pulse and takes tdo 1 ns before it.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    if (tck_running) begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end else begin
      tms = tms_value;
      tdi = tdi_value;
      #(tck_low - 1.0);
      tdo_value = tdo;
      #1.0 tck = 1'b1;
      #(tck_high) tck = 1'b0;
    end
  endtask

  // IR and DR scans from Run-Test/Idle back to Run-Test/Idle. The event marks the step into Update-DR.
  event tap_dr_update;

  task automatic tap_ir_scan(input logic [3:0] value, output logic [3:0] captured);
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr_scan(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;

    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    -> tap_dr_update;
    tap_step(1'b0, 1'b0, unused);
  endtask
