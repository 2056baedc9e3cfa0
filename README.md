# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz or 133 MHz by speed grade, `clk_tdc` 80 MHz, `pclk` 50 MHz), nine SRAM macros and a pool of spare cells for metal-only changes.

![Routed layout, release 2.0 (route-22), spare clusters framed in red](runs/route-22-small.png)

The picture shows the routed block of release 2.0 (run route-22): the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie, and the 43 spare clusters framed in red, two staggered rows in the channel, a denser row at the west end and lines in the free ends of the macro rows.

## Release 2.0

Release 2.0 is a new layout for a new mask set. It has the function of release 1.3: the detector mask (`CONTROL[3:2]`, with `INFO[7:4]` `REVISION` reading 1), which release 1.3 added to release 1.2's layout as ECO 1, is now in the RTL. The RTL freeze was opened for that change alone, taking the RTL, model and test parts of ECO 1's patch as route-20 signed them off. `LANES` stays 4, and the outline, pins and pin orders, macro places, power grid, clock plan, port budgets and constraints stay as in release 1.2. Both grades are signed off on one layout.

The layout carries 43 clusters of spare cells (780 cells, 9,743 um2), placed and fixed at the floorplan stage over every row that can hold standard cells. Each holds a scan flip-flop with reset (two at the west end, on `pclk` and `clk_tdc`), two inverters, two NAND2, two NOR2, an AOI21, two MUX2, an XOR2, a buffer of drive 4, two antenna diodes and four tie-low cells. The spare flip-flops are clocked, reset and scanned like their neighbours, and every gate input is tied low. Every standard cell lies within 250 um of a cluster, and the west end holds enough spares for a change of ECO 1's size within 150 um of the registers that ECO 1 touched. The next functional change can be made in the metal and via layers alone, with `eco/metal_eco.tcl` (specification, Spare cells and Metal-only changes). A trial change, `CONTROL[4]` built from spares in cluster `w0`, passed sign-off's equivalence, RTL and frozen checks with the base layers kept, on the release database itself.

Version 2.0 is the design and flow of commit 2af8aa3. Its release run, route-22, is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 2af8aa3 beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow and 4 jobs for each sign-off run. It built the block from synthesis to GDS, passed every own script at both grades, gave SIGNOFF PASS for `rics` and `rics_133` (29 checks passed each), and passed the trial metal-only change's sign-off. It took 93 minutes (build/signoff/times.txt): the flow 35, the own checks and views 16, and the two grades and the trial side by side 42.

