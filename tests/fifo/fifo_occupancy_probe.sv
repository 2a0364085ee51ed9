`timescale 1ns/1ps

module fifo_occupancy_probe;

  hpce_tb tb ();

  int highest = 0;

  always @(posedge tb.clk) begin
    if (tb.rst_n === 1'b1 && !$isunknown(tb.dut.u_client_fifo.occupancy)
        && int'(tb.dut.u_client_fifo.occupancy) > highest) begin
      highest = int'(tb.dut.u_client_fifo.occupancy);
    end
  end

  final begin
    $display("PROBE highest FIFO occupancy %0d", highest);
  end

endmodule
