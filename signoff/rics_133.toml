include = ["signoff/rics_133.limits.toml", "signoff/block.toml", "signoff/benches.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# clk_core at the 133 MHz speed grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power on the bench workload with clk_core at 7.5 ns; the bench takes the first +period_ns it is given
[power]
mode = "func"
workload = "test=workload +period_ns=7.5"
