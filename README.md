# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz, `clk_tdc` 80 MHz, `pclk` 50 MHz) and nine SRAM macros.

![Routed layout, release 1.1 (route-09)](runs/route-09-small.png)

The picture shows the routed block of release 1.1 (run route-09): the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie.

## Release 1.1

Version 1.1 is the design and flow of commit f928e85. Its database was built by route-09, `make signoff` from a fresh clone of commit a39ffba beside the locked limits, with an empty build folder and an empty HOME. Commit f928e85 changes only the hand-off constraints (one file per mode and corner) and their check, which route-09's view check had failed by 7 ps. Route-10 is `make signoff SIGNOFF_FLAGS=--record` at f928e85 in route-09's build folder: every stage whose inputs were unchanged was kept, the views, own checks and pin orders were made again, and the whole sign-off ran. It gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record had nothing to judge, record writing runs/signoff.csv), and every own script passed: the skew table, the hold-buffer share, the scan shift and reset simulations, the floorplan check, the view and abstract checks and the pin orders. Route-10 did not start from an empty build folder. The commits after f928e85 change only `README.md`, `doc/`, the run records in `runs/` (with `runs/signoff.csv`, which route-10 wrote) and `flow/route_plan.tcl` (a measurement that no build step runs).

Changes from release 1.0 (design and flow of commit e46fa4e, documented at commit 47bbccf):

