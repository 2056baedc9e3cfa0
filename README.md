# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz or 133 MHz by speed grade, `clk_tdc` 80 MHz, `pclk` 50 MHz) and nine SRAM macros.

![Routed layout, release 1.2 (route-18)](runs/route-18-small.png)

The picture shows the routed block of release 1.2 (run route-18): the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie.

## Release 1.2

Release 1.2 adds a 133 MHz speed grade on the same layout. One routed database, implemented with `clk_core` at 7.5 ns, is signed off twice: as `rics` (`signoff/rics.toml`, `clk_core` at 8.333 ns, 120 MHz) and as `rics_133` (`signoff/rics_133.toml`, 7.5 ns, 133 MHz). The RTL, `LANES` = 4, the outline, floorplan, macro placement, pin orders and grid are those of release 1.1. The functional constraints of both grades come from `constraints/func.sdc`, which takes the `clk_core` period as the variable `CORE_PERIOD`.

Version 1.2 is the design and flow of commit 55fe5bd. Its release run, route-18, is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 55fe5bd beside the locked limits, with an empty build folder and an empty HOME, at 8 threads. It built the block from synthesis to GDS, passed every own script of both grades, the views and their checks, and gave SIGNOFF PASS for `rics` and for `rics_133` (29 checks passed for each; frozen, rebuilt, levels, faults and record had nothing to judge). The run took 95 minutes: the flow from synthesis to GDS 34, the own checks, views and their checks 15, and the two sign-off runs side by side 46. The commits after 55fe5bd change only `README.md`, `doc/` and the run records in `runs/` (with `runs/signoff.csv`, which route-18 wrote).

Changes from release 1.1 (design and flow of commit f928e85):

