include = "signoff/spmv_900.limits.toml"
name = "spmv_900"
design = "designs/spmv_900.json"

[files]
synth = "build/grade_900/spmv/synth/spmv.v"
def = "build/grade_900/spmv/final/spmv.def"
gds = "build/grade_900/spmv/final/spmv.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "spmv_lane"
lef = "build/grade_900/spmv_lane/views/spmv_lane.lef"
gds = "build/grade_900/spmv_lane/final/spmv_lane.gds"
lib = { slow = "build/grade_900/spmv_lane/views/spmv_lane_slow.lib", fast = "build/grade_900/spmv_lane/views/spmv_lane_fast.lib", typical = "build/grade_900/spmv_lane/views/spmv_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spmv_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_900_shift.sdc"]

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
build = "patch -s -p1 -d build/grade_900/src < eco/faults/failed_counts_passes.patch"
fails = "bench"

[[fault]]
name = "count_while_high"
build = "patch -s -p1 -d build/grade_900/src < eco/faults/count_while_high.patch"
fails = "bench"

[[fault]]
name = "presetn_clears"
build = "patch -s -p1 -d build/grade_900/src < eco/faults/presetn_clears.patch"
fails = "bench"

[[fault]]
name = "not_decoded"
build = "patch -s -p1 -d build/grade_900/src < eco/faults/not_decoded.patch"
fails = "bench"

[[fault]]
name = "failed_late"
build = "patch -s -p1 -d build/grade_900/src < eco/faults/failed_late.patch"
fails = "bench"

# The response gate's enable of releases 1.0 to 1.2. The bench's crossing assertion must fire on it, and the
# routed strip must differ from its RTL.
[[fault]]
name = "old_response_enable"
build = "patch -s -p1 -d build/grade_900/src < eco/release_1_3/faults/old_response_enable.patch"
fails = "bench"

[[fault]]
name = "old_response_enable_rtl"
build = "patch -s -p1 -d build/grade_900/src < eco/release_1_3/faults/old_response_enable.patch"
fails = "rtl"

# DROP-IN GRADE
[frozen]
start = "build/eco3/strip/final/spmv.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.3's strip in the same place, so its outline, pin shapes and pin order must stay as they are"
