kind = "block"
kit = "asap7"
cells = 40000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 4900.0
