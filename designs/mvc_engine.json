{
  "top": "mvc_engine",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "mvc_tb", "files": ["rtl/top/*.sv", "tb/*.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "instance": "dut.u_engine0",
            "plusargs": ["+test=workload", "+test=spread", "+test=fetch", "+test=overflow",
                         "+test=overlap", "+test=reset", "+test=bus", "+test=glyphs"]},
  "spec": "doc/plan.rst",
  "model": "model/mvc_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/engine/config.mk", "sdc": ["sdc/mvc_engine.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
