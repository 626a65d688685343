{
  "top": "menkar_zc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/tag_ram.sv",
    "rtl/entry_ram.sv",
    "rtl/register_file.sv",
    "rtl/ingress.sv",
    "rtl/miss_engine.sv",
    "rtl/plane_terms.sv",
    "rtl/decode_lane.sv",
    "rtl/plane_derive.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_decide.sv",
    "rtl/tile_pipe.sv",
    "rtl/statistics.sv",
    "rtl/menkar_zc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axi_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "menkar_zc_tb",
    "files": ["tb/menkar_zc_ref.sv", "tb/menkar_zc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      {"name": "workload", "plusargs": "+test=workload"},
      "+test=forward",
      "+test=miss",
      "+test=flush",
      "+test=gaps",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=min_reset",
      "+test=registers",
      "+test=fit",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/menkar_zc_ref.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
