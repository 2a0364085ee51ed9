`timescale 1ns/1ps
// Co-simulation of the bench's device (dut, here sign-off's mutated netlist with +signoff_mutant=N)
// against the unmutated RTL (gold) on the same inputs. Every output of the top is compared at every
// falling edge of clk and every rising edge of tck from the end of the first reset on, and with
// PARTITION_PORTS the ports of each partition too, counted apart. The first differences are printed,
// and the run ends with COSIM SAME when every output of the top was equal in every cycle.
module hpce_cosim_tb;
  hpce_tb tb ();

  logic gold_client_ready, gold_line_valid, gold_line_first, gold_line_last;
  logic [255:0] gold_line_data;
  logic gold_s_axi_awready, gold_s_axi_wready, gold_s_axi_bvalid, gold_s_axi_arready, gold_s_axi_rvalid;
  logic [1:0] gold_s_axi_bresp, gold_s_axi_rresp;
  logic [31:0] gold_s_axi_rdata;
  logic gold_axi_aclk, gold_tdo;
  logic [71:0] gold_scan_out;

  `GOLD gold (
    .clk(tb.clk), .rst_n(tb.rst_n), .client_valid(tb.client_valid), .client_last(tb.client_last),
    .client_data(tb.client_data), .client_ready(gold_client_ready), .line_valid(gold_line_valid),
    .line_first(gold_line_first), .line_last(gold_line_last), .line_data(gold_line_data),
    .s_axi_awaddr(tb.s_axi_awaddr), .s_axi_awprot(tb.s_axi_awprot), .s_axi_awvalid(tb.s_axi_awvalid),
    .s_axi_awready(gold_s_axi_awready), .s_axi_wdata(tb.s_axi_wdata), .s_axi_wstrb(tb.s_axi_wstrb),
    .s_axi_wvalid(tb.s_axi_wvalid), .s_axi_wready(gold_s_axi_wready), .s_axi_bresp(gold_s_axi_bresp),
    .s_axi_bvalid(gold_s_axi_bvalid), .s_axi_bready(tb.s_axi_bready), .s_axi_araddr(tb.s_axi_araddr),
    .s_axi_arprot(tb.s_axi_arprot), .s_axi_arvalid(tb.s_axi_arvalid), .s_axi_arready(gold_s_axi_arready),
    .s_axi_rdata(gold_s_axi_rdata), .s_axi_rresp(gold_s_axi_rresp), .s_axi_rvalid(gold_s_axi_rvalid),
    .s_axi_rready(tb.s_axi_rready), .axi_aclk(gold_axi_aclk), .axi_aresetn(tb.axi_aresetn), .tck(tb.tck),
    .tms(tb.tms), .tdi(tb.tdi), .trst_n(tb.trst_n), .tdo(gold_tdo), .scan_en(tb.scan_en),
    .scan_in(tb.scan_in), .scan_out(gold_scan_out));

  int differences = 0;
  int partition_differences = 0;
  string first_name = "";
  realtime first_time = 0;

  function automatic void differ(input string name, input logic [255:0] gold_value, input logic [255:0] dut_value);
    if (name.substr(0, 10) == "u_partition") begin
      partition_differences++;
      if (partition_differences <= 10) begin
        $display("COSIM PARTITION DIFF at %0.3f ns, cycle %0d: %s gold %h dut %h", $realtime, tb.cycle, name,
                 gold_value, dut_value);
      end
      return;
    end
    if (differences == 0) begin
      first_name = name;
      first_time = $realtime;
    end
    differences++;
    if (differences <= 10) begin
      $display("COSIM DIFF at %0.3f ns, cycle %0d: %s gold %h dut %h", $realtime, tb.cycle, name, gold_value, dut_value);
    end
  endfunction

  `define CMP(name) if (gold_``name !== tb.dut.name) differ(`"name`", 256'(gold_``name), 256'(tb.dut.name));


  always @(negedge tb.clk) begin
    if (tb.reset_seen && tb.scan_en === 1'b0) begin
      `CMP(client_ready)
      `CMP(line_valid)
      `CMP(line_first)
      `CMP(line_last)
      `CMP(line_data)
      `CMP(s_axi_awready)
      `CMP(s_axi_wready)
      `CMP(s_axi_bvalid)
      `CMP(s_axi_bresp)
      `CMP(s_axi_arready)
      `CMP(s_axi_rvalid)
      `CMP(s_axi_rresp)
      `CMP(s_axi_rdata)
      `CMP(axi_aclk)
      `CMP(scan_out)
    end
  end

  always @(posedge tb.tck) begin
    if (tb.reset_seen && tb.scan_en === 1'b0) begin
      `CMP(tdo)
    end
  end

`ifdef PARTITION_PORTS
  `define PCMP(p, name) if (gold.u_partition``p.name !== tb.dut.u_partition``p.name) differ(`"u_partition``p.name`", 256'(gold.u_partition``p.name), 256'(tb.dut.u_partition``p.name));
  `define PALL(p) `PCMP(p, in_free) `PCMP(p, out_ready) `PCMP(p, out_valid) `PCMP(p, out_first) `PCMP(p, out_last) `PCMP(p, out_data) `PCMP(p, bist_fail)
  always @(negedge tb.clk) begin
    if (tb.reset_seen && tb.scan_en === 1'b0) begin
      `PALL(0)
      `PALL(1)
      `PALL(2)
      `PALL(3)
    end
  end
`endif

  final begin
    if (partition_differences > 0) begin
      $display("COSIM PARTITION PORTS DIFFER: %0d differences", partition_differences);
    end
    if (differences == 0) begin
      $display("COSIM SAME");
    end else begin
      $display("COSIM DIFFER: %0d differences, the first in %s at %0.3f ns", differences, first_name, first_time);
    end
  end
endmodule
