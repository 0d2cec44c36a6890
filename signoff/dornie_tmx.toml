include = "signoff/dornie_tmx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS BEYOND THE LOCKED ONES
# The BIST status outputs take the vector bus's 3.5 ns, since their receiver sits at the pattern
# sequencer beside it. In scan shift the functional ports keep their functional budgets against the
# 40 ns clocks, so that no port is left untimed in that mode.

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "mbist", "scan_shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ev_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "trig_*"
modes = ["scan_shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "vec_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
