include = "signoff/spmv.limits.toml"
name = "spmv_eco2"
design = "designs/spmv_eco1.json"

[files]
synth = "build/eco/synth/spmv.v"
def = "build/eco2/strip/final/spmv.def"
gds = "build/eco2/strip/final/spmv.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "spmv_lane"
lef = "build/eco2/lane/views/spmv_lane.lef"
gds = "build/eco2/lane/final/spmv_lane.gds"
lib = { slow = "build/eco2/lane/views/spmv_lane_slow.lib", fast = "build/eco2/lane/views/spmv_lane_fast.lib", typical = "build/eco2/lane/views/spmv_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spmv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_lane0/scan_in*" = 0, "u_lane4/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow, which puts the west station's and the hub's own chains ahead of L0 and L4; with scan_en at 0 no lane reads its scan inputs"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "each lane releases the core reset through its own synchronizer, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_control.u_apb.request", "u_hub.u_control.u_apb.acknowledge"]
modes = ["func"]
reason = "toggle handshake of the APB command crossing, two flops on each side"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_control.u_apb.u_apb_reset_sync.second_stage", "u_hub.u_reset_sync.second_stage"]
modes = ["func"]
reason = "each domain sees the other's synchronized reset through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_control.u_apb.held_write", "u_hub.u_control.u_apb.held_word", "u_hub.u_control.u_apb.held_data", "u_hub.u_control.u_apb.count", "u_hub.u_control.u_apb.abs_tolerance", "u_hub.u_control.u_apb.rel_tolerance"]
modes = ["func"]
reason = "APB registers held while a request is open, taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_control.u_apb.response_data", "u_hub.u_control.u_apb.response_error"]
modes = ["func"]
reason = "core response held until the synchronized acknowledge lets the APB side take it"

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[fault]]
name = "failed_counts_passes"
build = "patch -s -p1 -d build/eco < eco/faults/failed_counts_passes.patch"
fails = "bench"

[[fault]]
name = "count_while_high"
build = "patch -s -p1 -d build/eco < eco/faults/count_while_high.patch"
fails = "bench"

[[fault]]
name = "presetn_clears"
build = "patch -s -p1 -d build/eco < eco/faults/presetn_clears.patch"
fails = "bench"

[[fault]]
name = "not_decoded"
build = "patch -s -p1 -d build/eco < eco/faults/not_decoded.patch"
fails = "bench"

[[fault]]
name = "failed_late"
build = "patch -s -p1 -d build/eco < eco/faults/failed_late.patch"
fails = "bench"

# SPARE CELLS
# Release 1.2 adds spare groups to release 1.1's strip. Only fillers give way, no released cell moves, and the
# spare flops are the only new sinks of the clock tree.
[frozen]
start = "build/eco/final/spmv.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_h*_flop"]
reason = "each spare group's scan flop hangs on the nearest leaf of clk that no clock gate feeds and that drives no lane and no port register, with D, SI and SE tied low and its output open; the stations' groups have none, since every leaf there clocks port registers"

# ECO SIZE
# Bounds derived in the ECO's run record: 32 groups, 20 of them with a flop, with no repair, no released cell
# removed, moved or resized, and the 84 tie and leaf nets with as many again for the router's rework of their
# neighbours.
[[goal]]
figure = "cells_added"
max = 468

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
max = 200
