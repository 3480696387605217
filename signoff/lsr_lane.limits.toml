# Meaford-LSR warp lane partition (eight instances), from the specification
kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000 cells of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M6"               # lanes route to M6
top_supply_layer = "M6"        # M7 stays free for the top's routing over the lanes

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714              # 1.40 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 2.857              # core_clk divided by four in the lane
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.021]
