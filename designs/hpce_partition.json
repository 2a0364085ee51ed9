{
  "top": "hpce_partition",
  "files": [
    "rtl/common/hpce_pkg.sv",
    "rtl/common/hpce_clock_div.sv",
    "rtl/common/hpce_clock_gate.sv",
    "rtl/common/hpce_clock_mux.sv",
    "rtl/common/hpce_reset_sync.sv",
    "rtl/common/hpce_sram.sv",
    "rtl/common/hpce_sync.sv",
    "rtl/partition/hpce_bank_arbiter.sv",
    "rtl/partition/hpce_corner.sv",
    "rtl/partition/hpce_drain.sv",
    "rtl/partition/hpce_fold_writer.sv",
    "rtl/partition/hpce_frame_control.sv",
    "rtl/partition/hpce_partition.sv",
    "rtl/partition/hpce_row_lane.sv",
    "rtl/partition/hpce_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "hpce_tb",
    "files": [
      "rtl/top/hpce.sv",
      "rtl/top/hpce_axi_regs.sv",
      "rtl/top/hpce_bist_controller.sv",
      "rtl/top/hpce_client_fifo.sv",
      "rtl/top/hpce_client_if.sv",
      "rtl/top/hpce_clock_reset.sv",
      "rtl/top/hpce_counters.sv",
      "rtl/top/hpce_distributor.sv",
      "rtl/top/hpce_output_sequencer.sv",
      "rtl/top/hpce_scan_tail.sv",
      "rtl/top/hpce_revision.sv",
      "rtl/top/hpce_tap.sv",
      "tb/hpce_ref_pkg.sv",
      "tb/hpce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=frame_length",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=tap_reset",
      "+test=registers",
      "+test=counters",
      "+test=jtag",
      "+test=bist_traffic",
      "+test=bist_stall",
      "+test=bist_late_last"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/specification.rst",
  "model": "model/hpce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpce_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
