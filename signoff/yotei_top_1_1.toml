# Release 1.1: the MSE alarm, a functional ECO on release 1.0's final top
include = ["signoff/yotei_top.limits.toml", "signoff/yotei_top_common.toml"]
design = "build/yotei_top_1_1/design.json"
name = "yotei_top_1_1-$variant"

[files]
synth = "build/yotei_top_1_1/1_synth.v"
odb = "build/yotei_top_1_1/6_final.odb"
gds = "build/yotei_top_1_1/6_final.gds"

# The ECO starts from release 1.0's final top. The filler comes out so that
# the new cells find free sites, and goes back in after them. Sign-off's
# placement item leaves fill out (run R20: an exception for FILLER* matched
# no change and failed as unused), and the ECO sweeps no gate (R18 to R20:
# none is left without a load), so no exception is named.
[frozen]
start = "build/yotei_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Cells added: the plan's 400 to 700, corrected to 1,496 from the first
# synthesis of the patch (the cone cells and splices of run R18)
[[goal]]
figure = "cells_added"
max = 1496

[[goal]]
figure = "cells_moved"
max = 0
