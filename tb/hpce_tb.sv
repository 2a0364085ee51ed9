`timescale 1ns/1ps

module hpce_tb;

  import hpce_ref_pkg::*;

  localparam int LATENCY_LIMIT = 2300;
  localparam int BIST_LIMIT = 20000;
  localparam int BIST_WAIT_LIMIT = 4096;
  localparam int IDLE_BIST_CYCLES = 2676;
  localparam int FIXED_LATENCY = 1574;
  localparam int RING = 16;
  localparam int VECTOR_FRAMES = 3;
  localparam int AXI_TIMEOUT = 200;
  localparam int MAX_REPORTS = 25;
  localparam real AXI_SKEW = 0.1;
  localparam real TCK_HALF_HIGH = 10.007;
  localparam real TCK_HALF_LOW = 10.006;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAMES_IN = 12'h010;
  localparam logic [11:0] REG_FRAMES_OUT = 12'h014;
  localparam logic [11:0] REG_SHORT_FRAMES = 12'h018;
  localparam logic [11:0] REG_LONG_FRAMES = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h024;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h028;
  localparam logic [11:0] REG_SCRATCH = 12'h02C;
  localparam logic [11:0] REG_FIFO_PEAK = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h48504345;
  localparam logic [31:0] IDCODE_VALUE = 32'h34850001;

  `include "tb/hpce_harness.svh"

  // run state
  string test;
  int errors = 0;
  longint cycle = 0;
  bit started = 1'b0;
  bit verbose;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, test, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scoreboard
  beat_t expected_line [RING][LINE_BEATS];
  longint expected_seq [RING];
  int ring_head;
  int ring_count;
  longint next_seq;
  longint client_end [longint];
  longint line_end [longint];
  int latency_allowance [longint];
  int latency_max;
  int latency_frames;
  int frames_since_reset;
  int alone_partition [longint];
  int alone_frames;

  payload_t open_payload;
  int open_beats;
  longint open_seq;
  bit open_pushed;
  bit discard_to_last;
  longint last_beat_cycle;

  int frames_in;
  int frames_out;
  int short_frames;
  int long_frames;
  int discarded_beats;

  bit line_busy;
  int line_beat;
  longint first_beat_cycles [$];
  bit reset_seen = 1'b0;

  line_t encoded;

  task automatic clear_scoreboard();
    ring_head = 0;
    ring_count = 0;
    client_end.delete();
    line_end.delete();
    latency_allowance.delete();
    open_beats = 0;
    open_pushed = 1'b0;
    discard_to_last = 1'b0;
    line_busy = 1'b0;
    line_beat = 0;
    frames_in = 0;
    frames_out = 0;
    short_frames = 0;
    long_frames = 0;
    discarded_beats = 0;
    first_beat_cycles.delete();
    frames_since_reset = 0;
    alone_partition.delete();
  endtask

  task automatic check_latency(input longint seq);
    int latency;

    if (!client_end.exists(seq) || !line_end.exists(seq)) begin
      return;
    end
    latency = int'(line_end[seq] - client_end[seq]);
    if (verbose) begin
      $display("frame %0d: latency %0d cycles", seq, latency);
    end
    // a full frame with the block to itself has the fixed latency of its partition, one cycle
    // more in partitions 1 and 3
    if (alone_partition.exists(seq)) begin
      alone_frames++;
      if (latency != FIXED_LATENCY + alone_partition[seq] % 2) begin
        fail($sformatf("frame %0d alone in partition %0d: latency %0d cycles, expected %0d", seq,
                       alone_partition[seq], latency, FIXED_LATENCY + alone_partition[seq] % 2));
      end
      alone_partition.delete(seq);
    end
    if (latency_allowance.exists(seq)) begin
      if (latency > LATENCY_LIMIT + latency_allowance[seq]) begin
        fail($sformatf("frame %0d left %0d cycles after its time-out closure, limit %0d", seq,
                       latency - latency_allowance[seq], LATENCY_LIMIT));
      end
      latency_allowance.delete(seq);
    end else begin
      if (latency > latency_max) begin
        latency_max = latency;
      end
      latency_frames++;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("frame %0d: last line beat %0d cycles after its last client beat", seq, latency));
      end
    end
    client_end.delete(seq);
    line_end.delete(seq);
  endtask

  task automatic push_frame();
    int slot;

    for (int i = open_beats; i < PAYLOAD_BEATS; i++) begin
      open_payload[i] = '0;
    end
    encode(open_payload, encoded);
    if (ring_count == RING) begin
      fail("more frames in flight than the scoreboard holds");
      return;
    end
    slot = (ring_head + ring_count) % RING;
    for (int i = 0; i < LINE_BEATS; i++) begin
      expected_line[slot][i] = encoded[i];
    end
    expected_seq[slot] = next_seq;
    if (ring_count == 0 && !line_busy) begin
      alone_partition[next_seq] = frames_since_reset % 4;
    end
    frames_since_reset++;
    open_seq = next_seq;
    next_seq++;
    ring_count++;
    open_pushed = 1'b1;
  endtask

  task automatic accept_beat(input beat_t data, input bit last);
    last_beat_cycle = cycle;
    if (discard_to_last) begin
      discarded_beats++;
      if (last) begin
        discard_to_last = 1'b0;
      end
      return;
    end

    if (open_beats < PAYLOAD_BEATS) begin
      open_payload[open_beats] = data;
    end
    open_beats++;
    if (open_beats == PAYLOAD_BEATS) begin
      push_frame();
    end

    if (last) begin
      if (!open_pushed) begin
        push_frame();
        short_frames++;
        alone_partition.delete(open_seq);
      end else if (open_beats > PAYLOAD_BEATS) begin
        long_frames++;
        alone_partition.delete(open_seq);
      end
      frames_in++;
      client_end[open_seq] = cycle;
      check_latency(open_seq);
      open_beats = 0;
      open_pushed = 1'b0;
    end
  endtask

  // a frame that the BIST wait closes: its bound starts at the time-out
  task automatic close_frame_by_timeout(input longint request_cycle);
    longint start;

    push_frame();
    alone_partition.delete(open_seq);
    short_frames++;
    frames_in++;
    start = (last_beat_cycle > request_cycle) ? last_beat_cycle : request_cycle;
    client_end[open_seq] = start;
    latency_allowance[open_seq] = BIST_WAIT_LIMIT + 64;
    check_latency(open_seq);
    open_beats = 0;
    open_pushed = 1'b0;
  endtask

  task automatic check_line_beat();
    int slot;
    int wrong;
    int first_wrong;
    beat_t difference;

    slot = ring_head;
    if (!line_busy) begin
      if (line_first !== 1'b1) begin
        fail("line_first missing on the first beat of a frame");
      end
      if (ring_count == 0) begin
        fail("a frame left on the line with none expected");
        line_busy = 1'b1;
        line_beat = 0;
        return;
      end
      line_busy = 1'b1;
      line_beat = 0;
      first_beat_cycles.push_back(cycle);
    end else if (line_first !== 1'b0) begin
      fail($sformatf("line_first on beat %0d", line_beat));
    end

    if (ring_count > 0) begin
      difference = beat_t'(line_data) ^ expected_line[slot][line_beat];
      if (difference != '0 || $isunknown(line_data)) begin
        wrong = $countones(difference);
        first_wrong = -1;
        for (int i = BEAT_BITS - 1; i >= 0; i--) begin
          if (difference[i]) begin
            first_wrong = i;
          end
        end
        fail($sformatf("frame %0d beat %0d: %0d bits differ, first at bit %0d; expected %h, got %h",
                       expected_seq[slot], line_beat, wrong, first_wrong, expected_line[slot][line_beat],
                       line_data));
      end
    end
    if (line_last !== (line_beat == LINE_BEATS - 1)) begin
      fail($sformatf("line_last is %b on beat %0d", line_last, line_beat));
    end

    line_beat++;
    if (line_beat == LINE_BEATS) begin
      line_busy = 1'b0;
      frames_out++;
      if (ring_count > 0) begin
        line_end[expected_seq[slot]] = cycle;
        check_latency(expected_seq[slot]);
        ring_head = (ring_head + 1) % RING;
        ring_count--;
      end
    end
  endtask

  // client driver
  int client_lengths [$];
  int client_sources [$];
  int client_gap_percent;
  bit client_hold;
  bit client_presenting;
  bit client_has_frame;
  int client_length;
  int client_source;
  int client_beat;
  beat_t vector_payload [VECTOR_FRAMES * PAYLOAD_BEATS];
  beat_t vector_line [VECTOR_FRAMES * LINE_BEATS];

  function automatic beat_t random_beat();
    beat_t value;

    for (int i = 0; i < BEAT_BITS / 32; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic beat_t client_beat_value();
    if (client_source >= 0) begin
      return vector_payload[client_source * PAYLOAD_BEATS + client_beat];
    end
    return random_beat();
  endfunction

  task automatic queue_frames(input int count, input int length);
    for (int i = 0; i < count; i++) begin
      client_lengths.push_back(length);
      client_sources.push_back(-1);
    end
  endtask

  function automatic bit client_idle();
    return client_lengths.size() == 0 && !client_has_frame && !client_presenting;
  endfunction

  always @(posedge clk) begin
    if (started) begin

      // observe
      if (rst_n !== 1'b1) begin
        if (client_ready !== 1'b0) begin
          fail("client_ready is not 0 during reset");
        end
      end else begin
        if (reset_seen && $isunknown({client_ready, line_valid, line_first, line_last})) begin
          fail("client_ready or line framing unknown after reset");
        end
        if (client_valid === 1'b1 && client_ready === 1'b1) begin
          accept_beat(client_data, client_last);
        end
        if (line_valid === 1'b1) begin
          check_line_beat();
        end else if (line_valid === 1'b0) begin
          if (line_busy) begin
            fail($sformatf("line_valid dropped on beat %0d of a frame", line_beat));
            line_busy = 1'b0;
            if (ring_count > 0) begin
              ring_head = (ring_head + 1) % RING;
              ring_count--;
            end
          end
          if (line_first !== 1'b0 || line_last !== 1'b0) begin
            fail("line_first or line_last without line_valid");
          end
        end
      end

      // drive
      if (client_valid === 1'b1 && client_ready === 1'b1 && rst_n === 1'b1) begin
        client_presenting = 1'b0;
        client_beat++;
        if (client_beat == client_length) begin
          client_has_frame = 1'b0;
        end
      end
      if (!client_presenting) begin
        if (!client_has_frame && client_lengths.size() > 0) begin
          client_length = client_lengths.pop_front();
          client_source = client_sources.pop_front();
          client_beat = 0;
          client_has_frame = 1'b1;
        end
        if (client_has_frame && !client_hold && $urandom_range(99, 0) >= client_gap_percent) begin
          client_presenting = 1'b1;
          client_valid <= 1'b1;
          client_data <= client_beat_value();
          client_last <= (client_beat == client_length - 1);
        end else begin
          client_valid <= 1'b0;
          client_data <= random_beat();
          client_last <= 1'($urandom);
        end
      end
    end
  end

  // line_data is zero in every cycle without line_valid, in reset too. The check starts after the
  // first clk edge in reset, because the outputs may be unknown before reset has acted.
  bit line_defined = 1'b0;
  longint last_reset_edge = -2;
  int reset_edges = 0;

  always @(posedge clk) begin
    if (started && line_defined && line_valid !== 1'b1 && line_data !== '0) begin
      fail($sformatf("line_data is %h with line_valid %b after clk edge E + %0d, E the last of %0d edges in reset",
                     line_data, line_valid, cycle - 1 - last_reset_edge, reset_edges));
    end
    if (rst_n !== 1'b1) begin
      reset_edges = (last_reset_edge == cycle - 1) ? reset_edges + 1 : 1;
      last_reset_edge = cycle;
      line_defined <= 1'b1;
    end
  end

  // reset rules
  bit rst_low_at_edge = 1'b0;

  always @(posedge clk) begin
    rst_low_at_edge <= (rst_n !== 1'b1);
  end

  always @(negedge clk) begin
    if (started && rst_low_at_edge && rst_n !== 1'b1) begin
      if (line_valid !== 1'b0) begin
        fail("line_valid is not 0 after a clock edge inside reset");
      end
      if (client_ready !== 1'b0) begin
        fail("client_ready is not 0 after a clock edge inside reset");
      end
    end
  end

  always @(negedge rst_n) begin
    if (started) begin
      clear_scoreboard();
    end
  end

  // axi_aclk runs with full phases unless both resets hold the divider
  realtime axi_edge_time;
  realtime power_on_time;
  bit power_on_active = 1'b1;
  bit axi_edge_seen = 1'b0;

  always @(rst_n or axi_aresetn) begin
    if (power_on_active || (rst_n !== 1'b1 && axi_aresetn !== 1'b1)) begin
      power_on_time = $realtime;
    end
    power_on_active = (rst_n !== 1'b1 && axi_aresetn !== 1'b1);
  end

  function automatic bit power_on_settled(input realtime now);
    return !power_on_active && now - power_on_time > 16.0 * clk_period;
  endfunction

  always @(axi_aclk) begin
    realtime now;
    realtime phase;

    now = $realtime;
    if (started && reset_seen && axi_aclk !== 1'b0 && axi_aclk !== 1'b1) begin
      fail("axi_aclk unknown");
    end
    if (started && axi_edge_seen && power_on_settled(axi_edge_time)) begin
      phase = now - axi_edge_time;
      if (phase < 0.99 * clk_period || phase > 1.01 * clk_period) begin
        fail($sformatf("axi_aclk %s phase of %0.3f ns, expected %0.3f ns", axi_aclk ? "low" : "high", phase,
                       clk_period));
      end
    end
    axi_edge_time = now;
    axi_edge_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (started && axi_edge_seen && power_on_settled($realtime) && power_on_settled(axi_edge_time)
        && $realtime - axi_edge_time > 2.5 * clk_period) begin
      fail("axi_aclk stopped outside the power-on reset");
    end
  end

  // the divide-by-two register is held cleared while both resets are low
  int both_resets_edges = 0;

  always @(posedge clk) begin
    both_resets_edges <= (rst_n === 1'b0 && axi_aresetn === 1'b0) ? both_resets_edges + 1 : 0;
  end

  always @(negedge clk) begin
    if (started && both_resets_edges >= 4 && rst_n === 1'b0 && axi_aresetn === 1'b0 && scan_en === 1'b0
        && axi_aclk !== 1'b0) begin
      fail($sformatf("axi_aclk is %b after %0d clk edges with rst_n and axi_aresetn both low", axi_aclk,
                     both_resets_edges));
    end
  end

  // AXI master, driven from axi_aclk
  int unsigned axi_cycle = 0;
  bit channel_busy [2];  // index 0 the write channel, 1 the read channel
  int ready_delay_min;
  int ready_delay_max;
  int aw_accepted;
  int w_accepted;
  int b_accepted;
  int ar_accepted;
  int r_accepted;

  always @(posedge axi_aclk) begin
    axi_cycle <= axi_cycle + 1;
  end

  task automatic axi_edge();
    @(posedge axi_aclk);
    #(AXI_SKEW);
  endtask

  task automatic axi_drop_valids();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // handshakes are judged half a cycle before the edge that takes them
  always @(negedge axi_aclk) begin
    if (started) begin
      if (axi_aresetn !== 1'b1) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("an AXI ready is not 0 during axi_aresetn");
        end
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("bvalid or rvalid is not 0 during axi_aresetn");
        end
        aw_accepted = 0;
        w_accepted = 0;
        b_accepted = 0;
        ar_accepted = 0;
        r_accepted = 0;
      end else if (reset_seen) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail("AXI handshake output unknown");
        end
        if (s_axi_bvalid === 1'b1 && (b_accepted >= aw_accepted || b_accepted >= w_accepted)) begin
          fail("bvalid with no write outstanding");
        end
        if (s_axi_rvalid === 1'b1 && r_accepted >= ar_accepted) begin
          fail("rvalid with no read outstanding");
        end
        aw_accepted += int'(s_axi_awvalid && s_axi_awready);
        w_accepted += int'(s_axi_wvalid && s_axi_wready);
        b_accepted += int'(s_axi_bvalid && s_axi_bready);
        ar_accepted += int'(s_axi_arvalid && s_axi_arready);
        r_accepted += int'(s_axi_rvalid && s_axi_rready);
      end
    end
  end

  // response phase: ready after a random delay, then one beat taken
  task automatic set_response_ready(input bit read, input bit value);
    if (read) begin
      s_axi_rready = value;
    end else begin
      s_axi_bready = value;
    end
  endtask

  task automatic axi_response(input bit read, input logic [11:0] address, output bit completed,
                              inout logic [1:0] response, inout logic [31:0] data);
    bit taken;
    logic [1:0] beat_response;
    logic [31:0] beat_data;
    int waited;
    int delay;

    completed = 1'b0;
    delay = $urandom_range(ready_delay_max, ready_delay_min);
    set_response_ready(read, delay == 0);
    waited = 0;
    forever begin
      @(negedge axi_aclk);
      if (read) begin
        taken = s_axi_rvalid === 1'b1 && s_axi_rready;
        beat_response = s_axi_rresp;
      end else begin
        taken = s_axi_bvalid === 1'b1 && s_axi_bready;
        beat_response = s_axi_bresp;
      end
      beat_data = s_axi_rdata;
      axi_edge();
      if (axi_aresetn !== 1'b1) begin
        return;
      end
      if (taken) begin
        set_response_ready(read, 1'b0);
        response = beat_response;
        if (read) begin
          data = beat_data;
        end
        completed = 1'b1;
        return;
      end
      if (delay > 0) begin
        delay--;
        set_response_ready(read, delay == 0);
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s %h", read ? "no read data for" : "no write response for", address));
        return;
      end
    end
  endtask

  // address phase: the read address, or the write address and data in the given order (0 together,
  // 1 address first, 2 data first), each held until it is taken. Claims the channel, which the caller
  // frees after the response phase.
  task automatic axi_address_phase(input bit read, input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input int order, output bit accepted,
                                   output int unsigned accept_cycle);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;

    accepted = 1'b0;
    accept_cycle = 0;
    while (channel_busy[read]) begin
      @(posedge axi_aclk);
    end
    channel_busy[read] = 1'b1;

    axi_edge();
    if (axi_aresetn !== 1'b1) begin
      return;
    end
    if (read) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = (order != 2);
      s_axi_wvalid = (order != 1);
    end
    address_done = 1'b0;
    data_done = read;
    waited = 0;
    forever begin
      @(negedge axi_aclk);
      if (read) begin
        address_now = s_axi_arvalid && s_axi_arready === 1'b1;
        data_now = 1'b0;
      end else begin
        address_now = s_axi_awvalid && s_axi_awready === 1'b1;
        data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      end
      axi_edge();
      if (axi_aresetn !== 1'b1) begin
        return;
      end
      if (address_now) begin
        if (read) begin
          s_axi_arvalid = 1'b0;
        end else begin
          s_axi_awvalid = 1'b0;
        end
        address_done = 1'b1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        accepted = 1'b1;
        accept_cycle = axi_cycle;
        return;
      end
      if (!read && order == 1 && address_done) begin
        s_axi_wvalid = 1'b1;
      end
      if (!read && order == 2 && data_done) begin
        s_axi_awvalid = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI %s %h not accepted", read ? "read of" : "write to", address));
        axi_drop_valids();
        return;
      end
    end
  endtask

  // one access: the address phase, then the response phase, then the channel is free again
  task automatic axi_access(input bit read, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input int order, output logic [31:0] read_data,
                            output logic [1:0] response, output bit completed, output int unsigned accept_cycle);
    bit accepted;

    completed = 1'b0;
    response = 2'bxx;
    read_data = 'x;
    axi_address_phase(read, address, write_data, strobe, order, accepted, accept_cycle);
    if (accepted) begin
      axi_response(read, address, completed, response, read_data);
    end
    channel_busy[read] = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit completed,
                           output int unsigned accept_cycle);
    logic [31:0] unused_data;

    axi_access(1'b0, address, data, strobe, order, unused_data, response, completed, accept_cycle);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, output int unsigned accept_cycle);
    axi_access(1'b1, address, '0, '0, 0, data, response, completed, accept_cycle);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response);
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;

    axi_write(address, data, strobe, $urandom_range(2, 0), response, completed, accept_cycle);
    if (!completed) begin
      fail($sformatf("write to %h did not complete", address));
    end else if (response !== expected_response) begin
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected_response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response);
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;

    axi_read(address, data, response, completed, accept_cycle);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end else if (response !== expected_response) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    reg_read(address, data, OKAY);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic check_counters();
    reg_expect(REG_FRAMES_IN, frames_in);
    reg_expect(REG_FRAMES_OUT, frames_out);
    reg_expect(REG_SHORT_FRAMES, short_frames);
    reg_expect(REG_LONG_FRAMES, long_frames);
  endtask

  // JTAG, driven on falling tck and sampled on rising tck
  logic [3:0] ir_current;
  longint tap_update_cycle;

  // the bench follows the TAP state to check tdo outside the Shift states
  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;
  tap_state_t tap_state;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      RESET: return mode ? RESET : IDLE;
      IDLE: return mode ? SELECT_DR : IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : IDLE;
      SELECT_IR: return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= RESET;
    end else begin
      if (started && reset_seen && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo is %b outside the Shift states", tdo));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_reset_by_tms();
    logic unused;

    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    ir_current = IR_IDCODE;
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    tap_ir_scan(value, captured);
    ir_current = value;
  endtask

  task automatic tap_load_ir(input logic [3:0] value);
    logic [3:0] captured;

    tap_shift_ir(value, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
  endtask

  always @(tap_dr_update) begin
    tap_update_cycle = cycle;
  end

  task automatic tap_expect_idcode();
    logic [63:0] captured;

    tap_dr_scan(32, 64'h0, captured);
    $display("IDCODE %08h", captured[31:0]);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", captured[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_scan_mode(input bit value, output logic captured_bit);
    logic [63:0] captured;

    if (ir_current != IR_SCAN_MODE) begin
      tap_load_ir(IR_SCAN_MODE);
    end
    tap_dr_scan(1, {63'b0, value}, captured);
    captured_bit = captured[0];
  endtask

  // BIST through the TAP
  longint bist_request_cycle;
  longint bist_done_cycle;

  localparam logic [39:0] BIST_PASSED = 40'h6;

  // The SRAM model has no faults, so a run can only pass, and done without pass is a wrong capture
  // like pass or a fail bit without done.
  task automatic check_bist_capture(input logic [39:0] status);
    if ($isunknown(status)) begin
      fail($sformatf("BIST register captures %h", status));
    end else if (status[1] && status[39:2] != BIST_PASSED[39:2]) begin
      fail($sformatf("BIST register captures %h: done without pass", status));
    end else if (!status[1] && status[39:2] != '0) begin
      fail($sformatf("BIST register captures %h: pass or a fail bit without done", status));
    end
  endtask

  task automatic tap_bist(input bit request, output logic [39:0] status);
    logic [63:0] captured;

    if (ir_current != IR_BIST) begin
      tap_load_ir(IR_BIST);
    end
    tap_dr_scan(40, {63'b0, request}, captured);
    status = captured[39:0];
    check_bist_capture(status);
  endtask

  // A poll on the shortest path, from Select-DR-Scan. Update-DR is left for Select-DR-Scan again,
  // so the next capture comes two tck edges after the update, unless stop is set and the capture
  // shows a passing run.
  task automatic tap_bist_poll(input bit request, input bit stop, output logic [39:0] status);
    logic unused;

    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 40; i++) begin
      tap_step(i == 39, i == 0 ? request : 1'b0, status[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    -> tap_dr_update;
    tap_step(!(stop && status === BIST_PASSED), 1'b0, unused);
    check_bist_capture(status);
  endtask

  task automatic bist_request();
    logic [39:0] status;

    tap_bist(1'b1, status);
    bist_request_cycle = tap_update_cycle;
  endtask

  task automatic wait_bist_done(input int limit, output bit busy_seen);
    logic [31:0] status;

    busy_seen = 1'b0;
    forever begin
      reg_read(REG_STATUS, status, OKAY);
      if (status[0] === 1'b1) begin
        busy_seen = 1'b1;
      end
      if (status[1] !== 1'b1 && status[2] !== 1'b0) begin
        fail($sformatf("STATUS reads %h: BIST pass without done", status));
      end
      if (status[0] === 1'b0 && status[1] === 1'b1 && (busy_seen || cycle - bist_request_cycle > 64)) begin
        bist_done_cycle = cycle;
        if (status[2] !== 1'b1) begin
          fail("BIST finished without pass");
        end
        break;
      end
      if (cycle - bist_request_cycle > limit) begin
        fail($sformatf("BIST not done %0d cycles after the request", limit));
        break;
      end
      repeat (16) @(posedge axi_aclk);
    end
  endtask

  task automatic check_bist_result(input string figure, input bit through_tap, input bit request_level);
    logic [31:0] value;
    logic [39:0] status;

    reg_expect(REG_BIST_FAIL_LO, 32'h0);
    reg_expect(REG_BIST_FAIL_HI, 32'h0);
    reg_read(REG_BIST_CYCLES, value, OKAY);
    if (figure != "") begin
      $display("FIGURE %s %0d", figure, value);
    end
    if (value > BIST_LIMIT || value == 0) begin
      fail($sformatf("BIST_CYCLES is %0d, limit %0d", value, BIST_LIMIT));
    end
    if (value > bist_done_cycle - bist_request_cycle + 64) begin
      fail($sformatf("BIST_CYCLES %0d exceeds the %0d cycles seen from request to done", value,
                     bist_done_cycle - bist_request_cycle));
    end

    if (through_tap) begin
      tap_bist(request_level, status);
      if (status[3:0] !== 4'b0110 || status[39:4] !== '0) begin
        fail($sformatf("BIST register captures %h after a passing run", status));
      end
    end
  endtask

  // resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(0.23);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(posedge axi_aclk);
    #(AXI_SKEW);
    axi_aresetn = 1'b1;
    reset_seen = 1'b1;
    wait_client_ready(200);
  endtask

  task automatic wait_client_ready(input int limit);
    int waited;

    waited = 0;
    while (client_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("client_ready still 0 %0d cycles after reset", limit));
        break;
      end
    end
  endtask

  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #(0.17);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.23);
    rst_n = 1'b1;
  endtask

  task automatic tap_reset_pulse();
    logic unused;

    #(3.0);
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #(2.0);
    tms = 1'b1;
    trst_n = 1'b1;
    ir_current = IR_IDCODE;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // scan shift through every channel
  localparam int SCAN_CHANNELS = 72;
  localparam int SCAN_DEPTH_LIMIT = 2048;
  localparam int SCAN_WINDOW = 64;

  // The RTL closes each channel with one flop and the layout puts a chain of QN flops in its
  // place, so each channel's delay and polarity are searched for instead of assumed.
  task automatic scan_flush();
    logic [SCAN_CHANNELS-1:0] shifted_in [SCAN_DEPTH_LIMIT + SCAN_WINDOW];
    logic [SCAN_CHANNELS-1:0] shifted_out [SCAN_DEPTH_LIMIT + SCAN_WINDOW];
    logic captured;
    logic [31:0] status;
    int waited;
    int shortest;
    int longest;

    tap_scan_mode(1'b1, captured);
    waited = 0;
    do begin
      repeat (4) @(posedge axi_aclk);
      reg_read(REG_STATUS, status, OKAY);
      waited++;
    end while (status[3] !== 1'b1 && waited < 20);
    if (status[3] !== 1'b1) begin
      fail("STATUS.test_mode not set by SCAN_MODE before the scan shift");
    end

    // rst_n is held low through the shift, so that blocks simulated from RTL take no frame or drain
    // from the arbitrary values shifted through the netlist's flops
    started = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int t = 0; t < SCAN_DEPTH_LIMIT + SCAN_WINDOW; t++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      shifted_out[t] = scan_out;
      scan_in = {$urandom, $urandom, $urandom};
      shifted_in[t] = scan_in;
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge clk);

    shortest = SCAN_DEPTH_LIMIT;
    longest = 0;
    for (int channel = 0; channel < SCAN_CHANNELS; channel++) begin
      bit found;

      found = 1'b0;
      for (int depth = 1; depth <= SCAN_DEPTH_LIMIT && !found; depth++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          bit same;

          same = 1'b1;
          for (int t = SCAN_DEPTH_LIMIT; t < SCAN_DEPTH_LIMIT + SCAN_WINDOW && same; t++) begin
            same = shifted_out[t][channel] === (shifted_in[t - depth][channel] ^ 1'(polarity));
          end
          if (same) begin
            found = 1'b1;
            shortest = (depth < shortest) ? depth : shortest;
            longest = (depth > longest) ? depth : longest;
          end
        end
      end
      if (!found) begin
        fail($sformatf("scan_out[%0d] does not return scan_in[%0d] within %0d clk cycles", channel, channel,
                       SCAN_DEPTH_LIMIT));
      end
    end
    $display("note: scan channels return their input after %0d to %0d clk cycles", shortest, longest);

    // a power-on reset, as at the start, ends test mode and clears the shifted state
    clear_scoreboard();
    started = 1'b1;
    power_on_reset();
    tap_reset_by_tms();
  endtask

  // end of a run
  task automatic wait_drained(input int limit);
    int waited;

    waited = 0;
    while (!(client_idle() && ring_count == 0 && !line_busy && open_beats == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not drained: %0d frames still expected, %0d client frames unsent",
                       ring_count, client_lengths.size()));
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic report_line_rate();
    longint span;
    int frames;

    frames = first_beat_cycles.size();
    if (frames < 2) begin
      fail("too few frames to measure the line rate");
      return;
    end
    span = first_beat_cycles[frames - 1] - first_beat_cycles[0];
    $display("FIGURE frame_cycles %0d", (span + (frames - 1) / 2) / (frames - 1));
    for (int i = 1; i < frames; i++) begin
      if (first_beat_cycles[i] - first_beat_cycles[i - 1] != LINE_BEATS) begin
        fail($sformatf("frames %0d and %0d start %0d cycles apart, expected back to back", i - 1, i,
                       first_beat_cycles[i] - first_beat_cycles[i - 1]));
      end
    end
  endtask

  task automatic finish_run();
    if (latency_frames > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
      $fatal(1, "run %s failed", test);
    end
  endtask

  // runs
  task automatic load_vectors();
    line_t line;

    $readmemh("tests/cases/payload.hex", vector_payload);
    $readmemh("tests/cases/line.hex", vector_line);
    for (int f = 0; f < VECTOR_FRAMES; f++) begin
      payload_t payload;

      for (int i = 0; i < PAYLOAD_BEATS; i++) begin
        payload[i] = vector_payload[f * PAYLOAD_BEATS + i];
      end
      encode(payload, line);
      for (int i = 0; i < LINE_BEATS; i++) begin
        if (line[i] != vector_line[f * LINE_BEATS + i]) begin
          fail($sformatf("bench model and reference vectors differ in frame %0d beat %0d", f, i));
          break;
        end
      end
    end
  endtask

  task automatic run_workload();
    load_vectors();
    for (int f = 0; f < VECTOR_FRAMES; f++) begin
      client_lengths.push_back(PAYLOAD_BEATS);
      client_sources.push_back(f);
    end
    queue_frames(13, PAYLOAD_BEATS);
    wait_drained(30000);
    report_line_rate();
    check_counters();
  endtask

  task automatic run_bursts();
    client_gap_percent = 35;
    queue_frames(5, PAYLOAD_BEATS);
    repeat (2) begin
      repeat ($urandom_range(1200, 300)) @(posedge clk);
      client_hold = 1'b1;
      repeat ($urandom_range(600, 50)) @(posedge clk);
      client_hold = 1'b0;
    end
    wait_drained(30000);
    check_counters();
  endtask

  task automatic run_frame_length();
    int lengths [$] = '{PAYLOAD_BEATS, 1, 473, 475, 200, 600, 2, PAYLOAD_BEATS};

    foreach (lengths[i]) begin
      client_lengths.push_back(lengths[i]);
      client_sources.push_back(-1);
    end
    wait_drained(30000);
    if (short_frames != 4 || long_frames != 2) begin
      fail($sformatf("bench counted %0d short and %0d long frames", short_frames, long_frames));
    end
    check_counters();
  endtask

  // AXI traffic beside a test: write a fresh value, read it back
  bit axi_background;
  bit axi_background_done;
  int accesses_in_reset;

  task automatic scratch_traffic();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;

    while (axi_background) begin
      value = $urandom;
      axi_write(REG_SCRATCH, value, 4'hF, $urandom_range(2, 0), response, completed, accept_cycle);
      if (!completed || response !== OKAY) begin
        fail("SCRATCH write failed beside traffic");
      end
      axi_read(REG_SCRATCH, data, response, completed, accept_cycle);
      if (!completed || response !== OKAY || data !== value) begin
        fail($sformatf("SCRATCH reads %h beside traffic, expected %h", data, value));
      end
      if (rst_n !== 1'b1) begin
        accesses_in_reset++;
      end
    end
    axi_background_done = 1'b1;
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [39:0] bist_status;
    bit busy_seen;

    reg_write(REG_SCRATCH, 32'hC0DE_0001, 4'hF, OKAY);
    queue_frames(6, PAYLOAD_BEATS);

    // reset with a frame on the line and the client in mid-frame
    wait (frames_out >= 2 && line_busy && client_beat > 150 && client_beat < 300);
    axi_background = 1'b1;
    axi_background_done = 1'b0;
    accesses_in_reset = 0;
    fork
      scratch_traffic();
    join_none
    core_reset_pulse(60);
    wait_client_ready(200);
    repeat (200) @(posedge clk);
    axi_background = 1'b0;
    wait (axi_background_done);
    if (accesses_in_reset == 0) begin
      fail("no AXI access completed during rst_n");
    end

    wait_drained(30000);
    if (short_frames != 1) begin
      fail($sformatf("bench saw %0d short frames after a reset in mid-frame, expected 1", short_frames));
    end
    check_counters();
    reg_write(REG_SCRATCH, 32'h0BAD_F00D, 4'hF, OKAY);
    reg_expect(REG_SCRATCH, 32'h0BAD_F00D);

    // rst_n in the middle of March C-
    bist_request();
    repeat (1200) @(posedge clk);
    reg_read(REG_STATUS, value, OKAY);
    if (value[0] !== 1'b1 || value[4] !== 1'b0) begin
      fail($sformatf("STATUS reads %h 1,200 cycles into a BIST run on an idle block", value));
    end
    core_reset_pulse(20);
    wait_client_ready(200);
    reg_read(REG_STATUS, value, OKAY);
    if (value[2:0] !== 3'b000) begin
      fail($sformatf("STATUS reads %h after rst_n cut a BIST run, expected busy, done and pass 0", value));
    end
    reg_expect(REG_BIST_FAIL_LO, 32'h0);
    reg_expect(REG_BIST_FAIL_HI, 32'h0);
    reg_expect(REG_BIST_CYCLES, 32'h0);
    tap_bist(1'b1, bist_status);
    if (bist_status !== '0) begin
      fail($sformatf("BIST register captures %h after rst_n cut a run", bist_status));
    end

    // the request bit is still 1 in the TAP, which is no new request
    repeat (300) @(posedge clk);
    reg_read(REG_STATUS, value, OKAY);
    if (value[0] !== 1'b0) begin
      fail("a BIST run started again after rst_n without a new request");
    end

    queue_frames(2, PAYLOAD_BEATS);
    wait_drained(30000);
    check_counters();

    // a new request runs March C- in full
    tap_bist(1'b0, bist_status);
    bist_request();
    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    reg_expect(REG_BIST_CYCLES, IDLE_BIST_CYCLES);
    check_bist_result("", 1'b1, 1'b0);
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit read_completed;
    int unsigned read_cycle;

    client_gap_percent = 10;
    queue_frames(4, PAYLOAD_BEATS);
    reg_write(REG_SCRATCH, 32'h1234_5678, 4'hF, OKAY);
    wait (frames_out >= 1);

    // a write and a read in flight, their responses held back
    ready_delay_min = 1000;
    ready_delay_max = 1000;
    fork
      axi_write(REG_SCRATCH, 32'hDEAD_BEEF, 4'hF, 0, response, completed, accept_cycle);
      axi_read(REG_ID, read_data, read_response, read_completed, read_cycle);
      begin
        repeat (12) @(posedge axi_aclk);
        #(0.3);
        axi_aresetn = 1'b0;
        axi_drop_valids();
      end
    join
    ready_delay_min = 0;
    ready_delay_max = 3;
    if (completed || read_completed) begin
      fail("an AXI access completed across axi_aresetn");
    end
    repeat (20) @(posedge axi_aclk);
    #(AXI_SKEW);
    axi_aresetn = 1'b1;

    // accesses in the first cycle after the reset
    fork
      axi_read(REG_SCRATCH, read_data, read_response, read_completed, read_cycle);
      axi_write(REG_CONTROL, 32'h0, 4'hF, 0, response, completed, accept_cycle);
    join
    if (!read_completed || read_response !== OKAY || read_data !== 32'h0) begin
      fail($sformatf("SCRATCH reads %h (%b) after axi_aresetn, expected 0", read_data, read_response));
    end
    if (!completed || response !== OKAY) begin
      fail("write right after axi_aresetn failed");
    end

    reg_write(REG_SCRATCH, 32'hFACE_CAFE, 4'hF, OKAY);
    reg_expect(REG_SCRATCH, 32'hFACE_CAFE);
    wait_drained(30000);
    check_counters();
  endtask

  task automatic tap_interrupted_ir_scan();
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_reset_pulse();
  endtask

  task automatic run_tap_reset();
    logic captured;
    logic [31:0] status;
    bit busy_seen;
    int waited;

    client_gap_percent = 10;
    queue_frames(1, PAYLOAD_BEATS);
    tap_scan_mode(1'b1, captured);
    repeat (20) @(posedge axi_aclk);
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b1) begin
      fail("STATUS.test_mode not set by SCAN_MODE");
    end

    // trst_n in the middle of an IR scan, then a TAP access right after
    tap_interrupted_ir_scan();
    tap_expect_idcode();
    repeat (20) @(posedge axi_aclk);
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b0) begin
      fail("STATUS.test_mode still set after trst_n");
    end

    // trst_n while a BIST run on the idle block is on: the run ends, its result stays readable
    wait_drained(30000);
    bist_request();
    tap_interrupted_ir_scan();
    tap_expect_idcode();
    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    reg_expect(REG_BIST_CYCLES, IDLE_BIST_CYCLES);

    // the request bit was cleared, so the 1 shifted in with the result read starts a new run
    check_bist_result("", 1'b1, 1'b1);
    waited = 0;
    do begin
      reg_read(REG_STATUS, status, OKAY);
      waited++;
    end while (status[0] !== 1'b1 && waited < 20);
    if (status[0] !== 1'b1) begin
      fail("no BIST run started after trst_n and a new request");
    end
    wait_drained(30000);
    check_counters();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;
    logic [31:0] read_data;
    logic [1:0] read_response;
    bit read_completed;
    int unsigned read_cycle;
    logic [11:0] read_only [$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_FRAMES_IN, REG_FRAMES_OUT,
                                  REG_SHORT_FRAMES, REG_LONG_FRAMES, REG_BIST_FAIL_LO, REG_BIST_FAIL_HI,
                                  REG_BIST_CYCLES, REG_FIFO_PEAK};
    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h100, 12'h7FC, 12'hFFC};

    client_lengths.push_back(PAYLOAD_BEATS);
    client_lengths.push_back(100);
    client_lengths.push_back(520);
    repeat (3) client_sources.push_back(-1);

    // read-only registers and their defaults
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_CONFIG, data, OKAY);
    if (data !== 32'h0640_0044) begin
      fail($sformatf("CONFIG reads %h", data));
    end
    reg_read(REG_STATUS, data, OKAY);
    if (data[3:0] !== 4'b0000) begin
      fail($sformatf("STATUS reads %h after reset", data));
    end
    reg_expect(REG_BIST_FAIL_LO, 32'h0);
    reg_expect(REG_BIST_FAIL_HI, 32'h0);
    reg_read(REG_CONTROL, data, OKAY);
    if (data[0] !== 1'b0) begin
      fail("CONTROL.CLEAR_COUNTERS does not read 0 after reset");
    end

    foreach (read_only[i]) begin
      reg_read(read_only[i], old_value, OKAY);
      reg_write(read_only[i], ~old_value, 4'hF, SLVERR);
      if (read_only[i] inside {REG_ID, REG_CONFIG, REG_BIST_FAIL_LO, REG_BIST_FAIL_HI, REG_BIST_CYCLES}) begin
        reg_expect(read_only[i], old_value);
      end
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped %h reads %h, expected 0", unmapped[i], data));
      end
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end

    // write strobes, in every order of aw and w
    ready_delay_max = 4;
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF);
    for (int order = 0; order < 3; order++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        logic [31:0] value;
        logic [31:0] expected;

        reg_read(REG_SCRATCH, old_value, OKAY);
        value = $urandom;
        for (int b = 0; b < 4; b++) begin
          expected[8*b +: 8] = strobe[b] ? value[8*b +: 8] : old_value[8*b +: 8];
        end
        axi_write(REG_SCRATCH, value, 4'(strobe), order, response, completed, accept_cycle);
        if (!completed || response !== OKAY) begin
          fail($sformatf("SCRATCH write with strobe %b failed", 4'(strobe)));
        end
        reg_expect(REG_SCRATCH, expected);
      end
    end
    ready_delay_max = 3;

    // a read and a write of SCRATCH offered in the same cycle
    reg_write(REG_SCRATCH, 32'h1111_1111, 4'hF, OKAY);
    fork
      axi_write(REG_SCRATCH, 32'h2222_2222, 4'hF, 0, response, completed, accept_cycle);
      axi_read(REG_SCRATCH, read_data, read_response, read_completed, read_cycle);
    join
    if (!completed || !read_completed) begin
      fail("simultaneous read and write did not complete");
    end else if (read_cycle <= accept_cycle && read_data !== 32'h1111_1111) begin
      fail($sformatf("read accepted with the write (cycles %0d and %0d) returns %h, expected the old value",
                     read_cycle, accept_cycle, read_data));
    end else if (read_cycle > accept_cycle + 1 && read_data !== 32'h2222_2222) begin
      fail($sformatf("read accepted after the write returns %h", read_data));
    end
    $display("note: same-cycle read and write accepted at cycles %0d and %0d, read %h", read_cycle,
             accept_cycle, read_data);
    reg_expect(REG_SCRATCH, 32'h2222_2222);

    // counters after traffic, then cleared
    wait_drained(30000);
    check_counters();
    reg_read(REG_FIFO_PEAK, data, OKAY);
    if ($isunknown(data) || data == 32'h0 || data > 32'd512) begin
      fail($sformatf("FIFO_PEAK reads %h after traffic", data));
    end
    reg_write(REG_CONTROL, 32'h1, 4'hF, OKAY);
    reg_read(REG_CONTROL, data, OKAY);
    if (data[0] !== 1'b0) begin
      fail("CONTROL.CLEAR_COUNTERS does not read 0");
    end
    repeat (20) @(posedge axi_aclk);
    frames_in = 0;
    frames_out = 0;
    short_frames = 0;
    long_frames = 0;
    check_counters();
    reg_expect(REG_FIFO_PEAK, 32'h0);
  endtask

  // FRAMES_OUT, FRAMES_IN and SHORT_FRAMES carry out of their low byte
  task automatic run_counters();
    int frames;

    frames = 258;
    for (int i = 0; i < frames; i++) begin
      client_lengths.push_back($urandom_range(PAYLOAD_BEATS - 1, 1));
      client_sources.push_back(-1);
    end
    wait_drained(frames * LINE_BEATS + 4000);
    if (frames_out != frames || short_frames != frames) begin
      fail($sformatf("bench saw %0d frames out and %0d short frames, expected %0d", frames_out, short_frames,
                     frames));
    end
    check_counters();
  endtask

  task automatic run_jtag();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0] ir_captured;
    logic scan_bit;
    logic [31:0] status;
    logic [39:0] bist_status;
    logic [3:0] instruction;

    scan_flush();
    queue_frames(2, PAYLOAD_BEATS);

    // IDCODE is selected after reset
    tap_expect_idcode();

    // BYPASS and an unused code: one bit of delay, capturing 0
    for (int code = 0; code < 2; code++) begin
      instruction = (code == 0) ? IR_BYPASS : 4'b0101;
      tap_shift_ir(instruction, ir_captured);
      if (ir_captured !== 4'b0001) begin
        fail($sformatf("IR captured %b, expected 0001", ir_captured));
      end
      pattern = {$urandom, $urandom};
      tap_dr_scan(16, pattern, captured);
      if (captured[0] !== 1'b0 || captured[15:1] !== pattern[14:0]) begin
        fail($sformatf("instruction %b: shifted %h out for %h in, not one bit of delay", instruction,
                       captured[15:0], pattern[15:0]));
      end
    end

    // SCAN_MODE write and read-back
    tap_scan_mode(1'b1, scan_bit);
    if (scan_bit !== 1'b0) begin
      fail("SCAN_MODE captured 1 after reset");
    end
    repeat (20) @(posedge axi_aclk);
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b1) begin
      fail("STATUS.test_mode is not 1 with SCAN_MODE set");
    end
    tap_scan_mode(1'b0, scan_bit);
    if (scan_bit !== 1'b1) begin
      fail("SCAN_MODE does not read back 1");
    end
    repeat (20) @(posedge axi_aclk);
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b0) begin
      fail("STATUS.test_mode is not 0 with SCAN_MODE clear");
    end

    // BIST register before any run
    tap_bist(1'b0, bist_status);
    if (bist_status !== '0) begin
      fail($sformatf("BIST register captures %h before any run", bist_status));
    end

    // reset through TMS selects IDCODE again
    tap_reset_by_tms();
    tap_expect_idcode();

    wait_drained(30000);
    check_counters();
  endtask

  // start of axi_aclk after the power-on reset
  realtime clk_rise_time;
  realtime dr_update_time;
  realtime axi_rise_time;
  bit axi_rise_seen;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // tap_state still holds Update-DR at the edge that leaves it, which is the edge of the update
  always @(posedge tck) begin
    if (trst_n === 1'b1 && tap_state == UPDATE_DR) begin
      dr_update_time = $realtime;
    end
  end

  always @(posedge axi_aclk) begin
    if (!axi_rise_seen) begin
      axi_rise_time = $realtime;
      axi_rise_seen = 1'b1;
    end
  end

  function automatic real clk_edge_distance(input realtime moment);
    real phase;

    phase = moment - clk_rise_time;
    phase = phase - clk_period * $floor(phase / clk_period);
    return (phase < clk_period - phase) ? phase : clk_period - phase;
  endfunction

  // both resets are lowered while axi_aclk is low, so that it must not rise again
  task automatic enter_power_on(input int edges);
    @(posedge clk);
    #(clk_period / 4.0);
    if (axi_aclk !== 1'b0) begin
      @(posedge clk);
      #(clk_period / 4.0);
    end
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_rise_seen = 1'b0;
    repeat (edges) @(posedge clk);
  endtask

  task automatic release_power_on(input bit axi_first);
    if (axi_rise_seen || axi_aclk !== 1'b0) begin
      fail("axi_aclk rose while rst_n and axi_aresetn were both low");
    end
    if (axi_first) begin
      axi_aresetn = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // Counts the rising edges of clk from now to the first rising edge of axi_aclk. One reset is released
  // a delay after edge release_edge, where edge 0 is now.
  task automatic expect_axi_start(input string name, input bit axi_first, input int release_edge,
                                  input real release_delay, input int expected);
    realtime edge_time;
    int edges;

    edges = 0;
    edge_time = $realtime;
    if (release_edge == 0) begin
      #(release_delay);
      release_power_on(axi_first);
    end
    for (int i = 1; i <= expected + 4 && edges == 0; i++) begin
      @(posedge clk);
      edge_time = $realtime;
      if (i == release_edge) begin
        #(release_delay);
        release_power_on(axi_first);
      end else begin
        #(clk_period / 4.0);
      end
      if (axi_rise_seen) begin
        edges = i;
      end
    end

    if (verbose) begin
      $display("%s: axi_aclk first rose at %0.3f ns, rising clk edge %0d", name, axi_rise_time, edges);
    end
    if (edges == 0) begin
      fail($sformatf("%s: axi_aclk did not rise within %0d clk edges", name, expected + 4));
    end else if (axi_rise_time != edge_time) begin
      fail($sformatf("%s: axi_aclk rose at %0.3f ns, not with the rising clk edge at %0.3f ns", name,
                     axi_rise_time, edge_time));
    end else if (edges != expected) begin
      fail($sformatf("%s: axi_aclk first rose at rising clk edge %0d, expected %0d", name, edges, expected));
    end
  endtask

  task automatic run_test_mode_start();
    logic captured;
    logic unused;
    logic [31:0] status;
    real distance;
    real best;
    int idle_cycles;

    // test_mode 0: the divider waits for its reset synchronizer
    enter_power_on(6);
    @(posedge clk);
    expect_axi_start("rst_n released, test_mode 0", 1'b0, 0, 0.23, 3);
    repeat (4) @(posedge clk);

    // The update edge of SCAN_MODE is kept at least 100 ps from every rising edge of clk, by waiting
    // in Run-Test/Idle, because the two clocks drift by 173 ps a tck cycle.
    enter_power_on(6);
    if (ir_current != IR_SCAN_MODE) begin
      tap_load_ir(IR_SCAN_MODE);
    end
    best = 0.0;
    idle_cycles = 0;
    for (int i = 0; i < 8; i++) begin
      distance = clk_edge_distance($realtime + (i + 6) * (tck_low + tck_high));
      if (distance > best) begin
        best = distance;
        idle_cycles = i;
      end
    end
    repeat (idle_cycles) begin
      tap_step(1'b0, 1'b0, unused);
    end
    tap_scan_mode(1'b1, captured);
    if (captured !== 1'b0) begin
      fail("SCAN_MODE captured 1 after reset");
    end

    // rst_n released between the first and second rising clk edges after the update
    #(0.01);
    distance = clk_edge_distance(dr_update_time);
    if ($realtime - dr_update_time > 0.02) begin
      fail("the SCAN_MODE scan did not end at its update edge");
    end else if (distance < 0.1) begin
      fail($sformatf("SCAN_MODE update %0.3f ns from a rising clk edge, at least 0.1 ns needed", distance));
    end
    $display("note: SCAN_MODE updated at %0.3f ns, %0.3f ns from a rising clk edge, after %0d idle cycles",
             dr_update_time, distance, idle_cycles);
    expect_axi_start("SCAN_MODE updated, rst_n released before the second clk edge", 1'b0, 1,
                     0.75 * clk_period, 3);
    repeat (4) @(posedge axi_aclk);
    #(AXI_SKEW);
    axi_aresetn = 1'b1;
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b1) begin
      fail("STATUS.test_mode is not 1 with SCAN_MODE set");
    end

    // test_mode 1 and acting: the first clk edge after the release
    enter_power_on(6);
    @(posedge clk);
    expect_axi_start("axi_aresetn released, test_mode 1", 1'b1, 0, 0.41, 1);
    repeat (4) @(posedge clk);

    // functional mode again
    tap_scan_mode(1'b0, captured);
    if (captured !== 1'b1) begin
      fail("SCAN_MODE does not read back 1");
    end
    power_on_reset();
    tap_reset_by_tms();
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_STATUS, status, OKAY);
    if (status[4:3] !== 2'b10) begin
      fail($sformatf("STATUS reads %h after the power-on reset, expected client_ready 1 and test_mode 0",
                     status));
    end
    queue_frames(1, PAYLOAD_BEATS);
    wait_drained(30000);
    check_counters();
  endtask

  task automatic run_bist_traffic();
    bit busy_seen;
    logic [31:0] status;

    queue_frames(5, PAYLOAD_BEATS);
    wait (frames_in >= 2 && client_beat > 100 && client_beat < 300);
    bist_request();
    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    check_bist_result("bist_cycles", 1'b1, 1'b1);
    wait_drained(30000);
    if (short_frames != 0) begin
      fail("a frame was cut by a BIST request although the client kept sending");
    end
    check_counters();
  endtask

  task automatic run_bist_stall();
    bit busy_seen;
    int remaining;

    queue_frames(2, PAYLOAD_BEATS);

    // client stops in the first frame
    wait (client_beat >= 200);
    client_hold = 1'b1;
    wait (!client_presenting);
    remaining = client_length - client_beat;
    repeat (50) @(posedge clk);
    bist_request();
    close_frame_by_timeout(bist_request_cycle);
    fork
      begin
        repeat (BIST_WAIT_LIMIT + 64) @(posedge clk);
        repeat (2560) begin
          @(posedge clk);
          if (client_ready !== 1'b0) begin
            fail("client_ready is 1 while BIST owns the block");
            break;
          end
        end
      end
    join_none
    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    check_bist_result("", 1'b0, 1'b1);

    // the rest of the cut frame is discarded
    discard_to_last = 1'b1;
    client_hold = 1'b0;
    wait_drained(30000);
    if (discarded_beats != remaining) begin
      fail($sformatf("%0d beats discarded after BIST, expected %0d", discarded_beats, remaining));
    end
    check_counters();
  endtask

  task automatic run_bist_late_last();
    bit busy_seen;
    int frames;

    // the client stops before the last beat of a short frame and sends it 100 cycles before the
    // wait would close the frame, so the padding still runs when the wait expires
    client_lengths.push_back(52);
    client_sources.push_back(-1);
    wait (client_beat >= 50);
    client_hold = 1'b1;
    wait (!client_presenting);
    if (client_beat != client_length - 1) begin
      fail($sformatf("client held after %0d of %0d beats, expected all but the last", client_beat,
                     client_length));
    end
    bist_request();
    wait (cycle >= bist_request_cycle + BIST_WAIT_LIMIT - 100);
    client_hold = 1'b0;
    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    check_bist_result("", 1'b0, 1'b1);
    if (discarded_beats != 0 || short_frames != 1) begin
      fail($sformatf("%0d short frames and %0d beats discarded around the BIST wait, expected 1 and 0",
                     short_frames, discarded_beats));
    end

    // a long frame, then frames alone with gaps, each on a different phase of the block
    client_lengths.push_back(PAYLOAD_BEATS + 40);
    client_sources.push_back(-1);
    wait_drained(30000);
    client_gap_percent = 20;
    frames = 6;
    for (int i = 0; i < frames; i++) begin
      repeat ($urandom_range(60, 0)) @(posedge clk);
      queue_frames(1, PAYLOAD_BEATS);
      wait_drained(30000);
    end
    if (long_frames != 1 || alone_frames != frames) begin
      fail($sformatf("bench saw %0d long frames and %0d frames alone, expected 1 and %0d", long_frames,
                     alone_frames, frames));
    end
    check_counters();
  endtask

  // rst_n pulses with a frame on the line
  task automatic line_pulse(input int edges);
    queue_frames(4, PAYLOAD_BEATS);
    wait (line_busy && line_beat >= 100 && line_beat < 400 && client_has_frame);
    core_reset_pulse(edges);

    // the frame on the line is lost, and the next one needs at least a whole frame of client beats
    for (int i = 1; i <= PAYLOAD_BEATS; i++) begin
      @(posedge clk);
      if (line_valid !== 1'b0 || line_first !== 1'b0 || line_last !== 1'b0) begin
        fail($sformatf("line framing set %0d clk edges after an rst_n pulse across %0d edges", i, edges));
        break;
      end
    end

    wait_client_ready(200);
    wait_drained(30000);
    if (frames_out == 0) begin
      fail($sformatf("no frame on the line after an rst_n pulse across %0d edges", edges));
    end
    check_counters();
  endtask

  task automatic run_line_reset_pulse();
    logic captured;
    logic [31:0] status;

    for (int edges = 1; edges <= 3; edges++) begin
      line_pulse(edges);
    end

    // test mode passes rst_n straight to the registers, so the pulse is not stretched
    tap_scan_mode(1'b1, captured);
    repeat (20) @(posedge axi_aclk);
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b1) begin
      fail("STATUS.test_mode is not 1 with SCAN_MODE set");
    end
    for (int edges = 1; edges <= 3; edges++) begin
      line_pulse(edges);
    end
    tap_scan_mode(1'b0, captured);
    repeat (20) @(posedge axi_aclk);
    reg_read(REG_STATUS, status, OKAY);
    if (status[3] !== 1'b0) begin
      fail("STATUS.test_mode is not 0 with SCAN_MODE clear");
    end
  endtask

  localparam int RESET_PHASES = 9;

  // One BIST capture with rst_n falling lead ns before the capture edge, which is the third rising
  // edge of tck from Run-Test/Idle. The request bit is written 1.
  task automatic bist_capture_in_reset(input real lead, output logic [39:0] status);
    logic unused;
    logic [63:0] captured;

    tap_step(1'b0, 1'b0, unused);
    fork
      begin
        #(3.0 * (tck_low + tck_high) - lead);
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #(0.23);
        rst_n = 1'b1;
      end
      tap_dr_scan(40, 64'h1, captured);
    join
    status = captured[39:0];
    check_bist_capture(status);
  endtask

  task automatic run_bist_status();
    logic [39:0] status;
    logic [31:0] value;
    logic unused;
    bit busy_seen;
    int polls;
    longint start;

    // a run left by an earlier step ends first, and the request bit is cleared
    tap_bist(1'b0, status);
    start = cycle;
    do begin
      reg_read(REG_STATUS, value, OKAY);
    end while (value[0] === 1'b1 && cycle - start < BIST_LIMIT);
    if (value[0] !== 1'b0) begin
      fail("an earlier BIST run did not end");
    end

    // a first run, polled through the TAP
    bist_request();
    do begin
      tap_bist(1'b1, status);
    end while (status[1] !== 1'b1 && cycle - bist_request_cycle < BIST_LIMIT);
    if (status !== BIST_PASSED) begin
      fail($sformatf("the first BIST run ends with %h, expected %h", status, BIST_PASSED));
    end

    // the request is written 0 and then 1, and polled without a pass through Run-Test/Idle
    tap_bist(1'b0, status);
    tap_step(1'b1, 1'b0, unused);
    tap_bist_poll(1'b1, 1'b0, status);
    bist_request_cycle = tap_update_cycle;
    polls = 0;
    forever begin
      tap_bist_poll(1'b1, 1'b1, status);
      if (polls == 0 && status[2:1] !== 2'b00) begin
        fail($sformatf("BIST register captures %h two tck edges after the request, expected done and pass 0",
                       status));
      end
      polls++;
      if (status === BIST_PASSED) begin
        break;
      end
      if (cycle - bist_request_cycle > BIST_LIMIT) begin
        fail($sformatf("BIST not done %0d cycles after the request", BIST_LIMIT));
        tap_reset_by_tms();
        break;
      end
    end
    if (status !== BIST_PASSED) begin
      fail($sformatf("the second BIST run ends with %h after %0d polls, expected %h", status, polls,
                     BIST_PASSED));
    end
    reg_read(REG_STATUS, value, OKAY);
    if (value[2:0] !== 3'b110) begin
      fail($sformatf("STATUS reads %h after the second run, expected done and pass", value));
    end
    reg_expect(REG_BIST_CYCLES, IDLE_BIST_CYCLES);

    // Captures across rst_n, which falls from 1.5 to 41.5 ns before the capture edge, over the two
    // tck edges before it. Each capture scan requests the run whose result the next one reads, and
    // the request bit is cleared again during that run.
    tap_bist(1'b0, status);
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      real lead;

      lead = 1.5 + 5.0 * phase;
      bist_capture_in_reset(lead, status);
      bist_request_cycle = tap_update_cycle;
      if (status !== BIST_PASSED && status !== '0) begin
        fail($sformatf("BIST register captures %h with rst_n falling %0.1f ns before the capture, expected %h or 0",
                       status, lead, BIST_PASSED));
      end
      tap_bist(1'b0, status);
      wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    end
    check_counters();
  endtask

  localparam int TCK_STOP_MIN = 3500;
  localparam int TCK_STOP_MAX = 8500;
  localparam int TCK_STOP_POLLS = 4;

  task automatic run_bist_tck_stop();
    logic [39:0] status;
    logic [31:0] value;
    bit busy_seen;
    int stop_cycles;
    int polls;
    longint stop_start;

    // a first run, polled through the TAP
    tap_bist(1'b0, status);
    bist_request();
    do begin
      tap_bist(1'b1, status);
    end while (status[1] !== 1'b1 && cycle - bist_request_cycle < BIST_LIMIT);
    if (status !== BIST_PASSED) begin
      fail($sformatf("the run before the tck stop ends with %h, expected %h", status, BIST_PASSED));
    end

    // Request cleared and raised again, then tck held low from the falling edge after the update, so
    // that the whole run falls between two edges of tck.
    tap_bist(1'b0, status);
    bist_request();
    @(negedge tck);
    tck_running = 1'b0;
    stop_start = cycle;
    stop_cycles = $urandom_range(TCK_STOP_MAX, TCK_STOP_MIN);
    wait_bist_done(stop_cycles, busy_seen);
    reg_expect(REG_BIST_CYCLES, IDLE_BIST_CYCLES);
    while (cycle - stop_start < stop_cycles) begin
      @(posedge clk);
    end
    reg_read(REG_STATUS, value, OKAY);
    if (value[2:0] !== 3'b110) begin
      fail($sformatf("STATUS reads %h %0d cycles into the tck stop, expected busy 0, done 1 and pass 1", value,
                     cycle - stop_start));
    end

    // polls with tck running again
    tck_running = 1'b1;
    polls = 0;
    do begin
      tap_bist(1'b1, status);
      polls++;
      if (status !== BIST_PASSED && status !== '0) begin
        fail($sformatf("BIST register captures %h in poll %0d after the tck stop, expected 0 or %h", status,
                       polls, BIST_PASSED));
      end
    end while (status !== BIST_PASSED && polls < TCK_STOP_POLLS);
    if (status !== BIST_PASSED) begin
      fail($sformatf("BIST register still captures %h %0d polls after a tck stop of %0d cycles, expected %h",
                     status, polls, stop_cycles, BIST_PASSED));
    end
    tap_bist(1'b0, status);
  endtask

  // FIFO_PEAK, judged from the ports alone
  localparam int FIFO_DEPTH = 512;
  localparam int PEAK_SETTLE = 64;
  localparam int PEAK_RESET_EDGES = 6;

  longint rvalid_rise;
  longint bvalid_rise;
  bit rvalid_high;
  bit bvalid_high;
  logic [255:0] line_before;
  logic [255:0] line_at_axi_edge;
  int shift_votes [2];
  int read_shift;
  bit peak_seen [string];
  int clear_row_delay [int];

  // A zero-delay simulation may run the AXI domain after the clk domain at an edge that they share,
  // and a read then takes FIFO_PEAK from the cycle after the edge. The bench finds out which order
  // applies from line_data, a clk-domain output, as seen at the edges of axi_aclk in traffic.
  always @(posedge axi_aclk) begin
    line_at_axi_edge = line_data;
  end

  // rvalid and bvalid rise at edges of axi_aclk, which are rising edges of clk, so they are
  // numbered as cycle counts clk edges
  always @(negedge clk) begin
    if (s_axi_rvalid === 1'b1 && !rvalid_high) begin
      rvalid_rise = cycle - 1;
    end
    if (s_axi_bvalid === 1'b1 && !bvalid_high) begin
      bvalid_rise = cycle - 1;
    end
    rvalid_high = s_axi_rvalid === 1'b1;
    bvalid_high = s_axi_bvalid === 1'b1;
    if (axi_aclk === 1'b1 && !$isunknown({line_before, line_data}) && line_data !== line_before) begin
      if (line_at_axi_edge === line_before) begin
        shift_votes[0]++;
      end else if (line_at_axi_edge === line_data) begin
        shift_votes[1]++;
      end
    end
    line_before = line_data;
  end

  task automatic peak_read(output int value, output longint read_edge);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;

    value = -1;
    axi_read(REG_FIFO_PEAK, data, response, completed, accept_cycle);
    read_edge = rvalid_rise;
    if (!completed) begin
      fail("FIFO_PEAK read did not complete");
    end else if (response !== OKAY) begin
      fail($sformatf("FIFO_PEAK read answered %b, expected OKAY", response));
    end else if ($isunknown(data) || data[31:10] !== '0 || data > FIFO_DEPTH) begin
      fail($sformatf("FIFO_PEAK reads %h, which is not a count of 0 to %0d in bits 9:0", data, FIFO_DEPTH));
    end else begin
      value = int'(data);
    end
  endtask

  task automatic peak_expect(input int expected, input string when);
    int value;
    longint read_edge;

    peak_read(value, read_edge);
    if (value >= 0 && value != expected) begin
      fail($sformatf("FIFO_PEAK reads %0d %s, expected %0d", value, when, expected));
    end
  endtask

  // one beat of the held frame: the driver offers it at the next clk edge, and the idle port takes
  // it one edge later
  task automatic peak_beat(output longint taken);
    @(negedge clk);
    client_hold = 1'b0;
    @(posedge clk);
    #(0.05);
    client_hold = 1'b1;
    wait (!client_presenting);
    taken = last_beat_cycle;
  endtask

  task automatic peak_clear(output longint clear_edge);
    logic [1:0] response;
    bit completed;
    int unsigned accept_cycle;

    axi_write(REG_CONTROL, 32'h1, 4'h1, 0, response, completed, accept_cycle);
    clear_edge = bvalid_rise;
    if (!completed || response !== OKAY) begin
      fail("CLEAR_COUNTERS write failed");
    end
    frames_in = 0;
    frames_out = 0;
    short_frames = 0;
    long_frames = 0;
  endtask

  // an empty FIFO and a peak of 0, or of 1 after a single word
  task automatic peak_zero();
    longint clear_edge;

    peak_clear(clear_edge);
    repeat (PEAK_SETTLE) @(posedge clk);
    peak_expect(0, "after CLEAR_COUNTERS on an idle block");
  endtask

  task automatic peak_one();
    longint taken;

    peak_zero();
    peak_beat(taken);
    repeat (PEAK_SETTLE) @(posedge clk);
    peak_expect(1, "after a single word into the empty FIFO");
  endtask

  // The values that FIFO_PEAK may hold in the cycle that ends at clk edge sampled, with the FIFO
  // empty but for one word taken by the port at beat_edge, and a peak of old before an optional
  // clear. The word counts from the cycle after its write at beat_edge + 1, until a read at
  // beat_edge + 2 or later.
  function automatic void peak_window(input longint sampled, input bit beat, input longint beat_edge,
                                      input bit clear, input longint clear_edge, input int old,
                                      output int low, output int high);
    int uncleared;

    uncleared = (beat && sampled >= beat_edge + 3 && old == 0) ? 1 : old;
    if (!clear || sampled <= clear_edge + 2) begin
      low = uncleared;
      high = uncleared;
    end else if (sampled == clear_edge + 3) begin
      // reads see even edges only, so the clear may act at this edge already
      low = 0;
      high = uncleared;
    end else if (beat && beat_edge + 1 >= clear_edge + 3 && sampled >= beat_edge + 3) begin
      low = 1;
      high = 1;
    end else if (beat && beat_edge + 1 < clear_edge + 3 && sampled >= clear_edge + 5) begin
      // the word may still be held in the first cycle after the clear
      low = 0;
      high = 1;
    end else begin
      low = 0;
      high = 0;
    end
  endfunction

  // A clearing write, a read and a single beat, started together and each delayed on its own.
  // Offsets are measured from the edges at which bvalid and rvalid rose and the beat was taken.
  // A read judges the cycle that its edge ends, or the next one where the simulator runs the AXI
  // domain after the clk domain at a shared edge.
  task automatic peak_trial(input bit clear, input int read_delay, input int beat_delay, input int old);
    longint clear_edge;
    longint read_edge;
    longint beat_edge;
    longint sampled;
    int value;
    int low;
    int high;
    bit beat;

    beat = beat_delay >= 0;
    clear_edge = 0;
    beat_edge = 0;
    @(posedge axi_aclk);
    fork
      begin
        if (clear) begin
          peak_clear(clear_edge);
        end
      end
      begin
        repeat (read_delay) @(posedge axi_aclk);
        peak_read(value, read_edge);
      end
      begin
        if (beat) begin
          repeat (beat_delay) @(posedge clk);
          peak_beat(beat_edge);
        end
      end
    join

    sampled = read_edge + read_shift;
    peak_window(sampled, beat, beat_edge, clear, clear_edge, old, low, high);
    if (verbose) begin
      $display("FIFO_PEAK trial: read at %0d of cycle %0d, clear at %0d, beat at %0d, old %0d: %0d, allowed %0d to %0d",
               read_edge, sampled, clear ? clear_edge : -1, beat ? beat_edge : -1, old, value, low, high);
    end
    if (value >= 0 && (value < low || value > high)) begin
      fail($sformatf("FIFO_PEAK reads %0d with rvalid at clk edge %0d, %s%sexpected %0d to %0d", value,
                     read_edge, clear ? $sformatf("bvalid of the clear at %0d, ", clear_edge) : "",
                     beat ? $sformatf("a single beat taken at %0d, ", beat_edge) : "", low, high));
    end

    if (!clear && beat && sampled - beat_edge inside {2, 3}) begin
      peak_seen[$sformatf("a read %0d clk edges after the beat of a new peak", sampled - beat_edge)] = 1'b1;
    end
    if (clear && !beat) begin
      if ((read_edge - clear_edge) % 2 == 0 && read_edge >= clear_edge && read_edge <= clear_edge + 6) begin
        peak_seen[$sformatf("a read at W + %0d", (read_edge - clear_edge) / 2)] = 1'b1;
        clear_row_delay[int'(read_edge - clear_edge) / 2] = read_delay;
      end
    end
    if (clear && beat) begin
      if (read_edge == clear_edge + 4 && beat_edge + 1 == clear_edge + 2) begin
        peak_seen["a word in the cycle before the clear, read at W + 2"] = 1'b1;
      end
      if (read_edge == clear_edge + 6 && beat_edge + 1 == clear_edge + 3) begin
        peak_seen["a word in the first cycle after the clear, read at W + 3"] = 1'b1;
      end
    end
    repeat (PEAK_SETTLE) @(posedge clk);
  endtask

  // rst_n asserted reset_delay edges after an edge of axi_aclk, and a read read_delay edges of
  // axi_aclk after it
  task automatic peak_reset_trial(input int read_delay, input int reset_delay, input int old);
    longint reset_edge;
    longint release_edge;
    longint read_edge;
    longint sampled;
    longint taken;
    int value;

    reset_edge = 0;
    release_edge = 0;
    @(posedge axi_aclk);
    fork
      begin
        repeat (reset_delay) @(posedge clk);
        #(0.17);
        rst_n = 1'b0;
        reset_edge = cycle;
        repeat (PEAK_RESET_EDGES) @(posedge clk);
        #(0.23);
        rst_n = 1'b1;
        release_edge = cycle;
      end
      begin
        repeat (read_delay) @(posedge axi_aclk);
        peak_read(value, read_edge);
      end
    join

    sampled = read_edge + read_shift;
    if (verbose) begin
      $display("FIFO_PEAK reset trial: read at %0d of cycle %0d, first edge in reset %0d, first edge after it %0d: %0d",
               read_edge, sampled, reset_edge, release_edge, value);
    end
    if (value >= 0 && sampled >= reset_edge + 2 && value != 0) begin
      fail($sformatf("FIFO_PEAK reads %0d with rvalid at clk edge %0d, rst_n low from edge %0d to %0d", value,
                     read_edge, reset_edge, release_edge - 1));
    end else if (value > old) begin
      fail($sformatf("FIFO_PEAK reads %0d at the start of rst_n, above the %0d before it", value, old));
    end
    if (sampled == reset_edge + 2) begin
      peak_seen["a read at the second clk edge of rst_n"] = 1'b1;
    end
    if (read_edge == release_edge || read_edge == release_edge + 1) begin
      peak_seen["a read in the first cycle after the release of rst_n"] = 1'b1;
    end

    // the first word after the reset, into an empty FIFO
    peak_beat(taken);
    repeat (PEAK_SETTLE) @(posedge clk);
    peak_expect(1, "after rst_n and a single word");
  endtask

  // reads beside traffic never fall
  bit peak_watching;

  task automatic peak_watch(output int peak);
    int value;
    longint read_edge;

    peak = 0;
    while (peak_watching) begin
      peak_read(value, read_edge);
      if (value >= 0 && value < peak) begin
        fail($sformatf("FIFO_PEAK fell from %0d to %0d in traffic", peak, value));
      end
      peak = (value > peak) ? value : peak;
    end
  endtask

  task automatic run_fifo_peak();
    string required [$] = '{"a read 2 clk edges after the beat of a new peak",
                            "a read 3 clk edges after the beat of a new peak",
                            "a read at W + 0", "a read at W + 1", "a read at W + 2", "a read at W + 3",
                            "a word in the cycle before the clear, read at W + 2",
                            "a word in the first cycle after the clear, read at W + 3",
                            "a read at the second clk edge of rst_n",
                            "a read in the first cycle after the release of rst_n"};
    int watched;
    int peak;
    longint read_edge;
    bit busy_seen;

    // traffic from a clear, with reads alongside
    peak_expect(0, "with no traffic since reset or clear");
    peak_zero();
    shift_votes = '{0, 0};
    client_gap_percent = 0;
    queue_frames(3, PAYLOAD_BEATS);
    peak_watching = 1'b1;
    fork
      peak_watch(watched);
      begin
        wait_drained(30000);
        peak_watching = 1'b0;
      end
    join
    peak_read(peak, read_edge);
    if (peak >= 0 && (peak < 1 || peak < watched)) begin
      fail($sformatf("FIFO_PEAK reads %0d after traffic, below the %0d read during it or 1", peak, watched));
    end
    $display("note: FIFO_PEAK reads %0d after traffic", peak);

    read_shift = (shift_votes[1] > shift_votes[0]) ? 1 : 0;
    if (shift_votes[0] + shift_votes[1] == 0 || shift_votes[1 - read_shift] != 0) begin
      fail($sformatf("line_data at the edges of axi_aclk was %0d times the old and %0d times the new value",
                     shift_votes[0], shift_votes[1]));
    end
    if (read_shift == 1) begin
      $display("note: AXI reads take the clk domain after a shared edge, so each read is judged a cycle later");
    end

    // a BIST run empties the FIFO and keeps the peak
    bist_request();
    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
    check_bist_result("", 1'b1, 1'b0);
    peak_expect(peak, "after a BIST run");

    // writes give SLVERR and change nothing
    reg_write(REG_FIFO_PEAK, 32'h0, 4'hF, SLVERR);
    peak_expect(peak, "after a write of 0 to it");
    reg_write(REG_FIFO_PEAK, 32'hFFFF_FFFF, 4'hF, SLVERR);
    peak_expect(peak, "after a write of all ones to it");
    reg_write(REG_FIFO_PEAK, 32'h1, 4'h1, SLVERR);
    peak_expect(peak, "after a write of 1 to it");
    reg_write(REG_CONTROL, 32'h1, 4'hE, OKAY);
    peak_expect(peak, "after CONTROL bit 0 written without its strobe");
    reg_write(REG_CONTROL, 32'h0, 4'hF, OKAY);
    peak_expect(peak, "after CONTROL written with 0");

    // the TAP and AXI resets keep it, rst_n clears it
    tap_reset_pulse();
    peak_expect(peak, "after trst_n");
    tap_reset_by_tms();
    peak_expect(peak, "after a TAP reset through TMS");
    @(posedge axi_aclk);
    #(0.3);
    axi_aresetn = 1'b0;
    axi_drop_valids();
    repeat (20) @(posedge axi_aclk);
    #(AXI_SKEW);
    axi_aresetn = 1'b1;
    peak_expect(peak, "after axi_aresetn");
    core_reset_pulse(20);
    peak_expect(0, "after rst_n");
    wait_client_ready(200);

    // single words into the empty FIFO, from a frame that is held
    client_gap_percent = 0;
    client_hold = 1'b1;
    queue_frames(1, PAYLOAD_BEATS);

    // a new peak against the read that covers it
    for (int beat_delay = 0; beat_delay < 8; beat_delay++) begin
      peak_zero();
      peak_trial(1'b0, 0, beat_delay, 0);
    end

    // reads around CLEAR_COUNTERS, then with a word around the clear
    for (int read_delay = 0; read_delay < 8; read_delay++) begin
      peak_one();
      peak_trial(1'b1, read_delay, -1, 1);
    end
    for (int row = 2; row < 4; row++) begin
      if (clear_row_delay.exists(row)) begin
        for (int beat_delay = 0; beat_delay < 10; beat_delay++) begin
          peak_one();
          peak_trial(1'b1, clear_row_delay[row], beat_delay, 1);
        end
      end
    end

    // reads across rst_n
    for (int reset_delay = 3; reset_delay < 5; reset_delay++) begin
      for (int read_delay = 0; read_delay < 5; read_delay++) begin
        peak_reset_trial(read_delay, reset_delay, 1);
      end
    end

    foreach (required[i]) begin
      if (!peak_seen.exists(required[i])) begin
        fail($sformatf("the FIFO_PEAK sweep had no case of %s", required[i]));
      end
    end

    // the rest of the held frame
    client_hold = 1'b0;
    wait_drained(30000);
    check_counters();
  endtask

  // watchdog
  initial begin
    string name;
    real limit_us;

    limit_us = 40.0;
    void'($value$plusargs("test=%s", name));
    if (name == "counters") begin
      limit_us = 100.0;
    end else if (name == "tap_reset") begin
      limit_us = 80.0;
    end else if (name == "bist_status") begin
      limit_us = 60.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not finish within %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    real period;

    period = 0.64;
    void'($value$plusargs("period_ns=%f", period));
    start_clk(period);
    start_tck(TCK_HALF_LOW, TCK_HALF_HIGH);

    errors = 0;
    cycle = 0;
    axi_cycle = 0;
    started = 1'b0;
    reset_seen = 1'b0;
    next_seq = 0;
    latency_max = 0;
    latency_frames = 0;
    alone_frames = 0;
    client_gap_percent = 0;
    client_hold = 1'b0;
    client_presenting = 1'b0;
    client_has_frame = 1'b0;
    client_length = 0;
    client_source = -1;
    client_beat = 0;
    axi_background = 1'b0;
    axi_background_done = 1'b0;
    accesses_in_reset = 0;
    tap_update_cycle = 0;
    clk_rise_time = 0.0;
    dr_update_time = 0.0;
    axi_rise_time = 0.0;
    axi_rise_seen = 1'b0;
    axi_edge_seen = 1'b0;
    axi_edge_time = 0.0;
    power_on_time = 0.0;
    power_on_active = 1'b1;
    rst_low_at_edge = 1'b0;
    last_beat_cycle = 0;
    channel_busy[0] = 1'b0;
    channel_busy[1] = 1'b0;
    ready_delay_min = 0;
    ready_delay_max = 3;
    aw_accepted = 0;
    w_accepted = 0;
    b_accepted = 0;
    ar_accepted = 0;
    r_accepted = 0;
    bist_request_cycle = 0;
    bist_done_cycle = 0;
    ir_current = IR_IDCODE;
    tap_state = RESET;
    idle_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    clear_scoreboard();
    build_tables();

    verbose = $test$plusargs("verbose");
    test = "workload";
    void'($value$plusargs("test=%s", test));
    begin
      int seed;

      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end

    started = 1'b1;
    power_on_reset();
    tap_reset_by_tms();

    case (test)
      "workload": run_workload();
      "bursts": run_bursts();
      "frame_length": run_frame_length();
      // sign-off takes twelve runs at most, so the core_reset run also takes the short rst_n pulses and
      // the tap_reset run the BIST status steps
      "core_reset": begin
        run_core_reset();
        run_line_reset_pulse();
      end
      "axi_reset": run_axi_reset();
      "tap_reset": begin
        run_tap_reset();
        run_bist_status();
        run_bist_tck_stop();
      end
      // sign-off takes twelve runs at most, so the registers run also takes FIFO_PEAK
      "registers": begin
        run_registers();
        run_fifo_peak();
      end
      "counters": run_counters();
      // sign-off takes twelve runs at most, so the jtag run also takes the start of axi_aclk
      "jtag": begin
        run_jtag();
        run_test_mode_start();
      end
      "bist_traffic": run_bist_traffic();
      "bist_stall": run_bist_stall();
      "bist_late_last": run_bist_late_last();
      "line_reset_pulse": run_line_reset_pulse();
      "bist_status": run_bist_status();
      "bist_tck_stop": run_bist_tck_stop();
      "test_mode_start": run_test_mode_start();
      "fifo_peak": run_fifo_peak();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
