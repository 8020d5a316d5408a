# Release 1.1: the MSE alarm, a functional ECO on release 1.0's final top
include = ["signoff/yotei_top.limits.toml", "signoff/yotei_top_common.toml"]
design = "build/yotei_top_1_1/design.json"
name = "yotei_top_1_1-$variant"

[files]
synth = "build/yotei_top_1_1/1_synth.v"
odb = "build/yotei_top_1_1/6_final.odb"
gds = "build/yotei_top_1_1/6_final.gds"

# The ECO starts from release 1.0's final top. The filler comes out so that
# the new cells find free sites, and goes back in after them, so its cells
# are new. Gates that the ECO leaves without a load are swept.
[frozen]
start = "build/yotei_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER*"]
reason = "filler is removed before the new cells are placed and put back after them"

# Cells added: the estimate of the first synthesis of the patch, 1,496 cells
# from the cones and splices, with a quarter more for clock leaves, tree
# and repair buffers and antenna diodes
[[goal]]
figure = "cells_added"
max = 1900

[[goal]]
figure = "cells_moved"
max = 0
