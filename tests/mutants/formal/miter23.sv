// Mutant 23 of the top's default draw: rtl/top/hpce_revision.sv:24, high[1] stuck at 1 in
// '(VERSION & high) | (~VERSION & low)'. Sign-off's own proof cuts the tie cells out and leaves high
// free, so it cannot close this one. Here the cells are the kit's functions (probe_cells.sv), and the
// miter holds hpce_revision and the mutated copy for each of the 16 versions that a metal-only change
// can set, not only the tap's 3.
module miter23;
  for (genvar v = 0; v < 16; v++) begin : g_version
    logic [3:0] gold_version, gate_version;

    hpce_revision #(.VERSION(4'(v))) gold (.version(gold_version));
    hpce_revision_m #(.VERSION(4'(v))) gate (.version(gate_version));

    always_comb begin
      assert (gold_version == gate_version);
      assert (gold_version == 4'(v));
    end
  end
endmodule
