{
  "top": "mvc_top",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "mvc_tb", "files": ["tb/*.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=spread", "+test=fetch", "+test=overflow",
                         "+test=overlap", "+test=reset", "+test=bus", "+test=glyphs"]},
  "spec": "doc/plan.rst",
  "model": "model/mvc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8", "mvc_engine"],
  "platform": "sky130hd",
  "flow": {"config": "flow/top/config.mk", "sdc": ["sdc/mvc_top.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
