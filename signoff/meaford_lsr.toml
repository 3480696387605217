# Meaford-LSR top level
include = "signoff/meaford_lsr.limits.toml"
design = "design.json"

# The tester drives the three clocks in phase while it shifts; in functional
# operation the constraints keep them apart
related_clocks = [["core_clk", "noc_clk", "hclk"]]

# The top holds about 141,000 cells and eight lane views: give each tool
# three times its default time-out
patience = 3

# The build folder can be moved: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/meaford_lsr/1_synth.v"
def = "$build/meaford_lsr/6_final.def"
gds = "$build/meaford_lsr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meaford_lsr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meaford_lsr.shift.sdc"]

[timing]
depth_derates = "each lane is timed by its model, whose arcs all run through the lane's own clock tree (about 270 to 320 ps at SS) and at least ten cells; the forwarded clock and its data share that tree, which flat timing credits and the model cannot, so in func the lanes take 5% over the square root of ten (1.6%), and in shift, where the tx*_clk ports carry no clock, they keep 5%; the project's flat timing of the top, with each lane's netlist and parasitics, keeps 5% on every cell"

# Ports that the specification's port budgets leave out
[[timing.port]]
name = ["core_clk", "noc_clk", "hclk", "core_rst_n", "noc_rst_n", "hrst_n", "tx*_afull", "scan_in*", "scan_en", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tx*_clk"]
modes = ["func"]
load_ff = 5.0

# Scan ports are idle in functional operation and keep a nominal budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]
load_ff = 5.0

# Macros
[[macro]]
name = "lsr_lane"
lef = "$build/lsr_lane/lsr_lane.lef"
gds = "$build/lsr_lane/6_final.gds"
lib = { slow = "$build/lsr_lane/lsr_lane_ss.lib", typical = "$build/lsr_lane/lsr_lane_tt.lib", fast = "$build/lsr_lane/lsr_lane_ff.lib" }

# The kit's model ORs a write into the old word; the testbench's model replaces it
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Crossings into the lanes, each synchronized inside its lane
[[crossing]]
scheme = "other"
from = ["tx*_afull"]
reason = "each almost-full flag goes straight to its lane, whose own sign-off checks the two-flop synchronizer behind the pin"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "each lane synchronizes the core reset inside, which the lane's own sign-off checks"

# Resets, released through a synchronizer in every domain that they clear
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n", "hrst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through lsr_reset_sync in each domain; where a reset of another domain qualifies a load of state that it does not clear, a second two-flop synchronizer retimes its assertion first, which the project's reset load check confirms"

# Token, read request and read data FIFOs between noc_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.u_*_fifo.wr_gray", "u_fetch.u_*_fifo.rd_gray"]
reason = "Gray-coded write and read pointers of the three asynchronous FIFOs, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.u_*_fifo.storage*"]
reason = "FIFO words, read only while the synchronized write pointer shows them written"

# Handshake toggles and levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_pose.u_capture.xfer_req", "u_pose.u_receive.xfer_ack", "u_regs.u_config.cfg_req", "u_regs.u_file.cfg_ack", "u_regs.u_file.commit", "u_regs.u_file.enable", "u_regs.u_status_core.xfer_req", "u_regs.u_status_hclk.xfer_ack"]
reason = "request and acknowledge of the pose, configuration and status handshakes, and the enable and commit levels"

# Data that a handshake holds still while the other side takes it
[[crossing]]
scheme = "qualified"
from = ["u_pose.u_capture.xfer_data"]
reason = "the pose sample, taken in core_clk when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.hold_*"]
reason = "the held configuration, taken in core_clk once the synchronized acknowledge arrives, and unchanged until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_core.xfer_running", "u_regs.u_status_core.xfer_repeat", "u_regs.u_status_core.xfer_repeats", "u_regs.u_status_core.xfer_frame_done", "u_regs.u_status_core.xfer_frames", "u_regs.u_status_core.xfer_busy"]
reason = "the status words, taken in hclk when the synchronized request toggles"

# Ports whose value or use the interface fixes
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every AHB-Lite transfer answers OKAY without an error response (Top level, AHB-Lite port)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read starts on a 16-byte boundary, the width of a beat"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst has at most 16 beats (ARLEN 15), so the high bits of ARLEN stay 0"

