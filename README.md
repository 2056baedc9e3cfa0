# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz or 133 MHz by speed grade, `clk_tdc` 80 MHz, `pclk` 50 MHz) and nine SRAM macros.

![Routed layout, release 1.3 (route-20)](runs/route-20-small.png)

The picture shows the routed block of release 1.3 (run route-20): the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie. The cells of ECO 1 are at the west end (runs/route-20-change.png).

## Release 1.3

Release 1.3 is ECO 1, the detector mask, made as a functional ECO on the routed layout of release 1.2. `CONTROL[3:2]` is `DETECTOR_MASK` (bit 2 masks detector 0, bit 3 detector 1, reset 0), and `INFO[7:4]` is `REVISION`, which reads 1. A photon of a masked detector is accepted and counted in `PHOTONS`, but adds nothing to its pixel, reads no table entry and never sets `PHOTON_OVERFLOW`. The mask travels with `RUN` in the configuration transfer and is applied in `clk_tdc` on receipt. No port, pin, clock or mode changes, and software of release 1.2 sees no change as long as it writes `CONTROL[3:2]` as 0 (doc/interface.rst).

The RTL, testbench, model, constraints and flow of release 1.2 are unchanged, and `make all-flow` (or `make signoff`, which also runs the ECO) still builds the release 1.2 database in `build/flow/`. ECO 1 lives in `eco/eco1/`:

- `eco1.patch`, the change to the RTL, model and tests, which `make eco1-copy` applies to a copy in `build/eco1/`, with the mask's own testbench and the release testbench's register-map expectations for `CONTROL[3:2]` and `INFO[7:4]`;
- `compare_netlists.py`, which compares the patched netlist with the release layout's by random simulation of every net and lists the 30 gates and 6 flip-flops that differ, cut at equal nets, and the 13 gates left dead;
- `eco1.tcl`, the ECO script on the release's final database: new cells in freed filler sites beside their loads with every released cell in place, new flip-flops on clock and reset leaves with room (one `clk_tdc` leaf buffer and one reset buffer where none was near), scan stitching next to a neighbour of the same clock, electrical and hold checks of every touched net and new endpoint, incremental routing of the 97 touched nets, and fill of the freed gaps under `eco1_fill_`;
- `signoff/rics_eco1.toml` (120 MHz) and `signoff/rics_133_eco1.toml` (133 MHz), over `signoff/eco1_block.toml` with the patched copy, the frozen comparison against release 1.2 and the ECO's own goals.

