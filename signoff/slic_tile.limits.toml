kind = "block"
kit = "asap7"
cells = 52000

[limits]
# Static drop shares 3% per rail with the engine (2.4%)
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline frozen at RTL freeze: 128.52 x 62.64 um
[[goal]]
figure = "die_area_um2"
min = 8050
max = 8051
