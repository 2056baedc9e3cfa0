# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz or 133 MHz by speed grade, `clk_tdc` 80 MHz, `pclk` 50 MHz), nine SRAM macros and a pool of spare cells for metal-only changes.

![Routed layout, release 2.0 (route-22), spare clusters framed in red](runs/route-22-small.png)

The picture shows the routed block of release 2.0 (run route-22), which release 2.1 keeps in every cell and every base layer: the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie, and the 43 spare clusters framed in red. The wires that release 2.1 adds are drawn in runs/route-23-change.png.

## Release 2.1

Release 2.1 is release 2.0 with one functional change made in the metal and via layers alone (ECO 2), at the chip team's request: `PHOTONS` counts only the photons whose detector is not masked, exactly those that the binner takes into a pixel or drops at the count limit, and `INFO[7:4]` (`REVISION`) reads 2. With `DETECTOR_MASK` at 0 the block behaves as release 2.0 except for `INFO[7:4]` (doc/interface.rst, Release 2.1).

The change is ten spare gates of the west-end clusters `w0`, `w1` and `w3` wired into the function: the counter's enable is built anew from the applied mask and the accepted photon (three gates of `w3`), and the INFO read select (four gates of `w1`) sets read-data bit 5 and clears bit 4 through the two multiplexers of `w0`. No cell is added, removed, moved or resized, no filler is touched, 26 nets and one neighbouring net are routed again, and the new wires stay on Metal1 to Metal4. The base layers of the rebuilt release 2.0 match the digest committed from route-22's database before the ECO runs.

**Masks to order: Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3.** Every layer below Metal1, and Via4, Metal5, TopVia1 and TopMetal1, are those of release 2.0 (`make eco2-gds-compare`, run route-23).

Version 2.1 is the design and flow of commit 4d321df. Its release run, route-23, is `make signoff SIGNOFF_FLAGS=--record ECO2_RUN=route-23` in a fresh clone of 4d321df beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow, 4 for the ECO and 4 jobs for each sign-off run. It rebuilt release 2.0 from synthesis to GDS (database and netlist byte for byte those of route-22), checked its base-layer digest, applied ECO 2, ran every own script on both databases and gave SIGNOFF PASS for `rics` and `rics_133` (29 checks passed each) and for `rics_eco2` and `rics_133_eco2` (30 passed each). It took 103 minutes (build/signoff/times.txt): the release 2.0 flow 33, its own checks and views beside ECO 2's digest, edits, timing, GDS, own checks and views 19, and the four sign-off runs side by side 51.

The RTL, model, testbench, constraints and flow stages of release 2.0 are unchanged in this commit. The floorplan check now takes an ECO's edit report and exempts the spare inputs that it names, and `eco/metal_eco.tcl` gained a query for a net's driver, layers that the new wires must keep off, and reports of the edited nets' wires. ECO 2 lives in `eco/eco2/`: the patch of the RTL, model and tests that make applies to a copy in `build/eco2/`, the edit list for `eco/metal_eco.tcl`, the new photon bench, the committed base-layer digest and the make fragments. `make signoff` no longer runs the trial metal-only change of release 2.0, which ECO 2 has replaced as the proof of the pool; `make trial-signoff` still runs it, and `tests/cases/trial_eco/` stays as a test input.

## Release 2.0

