include = ["signoff/rics_eco2.limits.toml", "signoff/block.toml", "signoff/eco2_block.toml"]

# clk_core at 120 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power on the bench workload, whose clk_core runs at the sign-off period of 8.333 ns
[power]
mode = "func"
workload = "test=workload"
