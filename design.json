{
  "top": "thrush_sdd",
  "files": [
    "rtl/sdd_pkg.sv",
    "rtl/sdd_sync.sv",
    "rtl/sdd_reset_sync.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_sram_1p.sv",
    "rtl/sdd_sram_2p.sv",
    "rtl/sdd_in_port.sv",
    "rtl/sdd_parser.sv",
    "rtl/sdd_mq_decoder.sv",
    "rtl/sdd_int_decoder.sv",
    "rtl/sdd_ctx_state.sv",
    "rtl/sdd_ctx_generic.sv",
    "rtl/sdd_ctx_refine.sv",
    "rtl/sdd_row_buffer.sv",
    "rtl/sdd_ref_shifter.sv",
    "rtl/sdd_dict_ctrl.sv",
    "rtl/sdd_blitter.sv",
    "rtl/sdd_fetch.sv",
    "rtl/sdd_out_port.sv",
    "rtl/sdd_store.sv",
    "rtl/sdd_revision.sv",
    "rtl/sdd_tap.sv",
    "rtl/sdd_mbist.sv",
    "rtl/sdd_core.sv",
    "rtl/thrush_sdd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "in_clk", "period_ns": 20, "target_ns": 20},
    {"port": "tck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "thrush_sdd_tb",
    "files": ["tb/thrush_sdd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=generic",
      "+test=refine",
      "+test=aggregate",
      "+test=errors",
      "+test=fetch_rowover",
      "+test=mbist",
      "+test=reset_core +seed=1 +verilator+rand+reset+2",
      "+test=reset_tap +seed=2",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=resync",
      "+test=clear_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sdd_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_row_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
