# Scheduler partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 130000                 # ceiling: twice the estimate of 65,000

[limits]
ir_drop_pct = 0.5              # this level's share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 0.8 }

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

# Outline fixed at RTL freeze (93.312 x 110.16 um), from 56% utilization
# on the frozen RTL; it never grows
[[goal]]
figure = "die_area_um2"
max = 10280