Release 2.0 is a new layout for a new mask set, with the function of release 1.3 (the detector mask of ECO 1 in the RTL) and the pool of 43 spare clusters (780 cells, 9,743 um2). It is rebuilt and signed off by the same `make signoff`, which builds it from synthesis to GDS and signs off `rics` and `rics_133` before ECO 2 is applied; `make all-flow` alone builds it. Its design and flow are those of commit 2af8aa3, whose release run was route-22 (93 minutes, SIGNOFF PASS for both grades); route-23 rebuilt the same database. Release 1.3 (ECO 1 on release 1.2's layout) is rebuilt from its own commit 9f5b962 with `make signoff`.

## Targets and results

The figures are from route-23 (runs/route-23.rst): the own scripts' figures from its reports of the ECO database (`build/eco2/flow/reports/`), and the sign-off figures from its runs `rics_eco2` and `rics_133_eco2`. Where release 2.0's figure of the same run (equal to route-22's) differs, it stands in brackets.

| target | limit | release 2.1 at 120 MHz (`rics_eco2`) | release 2.1 at 133 MHz (`rics_133_eco2`) |
|---|---|---|---|
| setup, slow corner, func | WNS >= 0 | clk_core +1.069 ns, clk_tdc +4.146 ns (+4.143), pclk +5.182 ns (+5.185) | clk_core +0.261 ns, clk_tdc +3.313 ns (+3.310), pclk +4.349 ns (+4.352) |
| setup, fast corner, func | WNS >= 0 | clk_core +3.471 ns, clk_tdc +5.958 ns (+6.036), pclk +7.147 ns (+7.148) | clk_core +2.663 ns, clk_tdc +5.950 ns (+5.949), pclk +6.314 ns (+6.315) |
| setup, shift | WNS >= 0 | slow +24.721 ns (+24.958), fast +27.196 ns (+27.283) | same |
| hold, slow and fast corners, func and shift | WNS >= 0 | fast +0.062 ns, slow +0.164 ns | same |
| new paths (through the edited nets) | WNS >= 0 | setup +4.191 ns slow, hold +0.129 ns fast | same |
| clk_core insertion delay | <= 2.7 ns | 2.033 ns slow, 0.924 ns fast | same tree |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.469 ns slow, 0.208 ns fast | same tree |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.252 to 0.387 ns slow, 0.140 to 0.176 ns fast | same tree |
| clk_core loops | scheduled skew or a stated reason | three loops on the common arrival (doc/skew_table_rics_eco2.rst) | the same (doc/skew_table_rics_133_eco2.rst) |
| hold buffers | < 8% of standard-cell area | 2.59% | same layout |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes | same SDC, period 7.5 ns |
| starting utilization | 52% | 52.15% without the spare pool, 52.44% with it (release 2.0's floorplan) | same |
| outline | rectangle near 4.5:1; die area at most 3,414,000 um2 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um, 3,413,481 um2 | same |
| pins and layers | TDC south, host north, APB, clocks and scan west; signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | pin orders of release 1.1; LEF equal to release 2.0's; floorplan, abstract and pin-order checks pass | same |
| static IR drop | <= 3% per rail, of which the block keeps 1% (12 mV) | 0.99 mV on VDD (0.082%), 0.91 mV on VSS (0.076%), at 50.08 mW on the workload | 1.09 mV on VDD (0.091%), 1.01 mV on VSS (0.084%), at 54.94 mW on the workload with `clk_core` at 7.5 ns |
| line cycles | <= 33,792 | 33,446, bench workload run | same |
| coverage of the RTL | 90% of lines and branches | 99.57% of lines, 98.25% of branches (the copy's RTL, both benches) | same RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | same RTL |
| cells | about 30,000, ceiling 60,000 | 30,593 logic cells in the copy's synthesis (30,556); 39,238 placed cells, the same as release 2.0's | same |
| metal-only change | no cell added, removed, moved or resized; base layers kept | 0, 0, 0, 0; frozen `base_layers`, `placement`, `pins`, `pin_order`, `ports`, `outline`, `clock_tree` 0 changes each; 27 nets rerouted (goal at most 27); 7 masks | same database |
| DRC, LVS | no violation | 0 (sign-off deck), LVS clean with the SRAMs as black boxes | same |

## Hand-off views

`make views` writes the hand-off views of release 2.0 into `build/flow/views/`, and `make eco2-views` those of release 2.1 into `build/eco2/flow/views/`, with the same files; `make check-views` and `make pin-order` check them. The LEF of release 2.1 is release 2.0's, byte for byte (route-23).

| file | contents |
|---|---|
| `rics.lef` | abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `rics.v` | netlist of the routed block, spare cells included |
| `rics.gds` | layout, with the kit's cell and SRAM layouts |
| `GRADE_MODE_CORNER.sdc` | constraints of each grade (`rics`, `rics_133`), mode and corner, generated from `constraints/` with the grade's `clk_core` period and every port budget's reference register written out for that corner, readable in a plain OpenSTA session |
| `GRADE_CORNER.lib` | timing model of `func` mode for each grade, one grade and corner a session (slow_1p08V_125C, fast_1p32V_m40C) |
| `rics_CORNER.spef` | parasitics extracted from the routed layout |

doc/integration.rst gives the outline, supply, clocks and grades, resets, port budgets, scan, SRAMs and spare cells for the chip, what release 2.0 changed and what release 2.1 changes with its masks to order, doc/spare_ledger.rst the spare cells that ECO 2 used and the pool left (generated), doc/pins.rst the pin orders (generated), and doc/skew_table_GRADE.rst and doc/skew_table_GRADE_eco2.rst the skew table of each grade of both releases (generated). Cells named `spare_*` serve metal-only changes and must be kept.

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants`, the mask bench on the RTL, synthesis, placement, floorplan and weight-table pin checks (the spare pool's checks among them), `signoff run --early` of both grades on the placed database, and ECO 2's copy, model tests, new photon bench (on the copy's RTL and, failing, on release 2.0's) and `signoff run --only lock,design,bench` of `rics_eco2` |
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
| `make eco2-copy`, `eco2-test-model`, `eco2-synth` | ECO 2's patched copy in `build/eco2/`, its model tests and its synthesis by the release's script |
| `make eco2-digest`, `eco2-digest-fault` | the rebuilt release's base layers against `eco/eco2/release_2.0.digest`, and the check seen to stop on a copy with one cell moved |
| `make eco2`, `eco2-timing`, `eco2-gds` | the metal-only ECO on the release's final database (after the digest), the whole block's timing at both grades, modes and corners, which must pass before the GDS, and the GDS |
| `make eco2-gds-compare`, `eco2-gds-compare-fault` | the GDS of release 2.1 against release 2.0's layer by layer, with the masks to order, and the comparison seen to fail on an Activ shape and on a moved cell |
| `make eco2-new-tests`, `eco2-new-tests-netlist`, `eco2-new-tests-release` | the new photon bench on the copy's RTL, on the ECO's final netlist, and on release 2.0's RTL, where every run must fail |
| `make eco2-checks`, `eco2-views`, `eco2-picture`, `eco2-ledger`, `eco2-all` | the release's own checks and views on the ECO database with the checks above, the picture of the edited nets, and doc/spare_ledger.rst; `eco2-all` runs them all |
| `make signoff` | release 2.0 from synthesis to GDS; then its own checks and views beside `eco2-all`; then `signoff run` of `rics`, `rics_133`, `rics_eco2` and `rics_133_eco2` side by side with 4 jobs each (logs in `build/signoff/`, times of each part in `build/signoff/times.txt`); fails if any of them fails. `SIGNOFF_FLAGS=--record` writes the figures of all four to runs/signoff.csv. The trial of release 2.0 is no longer part of it |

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
| `eco/` | the metal-only ECO script, its net finder and its checks (digest, timing gate, GDS comparison, new paths, ledger, picture); ECO 2 in `eco/eco2/` |
| `signoff/` | sign-off configuration of each grade of both releases, the shared block part, ECO 2's part, and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin orders, skew tables of both releases, spare ledger |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed in release 2.1 (route-23, commit 4d321df):

- One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, from an empty build folder, gave SIGNOFF PASS for `rics` and `rics_133` (29 checks passed each) and for `rics_eco2` and `rics_133_eco2` (30 passed each), and every own script passed on both databases. The rebuilt release 2.0 gave the committed base-layer digest, and the GDS comparison lists metal and via layers only.
- ECO 2 as a metal-only change: 23 edits with 10 spare gates, 0 cells added, removed, moved or resized, 27 nets routed again (26 edited and one neighbour), 0 router and antenna violations, no new wire on Metal5 or Via4; sign-off's `frozen` with `base_layers`, `placement`, `pins`, `pin_order`, `ports`, `outline` and `clock_tree` kept and an empty except list, `equiv` and `rtl` against the patched copy.
- The design review's R1 to R4: the digest check before the ECO (`make eco2-digest`, seen to stop on a moved cell), the whole-block timing gate before the GDS (`make eco2-timing`, seen to stop on a negative slack), the bounds of the mask program that changes the mask while `RUN` is 1, and every `INFO` check changed in the copy.
- The new photon bench (8 runs) passes on the copy's RTL and on the ECO's final netlist, and every run fails on release 2.0's RTL (`make eco2-new-tests-release`).
- CI: `.ci/run` in a fresh clone of fd9eabd with an empty HOME passed its 18 steps in 591 s (9.9 minutes), and in a fresh clone of 4d321df in 780 s while the release run's flow ran beside it; the commits after 4d321df change only `README.md`, `doc/` and `runs/`.
- The pending list is empty.

Open:

- The edit list names three released cells (the driver of `photon_accepted` by that net, and the `apb_prdata[4]` and `[5]` flip-flops by their register names). A rebuild that renamed them stops the script, and the digest, which includes cell names, stops the ECO before that.
- Duplicated code: `eco/picture.py` repeats the view setup of `flow/picture.py`, `eco/metal_eco.tcl` walks routed wires in three places and repeats the release ECO's handling of the trunk's non-default-rule wires (held as special wiring while it routes), and the new photon bench repeats the port declarations of the locked release bench. They were left as run, since the release commit was signed off with them.
- The stricter antenna deck of the closing notes was not run on the ECO's GDS; the router's check and sign-off's `antenna` passed.
- While the new bench was written, the first `CONTROL` read after `presetn` was seen to complete with one wait state on the RTL, where the interface says that local registers complete with none. The release bench allows up to four, and the new bench follows it. It is not changed in release 2.1, whose RTL change is fixed, and the interface is not yet corrected.
- From release 2.0: starting utilization 52.44% with the pool over the outline's core, 52.68% over the rows' core; the surviving mutants (`binner.sv:166` in the sign-off draw, six of a second draw, `PHOTONS` bit 31, and bit 25 caught only by `make photon-counter`); the mask bench's table-read count only in own targets.
- Not checked by any run: metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS (black boxes), glitch power, the block's drop under a chip grid that reaches only some of its pins, pin access from a chip-level router, and the Liberty models' arcs against flat timing.