[[allow]]
what = "constant_output"
names = ["axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "every read is an INCR burst of 16-byte beats (ARSIZE 4, ARBURST 1)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "registers are written whole whatever HSIZE says, the byte offset is ignored, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY (Top level, AHB-Lite port)"

[[allow]]
what = "unread_input"
names = ["tok_data[12]", "tok_data[13]", "tok_data[14]", "tok_data[15]", "tok_data[16]", "tok_data[17]", "tok_data[18]", "tok_data[19]", "tok_data[30]", "tok_data[31]"]
reason = "bits 19:12 and 31:30 of a completion token are reserved and 0 (interface, Completion tokens)"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "a read beat fails its row on SLVERR or DECERR, which bit 1 tells apart from OKAY; EXOKAY never answers a normal read"

# Scan
# The stitching rewires each lane's scan inputs after placement. A lane reads
# them only while scan_en is 1, so they are held at 0 for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low, and each lane's scan inputs are read only in shift"

# Power over the workload's load window, fed from the bump grid on M9: VDD
# bumps every 50 um from x = 25 um, VSS bumps between them, rows every 50 um
# from y = 25 um, three points on the strap under each bump. The sources are
# generated by scripts/bump_sources.py 969.408 285.12 for the die of the
# floorplan.
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 525.0, 19.0], ["M9", 525.0, 25.0], ["M9", 525.0, 31.0],
  ["M9", 575.0, 19.0], ["M9", 575.0, 25.0], ["M9", 575.0, 31.0],
  ["M9", 625.0, 19.0], ["M9", 625.0, 25.0], ["M9", 625.0, 31.0],
  ["M9", 675.0, 19.0], ["M9", 675.0, 25.0], ["M9", 675.0, 31.0],
  ["M9", 725.0, 19.0], ["M9", 725.0, 25.0], ["M9", 725.0, 31.0],
  ["M9", 775.0, 19.0], ["M9", 775.0, 25.0], ["M9", 775.0, 31.0],
  ["M9", 825.0, 19.0], ["M9", 825.0, 25.0], ["M9", 825.0, 31.0],
  ["M9", 875.0, 19.0], ["M9", 875.0, 25.0], ["M9", 875.0, 31.0],
  ["M9", 925.0, 19.0], ["M9", 925.0, 25.0], ["M9", 925.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 525.0, 69.0], ["M9", 525.0, 75.0], ["M9", 525.0, 81.0],
  ["M9", 575.0, 69.0], ["M9", 575.0, 75.0], ["M9", 575.0, 81.0],
  ["M9", 625.0, 69.0], ["M9", 625.0, 75.0], ["M9", 625.0, 81.0],
  ["M9", 675.0, 69.0], ["M9", 675.0, 75.0], ["M9", 675.0, 81.0],
  ["M9", 725.0, 69.0], ["M9", 725.0, 75.0], ["M9", 725.0, 81.0],
  ["M9", 775.0, 69.0], ["M9", 775.0, 75.0], ["M9", 775.0, 81.0],
  ["M9", 825.0, 69.0], ["M9", 825.0, 75.0], ["M9", 825.0, 81.0],
  ["M9", 875.0, 69.0], ["M9", 875.0, 75.0], ["M9", 875.0, 81.0],
  ["M9", 925.0, 69.0], ["M9", 925.0, 75.0], ["M9", 925.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0],
  ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0],
  ["M9", 525.0, 119.0], ["M9", 525.0, 125.0], ["M9", 525.0, 131.0],
  ["M9", 575.0, 119.0], ["M9", 575.0, 125.0], ["M9", 575.0, 131.0],
  ["M9", 625.0, 119.0], ["M9", 625.0, 125.0], ["M9", 625.0, 131.0],
  ["M9", 675.0, 119.0], ["M9", 675.0, 125.0], ["M9", 675.0, 131.0],
  ["M9", 725.0, 119.0], ["M9", 725.0, 125.0], ["M9", 725.0, 131.0],
  ["M9", 775.0, 119.0], ["M9", 775.0, 125.0], ["M9", 775.0, 131.0],
  ["M9", 825.0, 119.0], ["M9", 825.0, 125.0], ["M9", 825.0, 131.0],
  ["M9", 875.0, 119.0], ["M9", 875.0, 125.0], ["M9", 875.0, 131.0],
  ["M9", 925.0, 119.0], ["M9", 925.0, 125.0], ["M9", 925.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0],
  ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
  ["M9", 525.0, 169.0], ["M9", 525.0, 175.0], ["M9", 525.0, 181.0],
  ["M9", 575.0, 169.0], ["M9", 575.0, 175.0], ["M9", 575.0, 181.0],
  ["M9", 625.0, 169.0], ["M9", 625.0, 175.0], ["M9", 625.0, 181.0],
  ["M9", 675.0, 169.0], ["M9", 675.0, 175.0], ["M9", 675.0, 181.0],
  ["M9", 725.0, 169.0], ["M9", 725.0, 175.0], ["M9", 725.0, 181.0],
  ["M9", 775.0, 169.0], ["M9", 775.0, 175.0], ["M9", 775.0, 181.0],
  ["M9", 825.0, 169.0], ["M9", 825.0, 175.0], ["M9", 825.0, 181.0],
  ["M9", 875.0, 169.0], ["M9", 875.0, 175.0], ["M9", 875.0, 181.0],
  ["M9", 925.0, 169.0], ["M9", 925.0, 175.0], ["M9", 925.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0],
  ["M9", 375.0, 219.0], ["M9", 375.0, 225.0], ["M9", 375.0, 231.0],
  ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0],
  ["M9", 475.0, 219.0], ["M9", 475.0, 225.0], ["M9", 475.0, 231.0],
  ["M9", 525.0, 219.0], ["M9", 525.0, 225.0], ["M9", 525.0, 231.0],
  ["M9", 575.0, 219.0], ["M9", 575.0, 225.0], ["M9", 575.0, 231.0],
  ["M9", 625.0, 219.0], ["M9", 625.0, 225.0], ["M9", 625.0, 231.0],
  ["M9", 675.0, 219.0], ["M9", 675.0, 225.0], ["M9", 675.0, 231.0],
  ["M9", 725.0, 219.0], ["M9", 725.0, 225.0], ["M9", 725.0, 231.0],
  ["M9", 775.0, 219.0], ["M9", 775.0, 225.0], ["M9", 775.0, 231.0],
  ["M9", 825.0, 219.0], ["M9", 825.0, 225.0], ["M9", 825.0, 231.0],
  ["M9", 875.0, 219.0], ["M9", 875.0, 225.0], ["M9", 875.0, 231.0],
  ["M9", 925.0, 219.0], ["M9", 925.0, 225.0], ["M9", 925.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
  ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0],
  ["M9", 275.0, 269.0], ["M9", 275.0, 275.0], ["M9", 275.0, 281.0],
  ["M9", 325.0, 269.0], ["M9", 325.0, 275.0], ["M9", 325.0, 281.0],
  ["M9", 375.0, 269.0], ["M9", 375.0, 275.0], ["M9", 375.0, 281.0],
  ["M9", 425.0, 269.0], ["M9", 425.0, 275.0], ["M9", 425.0, 281.0],
  ["M9", 475.0, 269.0], ["M9", 475.0, 275.0], ["M9", 475.0, 281.0],
  ["M9", 525.0, 269.0], ["M9", 525.0, 275.0], ["M9", 525.0, 281.0],
  ["M9", 575.0, 269.0], ["M9", 575.0, 275.0], ["M9", 575.0, 281.0],
  ["M9", 625.0, 269.0], ["M9", 625.0, 275.0], ["M9", 625.0, 281.0],
  ["M9", 675.0, 269.0], ["M9", 675.0, 275.0], ["M9", 675.0, 281.0],
  ["M9", 725.0, 269.0], ["M9", 725.0, 275.0], ["M9", 725.0, 281.0],
  ["M9", 775.0, 269.0], ["M9", 775.0, 275.0], ["M9", 775.0, 281.0],
  ["M9", 825.0, 269.0], ["M9", 825.0, 275.0], ["M9", 825.0, 281.0],
  ["M9", 875.0, 269.0], ["M9", 875.0, 275.0], ["M9", 875.0, 281.0],
  ["M9", 925.0, 269.0], ["M9", 925.0, 275.0], ["M9", 925.0, 281.0],
]
sources.VSS = [
  ["M9", 50.0, 19.0], ["M9", 50.0, 25.0], ["M9", 50.0, 31.0],
  ["M9", 100.0, 19.0], ["M9", 100.0, 25.0], ["M9", 100.0, 31.0],
  ["M9", 150.0, 19.0], ["M9", 150.0, 25.0], ["M9", 150.0, 31.0],
  ["M9", 200.0, 19.0], ["M9", 200.0, 25.0], ["M9", 200.0, 31.0],
  ["M9", 250.0, 19.0], ["M9", 250.0, 25.0], ["M9", 250.0, 31.0],
  ["M9", 300.0, 19.0], ["M9", 300.0, 25.0], ["M9", 300.0, 31.0],
  ["M9", 350.0, 19.0], ["M9", 350.0, 25.0], ["M9", 350.0, 31.0],
  ["M9", 400.0, 19.0], ["M9", 400.0, 25.0], ["M9", 400.0, 31.0],
  ["M9", 450.0, 19.0], ["M9", 450.0, 25.0], ["M9", 450.0, 31.0],
  ["M9", 500.0, 19.0], ["M9", 500.0, 25.0], ["M9", 500.0, 31.0],
  ["M9", 550.0, 19.0], ["M9", 550.0, 25.0], ["M9", 550.0, 31.0],
  ["M9", 600.0, 19.0], ["M9", 600.0, 25.0], ["M9", 600.0, 31.0],
  ["M9", 650.0, 19.0], ["M9", 650.0, 25.0], ["M9", 650.0, 31.0],
  ["M9", 700.0, 19.0], ["M9", 700.0, 25.0], ["M9", 700.0, 31.0],
  ["M9", 750.0, 19.0], ["M9", 750.0, 25.0], ["M9", 750.0, 31.0],
  ["M9", 800.0, 19.0], ["M9", 800.0, 25.0], ["M9", 800.0, 31.0],
  ["M9", 850.0, 19.0], ["M9", 850.0, 25.0], ["M9", 850.0, 31.0],
  ["M9", 900.0, 19.0], ["M9", 900.0, 25.0], ["M9", 900.0, 31.0],
  ["M9", 950.0, 19.0], ["M9", 950.0, 25.0], ["M9", 950.0, 31.0],
  ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0],
  ["M9", 100.0, 69.0], ["M9", 100.0, 75.0], ["M9", 100.0, 81.0],
  ["M9", 150.0, 69.0], ["M9", 150.0, 75.0], ["M9", 150.0, 81.0],
  ["M9", 200.0, 69.0], ["M9", 200.0, 75.0], ["M9", 200.0, 81.0],
  ["M9", 250.0, 69.0], ["M9", 250.0, 75.0], ["M9", 250.0, 81.0],
  ["M9", 300.0, 69.0], ["M9", 300.0, 75.0], ["M9", 300.0, 81.0],
  ["M9", 350.0, 69.0], ["M9", 350.0, 75.0], ["M9", 350.0, 81.0],
  ["M9", 400.0, 69.0], ["M9", 400.0, 75.0], ["M9", 400.0, 81.0],
  ["M9", 450.0, 69.0], ["M9", 450.0, 75.0], ["M9", 450.0, 81.0],
  ["M9", 500.0, 69.0], ["M9", 500.0, 75.0], ["M9", 500.0, 81.0],
  ["M9", 550.0, 69.0], ["M9", 550.0, 75.0], ["M9", 550.0, 81.0],
  ["M9", 600.0, 69.0], ["M9", 600.0, 75.0], ["M9", 600.0, 81.0],
  ["M9", 650.0, 69.0], ["M9", 650.0, 75.0], ["M9", 650.0, 81.0],
  ["M9", 700.0, 69.0], ["M9", 700.0, 75.0], ["M9", 700.0, 81.0],
  ["M9", 750.0, 69.0], ["M9", 750.0, 75.0], ["M9", 750.0, 81.0],
  ["M9", 800.0, 69.0], ["M9", 800.0, 75.0], ["M9", 800.0, 81.0],
  ["M9", 850.0, 69.0], ["M9", 850.0, 75.0], ["M9", 850.0, 81.0],
  ["M9", 900.0, 69.0], ["M9", 900.0, 75.0], ["M9", 900.0, 81.0],
  ["M9", 950.0, 69.0], ["M9", 950.0, 75.0], ["M9", 950.0, 81.0],
  ["M9", 50.0, 119.0], ["M9", 50.0, 125.0], ["M9", 50.0, 131.0],
  ["M9", 100.0, 119.0], ["M9", 100.0, 125.0], ["M9", 100.0, 131.0],
  ["M9", 150.0, 119.0], ["M9", 150.0, 125.0], ["M9", 150.0, 131.0],
  ["M9", 200.0, 119.0], ["M9", 200.0, 125.0], ["M9", 200.0, 131.0],
  ["M9", 250.0, 119.0], ["M9", 250.0, 125.0], ["M9", 250.0, 131.0],
  ["M9", 300.0, 119.0], ["M9", 300.0, 125.0], ["M9", 300.0, 131.0],
  ["M9", 350.0, 119.0], ["M9", 350.0, 125.0], ["M9", 350.0, 131.0],
  ["M9", 400.0, 119.0], ["M9", 400.0, 125.0], ["M9", 400.0, 131.0],
  ["M9", 450.0, 119.0], ["M9", 450.0, 125.0], ["M9", 450.0, 131.0],
  ["M9", 500.0, 119.0], ["M9", 500.0, 125.0], ["M9", 500.0, 131.0],
  ["M9", 550.0, 119.0], ["M9", 550.0, 125.0], ["M9", 550.0, 131.0],
  ["M9", 600.0, 119.0], ["M9", 600.0, 125.0], ["M9", 600.0, 131.0],
  ["M9", 650.0, 119.0], ["M9", 650.0, 125.0], ["M9", 650.0, 131.0],
  ["M9", 700.0, 119.0], ["M9", 700.0, 125.0], ["M9", 700.0, 131.0],
  ["M9", 750.0, 119.0], ["M9", 750.0, 125.0], ["M9", 750.0, 131.0],
  ["M9", 800.0, 119.0], ["M9", 800.0, 125.0], ["M9", 800.0, 131.0],
  ["M9", 850.0, 119.0], ["M9", 850.0, 125.0], ["M9", 850.0, 131.0],
  ["M9", 900.0, 119.0], ["M9", 900.0, 125.0], ["M9", 900.0, 131.0],
  ["M9", 950.0, 119.0], ["M9", 950.0, 125.0], ["M9", 950.0, 131.0],
  ["M9", 50.0, 169.0], ["M9", 50.0, 175.0], ["M9", 50.0, 181.0],
  ["M9", 100.0, 169.0], ["M9", 100.0, 175.0], ["M9", 100.0, 181.0],
  ["M9", 150.0, 169.0], ["M9", 150.0, 175.0], ["M9", 150.0, 181.0],
  ["M9", 200.0, 169.0], ["M9", 200.0, 175.0], ["M9", 200.0, 181.0],
  ["M9", 250.0, 169.0], ["M9", 250.0, 175.0], ["M9", 250.0, 181.0],
  ["M9", 300.0, 169.0], ["M9", 300.0, 175.0], ["M9", 300.0, 181.0],
  ["M9", 350.0, 169.0], ["M9", 350.0, 175.0], ["M9", 350.0, 181.0],
  ["M9", 400.0, 169.0], ["M9", 400.0, 175.0], ["M9", 400.0, 181.0],
  ["M9", 450.0, 169.0], ["M9", 450.0, 175.0], ["M9", 450.0, 181.0],
  ["M9", 500.0, 169.0], ["M9", 500.0, 175.0], ["M9", 500.0, 181.0],
  ["M9", 550.0, 169.0], ["M9", 550.0, 175.0], ["M9", 550.0, 181.0],
  ["M9", 600.0, 169.0], ["M9", 600.0, 175.0], ["M9", 600.0, 181.0],
  ["M9", 650.0, 169.0], ["M9", 650.0, 175.0], ["M9", 650.0, 181.0],
  ["M9", 700.0, 169.0], ["M9", 700.0, 175.0], ["M9", 700.0, 181.0],
  ["M9", 750.0, 169.0], ["M9", 750.0, 175.0], ["M9", 750.0, 181.0],
  ["M9", 800.0, 169.0], ["M9", 800.0, 175.0], ["M9", 800.0, 181.0],
  ["M9", 850.0, 169.0], ["M9", 850.0, 175.0], ["M9", 850.0, 181.0],
  ["M9", 900.0, 169.0], ["M9", 900.0, 175.0], ["M9", 900.0, 181.0],
  ["M9", 950.0, 169.0], ["M9", 950.0, 175.0], ["M9", 950.0, 181.0],
  ["M9", 50.0, 219.0], ["M9", 50.0, 225.0], ["M9", 50.0, 231.0],
  ["M9", 100.0, 219.0], ["M9", 100.0, 225.0], ["M9", 100.0, 231.0],
  ["M9", 150.0, 219.0], ["M9", 150.0, 225.0], ["M9", 150.0, 231.0],
  ["M9", 200.0, 219.0], ["M9", 200.0, 225.0], ["M9", 200.0, 231.0],
  ["M9", 250.0, 219.0], ["M9", 250.0, 225.0], ["M9", 250.0, 231.0],
  ["M9", 300.0, 219.0], ["M9", 300.0, 225.0], ["M9", 300.0, 231.0],
  ["M9", 350.0, 219.0], ["M9", 350.0, 225.0], ["M9", 350.0, 231.0],
  ["M9", 400.0, 219.0], ["M9", 400.0, 225.0], ["M9", 400.0, 231.0],
  ["M9", 450.0, 219.0], ["M9", 450.0, 225.0], ["M9", 450.0, 231.0],
  ["M9", 500.0, 219.0], ["M9", 500.0, 225.0], ["M9", 500.0, 231.0],
  ["M9", 550.0, 219.0], ["M9", 550.0, 225.0], ["M9", 550.0, 231.0],
  ["M9", 600.0, 219.0], ["M9", 600.0, 225.0], ["M9", 600.0, 231.0],
  ["M9", 650.0, 219.0], ["M9", 650.0, 225.0], ["M9", 650.0, 231.0],
  ["M9", 700.0, 219.0], ["M9", 700.0, 225.0], ["M9", 700.0, 231.0],
  ["M9", 750.0, 219.0], ["M9", 750.0, 225.0], ["M9", 750.0, 231.0],
  ["M9", 800.0, 219.0], ["M9", 800.0, 225.0], ["M9", 800.0, 231.0],
  ["M9", 850.0, 219.0], ["M9", 850.0, 225.0], ["M9", 850.0, 231.0],
  ["M9", 900.0, 219.0], ["M9", 900.0, 225.0], ["M9", 900.0, 231.0],
  ["M9", 950.0, 219.0], ["M9", 950.0, 225.0], ["M9", 950.0, 231.0],
  ["M9", 50.0, 269.0], ["M9", 50.0, 275.0], ["M9", 50.0, 281.0],
  ["M9", 100.0, 269.0], ["M9", 100.0, 275.0], ["M9", 100.0, 281.0],
  ["M9", 150.0, 269.0], ["M9", 150.0, 275.0], ["M9", 150.0, 281.0],
  ["M9", 200.0, 269.0], ["M9", 200.0, 275.0], ["M9", 200.0, 281.0],
  ["M9", 250.0, 269.0], ["M9", 250.0, 275.0], ["M9", 250.0, 281.0],
  ["M9", 300.0, 269.0], ["M9", 300.0, 275.0], ["M9", 300.0, 281.0],
  ["M9", 350.0, 269.0], ["M9", 350.0, 275.0], ["M9", 350.0, 281.0],
  ["M9", 400.0, 269.0], ["M9", 400.0, 275.0], ["M9", 400.0, 281.0],
  ["M9", 450.0, 269.0], ["M9", 450.0, 275.0], ["M9", 450.0, 281.0],
  ["M9", 500.0, 269.0], ["M9", 500.0, 275.0], ["M9", 500.0, 281.0],
  ["M9", 550.0, 269.0], ["M9", 550.0, 275.0], ["M9", 550.0, 281.0],
  ["M9", 600.0, 269.0], ["M9", 600.0, 275.0], ["M9", 600.0, 281.0],
  ["M9", 650.0, 269.0], ["M9", 650.0, 275.0], ["M9", 650.0, 281.0],
  ["M9", 700.0, 269.0], ["M9", 700.0, 275.0], ["M9", 700.0, 281.0],
  ["M9", 750.0, 269.0], ["M9", 750.0, 275.0], ["M9", 750.0, 281.0],
  ["M9", 800.0, 269.0], ["M9", 800.0, 275.0], ["M9", 800.0, 281.0],
  ["M9", 850.0, 269.0], ["M9", 850.0, 275.0], ["M9", 850.0, 281.0],
  ["M9", 900.0, 269.0], ["M9", 900.0, 275.0], ["M9", 900.0, 281.0],
  ["M9", 950.0, 269.0], ["M9", 950.0, 275.0], ["M9", 950.0, 281.0],
]
