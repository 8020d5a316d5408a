include = ["signoff/yotei_top.limits.toml", "signoff/yotei_top_common.toml"]
design = "design.json"
name = "yotei_top-$variant"

[files]
synth = "build/yotei_top/1_synth.v"
odb = "build/yotei_top/6_final.odb"
gds = "build/yotei_top/6_final.gds"
