{
  "top": "ccu_bank",
  "files": [
    "rtl/ccu_bank.sv",
    "rtl/ccu_bank_input.sv",
    "rtl/ccu_bank_lines.sv",
    "rtl/ccu_bank_mshr.sv",
    "rtl/ccu_bank_pick.sv",
    "rtl/ccu_bank_pipe.sv",
    "rtl/ccu_bank_port.sv",
    "rtl/ccu_bank_rowq.sv",
    "rtl/ccu_bank_rowrd.sv",
    "rtl/ccu_bank_rspq.sv",
    "rtl/ccu_bank_wbuf.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_sram_256x128.sv",
    "rtl/ccu_sram_32x46.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccu_tb",
    "files": [
      "rtl/ccu_config_decoder.sv",
      "rtl/ccu_drain.sv",
      "rtl/ccu_drain_arbiter.sv",
      "rtl/ccu_drain_entry.sv",
      "rtl/ccu_drain_flit_reg.sv",
      "rtl/ccu_drain_issue.sv",
      "rtl/ccu_drain_pair.sv",
      "rtl/ccu_drain_retire.sv",
      "rtl/ccu_drain_skid.sv",
      "rtl/ccu_drain_stage.sv",
      "rtl/ccu_fence_unit.sv",
      "rtl/ccu_link_reset.sv",
      "rtl/ccu_noc_rx.sv",
      "rtl/ccu_noc_tx.sv",
      "rtl/ccu_port_unit.sv",
      "rtl/ccu_receive_unit.sv",
      "rtl/ccu_region_lookup.sv",
      "rtl/ccu_request_crossbar.sv",
      "rtl/ccu_reset_sync.sv",
      "rtl/ccu_response_crossbar.sv",
      "rtl/ccu_round_robin.sv",
      "rtl/ccu_skid_buffer.sv",
      "rtl/ccu_sram_64x256.sv",
      "rtl/ccu_sync.sv",
      "rtl/skopelos_ccu.sv",
      "model/ref/ccu_ref.sv",
      "model/ref/ccu_ref_bank.sv",
      "model/ref/ccu_ref_drain.sv",
      "model/ref/ccu_ref_link.sv",
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_tb_core.sv",
      "tb/ccu_tb_noc.sv",
      "tb/ccu_tb_check.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cache +seed=2",
      "+test=drain +seed=3",
      "+test=coherence +seed=4",
      "+test=random +profile=collide +seed=11",
      "+test=random +profile=wide +seed=12",
      "+test=reset_core +seed=5",
      "+test=reset_noc +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stray_answer_reset +seed=13",
      "+test=repeated_ack +seed=14",
      "+test=early_fill +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccu_bank/config.mk",
    "sdc": [
      "flow/ccu_bank/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
