# Anticline-PTC tile: limits from the requirements. Port budgets follow the design.
kind = "block"
kit = "asap7"
cells = 60000                      # twice the 30,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # 3% per rail, shared evenly with the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_tile_latency_cycles"
max = 7
