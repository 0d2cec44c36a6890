kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6    # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.0

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["scan_shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

# PORTS

[[timing.port]]
name = "ev_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "trig_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "vec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# THROUGHPUT

[[goal]]
figure = "bench_triggers_per_kcycle"
min = 2000

# OUTLINE
# The die at RTL freeze: 2619.54 x 1746.36 um, 3:2 east-west, from the synthesized cell area with scan
# flops and the ten macros at 52% utilization of the core.

[[goal]]
figure = "die_area_um2"
max = 4574700