Version 1.3 is the design and flow of commit 9f5b962. Its release run, route-20, is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 9f5b962 beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow and 4 jobs for each sign-off run. It built release 1.2 from synthesis to GDS (its final database byte for byte route-18's), applied ECO 1, passed every own script on both databases at both grades, and gave SIGNOFF PASS for `rics` and `rics_133` (29 checks passed each) and for `rics_eco1` and `rics_133_eco1` (30 checks passed each, frozen and goals among them); rebuilt, levels, faults and record had nothing to judge, and the run wrote the rows of all four names to runs/signoff.csv. It took 144 minutes: the release flow with its own checks and views 35, ECO 1 (copy, synthesis, script, GDS) 6, its own checks and views 15, and the four sign-off runs side by side 88. The commits after 9f5b962 change no flow or ECO stage: they correct the new-path report (it took the first path group's worst path, not the worst of all, and was run again on route-20's database), add the mask bench's make targets outside sign-off and their CI step, and change `README.md`, `doc/` and the run records.

## Targets and results

The figures are from route-20 (runs/route-20.rst), on the ECO 1 database that is release 1.3: the own scripts' figures from its flow and checks, and the sign-off figures from its sign-off runs `rics_eco1` and `rics_133_eco1`.

| target | limit | `rics_eco1`, 120 MHz | `rics_133_eco1`, 133 MHz |
|---|---|---|---|
| setup, slow corner, func | WNS >= 0 | clk_core +0.984 ns, clk_tdc +4.353 ns, pclk +4.825 ns | clk_core +0.176 ns, clk_tdc +3.935 ns, pclk +3.992 ns |
| setup, slow corner, shift | WNS >= 0 | +24.230 ns | +24.230 ns |
| hold, slow and fast corners, func and shift | WNS >= 0 | fast +0.047 ns (shift), +0.063 ns (func); slow +0.133 ns | same |
| new paths of ECO 1 | as above | setup +4.353 ns slow (`ph_data[30]` to the table enable register), +5.263 ns from `ph_data[8]`; hold +0.152 ns fast | same |
| clk_core insertion delay | <= 2.7 ns | 2.056 ns slow, 0.938 ns fast | same tree |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.384 ns slow, 0.216 ns fast | same tree |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.255 to 0.366 ns slow, 0.125 to 0.221 ns fast | same tree |
| clk_core loops | scheduled skew or a stated reason | three loops on the common arrival (doc/skew_table_rics_eco1.rst) | three loops on the common arrival (doc/skew_table_rics_133_eco1.rst) |
| hold buffers | < 8% of standard-cell area | 3.12% (delay cells on macro inputs included), one layout | same |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes | same SDC, period 7.5 ns |
| starting utilization | 52% | 52.14% at the floorplan of release 1.2, which the ECO keeps | same |
| outline | rectangle near 4.5:1; die area at most 3,414,000 um2 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um, 3,413,481 um2 | same |
| pins and layers | TDC south, host north, APB, clocks and scan west; signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | pin orders of release 1.1; LEF equal to release 1.2's; floorplan, abstract and pin-order checks pass | same |
| static IR drop | <= 3% per rail, of which the block keeps 1% (12 mV) | 0.96 mV on VDD (0.080%), 1.06 mV on VSS (0.089%), each rail fed over its 51 TopMetal1 pin shapes, at 49.2 mW on the workload | 1.06 mV on VDD (0.089%), 1.18 mV on VSS (0.099%), at 53.9 mW on the workload with `clk_core` at 7.5 ns |
| line cycles | <= 33,792 | 33,446, bench workload run | 33,446 (250.8 us a line) |
| coverage of the RTL | 90% of lines and branches | 99.6% of lines, 98.3% of branches (patched RTL, release testbench and mask bench) | same RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control (95%); the mask's mutants in the draw are caught | same RTL |
| cells | about 30,000, ceiling 60,000 | 30,556 logic cells (sign-off count), 38,619 placed cells with buffers, ties and hold cells | same |
| ECO 1 | frozen ports, pins, pin order, outline, placement and clock tree; own goals | 39 cells added (goal at most 43), 13 removed (at most 13), none resized or moved, 125 nets rerouted (at most 140); except list of 13 dead gates, 6 new flip-flops and 1 leaf buffer | same database |

Release 1.2 (`rics`, `rics_133`) was signed off again on its own database in the same run, with the figures of route-18 (runs/route-18.rst).

## Hand-off views

The hand-off views of release 1.3 are those of the ECO 1 database: `make eco1-views` writes them into `build/eco1/flow/views/` and checks them as the release's are checked, and the views of release 1.2 stay in `build/flow/views/` (`make views`, `make check-views pin-order`). The LEF abstract of release 1.3 equals release 1.2's byte for byte (route-20), so only the netlist, GDS, parasitics, timing models and constraints change for the chip.

| file | contents |
|---|---|
| `rics.lef` | abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `rics.v` | netlist of the routed block |
| `rics.gds` | layout, with the kit's cell and SRAM layouts |
| `GRADE_MODE_CORNER.sdc` | constraints of each grade (`rics`, `rics_133`), mode and corner, generated from `constraints/` with the grade's `clk_core` period and every port budget's reference register written out for that corner, readable in a plain OpenSTA session |
| `GRADE_CORNER.lib` | timing model of `func` mode for each grade, one grade and corner a session (slow_1p08V_125C, fast_1p32V_m40C) |
| `rics_CORNER.spef` | parasitics extracted from the routed layout |

doc/integration.rst gives the outline, supply, clocks and grades, resets, port budgets, scan and SRAMs for the chip and what ECO 1 changed, doc/pins.rst the pin orders (generated), doc/skew_table_rics_eco1.rst and doc/skew_table_rics_133_eco1.rst the skew table of each grade of release 1.3, and doc/skew_table_rics.rst and doc/skew_table_rics_133.rst those of release 1.2 (all generated).

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, placement, floorplan and weight-table pin checks, `signoff run --early` of both grades on the placed database, and for ECO 1 the patched copy, its model tests, all eleven runs of the mask bench, `signoff run signoff/rics_eco1.toml --only lock,design,bench` and the lock of `rics_133_eco1` |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each saved as a database in `build/flow/` |
| `make freeze-pins` | writes `flow/pins.tcl`, the pin orders that the floorplan places, from the pin table of release 1.1 (commit f928e85) |
| `make route-plan` | global route of the clocked placement with setup by kind of path, hold and the Metal5 use of the channel, to judge a change before detailed routing |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-table-pins` | traces every weight-table pin to a flip-flop without reset |
| `make scan`, `cts`, `route`, `eco`, `final`, `gds` | scan stitching, clock tree and repair, routing, the hold and offset ECO on the routed database, final database and GDS |
| `make final-reports`, `loop-slack`, `skew-table`, `hold-share`, `scan-sim`, `reset-sim` | timing of the routed block per grade, mode and corner (in `build/flow/reports/GRADE/`), slack around the clk_core loops per grade, the skew table of each grade (also written to doc/skew_table_GRADE.rst), the hold-buffer share, the scan shift simulation and the four-state reset simulation |
| `make all-flow` | every flow result, from synthesis to GDS and the checks above |
| `make views`, `check-views`, `pin-order`, `picture` | hand-off views, their check against the flow's reports of each grade and the abstract's check, the pin orders in doc/pins.rst after checking them against the frozen orders, and pictures of the routed block |
| `make eco1-copy`, `eco1-synth`, `eco1`, `eco1-gds` | ECO 1: the patched copy in `build/eco1/`, its synthesis, the netlist comparison and ECO script on the release's final database, and the ECO's GDS, in `build/eco1/flow/` |
| `make eco1-checks`, `eco1-views`, `eco1-picture`, `eco1-new-paths` | the release's own checks on the ECO database (final reports, skew tables, hold share, scan shift through every chain, reset simulation, floorplan check), its views, their checks and the pin orders, pictures with the new cells marked, and the new paths' slack per grade, mode and corner |
| `make eco1-test-model`, `eco1-mask-bench`, `eco1-count-limit` | the model tests of the patched copy, the mask bench's ten sign-off runs in Verilator outside sign-off, and its count-limit run, which stays outside the sign-off list for its length (15 s) |
| `make signoff` | the release flow with its own checks and views, ECO 1 with its own checks and views, then `signoff run` of `rics`, `rics_133`, `rics_eco1` and `rics_133_eco1` side by side with 4 jobs each (logs in `build/signoff/NAME.log`, times of each part in `build/signoff/times.txt`); fails if any of them fails. `SIGNOFF_FLAGS=--record` writes the figures of all four to runs/signoff.csv. Route-20 took 144 minutes from an empty build folder (build/signoff/times.txt gives each part) |

The block is flat, so timing across levels needs no script of its own: sign-off times the whole block.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, generated vectors in `tb/vectors/` |
| `model/` | bit-accurate reference model in Python |
| `tests/` | model tests, unit bench, own checks, inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` mode (`clk_core` period from `CORE_PERIOD`) and the `shift` mode |
| `flow/` | the flow's Tcl library and stage scripts |
| `signoff/` | sign-off configuration of each grade and of each grade of ECO 1, the shared block and ECO parts, and the locked limits |
| `eco/eco1/` | ECO 1: the patch of the RTL, model and tests, the netlist comparison, the ECO script and its reports |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin orders, skew tables |
| `runs/` | table of runs and a record of each run that decided something |

## Status

The RTL of release 1.2 is frozen at `LANES` = 4 from commit fc7af54 on, and changes come as ECOs on its routed layout. The outline at freeze is core 3,849.6 x 858.06 um (3,303,188 um2) and die 3,870.16 x 882.0 um (3,413,481 um2), a goal of the locked limits of every grade.

Closed in release 1.3:

- One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 9f5b962, from an empty build folder (route-20), gave SIGNOFF PASS for `rics`, `rics_133`, `rics_eco1` and `rics_133_eco1`, with typical-corner setup +3.167 ns (120 MHz) and +2.359 ns (133 MHz) on the ECO database, power 49.2 and 53.9 mW, DRC 0 (density not checked) and LVS clean (SRAMs as black boxes).
- ECO 1 on release 1.2's database: 30 gates and 6 flip-flops copied from the patched netlist, cut at equal nets (the `apb_prdata` bits took their changed terms only), 13 dead gates removed, a fanout buffer, a `clk_tdc` leaf buffer and a reset buffer added, no released cell moved or resized, 125 nets rerouted, 0 router and antenna violations. Sign-off's frozen comparison passed with the except list of the 13 dead gates, the 6 new flip-flops and the leaf buffer, and the ECO's goals passed.
- Every own script passed on both databases at both grades in route-20: the skew table of each grade (the `clk_core` figures of the ECO database equal route-18's), the hold-buffer share (3.12%), the scan shift simulation through every chain, the reset simulation, the floorplan check, the view check of each grade, mode and corner, the abstract check and the pin orders, which keep release 1.1's table.
- The mask's own testbench (10 runs in the sign-off configurations, and `count_limit` by `make eco1-count-limit`), the model tests of the patched copy, and the release testbench with only its `CONTROL[3:2]` and `INFO[7:4]` expectations changed, all pass on the patched RTL.
- The pending list is empty.

Open:

- The replaced fillers are not in `frozen.except`, as the plan asked (E1), since sign-off counts no fill cell as a start cell and fails an except name that matches no change. They are listed in the ECO's report.
- The mask bench counts table reads through a `bind` into the weight table's macro. Sign-off's design check does not hold an extra bench to its rule against reaching inside the design, and flags the `bind` when the bench is made the design's own (verification plan).
- The plan's E4 bound (the pixel in progress between its values under the two masks) holds only for writes that only set or only clear mask bits with weights of one sign; the interface states the outcome that holds, and the bench checks it.
- The ECO script repeats the release ECO's handling of the trunk's non-default-rule wires (held as special wiring while it routes), since the release flow stays as it is; whether a new net keeps the rule's spacing from held wiring was not tested, and the trunk's clearance to the straps was not measured again on the ECO database.
- As in release 1.2: the worst `clk_core` paths at 7.5 ns are the 32-bit counters' carry chains (+0.176 ns), hold at the fast corner is +0.047 ns in shift mode, three mutants of release 1.2's logic survive in the sign-off draw, and the reset simulation finds unknown control outputs, not missing resets.
- Not checked by any run: metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS (black boxes), glitch power, the block's drop under a chip grid that reaches only some of its pins, pin access from a chip-level router, and the Liberty models' arcs against flat timing.

Release 1.2 (commit 55fe5bd, run route-18) added the 133 MHz grade on the layout of release 1.1; its record is runs/route-18.rst.
