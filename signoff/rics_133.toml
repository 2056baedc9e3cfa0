include = ["signoff/rics_133.limits.toml", "signoff/block.toml"]

# clk_core at the 133 MHz speed grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
