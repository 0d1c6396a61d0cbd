# This variant runs in the patched copy of the sources, like the engine's,
# with -D build naming the build folder. The top's database is the frozen
# one read again from its DEF with the ECO engine's abstract, and its GDS is
# streamed again with the ECO engine's.
name = "mvc_top-eco"

[files]
odb = "$build/eco/mvc_top/6_final.odb"
gds = "$build/eco/mvc_top/6_final.gds"

[[macro]]
name = "mvc_engine"
lef = "$build/eco/mvc_engine/views/mvc_engine.lef"
gds = "$build/eco/mvc_engine/6_final.gds"
lib = { slow = "$build/eco/mvc_engine/views/mvc_engine_slow.lib", typical = "$build/eco/mvc_engine/views/mvc_engine_typical.lib", fast = "$build/eco/mvc_engine/views/mvc_engine_fast.lib" }
# The variant runs in the patched copy, whose build/ holds no sign-off run,
# so the ECO engine's own run is named here.
report = "$build/signoff/mvc_engine-eco/report.json"

# FROZEN LAYOUT
[frozen]
start = "$build/mvc_top/6_final.odb"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "base_layers"]
