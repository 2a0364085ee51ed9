module hpce_output_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   out_ready,
  output logic [3:0]   out_start,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_first,
  input  logic [3:0]   out_last,
  input  logic [255:0] out_data [4],
  output logic         line_valid,
  output logic         line_first,
  output logic         line_last,
  output logic [255:0] line_data,
  output logic         frame_sent
);

  import hpce_pkg::*;

  logic         reset;
  logic [3:0]   ready_near;
  logic [3:0]   ready_view;
  logic [1:0]   partition;
  logic [9:0]   timer;
  logic         timer_done;
  logic         issue;
  logic [3:0]   start_seq;
  logic [3:0]   start_spine;
  logic [3:0]   start_pin;
  logic         west_valid;
  logic         west_first;
  logic         west_last;
  logic [255:0] west_data;
  logic         east_valid;
  logic         east_first;
  logic         east_last;
  logic [255:0] east_data;
  logic         merge_valid;
  logic         merge_first;
  logic         merge_last;
  logic [255:0] merge_data;

  // local copy of the reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ready flags, one stage at the partition pins and one here
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_near <= '0;
      ready_view <= '0;
    end else begin
      ready_near <= out_ready;
      ready_view <= ready_near;
    end
  end

  // drains start in frame order, 511 cycles apart at the closest. A ready flag stays set in this
  // view for a few cycles after its start, which is harmless because that partition is not asked
  // again for another three frames.
  assign issue = ready_view[partition] & timer_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      partition <= '0;
      timer <= '0;
      timer_done <= 1'b1;
      start_seq <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        start_seq[index] <= issue && partition == 2'(index);
      end
      timer_done <= ~issue & (timer <= 10'd1);
      if (issue) begin
        partition <= partition + 2'd1;
        timer <= 10'(LINE_BEATS - 1);
      end else if (timer != '0) begin
        timer <= timer - 10'd1;
      end
    end
  end

  // start pulses, the same depth to every partition
  always_ff @(posedge clk) begin
    if (reset) begin
      start_spine <= '0;
      start_pin <= '0;
    end else begin
      start_spine <= start_seq;
      start_pin <= start_spine;
    end
  end

  assign out_start = start_pin;

  // output buses are zero while not valid and are merged by OR, in three stages from every
  // partition (column pair, merge, line register)
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      west_first <= 1'b0;
      west_last <= 1'b0;
      east_valid <= 1'b0;
      east_first <= 1'b0;
      east_last <= 1'b0;
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      west_valid <= out_valid[0] | out_valid[2];
      west_first <= out_first[0] | out_first[2];
      west_last <= out_last[0] | out_last[2];
      east_valid <= out_valid[1] | out_valid[3];
      east_first <= out_first[1] | out_first[3];
      east_last <= out_last[1] | out_last[3];
      merge_valid <= west_valid | east_valid;
      merge_first <= west_first | east_first;
      merge_last <= west_last | east_last;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= out_data[0] | out_data[2];
    east_data <= out_data[1] | out_data[3];
    merge_data <= west_data | east_data;
  end

  // line registers, cleared from the first edge inside reset and for one more edge with the local
  // copy, which clears the stages in front of them one edge late. In test mode a pulse can span a
  // single edge, and the merge stage would otherwise hand on a beat of the lost frame. The data stages
  // have no reset, so the line data takes the merge only with its valid. The frame count has a
  // register of its own, so that the line registers drive the ports alone and stay at the east edge.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_last <= 1'b0;
      line_data <= '0;
      frame_sent <= 1'b0;
    end else begin
      line_valid <= merge_valid;
      line_first <= merge_first;
      line_last <= merge_last;
      line_data <= merge_valid ? merge_data : '0;
      frame_sent <= merge_valid & merge_last;
    end
  end

endmodule
