module hpce_distributor (
  input  logic         clk,
  input  logic         rst_n,
  output logic         read_request,
  input  logic         read_ok,
  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic [3:0]   in_free,
  output logic [3:0]   free_seen,
  output logic [3:0]   in_valid,
  output logic [3:0]   in_last,
  output logic [255:0] in_data_west,
  output logic [255:0] in_data_east
);

  import hpce_pkg::*;

  localparam int LAST_INDEX = PAYLOAD_BEATS - 1;

  logic         reset;
  logic [3:0]   free_near;
  logic [3:0]   free_view;
  logic [1:0]   partition;
  logic [8:0]   beat;
  logic         read_now;
  logic         frame_end;
  logic [2:0]   tag_last;
  logic [1:0]   tag_partition [3];
  logic [3:0]   bus_valid;
  logic [3:0]   bus_last;
  logic [255:0] bus_data;
  logic [3:0]   west_valid;
  logic [3:0]   west_last;
  logic [255:0] west_data;
  logic [1:0]   east_valid;
  logic [1:0]   east_last;
  logic [255:0] east_data;

  // local copy of the reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // free flags, one stage at the partition pins and one here
  always_ff @(posedge clk) begin
    if (reset) begin
      free_near <= '0;
      free_view <= '0;
    end else begin
      free_near <= in_free;
      free_view <= free_near;
    end
  end

  // frame n goes to partition n mod 4. The free flag is looked at only before the first beat, and
  // the same partition is not asked again for another three frames.
  assign read_request = (beat != '0) || free_view[partition];
  assign read_now = read_request & read_ok;
  assign frame_end = beat == 9'(LAST_INDEX);

  always_ff @(posedge clk) begin
    if (reset) begin
      partition <= '0;
      beat <= '0;
    end else if (read_now) begin
      if (frame_end) begin
        beat <= '0;
        partition <= partition + 2'd1;
      end else begin
        beat <= beat + 9'd1;
      end
    end
  end

  // tags follow the memory read
  always_ff @(posedge clk) begin
    tag_last <= {tag_last[1:0], frame_end};
    tag_partition[0] <= partition;
    tag_partition[1] <= tag_partition[0];
    tag_partition[2] <= tag_partition[1];
  end

  // frame bus: west strip, west partitions, east partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
      bus_last <= '0;
      west_valid <= '0;
      west_last <= '0;
      east_valid <= '0;
      east_last <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        bus_valid[index] <= read_valid && tag_partition[2] == 2'(index);
        bus_last[index] <= read_valid && tag_last[2] && tag_partition[2] == 2'(index);
      end
      west_valid <= bus_valid;
      west_last <= bus_last;
      east_valid <= {west_valid[3], west_valid[1]};
      east_last <= {west_last[3], west_last[1]};
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= read_data;
    west_data <= bus_data;
    east_data <= west_data;
  end

  assign in_valid = {east_valid[1], west_valid[2], east_valid[0], west_valid[0]};
  assign in_last = {east_last[1], west_last[2], east_last[0], west_last[0]};
  assign free_seen = free_view;
  assign in_data_west = west_data;
  assign in_data_east = east_data;

endmodule