- The core grid has horizontal Metal5 straps over the standard-cell rows, 2.0 um wide at 75.6 um per net, each in the middle of a row between two rails, besides the TopMetal1 straps and the macro grid (specification, Floorplan). Release 1.0 drew Metal5 over the macros only. The cause of the grid generator's PDN-0179 is in runs/route-08.rst.
- `make check-floorplan` holds every row to a Metal5 strap of each net. It was seen failing on route-06's placement, which has none.
- A clock-trunk tap with fewer sinks than one leaf cluster is removed and its sinks join the nearest tap (route-08's east tap held one flip-flop, 0.65 ns early).
- The hand-off constraints are written for each mode and corner (`rics_MODE_CORNER.sdc`).
- `make route-plan` measures global route of the clocked placement, and on the final database the routed Metal5 wire and the clock trunk's clearance to the straps.
- The block keeps a fixed 1% of the 3% IR-drop limit on each rail, and the chip 2% (integration notes, Supply).
- `make signoff` passes `SIGNOFF_FLAGS` to the sign-off run.

The installed `signoff` command (version 1.6d) is the sign-off tool that the project needs. Only its SIGNOFF PASS counts as signed off.

## Targets and results

Figures are from release 1.1: the own scripts' figures from route-09 and route-10 (records in runs/route-09.rst and runs/route-10.rst), and the sign-off figures from route-10's `signoff run signoff/rics.toml` on the same database.

| target | limit | measured (route-09, route-10) |
|---|---|---|
| setup, slow corner | WNS >= 0 | func: clk_core +1.012 ns, clk_tdc +0.208 ns, pclk +4.892 ns; shift: +24.292 ns |
| hold, slow and fast corners, func and shift | WNS >= 0 | fast: +0.057 ns (func and shift); slow: +0.158 ns (func and shift) |
| clk_core insertion delay | <= 2.7 ns | 2.040 ns slow, 0.931 ns fast |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.431 ns slow, 0.220 ns fast |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.273 to 0.388 ns slow, 0.139 to 0.226 ns fast |
| clk_core loops | scheduled skew or a stated reason | three loops measured on each side at both corners, all on the common arrival (doc/skew_table.rst) |
| hold buffers | < 8% of standard-cell area | 3.54% (delay cells on macro inputs included) |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes; sign-off sdc and constrained checks pass |
| starting utilization | 52% | 52.0% at floorplan; 53.0% placed without ties and fill (floorplan check) |
| outline | rectangle near 4.5:1; die area at most 3,414,000 um2 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um, 3,413,481 um2 |
| pins and layers | TDC south, host north, APB, clocks and scan west; signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | floorplan and abstract checks pass; Metal5 straps over every row (floorplan check) |
| static IR drop | <= 3% per rail, of which the block keeps 1% (12 mV) | 0.98 mV on VDD, 0.97 mV on VSS (0.082%), each rail fed over its 51 TopMetal1 pin shapes, at 49.4 mW on the workload |
| line cycles | <= 33,792 | 33,446, bench workload run |
| coverage of the RTL | 90% of lines and branches | 99.6% of lines, 98.3% of branches |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control (95%) |
| cells | about 30,000, ceiling 60,000 | 31,715 logic cells (sign-off count), 40,100 placed cells with buffers, ties and hold cells |

## Hand-off views

`make views` writes the views of the routed block into `build/flow/views/`, and `make check-views pin-order` checks them and writes the pin orders.

| file | contents |
|---|---|
| `rics.lef` | abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `rics.v` | netlist of the routed block |
| `rics.gds` | layout, with the kit's cell and SRAM layouts |
| `rics_MODE_CORNER.sdc` | constraints of each mode and corner, generated from `constraints/` with every port budget's reference register written out for that corner, readable in a plain OpenSTA session |
| `rics_CORNER.lib` | timing model of `func` mode, one corner a session (slow_1p08V_125C, fast_1p32V_m40C) |
| `rics_CORNER.spef` | parasitics extracted from the routed layout |

doc/integration.rst gives the outline, supply, clocks, resets, port budgets, scan and SRAMs for the chip, doc/pins.rst the pin orders (generated), and doc/skew_table.rst the skew table (generated).

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, placement, floorplan and weight-table pin checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each saved as a database in `build/flow/` |
| `make route-plan` | global route of the clocked placement with setup, hold and the Metal5 use of the channel, to judge a change before detailed routing |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-table-pins` | traces every weight-table pin to a flip-flop without reset |
| `make scan`, `cts`, `route`, `eco`, `final`, `gds` | scan stitching, clock tree and repair, routing, the hold and offset ECO on the routed database, final database and GDS |
| `make final-reports`, `loop-slack`, `skew-table`, `hold-share`, `scan-sim`, `reset-sim` | timing of the routed block per mode and corner, slack around the clk_core loops, the skew table (also written to doc/skew_table.rst), the hold-buffer share, the scan shift simulation and the four-state reset simulation |
| `make all-flow` | every flow result, from synthesis to GDS and the checks above |
| `make views`, `check-views`, `pin-order` | hand-off views, their check against the flow's reports and the abstract's check, and the pin orders in doc/pins.rst |
| `make signoff` | `make all-flow views check-views pin-order`, then the whole `signoff run signoff/rics.toml`; fails if any of them fails. At 8 threads route-07 took 87 minutes from an empty build folder (flow 39, sign-off 48), and route-09's flow took 40 minutes. `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |

The block is flat, so timing across levels needs no script of its own: sign-off times the whole block.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, generated vectors in `tb/vectors/` |
| `model/` | bit-accurate reference model in Python |
| `tests/` | model tests, unit bench, own checks, inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow's Tcl library and stage scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin orders, skew table |
| `runs/` | table of runs and a record of each run that decided something |

## Status

The RTL is frozen at `LANES` = 4 from commit fc7af54 on. Further RTL changes come as ECOs on the frozen design. The outline at freeze is core 3,849.6 x 858.06 um (3,303,188 um2) and die 3,870.16 x 882.0 um (3,413,481 um2), now a goal of the locked limits.

Closed in release 1.1:

- The whole `signoff run signoff/rics.toml` of route-10 (both modes, slow, typical and fast corners) gave SIGNOFF PASS: 29 checks passed, among them lock, the power grid, setup and hold in both modes at all three corners (typical: setup +2.844 ns, hold +0.111 ns), electrical limits, crossings, equivalence, gate-level simulation, power and static IR drop, routing, antennas, DRC (0 violations, density not checked) and LVS (the kit's SRAMs as black boxes). The pending list is empty.
- Every own script passed in the same run: the skew table, the hold-buffer share, the scan shift simulation, the reset simulation, the floorplan check with the Metal5 straps, the hand-off view and abstract checks and the pin orders.
- Requirement 5 in full: Metal5 and TopMetal1 grid over the rows, supply pins on TopMetal1 only, nothing on TopMetal2, signals on Metal1 to Metal5.

Open:

- The rails connect to TopMetal1 only, through a via stack at each crossing. The Metal5 straps over the rows join the TopMetal1 straps, and no via joins a rail to a Metal5 strap, since the grid generator makes none between shapes that run along each other. With every TopMetal1 pin held at the supply the straps carry almost no current, so sign-off's drop shows little of what they add.
- The router laid one clock-trunk segment 0.69 um from a `VSS` strap, above the trunk's 0.42 um rule. Sign-off holds non-default-rule nets to the LEF's spacing only, so that clearance is the project's own measurement (`make route-plan`).
- The router reads a routed wire back at the layer's default width whatever its non-default rule. The ECO works round it by holding every such net as special wiring while it routes. Whether a new net keeps the rule's spacing from held wiring was not tested.
- Three mutants survive in the sign-off draw. Two have no port-visible effect that the specification fixes. The third (the overflow event sender's pending flag) is caught by the bench run `overflow`, which stays outside the sign-off list because of its length (verification plan).
- The reset simulation finds unknown control outputs, not missing resets (verification plan).
- Not checked by any run: metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS (black boxes), glitch power, the block's drop under a chip grid that reaches only some of its pins, pin access from a chip-level router, and the Liberty models' arcs against flat timing.
