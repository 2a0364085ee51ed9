  int unknown_cycles;
  int checked_cycles;
  string first_unknown;

  // Handshake outputs are checked inside reset too, the rest once the reset synchronizers have
  // released. The bench gives unknown_outputs and release_resets.
  task automatic run_reset_check(input string level);
    string names;

    unknown_cycles = 0;
    checked_cycles = 0;
    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_AFTER; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle == RESET_CYCLES) begin
        release_resets();
      end
      if ((cycle >= CHECK_FROM && cycle < RESET_CYCLES) || cycle >= RESET_CYCLES + SETTLE) begin
        unknown_outputs(cycle < RESET_CYCLES, names);
        checked_cycles++;
        if (names != "") begin
          if (unknown_cycles == 0) begin
            first_unknown = $sformatf("cycle %0d:%s", cycle, names);
          end
          unknown_cycles++;
        end
      end
    end

    $display("reset, %s: %0d cycles checked (from cycle %0d of %0d in reset, and from %0d after it), %0d with an unknown output%s",
             level, checked_cycles, CHECK_FROM, RESET_CYCLES, SETTLE, unknown_cycles,
             unknown_cycles == 0 ? "" : {", first at ", first_unknown});
    if (unknown_cycles != 0) begin
      $fatal(1, "an output is unknown after reset");
    end
  endtask
