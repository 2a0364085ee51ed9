`timescale 1ns/1ps

module client_fifo_tb;

  import hpce_pkg::*;

  localparam real PERIOD = 0.64;
  localparam int DEPTH = 512;
  localparam int RING = 64;
  localparam int AXI_TIMEOUT = 100;
  localparam int MAX_REPORTS = 25;
  localparam real WATCHDOG_US = 200.0;

  // A beat is taken at the second edge after the one whose occupancy space shows, and written at
  // the third, so space may be 1 only while three words are free.
  localparam int SPACE_CEILING = DEPTH - 3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_FIFO_PEAK = 12'h030;

  typedef logic [BEAT_BITS-1:0] beat_t;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;

  logic         client_valid;
  logic         client_last;
  beat_t        client_data;
  logic         client_ready;

  logic         direct;
  logic         bench_write;
  beat_t        bench_data;
  logic         if_write_valid;
  beat_t        if_write_data;
  logic         write_valid;
  beat_t        write_data;
  logic         space;
  logic         empty;
  logic [9:0]   level;
  logic         read_request;
  logic         read_ok;
  logic         read_valid;
  beat_t        read_data;
  logic [3:0]   bist_fail;

  logic         ready_status;
  logic         stopped;
  logic         frame_commit;
  logic         frame_short;
  logic         frame_long;
  logic         clear_counters;
  logic [31:0]  frames_in;
  logic [31:0]  frames_out;
  logic [31:0]  short_frames;
  logic [31:0]  long_frames;
  logic [9:0]   fifo_peak;

  logic [11:0]  s_axi_awaddr;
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
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // the FIFO's writer: the client interface, or the bench for fills past the space limit
  assign write_valid = direct ? bench_write : if_write_valid;
  assign write_data = direct ? bench_data : if_write_data;

  hpce_client_if #(
    .D_FIXED (1600)
  ) u_client_if (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (rst_n),
    .client_valid (client_valid),
    .client_last  (client_last),
    .client_data  (client_data),
    .client_ready (client_ready),
    .ready_status (ready_status),
    .write_valid  (if_write_valid),
    .write_data   (if_write_data),
    .fifo_space   (space),
    .stop_request (1'b0),
    .stop_force   (1'b0),
    .stopped      (stopped),
    .frame_commit (frame_commit),
    .frame_short  (frame_short),
    .frame_long   (frame_long)
  );

  hpce_client_fifo u_client_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .space        (space),
    .empty        (empty),
    .level        (level),
    .read_request (read_request),
    .read_ok      (read_ok),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .bist_mode    (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail)
  );

  hpce_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear_counters),
    .frame_in     (frame_commit),
    .frame_out    (1'b0),
    .frame_short  (frame_short),
    .frame_long   (frame_long),
    .fifo_level   (level),
    .frames_in    (frames_in),
    .frames_out   (frames_out),
    .short_frames (short_frames),
    .long_frames  (long_frames),
    .fifo_peak    (fifo_peak)
  );

  hpce_axi_regs #(
    .D_FIXED (1600)
  ) u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .port_rst_n     (axi_rst_n),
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
    .bist_busy      (1'b0),
    .bist_done      (1'b0),
    .bist_pass      (1'b0),
    .test_mode      (1'b0),
    .client_ready   (ready_status),
    .frames_in      (frames_in),
    .frames_out     (frames_out),
    .short_frames   (short_frames),
    .long_frames    (long_frames),
    .bist_result    (36'd0),
    .bist_cycles    (32'd0),
    .fifo_peak      (fifo_peak)
  );

  // Both clocks change in the same update, as the balanced tree makes them rise together, so that
  // neither domain sees the other's new values at a shared edge.
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk <= 1'b1;
      axi_clk <= ~axi_clk;
      #(PERIOD / 2.0);
      clk <= 1'b0;
    end
  end

  // run state
  int errors = 0;
  longint edges = 0;
  bit started = 1'b0;
  int reset_edges = 0;
  int settle = 0;
  int seen_count [string];

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edges, message);
    end
  endtask

  function automatic void seen(input string name);
    if (!seen_count.exists(name)) begin
      seen_count[name] = 0;
    end
    seen_count[name]++;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;

    for (int i = 0; i < BEAT_BITS / 32; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // FIFO model
  int occupancy = 0;
  longint words_written = 0;
  longint words_read = 0;
  longint words_checked = 0;
  longint collisions = 0;
  beat_t stored [$];
  beat_t reads_due [$];
  longint read_edges [$];
  int read_latency = -1;
  int space_low = DEPTH + 1;
  int space_high = -1;
  int client_high = 0;
  bit space_before = 1'b0;

  // FIFO_PEAK model, with the value after each edge and the occupancy of the cycle that each edge
  // ends
  int peak = 0;
  int peak_ring [RING];
  int occupancy_ring [RING];
  int reset_ring [RING];
  longint clear_edges [$];

  // client side: the words that the accepted beats must become, and the edge each beat was taken
  beat_t client_words [$];
  longint client_taken [$];
  int frame_beats = 0;
  bit discarding = 1'b0;
  bit client_took = 1'b0;

  task automatic take_beat(input beat_t data, input bit last);
    client_took = 1'b1;
    if (discarding) begin
      if (last) begin
        discarding = 1'b0;
      end
      return;
    end
    client_words.push_back(data);
    client_taken.push_back(edges);
    frame_beats++;
    if (frame_beats == PAYLOAD_BEATS) begin
      frame_beats = 0;
      discarding = !last;
      if (!last) begin
        seen("a long frame cut");
      end
    end else if (last) begin
      repeat (PAYLOAD_BEATS - frame_beats) begin
        client_words.push_back('0);
        client_taken.push_back(-1);
      end
      frame_beats = 0;
      seen("a short frame padded");
    end
  endtask

  task automatic client_write();
    if (client_words.size() == 0) begin
      fail("the client interface writes a word with no client beat or padding due");
      return;
    end
    if (write_data !== client_words[0]) begin
      fail($sformatf("client word %0d written as %h, expected %h", words_written, write_data, client_words[0]));
    end
    if (client_taken[0] >= 0 && edges != client_taken[0] + 1) begin
      fail($sformatf("a beat taken at edge %0d is written at edge %0d, expected the next edge", client_taken[0],
                     edges));
    end
    void'(client_words.pop_front());
    void'(client_taken.pop_front());
  endtask

  task automatic reset_model();
    occupancy = 0;
    stored.delete();
    reads_due.delete();
    read_edges.delete();
    client_words.delete();
    client_taken.delete();
    frame_beats = 0;
    discarding = 1'b0;
    words_written = 0;
    words_read = 0;
  endtask

  always @(posedge clk) begin
    bit write;
    bit read;
    bit clearing;
    bit expected_ok;
    int slot;
    int latency;

    edges++;
    slot = int'(edges % RING);
    reset_ring[slot] = (rst_n !== 1'b1) ? reset_edges + 1 : 0;
    if (!started) begin
      peak_ring[slot] = -1;
      occupancy_ring[slot] = -1;
    end else if (rst_n !== 1'b1) begin
      // the first edge of a reset still takes the occupancy, later ones hold the peak at 0
      reset_edges++;
      settle = 0;
      if ((write_valid === 1'b1 || read_request === 1'b1) && reset_edges == 1) begin
        fail("the bench drove the FIFO at the first edge of rst_n");
      end
      if (reset_edges == 1 && occupancy > peak) begin
        peak = occupancy;
      end else if (reset_edges > 1) begin
        peak = 0;
      end
      peak_ring[slot] = peak;
      occupancy_ring[slot] = occupancy;
      space_before = 1'b1;
      reset_model();
    end else begin
      reset_edges = 0;
      settle++;
      write = write_valid === 1'b1;
      read = read_request === 1'b1 && read_ok === 1'b1;

      // the cycle now ending
      if (settle > 2) begin
        if ($isunknown({write_valid, read_request, read_ok, space, level, read_valid})) begin
          fail("an unknown value on the FIFO's handshake");
        end
        expected_ok = occupancy > 0 && !(write && occupancy % 2 == 0);
        if (read_ok !== expected_ok) begin
          fail($sformatf("read_ok is %b at %0d words with write_valid %b, expected %b", read_ok, occupancy,
                         write, expected_ok));
        end
        if (level !== 10'(occupancy)) begin
          fail($sformatf("level reads %0d, the FIFO holds %0d words", level, occupancy));
        end
        if (space === 1'b1) begin
          space_high = (occupancy > space_high) ? occupancy : space_high;
          if (occupancy > SPACE_CEILING) begin
            fail($sformatf("space is 1 at %0d words, so the beats in flight can overfill the FIFO", occupancy));
          end
          if (!space_before) begin
            seen("space rising");
          end
        end else if (space === 1'b0) begin
          space_low = (occupancy < space_low) ? occupancy : space_low;
          if (occupancy < PAYLOAD_BEATS) begin
            fail($sformatf("space is 0 at %0d words, with room for a whole frame", occupancy));
          end
          if (space_before) begin
            seen("space falling");
          end
        end
        space_before = space === 1'b1;
      end

      if (write && read_request === 1'b1 && occupancy > 0 && occupancy % 2 == 0) begin
        collisions++;
        seen($sformatf("a collision in bank %0d", words_read % 2));
        if (occupancy >= DEPTH - 16) begin
          seen("a collision near full");
        end
      end
      if (!direct && client_valid === 1'b1 && client_ready === 1'b0 && space === 1'b0) begin
        seen("the client held with the FIFO at its space limit");
      end
      if (!direct && client_words.size() > 0 && client_taken[0] < 0 && !write && space === 1'b0) begin
        seen("padding held with the FIFO at its space limit");
      end

      // FIFO_PEAK: the clear acts at the second and third edge after W
      clearing = 1'b0;
      foreach (clear_edges[i]) begin
        if (edges == clear_edges[i] + 2 || edges == clear_edges[i] + 3) begin
          clearing = 1'b1;
          if (edges == clear_edges[i] + 2 && occupancy > peak) begin
            seen("a new high at an edge where a clear acts");
          end
        end
      end
      while (clear_edges.size() > 0 && edges >= clear_edges[0] + 3) begin
        void'(clear_edges.pop_front());
      end
      if (clearing) begin
        peak = 0;
      end else if (occupancy > peak) begin
        peak = occupancy;
      end
      peak_ring[slot] = peak;
      occupancy_ring[slot] = occupancy;

      // words in and out
      if (read) begin
        if (stored.size() == 0) begin
          fail("a read is taken from an empty FIFO");
        end else begin
          reads_due.push_back(stored.pop_front());
          read_edges.push_back(edges);
        end
        if (words_read % DEPTH == DEPTH - 1) begin
          seen("a read across the wrap");
        end
        words_read++;
      end
      if (write) begin
        if ($isunknown(write_data)) begin
          fail("unknown write data");
        end
        if (!direct) begin
          client_write();
        end
        stored.push_back(write_data);
        if (words_written % DEPTH == DEPTH - 1) begin
          seen("a write across the wrap");
        end
        words_written++;
      end
      occupancy += int'(write) - int'(read);
      if (!direct && occupancy > client_high) begin
        client_high = occupancy;
      end
      if (occupancy > DEPTH) begin
        fail($sformatf("%0d words written into a FIFO of %0d", occupancy, DEPTH));
      end
      if (occupancy == DEPTH) begin
        seen("full");
        if (words_read % DEPTH != 0) begin
          seen("full away from entry 0");
        end
      end

      if (read_valid === 1'b1) begin
        if (reads_due.size() == 0) begin
          fail("read_valid with no read outstanding");
        end else begin
          latency = int'(edges - read_edges[0]);
          if (read_latency < 0) begin
            read_latency = latency;
          end else if (latency != read_latency) begin
            fail($sformatf("a word came %0d edges after its read, the first came after %0d", latency,
                           read_latency));
          end
          if (read_data !== reads_due[0]) begin
            fail($sformatf("word %0d out: %h, expected %h", words_checked, read_data, reads_due[0]));
          end
          words_checked++;
          void'(reads_due.pop_front());
          void'(read_edges.pop_front());
        end
      end
      if (read_edges.size() > 0 && edges - read_edges[0] > 8) begin
        fail($sformatf("no word for the read at edge %0d", read_edges[0]));
        void'(reads_due.pop_front());
        void'(read_edges.pop_front());
      end

      if (client_valid === 1'b1 && client_ready === 1'b1) begin
        take_beat(client_data, client_last);
      end
    end
  end

  // bench as writer and reader
  bit producing = 1'b0;
  int write_percent = 0;
  int read_percent = 0;

  always @(negedge clk) begin
    bench_write = started && direct && producing && rst_n === 1'b1 && settle > 4 && occupancy < DEPTH
                  && $urandom_range(99, 0) < write_percent;
    bench_data = random_beat();
    read_request = started && rst_n === 1'b1 && settle > 4 && $urandom_range(99, 0) < read_percent;
  end

  // client driver: valid does not wait for ready, and a beat is held until it is taken
  int client_lengths [$];
  bit client_hold = 1'b0;
  bit client_has_frame = 1'b0;
  int client_length;
  int client_beat;

  always @(negedge clk) begin
    if (client_took) begin
      client_took = 1'b0;
      client_valid = 1'b0;
      client_beat++;
      if (client_beat == client_length) begin
        client_has_frame = 1'b0;
      end
    end
    if (client_valid !== 1'b1) begin
      if (!client_has_frame && client_lengths.size() > 0) begin
        client_length = client_lengths.pop_front();
        client_beat = 0;
        client_has_frame = 1'b1;
      end
      if (client_has_frame && !client_hold) begin
        client_valid = 1'b1;
        client_data = random_beat();
        client_last = client_beat == client_length - 1;
      end else begin
        client_valid = 1'b0;
        client_data = random_beat();
        client_last = 1'($urandom);
      end
    end
  end

  function automatic bit client_idle();
    return client_lengths.size() == 0 && !client_has_frame && client_valid !== 1'b1;
  endfunction

  // AXI master. Requests change at falling edges of clk and handshakes are judged at rising edges of
  // axi_clk, so that they never race with the device. rvalid and bvalid rise at edges of axi_clk,
  // which are rising edges of clk, and are numbered by the count of clk edges.
  longint rvalid_rise = 0;
  longint bvalid_rise = -100;
  bit rvalid_high = 1'b0;
  bit bvalid_high = 1'b0;
  bit read_busy = 1'b0;
  bit background = 1'b0;
  int reads_served = 0;

  always @(negedge clk) begin
    if (s_axi_rvalid === 1'b1 && !rvalid_high) begin
      rvalid_rise = edges;
    end
    if (s_axi_bvalid === 1'b1 && !bvalid_high) begin
      bvalid_rise = edges;
      clear_edges.push_back(edges);
    end
    rvalid_high = s_axi_rvalid === 1'b1;
    bvalid_high = s_axi_bvalid === 1'b1;
  end

  // CLEAR_COUNTERS, address and data offered together
  task automatic axi_clear();
    bit address_done;
    bit data_done;
    int count;
    logic [1:0] response;

    s_axi_awaddr = REG_CONTROL;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'h1;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    while (!(address_done && data_done) && count < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      count++;
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk);
      s_axi_awvalid = s_axi_awvalid && !address_done;
      s_axi_wvalid = s_axi_wvalid && !data_done;
    end
    s_axi_bready = 1'b1;
    count = 0;
    do begin
      @(posedge axi_clk);
      count++;
      response = s_axi_bresp;
    end while (s_axi_bvalid !== 1'b1 && count < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (count >= AXI_TIMEOUT) begin
      fail("CLEAR_COUNTERS write did not complete");
    end else if (response !== OKAY) begin
      fail($sformatf("CLEAR_COUNTERS write answered %b", response));
    end
  endtask

  // Every read is judged against the model: the value in the clk cycle that the edge of rvalid
  // ends, that is the peak after the edge before it.
  task automatic peak_read(output int value);
    int count;
    int expected;
    logic [31:0] data;
    logic [1:0] response;
    longint served;

    read_busy = 1'b1;
    value = -1;
    s_axi_araddr = REG_FIFO_PEAK;
    s_axi_arvalid = 1'b1;
    count = 0;
    do begin
      @(posedge axi_clk);
      count++;
    end while (s_axi_arready !== 1'b1 && count < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    repeat ($urandom_range(3, 0)) @(posedge axi_clk);
    @(negedge clk);
    s_axi_rready = 1'b1;
    count = 0;
    do begin
      @(posedge axi_clk);
      count++;
      data = s_axi_rdata;
      response = s_axi_rresp;
    end while (s_axi_rvalid !== 1'b1 && count < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_rready = 1'b0;
    served = rvalid_rise;
    read_busy = 1'b0;

    if (count >= AXI_TIMEOUT) begin
      fail("FIFO_PEAK read did not complete");
      return;
    end
    expected = peak_ring[(served - 1) % RING];
    if (response !== OKAY) begin
      fail($sformatf("FIFO_PEAK read answered %b", response));
    end else if ($isunknown(data) || data[31:10] !== '0) begin
      fail($sformatf("FIFO_PEAK reads %h, bits 31:10 must be 0", data));
    end else begin
      value = int'(data);
      if (expected >= 0 && value != expected) begin
        fail($sformatf("FIFO_PEAK reads %0d with rvalid at edge %0d, expected %0d (last clear W at edge %0d)",
                       value, served, expected, bvalid_rise));
      end
    end
    reads_served++;

    if (value > 1) begin
      seen("a FIFO_PEAK read above 1");
    end
    if (value == DEPTH) begin
      seen("a FIFO_PEAK read of 512");
    end
    if (reset_ring[(served - 1) % RING] >= 2) begin
      seen("a FIFO_PEAK read during rst_n");
    end
    if (occupancy_ring[served % RING] > peak_ring[(served - 1) % RING]) begin
      seen("a read at the edge that ends a new high");
    end
    if (served >= bvalid_rise && served <= bvalid_rise + 6 && (served - bvalid_rise) % 2 == 0) begin
      seen($sformatf("a read at W + %0d", (served - bvalid_rise) / 2));
    end
  endtask

  // reads beside the traffic, with random gaps
  initial begin
    int value;

    forever begin
      if (background) begin
        repeat ($urandom_range(4, 0)) @(posedge axi_clk);
        @(negedge clk);
        if (background) begin
          peak_read(value);
        end
      end else begin
        @(posedge axi_clk);
      end
    end
  end

  task automatic wait_occupancy(input int low, input int high, input int limit, input string what);
    int waited;

    waited = 0;
    while (!(occupancy >= low && occupancy <= high)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: the FIFO holds %0d words after %0d cycles", what, occupancy, limit));
        return;
      end
    end
  endtask

  task automatic drain(input string what);
    producing = 1'b0;
    read_percent = 100;
    wait_occupancy(0, 0, 4 * DEPTH, what);
    repeat (8) @(posedge clk);
  endtask

  // A clear with a read delayed by read_delay edges of axi_clk, both offered at the same edge, so
  // that rvalid rises read_delay edges of axi_clk after W.
  task automatic clear_trial(input int read_delay);
    int value;

    background = 1'b0;
    wait (!read_busy);
    @(posedge axi_clk);
    @(negedge clk);
    fork
      axi_clear();
      begin
        repeat (read_delay) @(posedge axi_clk);
        if (read_delay > 0) begin
          @(negedge clk);
        end
        peak_read(value);
      end
    join
    background = 1'b1;
  endtask

  // steps
  task automatic fill_and_drain();
    direct = 1'b1;
    producing = 1'b1;
    write_percent = 100;
    read_percent = 0;
    wait_occupancy(DEPTH, DEPTH, 2 * DEPTH, "fill with the reads held");
    repeat (40) @(posedge clk);

    // full, with reads and writes offered in every cycle
    read_percent = 100;
    repeat (3 * DEPTH) @(posedge clk);

    write_percent = 30;
    wait_occupancy(0, 1, 4 * DEPTH, "drain with writes beside it");
    drain("drain");
  endtask

  task automatic random_walk();
    int write_plan [$] = '{100, 90, 60, 100, 50, 100, 30, 100, 95, 70, 100, 45};
    int read_plan [$] = '{40, 60, 90, 100, 50, 0, 100, 97, 100, 70, 0, 55};

    producing = 1'b1;
    foreach (write_plan[i]) begin
      write_percent = write_plan[i];
      read_percent = read_plan[i];
      repeat (1500) @(posedge clk);
    end
    drain("drain after the random walk");
  endtask

  task automatic peak_clears();
    // the peak rising with the occupancy, so that the clear meets a new high
    for (int read_delay = 0; read_delay < 4; read_delay++) begin
      clear_trial(4);
      repeat (20) @(posedge clk);
      producing = 1'b1;
      write_percent = 100;
      read_percent = 0;
      wait_occupancy(100 + 40 * read_delay, DEPTH, 2 * DEPTH, "fill before a clear");
      clear_trial(read_delay);
      drain("drain after a clear");
    end

    // a clear below an old peak of 512, with the occupancy rising
    for (int read_delay = 0; read_delay < 4; read_delay++) begin
      producing = 1'b1;
      write_percent = 100;
      read_percent = 0;
      wait_occupancy(DEPTH, DEPTH, 2 * DEPTH, "fill to full before a clear");
      producing = 1'b0;
      read_percent = 100;
      wait_occupancy(0, 200, 2 * DEPTH, "drain before a clear");
      producing = 1'b1;
      read_percent = 0;
      repeat (10 * read_delay) @(posedge clk);
      clear_trial(read_delay);
      drain("drain after a clear");
    end
  endtask

  task automatic reset_with_words();
    int value;

    producing = 1'b1;
    write_percent = 100;
    read_percent = 0;
    wait_occupancy(300, DEPTH, 2 * DEPTH, "fill before rst_n");
    producing = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    background = 1'b0;
    wait (!read_busy);
    @(negedge clk);
    peak_read(value);
    if (value != 0) begin
      fail($sformatf("FIFO_PEAK reads %0d after rst_n, expected 0", value));
    end
    background = 1'b1;

    producing = 1'b1;
    write_percent = 60;
    read_percent = 55;
    repeat (1000) @(posedge clk);
    drain("drain after rst_n");
  endtask

  task automatic client_fill();
    int waited;

    @(negedge clk);
    direct = 1'b0;
    read_percent = 0;

    // frames at one beat a cycle with the reads held, until space stops the client
    client_lengths = '{PAYLOAD_BEATS, PAYLOAD_BEATS};
    wait_occupancy(DEPTH - 12, DEPTH, 4 * DEPTH, "client fill with the reads held");
    repeat (200) @(posedge clk);
    read_percent = 60;
    waited = 0;
    while (!(client_idle() && client_words.size() == 0 && occupancy == 0) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end

    // a whole frame, a short one whose padding meets the space limit, a long one and a whole one
    read_percent = 0;
    client_lengths = '{PAYLOAD_BEATS, 12, PAYLOAD_BEATS + 16, PAYLOAD_BEATS};
    waited = 0;
    while (!seen_count.exists("padding held with the FIFO at its space limit") && waited < 4 * DEPTH) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    read_percent = 70;
    waited = 0;
    while (!(client_idle() && client_words.size() == 0 && occupancy == 0) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (!client_idle() || client_words.size() != 0 || occupancy != 0) begin
      fail($sformatf("client traffic did not drain: %0d frames unsent, %0d words due, %0d in the FIFO",
                     client_lengths.size(), client_words.size(), occupancy));
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic finish_run();
    string required [$] = '{
      "full", "full away from entry 0", "a write across the wrap", "a read across the wrap",
      "a collision in bank 0", "a collision in bank 1", "a collision near full",
      "space falling", "space rising", "the client held with the FIFO at its space limit",
      "padding held with the FIFO at its space limit", "a short frame padded", "a long frame cut",
      "a FIFO_PEAK read above 1", "a FIFO_PEAK read of 512", "a read at the edge that ends a new high",
      "a read at W + 0", "a read at W + 1", "a read at W + 2", "a read at W + 3",
      "a new high at an edge where a clear acts", "a FIFO_PEAK read during rst_n"};

    foreach (required[i]) begin
      if (!seen_count.exists(required[i])) begin
        fail($sformatf("no case of %s", required[i]));
      end
    end
    if (stored.size() != 0 || reads_due.size() != 0) begin
      fail($sformatf("%0d words left in the FIFO and %0d reads outstanding at the end", stored.size(),
                     reads_due.size()));
    end
    foreach (seen_count[name]) begin
      $display("seen %0d: %s", seen_count[name], name);
    end
    $display("FIGURE fifo_words_checked %0d", words_checked);
    $display("FIGURE fifo_collisions %0d", collisions);
    $display("FIGURE fifo_peak_reads %0d", reads_served);
    $display("FIGURE fifo_read_latency %0d", read_latency);
    $display("FIGURE fifo_space_low_from %0d", space_low);
    $display("FIGURE fifo_space_high_to %0d", space_high);
    $display("FIGURE fifo_client_high %0d", client_high);
    $display("FIGURE fifo_edges %0d", edges);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "client FIFO bench failed");
    end
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: run did not finish within %0.0f us", WATCHDOG_US));
    finish_run();
  end

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    direct = 1'b1;
    bench_write = 1'b0;
    bench_data = '0;
    read_request = 1'b0;
    client_valid = 1'b0;
    client_last = 1'b0;
    client_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (2) @(posedge clk);
    started = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    background = 1'b1;

    fill_and_drain();
    random_walk();
    peak_clears();
    reset_with_words();
    client_fill();
    finish_run();
  end

endmodule
