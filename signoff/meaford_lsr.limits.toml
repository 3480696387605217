# Meaford-LSR top level, from the specification
kind = "block"
kit = "asap7"
cells = 180000                 # twice the planned 90,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each lane holds 1%

[routing]
top_layer = "M7"               # the top routes to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0 # each row-strip cache bank

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714              # 1.40 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 2.857              # one per lane, core_clk divided by four
uncertainty_ns = [0.008, 0.021]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # 200 MHz
uncertainty_ns = [0.008, 0.021]

# Interconnect side, noc_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Control and pose side, hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.35]
output_ns = [0.0, 1.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 1.35]
output_ns = [0.0, 1.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Display links: each data and valid edge 714 +- 70 ps from the nearest fwd_clk edge at the pins
[[timing.port]]
name = "tx*_data*"
modes = ["func"]
output_ns = [-0.644, 0.644]
against = "pin"
both_edges = true
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tx*_valid"
modes = ["func"]
output_ns = [-0.644, 0.644]
against = "pin"
both_edges = true
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Warp throughput: busy cycles of the slowest lane for one 32-row slice share with every row resident.
# The requirement accepts P = 1 and 2; a slice takes 32 x 960 / P busy cycles without conflicts, plus
# 20% for bank conflicts: 36,864 at P = 1, the delivered value, and 18,432 at P = 2.
[[goal]]
figure = "bench_slice_cycles"
max = 36864
