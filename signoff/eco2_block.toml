# ECO 2, the photon counter under the detector mask, as a metal-only change of the release 2.0 layout: the
# patched copy that make builds, its synthesis, and the ECO's database, judged against the release database
design = "build/eco2/design.json"

[vars]
flow = "build/flow"
eco = "build/eco2/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# spare cells rewired alone: the same cells in the same places, and wires changed on the metal and via layers only
[frozen]
start = "$flow/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "ports", "outline", "clock_tree"]
reason = "ECO 2 builds the counter's new enable and the revision's read bits from spare cells by rewiring alone, so every base layer, cell, pin and clock tree connection of release 2.0 stays"

# the ECO's own targets: nothing added, removed, moved or resized, and the rerouted nets of its trial run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the trial run of the edit list on the working build's release database rerouted 26 edited nets and one
# neighbour that the router moved
[[goal]]
figure = "nets_rerouted"
max = 27

# the new tests of ECO 2, from the interface's release 2.1 rules: PHOTONS against the photons taken into pixels
# for each mask and with both bits set, mask changes while RUN is 1, rst_tdc_n and presetn alone with a mask set,
# and the count limit with detector 1 masked; make eco2-new-tests and eco2-new-tests-netlist run them on the
# copy's RTL and on the ECO's final netlist
[[extra_bench]]
top = "rics_photons_tb"
files = ["tb/rics_photons_tb.sv"]
plusargs = ["+test=mask_none", "+test=mask_detector0", "+test=mask_detector1", "+test=mask_both", "+test=mask_change", "+test=reset_tdc", "+test=reset_apb", "+test=count_limit"]
