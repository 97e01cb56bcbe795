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

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "wake_*"
modes = ["func"]
output_ns = [0.0, 0.51]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_payload_gbps"
min = 544.0

[[goal]]
figure = "die_area_um2"
max = 61000.0
