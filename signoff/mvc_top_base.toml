[files]
odb = "$build/mvc_top/6_final.odb"
gds = "$build/mvc_top/6_final.gds"

[[macro]]
name = "mvc_engine"
lef = "$build/mvc_engine/views/mvc_engine.lef"
gds = "$build/mvc_engine/6_final.gds"
lib = { slow = "$build/mvc_engine/views/mvc_engine_slow.lib", typical = "$build/mvc_engine/views/mvc_engine_typical.lib", fast = "$build/mvc_engine/views/mvc_engine_fast.lib" }
