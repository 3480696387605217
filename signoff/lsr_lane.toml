# Meaford-LSR warp lane partition
include = "signoff/lsr_lane.limits.toml"
design = "designs/lsr_lane.json"

# The build folder can be moved: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lsr_lane/1_synth.v"
def = "$build/lsr_lane/6_final.def"
gds = "$build/lsr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsr_lane.shift.sdc"]

# Lane ports face registers of the top. Of the 714 ps cycle, the top keeps
# 300 ps ahead of a lane input and 400 ps after a lane output.
[[timing.port]]
name = ["ctl_*", "tile_rsp_*", "tex_credit", "tex_quad_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tile_req_*", "tex_req_*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 5.0

# The link's window holds at the lane's own pins
[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
output_ns = [-0.644, 0.644]
against = "pin"
both_edges = true
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "core_rst_n", "tx_afull", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tx_clk"]
modes = ["func"]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["tx_afull"]
gated_by = ["reset_steps*"]
reason = "the display FIFO's almost-full flag, asynchronous at the pin, into the link's two-flop synchronizer, which the lane's reset sequence clears"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the lane's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester holds the reset steady while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Power of the lane where it stands in the top's workload, over the load window
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# Lane inputs whose low bits carry no information
[[allow]]
what = "unread_input"
names = ["ctl_out_rows[0]", "ctl_out_rows[1]", "ctl_out_rows[2]", "ctl_out_rows[3]", "ctl_out_rows[4]"]
reason = "OUT_ROWS is a multiple of 32, so the lane counts slices from bit 5 up"

[[allow]]
what = "unread_input"
names = ["ctl_src_width[11]"]
reason = "the clamp limits keep bits 10:0 of SRC_WIDTH - 2 and bits 9:0 of SRC_WIDTH/2 - 2, which hold the largest columns of 2,046 and 1,022, and the low bits of a difference do not depend on higher bits of its operands"

[[allow]]
what = "unread_input"
names = ["tile_rsp_x[0]", "tile_rsp_x[1]", "tile_rsp_y[0]", "tile_rsp_y[1]", "tile_rsp_w[0]", "tile_rsp_w[1]"]
reason = "the tile table keeps X, Y and W without their two low bits, which are zero in every setup and every step (Coordinate generator, tile table)"
