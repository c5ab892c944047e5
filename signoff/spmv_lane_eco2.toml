include = "signoff/spmv_lane.limits.toml"
name = "spmv_lane_eco2"
design = "designs/spmv_lane.json"

[files]
synth = "build/spmv_lane/synth/spmv_lane.v"
def = "build/eco2/lane/final/spmv_lane.def"
gds = "build/eco2/lane/final/spmv_lane.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/spmv_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the lane's own synchronizer"

# PORT BUDGETS
# Derived at the worst position (L0 and L7) in the budgets document.
[[timing.port]]
name = ["gq_rsp*", "bs_req*", "rb_cmd*", "bc_h*", "scan_in*"]
input_ns = [0.025, 0.780]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["gq_req*", "bs_rsp*", "rb_data*", "scan_out*"]
output_ns = [0.0, 0.780]
load_ff = 4.0

[[timing.port]]
name = ["bc_f*"]
output_ns = [0.0, 0.310]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the top ties lane_id to the lane's position, and it never changes"

[[allow]]
what = "unread_input"
names = ["gq_rsp[34]", "gq_rsp[33]", "gq_rsp[32]"]
reason = "the 40-bit response format carries the answering bank; the lane matches responses by tag and needs no bank"

# SPARE CELLS
# Release 1.2 adds spare groups to release 1.0's routed lane. Only fillers give way, no released cell moves, and
# the spare flops are the only new sinks of the clock tree.
[frozen]
start = "build/spmv_lane/final/spmv_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_flop"]
reason = "each spare group's scan flop hangs on the nearest leaf of clk that no clock gate feeds and that drives no memory and no port register, with D, SI and SE tied low and its output open"

# ECO SIZE
# Bounds derived in the ECO's run record: 15 groups of 15 cells with no repair, no released cell removed, moved
# or resized, and the 45 tie and leaf nets with as many again for the router's rework of their neighbours.
[[goal]]
figure = "cells_added"
max = 225

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
