include = "signoff/spmv_2row.limits.toml"
name = "spmv_2row"
design = "designs/spmv_2row.json"

[files]
synth = "build/spmv_2row/spmv/synth/spmv.v"
def = "build/spmv_2row/spmv/final/spmv.def"
gds = "build/spmv_2row/spmv/final/spmv.gds"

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
sdc = ["constraints/spmv_2row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_2row_shift.sdc"]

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
build = "patch -s -p1 -d build/spmv_2row/src < eco/faults/failed_counts_passes.patch"
fails = "bench"

[[fault]]
name = "count_while_high"
build = "patch -s -p1 -d build/spmv_2row/src < eco/faults/count_while_high.patch"
fails = "bench"

[[fault]]
name = "presetn_clears"
build = "patch -s -p1 -d build/spmv_2row/src < eco/faults/presetn_clears.patch"
fails = "bench"

[[fault]]
name = "not_decoded"
build = "patch -s -p1 -d build/spmv_2row/src < eco/faults/not_decoded.patch"
fails = "bench"

[[fault]]
name = "failed_late"
build = "patch -s -p1 -d build/spmv_2row/src < eco/faults/failed_late.patch"
fails = "bench"

# The response gate's enable of releases 1.0 to 1.2. The bench's crossing assertion must fire on it, and the
# derivative's routed top must differ from its RTL.
[[fault]]
name = "old_response_enable"
build = "patch -s -p1 -d build/spmv_2row/src < eco/release_1_3/faults/old_response_enable.patch"
fails = "bench"

[[fault]]
name = "old_response_enable_rtl"
build = "patch -s -p1 -d build/spmv_2row/src < eco/release_1_3/faults/old_response_enable.patch"
fails = "rtl"

# The derivative's own wiring, after its patch: the west heads on each other's slot pairs, and a head cut off
# from the broadcast.
[[fault]]
name = "west_heads_exchanged"
build = "patch -s -p1 -d build/spmv_2row/src < eco/release_3_0/faults/west_heads_exchanged.patch"
fails = "bench"

[[fault]]
name = "head_without_broadcast"
build = "patch -s -p1 -d build/spmv_2row/src < eco/release_3_0/faults/head_without_broadcast.patch"
fails = "bench"

# INTERFACE
# The derivative is laid out anew in two rows, so its outline and pins are its own. Its ports must stay those of
# release 2.0's strip, so that a chip instantiates it as it does the strip.
[frozen]
start = "build/grade_900/spmv/final/spmv.def"
keep = ["ports"]
reason = "the two-row derivative keeps the 900 MHz strip's interface (names, widths and directions) unchanged"
