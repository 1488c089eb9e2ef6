{
  "top": "kdf",
  "files": [
    "rtl/kdf_pkg.sv",
    "rtl/kdf.sv",
    "rtl/kdf_bcast.sv",
    "rtl/kdf_cand_fifo.sv",
    "rtl/kdf_cfg_cdc.sv",
    "rtl/kdf_clock_gate.sv",
    "rtl/kdf_ingest.sv",
    "rtl/kdf_kin.sv",
    "rtl/kdf_lane.sv",
    "rtl/kdf_merge.sv",
    "rtl/kdf_out_fifo.sv",
    "rtl/kdf_reset_sync.sv",
    "rtl/kdf_ring.sv",
    "rtl/kdf_sched.sv",
    "rtl/kdf_sram_1p.sv",
    "rtl/kdf_sram_2p.sv",
    "rtl/kdf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kdf_tb",
    "files": [
      "tb/kdf_model.sv",
      "tb/kdf_stimulus.sv",
      "tb/kdf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/kdf_model_cases.hex"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=limits +seed=3",
      "+test=allpass +seed=4",
      "+test=main_reset,test_mode,test_mode_main +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ring,revision,defaults +seed=7",
      "+test=apply,copy_at_start +seed=8",
      "+test=random +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=counters +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kdf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kdf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
