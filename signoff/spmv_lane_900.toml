include = "signoff/spmv_lane_900.limits.toml"
name = "spmv_lane_900"
design = "designs/spmv_lane_900.json"

[files]
synth = "build/grade_900/spmv_lane/synth/spmv_lane.v"
def = "build/grade_900/spmv_lane/final/spmv_lane.def"
gds = "build/grade_900/spmv_lane/final/spmv_lane.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/spmv_lane_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_lane_900_shift.sdc"]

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
# BUDGETS AT 1.111 NS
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

# DROP-IN GRADE
[frozen]
start = "build/eco2/lane/final/spmv_lane.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's lane takes release 1.2's place in the strip, so its outline, pin shapes and pin order must stay as they are"
