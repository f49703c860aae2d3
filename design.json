{
  "top": "rxe",
  "files": [
    "rtl/rxe_sync.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sram_256x64.sv",
    "rtl/rxe_sram_64x256.sv",
    "rtl/rxe_skid.sv",
    "rtl/rxe_stream_in.sv",
    "rtl/rxe_staging.sv",
    "rtl/rxe_alloc.sv",
    "rtl/rxe_fill_cache.sv",
    "rtl/rxe_refill.sv",
    "rtl/rxe_doorbell.sv",
    "rtl/rxe_lane_rotator.sv",
    "rtl/rxe_lane.sv",
    "rtl/rxe_wr_master.sv",
    "rtl/rxe_compl.sv",
    "rtl/rxe_ring_state.sv",
    "rtl/rxe_apb.sv",
    "rtl/rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxe_tb",
    "files": ["tb/rxe_model.sv", "tb/rxe_agents.sv", "tb/rxe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=frames",
      "+test=rings",
      "+test=backlog",
      "+test=refill",
      "+test=lifecycle",
      "+test=errors",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/rxe.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
