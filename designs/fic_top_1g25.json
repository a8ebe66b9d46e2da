{
  "generated": "by make grade-designs from design.json, which is the file to edit",
  "top": "fic_top",
  "files": [
    "rtl/fic_crc32_d64.sv",
    "rtl/fic_link_rx.sv",
    "rtl/fic_desc_queue.sv",
    "rtl/fic_slice_merge.sv",
    "rtl/fic_mbist.sv",
    "rtl/fic_sram_sp256x64.sv",
    "rtl/fic_counter_unit.sv",
    "rtl/fic_slice_regs.sv",
    "rtl/fic_slice.sv",
    "rtl/fic_reset_sync.sv",
    "rtl/fic_sram_rf128x64.sv",
    "rtl/fic_source_update.sv",
    "rtl/fic_source_check.sv",
    "rtl/fic_top_buffer.sv",
    "rtl/fic_top_merge.sv",
    "rtl/fic_top_streak.sv",
    "rtl/fic_top_regs.sv",
    "rtl/fic_top_bist.sv",
    "rtl/fic_top.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fic_slice"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fic_tb",
    "files": [
      "tb/fic_plant_pkg.sv",
      "tb/fic_model_pkg.sv",
      "tb/fic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_cases.memh"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency,tag_clear_retire",
      "+test=bist",
      "+test=bist_stuck",
      "+test=malformed",
      "+test=sequence",
      "+test=reset +verilator+rand+reset+2 +mem_fill_seed=1 +reset_offsets=3",
      "+test=registers,snapshot_busy,snapshot_poll,snapshot_poll_status",
      "+test=mask",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fic_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fic_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
