{
  "top": "amagasaki_scr",
  "files": [
    "rtl/scr_clock_gate.sv",
    "rtl/scr_reset_sync.sv",
    "rtl/scr_sram_128x64.sv",
    "rtl/scr_sram_256x32.sv",
    "rtl/scr_sram_256x64.sv",
    "rtl/scr_sram_64x256.sv",
    "rtl/scr_sram_64x28.sv",
    "rtl/scr_beam_sched.sv",
    "rtl/scr_core_bridge.sv",
    "rtl/scr_dci_extract.sv",
    "rtl/scr_rate_recovery.sv",
    "rtl/scr_regbank.sv",
    "rtl/scr_rr_control.sv",
    "rtl/scr_rr_gather.sv",
    "rtl/scr_rr_gold.sv",
    "rtl/scr_rr_ingest.sv",
    "rtl/scr_rr_queue.sv",
    "rtl/scr_rr_sequencer.sv",
    "rtl/scr_rr_slot_buffers.sv",
    "rtl/scr_scl_decoder.sv",
    "rtl/scr_scl_mask.sv",
    "rtl/scr_scl_pe.sv",
    "rtl/scr_scl_sorter.sv",
    "rtl/scr_xt_pattern_rom.sv",
    "rtl/scr_xt_post.sv",
    "rtl/scr_xt_result_queue.sv",
    "rtl/scr_xt_traceback.sv",
    "rtl/amagasaki_scr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.05007,
      "target_ns": 1.05007
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.10014,
      "target_ns": 2.10014
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amagasaki_scr_tb",
    "files": [
      "tb/scr_tb_pkg.sv",
      "tb/scr_tb_beam_check.sv",
      "tb/amagasaki_scr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors +cases=levels,lengths,modes",
      "+test=vectors +cases=noisy,crc_fail,rnti,side,side,rescue",
      "+test=vectors +cases=skip,interleaved,drop,punctured",
      "+test=registers",
      "+test=schedule",
      "+test=collisions",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=2",
      "+test=reset_both +seed=3",
      "+test=crossings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/scr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/amagasaki_scr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
