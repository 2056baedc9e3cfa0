include = ["signoff/rics.limits.toml", "signoff/block.toml"]

# clk_core at 120 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
