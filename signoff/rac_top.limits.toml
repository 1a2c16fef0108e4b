# Top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the estimate of 20,000 (top level only)

[limits]
ir_drop_pct = 2.0              # this level's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: named entries come first, because the first match binds
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.6779             # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.020]

# Port budgets in the functional mode
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "client*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "line_*"
modes = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload: four 400G clients at 1.6T
[[goal]]
figure = "bench_payload_gbps"
min = 1600

# Outline fixed at RTL freeze (886.896 x 148.50 um, 6:1), from the
# utilization targets on the frozen RTL; it never grows
[[goal]]
figure = "die_area_um2"
max = 131705
