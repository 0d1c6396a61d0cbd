design = "designs/mvc_engine.json"

[files]
synth = "build/mvc_engine/1_synth.v"
odb = "build/mvc_engine/6_final.odb"
gds = "build/mvc_engine/6_final.gds"