Release 1.3 (ECO 1 on release 1.2's layout) is rebuilt from its own commit: `git checkout 9f5b962` and `make signoff`, beside the limits that were locked for it, which builds release 1.2 from synthesis to GDS, applies ECO 1 and signs off all four configurations (144 minutes in route-20).

## Targets and results

The figures are from route-22 (runs/route-22.rst): the own scripts' figures from its flow and checks, and the sign-off figures from its runs `rics` and `rics_133`. Route-20 (release 1.3) is in runs/route-22.rst beside them.

| target | limit | `rics`, 120 MHz | `rics_133`, 133 MHz |
|---|---|---|---|
| setup, slow corner, func | WNS >= 0 | clk_core +1.069 ns, clk_tdc +4.143 ns, pclk +5.185 ns | clk_core +0.261 ns, clk_tdc +3.310 ns, pclk +4.352 ns |
| setup, slow corner, shift | WNS >= 0 | +24.958 ns | +24.958 ns |
| hold, slow and fast corners, func and shift | WNS >= 0 | fast +0.062 ns; slow +0.164 ns | same |
| clk_core insertion delay | <= 2.7 ns | 2.033 ns slow, 0.924 ns fast | same tree |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.469 ns slow, 0.208 ns fast | same tree |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.252 to 0.387 ns slow, 0.140 to 0.176 ns fast | same tree |
| clk_core loops | scheduled skew or a stated reason | three loops on the common arrival (doc/skew_table_rics.rst) | three loops on the common arrival (doc/skew_table_rics_133.rst) |
| hold buffers | < 8% of standard-cell area | 2.59% (delay cells on macro inputs included) | same layout |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes | same SDC, period 7.5 ns |
| starting utilization | 52% | 52.15% without the spare pool, 52.44% with it (below the pool's 52.5%) | same |
| outline | rectangle near 4.5:1; die area at most 3,414,000 um2 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um, 3,413,481 um2 | same |
| pins and layers | TDC south, host north, APB, clocks and scan west; signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | pin orders of release 1.1; floorplan, abstract and pin-order checks pass | same |
| static IR drop | <= 3% per rail, of which the block keeps 1% (12 mV) | 0.99 mV on VDD (0.082%), 0.91 mV on VSS (0.076%), each rail fed over its 51 TopMetal1 pin shapes, at 50.1 mW on the workload | 1.09 mV on VDD (0.091%), 1.01 mV on VSS (0.084%), at 54.9 mW on the workload with `clk_core` at 7.5 ns |
| line cycles | <= 33,792 | 33,446, bench workload run | same (250.8 us a line) |
| coverage of the RTL | 90% of lines and branches | 99.57% of lines, 98.25% of branches | same RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (100%), 19 of 20 in control (95%); a second draw (`--seed 2`) 26 of 30 and 18 of 20, outside sign-off | same RTL |
| cells | about 30,000, ceiling 60,000 | 30,556 logic cells (sign-off count, no spares), 39,238 placed cells with buffers, ties, hold cells and the 780 spares | same |
| spare pool | every cell within 250 um of a cluster; west end within 150 um of ECO 1's registers: 36 gates (7 MUX2), 6 flip-flops, 3 buffers | 43 clusters; farthest cell 213.9 um; west end 68 gates (13 MUX2), 13 flip-flops, 7 buffers | same |
| trial metal-only change | equiv, rtl, frozen with base_layers, routing, antenna, electrical | 13 edits, 0 cells added, removed, resized or moved, 17 nets routed again, 0 router and antenna violations; equiv, rtl, frozen (base_layers kept), routing, antenna, electrical pass | same database |

## Hand-off views

`make views` writes the hand-off views into `build/flow/views/`, and `make check-views` and `make pin-order` check them.

| file | contents |
|---|---|
| `rics.lef` | abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `rics.v` | netlist of the routed block, spare cells included |
| `rics.gds` | layout, with the kit's cell and SRAM layouts |
| `GRADE_MODE_CORNER.sdc` | constraints of each grade (`rics`, `rics_133`), mode and corner, generated from `constraints/` with the grade's `clk_core` period and every port budget's reference register written out for that corner, readable in a plain OpenSTA session |
| `GRADE_CORNER.lib` | timing model of `func` mode for each grade, one grade and corner a session (slow_1p08V_125C, fast_1p32V_m40C) |
| `rics_CORNER.spef` | parasitics extracted from the routed layout |

doc/integration.rst gives the outline, supply, clocks and grades, resets, port budgets, scan, SRAMs and spare cells for the chip and what release 2.0 changed, doc/pins.rst the pin orders (generated), and doc/skew_table_rics.rst and doc/skew_table_rics_133.rst the skew table of each grade (generated). Cells named `spare_*` serve metal-only changes and must be kept.

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants`, the mask bench on the RTL, synthesis, placement, floorplan and weight-table pin checks (the spare pool's checks among them), and `signoff run --early` of both grades on the placed database |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each saved as a database in `build/flow/`; the floorplan stage places the spare pool and reports the starting utilization with and without it |
| `make freeze-pins` | writes `flow/pins.tcl`, the pin orders that the floorplan places, from the pin table of release 1.1 (commit f928e85) |
| `make route-plan` | global route of the clocked placement with setup by kind of path, hold and the Metal5 use of the channel, to judge a change before detailed routing |
| `make check-floorplan`, `check-floorplan-final` | hold the placed (or final) design to the floorplan, scan and spare-pool targets |
| `make spare-faults` | the pool's check seen to fail, on a copy with a spare moved and on one with a tie net of 8 loads |
| `make check-table-pins` | traces every weight-table pin to a flip-flop without reset |
| `make scan`, `cts`, `route`, `eco`, `final`, `gds` | scan stitching, clock tree and repair, routing, the hold and offset ECO on the routed database, final database and GDS |
| `make final-reports`, `loop-slack`, `skew-table`, `hold-share`, `scan-sim`, `reset-sim` | timing of the routed block per grade, mode and corner (in `build/flow/reports/GRADE/`), slack around the clk_core loops per grade, the skew table of each grade (also written to doc/skew_table_GRADE.rst), the hold-buffer share, the scan shift simulation and the four-state reset simulation |
| `make mask-bench`, `mask-bench-synth`, `mask-bench-netlist` | the mask programs with every weight-table read counted, on the RTL, the synthesized and the routed netlist (sign-off's bench and gate-level checks run the same programs through the ports only, since the count reaches inside the macro) |
| `make photon-counter` | the long run of the bench that counts 2^25 + 3 photons, outside sign-off's list for its length (54 s), which catches a stuck bit 25 of `PHOTONS` |
| `make all-flow`, `checks` | every flow result from synthesis to GDS, then every own check of the routed block |
| `make views`, `check-views`, `pin-order`, `picture` | hand-off views, their check against the flow's reports of each grade and the abstract's check, the pin orders in doc/pins.rst after checking them against the frozen orders, and pictures of the routed block with the spare clusters framed |
| `make trial-copy`, `trial-synth`, `trial-eco`, `trial-gds`, `trial-signoff` | the trial metal-only change: the patched copy in `build/trial/`, its synthesis, `eco/metal_eco.tcl` with `tests/cases/trial_eco/edits.txt` on the routed database, its GDS, and its sign-off with `tests/cases/trial_eco/trial.toml` |
| `make signoff` | the flow, every own check and the views, then `signoff run` of `rics` and `rics_133` and the trial's sign-off side by side with 4 jobs each (logs in `build/signoff/`, times of each part in `build/signoff/times.txt`); fails if any of them fails. `SIGNOFF_FLAGS=--record` writes the figures of both grades to runs/signoff.csv |

The block is flat, so timing across levels needs no script of its own: sign-off times the whole block.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the table-read counter of the mask bench, generated vectors in `tb/vectors/` and `tb/mask_vectors/` |
| `model/` | bit-accurate reference model in Python, with the vector generators |
| `tests/` | model tests, unit bench, own checks, the mask bench and trial make fragments, inputs in `tests/cases/` (the trial metal-only change in `tests/cases/trial_eco/`) |
| `constraints/` | SDC for the `func` mode (`clk_core` period from `CORE_PERIOD`) and the `shift` mode |
| `flow/` | the flow's Tcl library and stage scripts, the spare pool among them |
| `eco/` | the metal-only ECO script and its net finder |
| `signoff/` | sign-off configuration of each grade, the shared block part, and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin orders, skew tables |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed in release 2.0:

- One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 2af8aa3, from an empty build folder (route-22), gave SIGNOFF PASS for `rics` and `rics_133`, every own script passed at both grades, and the trial metal-only change passed its sign-off on the same database. Route-22's database is byte for byte that of route-21's rebuilt trial layout.
- ECO 1 is in the RTL, model and tests as route-20 signed it off; both benches run in sign-off's bench and gate-level checks, on the RTL and on the synthesized and final netlists, and the mask bench's table-read count runs on all three by own targets (`make mask-bench`, `mask-bench-synth`, `mask-bench-netlist`).
- The spare pool: 43 clusters placed and fixed at the floorplan stage, held by the floorplan check on the placed and on the final database, which fails on a moved spare and on a tie net of 8 loads (`make spare-faults`). Starting utilization 52.44% with the pool, below 52.5%.
- The trial metal-only change (S3): `CONTROL[4]` from cluster `w0`, 13 edits, no cell added, removed, moved or resized, 17 nets routed again, 0 router and antenna violations; sign-off's `equiv`, `rtl`, `frozen` (with `base_layers`, `placement`, `pins`, `pin_order`, `ports`, `outline`, `clock_tree`), `routing`, `antenna`, `electrical`, `structure`, `placement`, `macros` and `grid` pass.
- The three survivors of the sign-off mutant draw of release 1.3 and four of its second draw are caught by new checks; PHOTONS bit 25 of the second draw by `make photon-counter` outside sign-off.
- CI: `.ci/run` in a fresh clone of d44ce6a with an empty HOME passed its 13 steps in 636 s (10.6 minutes); the later commits change only `README.md`, `doc/` and `runs/`.
- The pending list is empty.

Open:

- Starting utilization is 52.44% with the pool over the outline's core (3,850 x 861.84 um), the measure of the 52% target and of release 1.2's 52.14%. Over the rows' core (3,849.6 x 858.06 um) the same cells give 52.68%, above 52.5%; the floorplan report gives both.
- Surviving mutants: one of the sign-off draw's control logic (`binner.sv:166`) and six of the second draw, five of which change nothing at the ports that the interface fixes, and `PHOTONS` bit 31, which needs 2^31 photons (about an hour of simulation). `PHOTONS` bit 25 is caught only by `make photon-counter`, outside sign-off (doc/verification.rst).
- The metal-only ECO script repeats the release ECO's handling of the trunk's non-default-rule wires (held as special wiring while it routes), since `flow/eco.tcl` is part of the signed-off flow; the two could share one procedure in a later flow change.
- The mask bench's table-read count needs a `bind` into the weight-table macro, so sign-off's runs check the mask programs at the ports only, and a table read for a masked photon is found only by the own targets.
- Not checked by any run: metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS (black boxes), glitch power, the block's drop under a chip grid that reaches only some of its pins, pin access from a chip-level router, and the Liberty models' arcs against flat timing.
- The commits after 2af8aa3 change no flow stage and no RTL: the long `photon_counter` run in the testbench (outside sign-off's list) with its make target and CI step, `README.md`, `doc/`, and the run records.