- Speed grades `rics` and `rics_133`, each with its sign-off configuration over the shared `signoff/block.toml`, its final reports, loop slack, skew table (`doc/skew_table_rics.rst`, `doc/skew_table_rics_133.rst`), hand-off constraints and timing models. Shift mode is the same in both.
- The flow implements `clk_core` at 7.5 ns. Synthesis maps the logic while the flip-flops still hold their enables, and abc's delay target (5.2 ns) now reaches its mapping commands, which the project's own abc script had left out. The photon counter's enable had been folded into a 28-stage carry chain (release 1.1's thinnest `clk_tdc` path, +0.208 ns). Logic cells went from 31,724 to 30,589.
- The floorplan keeps the outline of RTL freeze and reports the starting utilization of the netlist (52.14%).
- The tree stage repairs setup with 0.15 ns in hand, and a trunk tap with fewer sinks than two buffer levels serve (64) goes (route-11's 32-sink tap was 0.39 ns early).
- `shift` mode has no hold relation between the clocks, whose paths end at functional inputs that shift does not use (route-13's shift hold repair had put 2.6 ns of delay cells on a `clk_core` path).
- `make route-plan` reports the worst setup slack by kind of path, the final reports give hold at the macros' address and data pins, and `make picture` draws the routed block.
- `make signoff` runs both sign-off configurations side by side.
- The floorplan places every pin from the orders of release 1.1 (`flow/pins.tcl`, written by `make freeze-pins` from that release's pin table), and `make pin-order` fails on any pin off those orders. Route-14's placement had moved 100 pins (runs/route-17.rst).
- The routed ECO also repairs hold thinner than 0.03 ns, which raised the worst `clk_core` hold at the fast corner from +0.008 to +0.063 ns with 17 cells (route-17).

The installed `signoff` command (version 1.6d) is the sign-off tool that the project needs. Only its SIGNOFF PASS counts as signed off.

## Targets and results

The figures are from route-18 (runs/route-18.rst): the own scripts' figures from its flow and checks, and the sign-off figures from its two sign-off runs on the one database.

| target | limit | `rics`, 120 MHz | `rics_133`, 133 MHz |
|---|---|---|---|
| setup, slow corner, func | WNS >= 0 | clk_core +0.985 ns, clk_tdc +4.379 ns, pclk +4.824 ns | clk_core +0.177 ns, clk_tdc +3.935 ns, pclk +3.991 ns |
| setup, slow corner, shift | WNS >= 0 | +24.337 ns | +24.337 ns |
| hold, slow and fast corners, func and shift | WNS >= 0 | fast +0.047 ns (shift), +0.063 ns (func); slow +0.133 ns | same |
| clk_core insertion delay | <= 2.7 ns | 2.056 ns slow, 0.938 ns fast | same tree |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.384 ns slow, 0.216 ns fast | same tree |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.255 to 0.366 ns slow, 0.125 to 0.221 ns fast | same tree |
| clk_core loops | scheduled skew or a stated reason | three loops on the common arrival (doc/skew_table_rics.rst) | three loops on the common arrival (doc/skew_table_rics_133.rst) |
| hold buffers | < 8% of standard-cell area | 3.13% (delay cells on macro inputs included), one layout | same |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes | same SDC, period 7.5 ns |
| starting utilization | 52% | 52.14% at floorplan on the frozen outline | same |
| outline | rectangle near 4.5:1; die area at most 3,414,000 um2 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um, 3,413,481 um2 | same |
| pins and layers | TDC south, host north, APB, clocks and scan west; signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | pin orders of release 1.1; floorplan, abstract and pin-order checks pass | same |
| static IR drop | <= 3% per rail, of which the block keeps 1% (12 mV) | 0.96 mV on VDD, 1.06 mV on VSS (0.089%), each rail fed over its 51 TopMetal1 pin shapes, at 49.2 mW on the workload | 1.06 mV on VDD, 1.18 mV on VSS (0.099%), at 53.9 mW on the workload with `clk_core` at 7.5 ns |
| line cycles | <= 33,792 | 33,446, bench workload run | 33,446 (250.8 us a line) |
| coverage of the RTL | 90% of lines and branches | 99.6% of lines, 98.3% of branches | same RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control (95%) | same RTL |
| cells | about 30,000, ceiling 60,000 | 30,580 logic cells (sign-off count), 38,593 placed cells with buffers, ties and hold cells | same |

## Hand-off views

`make views` writes the views of the routed block into `build/flow/views/`, and `make check-views pin-order` checks them and writes the pin orders.

| file | contents |
|---|---|
| `rics.lef` | abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `rics.v` | netlist of the routed block |
| `rics.gds` | layout, with the kit's cell and SRAM layouts |
| `GRADE_MODE_CORNER.sdc` | constraints of each grade (`rics`, `rics_133`), mode and corner, generated from `constraints/` with the grade's `clk_core` period and every port budget's reference register written out for that corner, readable in a plain OpenSTA session |
| `GRADE_CORNER.lib` | timing model of `func` mode for each grade, one grade and corner a session (slow_1p08V_125C, fast_1p32V_m40C) |
| `rics_CORNER.spef` | parasitics extracted from the routed layout |

doc/integration.rst gives the outline, supply, clocks and grades, resets, port budgets, scan and SRAMs for the chip, doc/pins.rst the pin orders (generated), and doc/skew_table_rics.rst and doc/skew_table_rics_133.rst the skew table of each grade (generated).

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, placement, floorplan and weight-table pin checks, and `signoff run --early` of both grades on the placed database |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each saved as a database in `build/flow/` |
| `make freeze-pins` | writes `flow/pins.tcl`, the pin orders that the floorplan places, from the pin table of release 1.1 (commit f928e85) |
| `make route-plan` | global route of the clocked placement with setup by kind of path, hold and the Metal5 use of the channel, to judge a change before detailed routing |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-table-pins` | traces every weight-table pin to a flip-flop without reset |
| `make scan`, `cts`, `route`, `eco`, `final`, `gds` | scan stitching, clock tree and repair, routing, the hold and offset ECO on the routed database, final database and GDS |
| `make final-reports`, `loop-slack`, `skew-table`, `hold-share`, `scan-sim`, `reset-sim` | timing of the routed block per grade, mode and corner (in `build/flow/reports/GRADE/`), slack around the clk_core loops per grade, the skew table of each grade (also written to doc/skew_table_GRADE.rst), the hold-buffer share, the scan shift simulation and the four-state reset simulation |
| `make all-flow` | every flow result, from synthesis to GDS and the checks above |
| `make views`, `check-views`, `pin-order`, `picture` | hand-off views, their check against the flow's reports of each grade and the abstract's check, the pin orders in doc/pins.rst after checking them against the frozen orders, and pictures of the routed block |
| `make signoff` | `make all-flow views picture check-views pin-order`, then `signoff run signoff/rics.toml` and `signoff run signoff/rics_133.toml` side by side (logs in `build/signoff/GRADE.log`); fails if any of them fails. `SIGNOFF_FLAGS=--record` writes the figures of both to runs/signoff.csv. At 8 threads route-18 took 95 minutes from an empty build folder: the flow 34, the own checks, views and their checks 15, both sign-off runs side by side 46 |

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
| `signoff/` | sign-off configuration of each grade, the shared block part and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin orders, skew tables |
| `runs/` | table of runs and a record of each run that decided something |

## Status

The RTL is frozen at `LANES` = 4 from commit fc7af54 on and is unchanged in release 1.2. Further RTL changes come as ECOs on the frozen design. The outline at freeze is core 3,849.6 x 858.06 um (3,303,188 um2) and die 3,870.16 x 882.0 um (3,413,481 um2), a goal of the locked limits of both grades.

Closed in release 1.2:

- One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 55fe5bd, from an empty build folder (route-18), gave SIGNOFF PASS for both grades on one routed layout.
- Grade `rics` (120 MHz): SIGNOFF PASS in route-18, with setup and hold in both modes at the slow, typical and fast corners (setup +0.985 ns slow, +3.167 ns typical; hold +0.047 ns fast, +0.121 ns typical), electrical limits, crossings, equivalence, gate-level simulation, power (49.2 mW) and static IR drop, routing, antennas, DRC (0 violations, density not checked) and LVS (the kit's SRAMs as black boxes).
- Grade `rics_133` (133 MHz): SIGNOFF PASS in route-18 on the same layout, with setup +0.177 ns slow and +2.359 ns typical, hold as for `rics`, power 53.9 mW with the workload at 7.5 ns, and every other check as for `rics`.
- The pending list is empty.
- Every own script passed in route-18: the skew table of each grade, the hold-buffer share, the scan shift simulation, the reset simulation, the floorplan check, the hand-off view check of each grade, mode and corner, the abstract check and the pin orders.
- The pins are at the orders of release 1.1 (doc/pins.rst equals that release's table).
- The two thinnest paths of release 1.1 were fixed at their cause in synthesis (runs/route-11.rst). At 7.5 ns the photon counter has +4.379 ns and the worst `clk_core` path is the 32-bit `lines_valid` counter's own carry chain (+0.177 ns), just ahead of the A0 read (+0.211 ns into the accumulator loop).
- The clock trunk's clearance to the supply straps was measured on the final database (`make route-plan` with `STAGE=final`): 0.69 um to a strap and 0.46 um to a via pad, against the rule's 0.42 um.

Open:

- The worst `clk_core` paths at 7.5 ns are the ripple carry chains of the 32-bit event counters, which abc maps without wire and the tree stage's repair resizes. Their margin (+0.177 ns) is about the macro read's, which no logic change shortens.
- Hold at the fast corner is +0.047 ns in shift mode, from `scan_in[6]` to the first stage of the `clk_tdc` reset synchronizer, and +0.063 ns in functional mode. The ECO repairs to 0.06 ns only where hold is below 0.03 ns.
- The rails connect to TopMetal1 only, through a via stack at each crossing. The Metal5 straps over the rows join the TopMetal1 straps, and no via joins a rail to a Metal5 strap, since the grid generator makes none between shapes that run along each other. With every TopMetal1 pin held at the supply the straps carry almost no current, so sign-off's drop shows little of what they add.
- The router reads a routed wire back at the layer's default width whatever its non-default rule. The ECO works round it by holding every such net as special wiring while it routes. Whether a new net keeps the rule's spacing from held wiring was not tested.
- Three mutants survive in the sign-off draw. Two have no port-visible effect that the specification fixes. The third (the overflow event sender's pending flag) is caught by the bench run `overflow`, which stays outside the sign-off list because of its length (verification plan).
- The reset simulation finds unknown control outputs, not missing resets (verification plan).
- Not checked by any run: metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS (black boxes), glitch power, the block's drop under a chip grid that reaches only some of its pins, pin access from a chip-level router, and the Liberty models' arcs against flat timing.
