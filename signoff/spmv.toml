include = "signoff/spmv.limits.toml"
design = "design.json"

[files]
synth = "build/spmv/synth/spmv.v"
def = "build/spmv/final/spmv.def"
gds = "build/spmv/final/spmv.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "spmv_lane"
lef = "build/spmv_lane/views/spmv_lane.lef"
gds = "build/spmv_lane/final/spmv_lane.gds"
lib = { slow = "build/spmv_lane/views/spmv_lane_slow.lib", fast = "build/spmv_lane/views/spmv_lane_fast.lib", typical = "build/spmv_lane/views/spmv_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spmv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"
