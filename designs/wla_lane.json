{
  "top": "wla_lane",
  "files": [
    "rtl/wla_pkg.sv",
    "rtl/wla_clock_gate.sv",
    "rtl/wla_sram_256x128.sv",
    "rtl/wla_crc32c.sv",
    "rtl/wla_reset_copy.sv",
    "rtl/wla_lane_ingress.sv",
    "rtl/wla_lane_framer.sv",
    "rtl/wla_lane_packer.sv",
    "rtl/wla_lane_done.sv",
    "rtl/wla_lane_bank.sv",
    "rtl/wla_lane_read_link.sv",
    "rtl/wla_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wla_tb",
    "files": [
      "rtl/wla_commit_fifo.sv",
      "rtl/wla_control.sv",
      "rtl/wla_core_csr.sv",
      "rtl/wla_datapath.sv",
      "rtl/wla_flush_gather.sv",
      "rtl/wla_flush_seq.sv",
      "rtl/wla_mbist.sv",
      "rtl/wla_regfile.sv",
      "rtl/wla_release.sv",
      "rtl/wla_release_port.sv",
      "rtl/wla_reserve.sv",
      "rtl/wla_reset_sync.sv",
      "rtl/wla_scoreboard.sv",
      "rtl/wla_sealer.sv",
      "rtl/wla_shift_fifo.sv",
      "rtl/wla_sram_256x64.sv",
      "rtl/wla_sync.sv",
      "rtl/wla_tap.sv",
      "rtl/wla_top.sv",
      "rtl/wla_undone.sv",
      "rtl/wla_xbar.sv",
      "rtl/wla_xbar_arbiter.sv",
      "rtl/wla_xbar_dest.sv",
      "rtl/wla_xbar_source.sv",
      "tb/wla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus_workload",
      "+test=odd32",
      "+test=ack_release",
      "+test=lsn_wrap",
      "+test=timer_long",
      "+test=ack_errors",
      "+test=backpressure",
      "+test=registers",
      "+test=mbist",
      "+test=resets",
      "+test=starve",
      "+test=random_mix"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/partition.rst",
  "model": "model/wla_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wla_lane/config.mk",
    "sdc": [
      "constraints/wla_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flush_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
