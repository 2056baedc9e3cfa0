# ECO 1, the detector mask, on the routed release database: the patched copy that make builds, its synthesis,
# and the ECO's database, judged against the release database
design = "build/eco1/design.json"

[vars]
flow = "build/flow"
eco = "build/eco1/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# the mask's own testbench, from the specification, each run checked against the reference model; the run
# count_limit (2^20 masked photons in one pixel) is left out for its length and runs on its own
[[extra_bench]]
top = "rics_mask_tb"
files = ["build/eco1/tb/rics_mask_tb.sv"]
plusargs = ["+test=detector0", "+test=detector1", "+test=both", "+test=table_enable", "+test=stopped", "+test=running", "+test=reset_tdc", "+test=reset_core", "+test=reset_apb", "+test=registers"]

[[crossing]]
scheme = "qualified"
from = ["u_registers.tdc_config_detector_mask"]
reason = "the detector mask is held data of the clk_tdc configuration handshake, changed only when a request starts and loaded in clk_tdc on the synchronized request, with RUN"

# the release layout keeps its ports, pins, outline, placement and clock tree; release 1.2 has no spare cells,
# so the change is not metal-only and no layer is frozen
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the detector mask to the routed release layout: new cells in free sites, dead gates removed, new flip-flops on the clock tree"
except = [
  # gates of the old read data and photon enables, left without a load once the changed registers take the new logic
  "_27217_", "_27218_", "_27219_", "_27220_", "_27222_", "_27224_", "_27225_", "_27226_", "_27227_",
  "_46289_", "_49481_", "_49482_", "_49483_",
  # the six new flip-flops of the mask, new sinks on leaves of their clocks
  "u_registers.detector_mask[0]$_DFFE_PN0P_", "u_registers.detector_mask[1]$_DFFE_PN0P_",
  "u_registers.tdc_config_detector_mask[0]$_DFFE_PN0P_", "u_registers.tdc_config_detector_mask[1]$_DFFE_PN0P_",
  "u_tdc_port.detector_mask[0]$_DFFE_PN0P_", "u_tdc_port.detector_mask[1]$_DFFE_PN0P_",
  # every clk_tdc leaf within reach of the binner has its 8 sinks, so the two clk_tdc flip-flops get a leaf of
  # their own, on a branch with room at the level of the other leaves
  "eco1_clock_leaf_0",
]

# the ECO's own targets, from its trial run (39 cells added, 13 removed, none resized or moved, 125 nets rerouted)
# no start cell moves: new cells take free sites with every released cell locked
[[goal]]
figure = "cells_moved"
max = 0

# resizing would touch released paths, which the ECO leaves to their release timing
[[goal]]
figure = "cells_resized"
max = 0

# 30 gates and 6 flip-flops of the netlist difference, a fanout buffer, a clock leaf and a reset buffer, with room
# for four delay cells of hold repair on the new paths
[[goal]]
figure = "cells_added"
max = 43

# exactly the gates left dead by the change
[[goal]]
figure = "cells_removed"
max = 13

# the new and touched nets, and neighbours that the router moves, with about a tenth in hand
[[goal]]
figure = "nets_rerouted"
max = 140
