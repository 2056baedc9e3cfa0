include = ["signoff/rics.limits.toml", "signoff/block.toml", "signoff/benches.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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
