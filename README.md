# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz, `clk_tdc` 80 MHz, `pclk` 50 MHz) and nine SRAM macros.

![Routed layout, route-05](runs/route-05-small.png)

The picture shows the routed design of run route-05: the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie.

## Targets and results

Figures are from run route-05 (commit 995578b, records in runs/route-05.rst and runs/route-04.rst, whose database differs only by the ECO): the own scripts' figures from `make all-flow`, and the sign-off figures from `signoff run signoff/rics.toml` on the same database.

| target | limit | measured (route-05) |
|---|---|---|
| setup, slow corner, func | WNS >= 0 | clk_core +0.137 ns, clk_tdc +0.398 ns, pclk +4.998 ns |
| hold, slow and fast corners, func and shift | WNS >= 0 | +0.017 ns worst (fast corner, both modes), +0.108 ns at the slow corner |
| clk_core insertion delay | <= 2.7 ns | 2.063 ns slow, 0.995 ns fast |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.457 ns slow, 0.274 ns fast |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.251 to 0.371 ns slow, 0.119 to 0.227 ns fast |
| hold buffers | < 8% of standard-cell area | 3.42% (delay cells on macro inputs included) |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes; sign-off sdc and constrained checks pass |
| starting utilization | 52% | 52.0% at floorplan; 56.8% routed (cells and macros over the core) |
| outline | rectangle near 4.5:1 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um |
| static IR drop | <= 3% per rail | 0.076% worst (0.92 mV on VDD, 0.87 mV on VSS), each rail fed over its 51 TopMetal1 pin shapes, at 49.0 mW on the workload |
| line cycles | <= 33,792 | 33,446, bench workload run |
| coverage of the RTL | 90% of lines and branches | 99.6% of lines, 98.3% of branches |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control (95%) |
| cells | about 30,000, ceiling 60,000 | 31,715 logic cells (sign-off count), 4,901 flip-flops, 44,158 placed cells with buffers, ties and hold cells |

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, placement, floorplan and weight-table pin checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each saved as a database in `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-table-pins` | traces every weight-table pin to a flip-flop without reset |
| `make scan`, `cts`, `route`, `eco`, `final`, `gds` | scan stitching, clock tree and repair, routing, the hold and offset ECO on the routed database, final database and GDS |
| `make final-reports`, `skew-table`, `hold-share`, `scan-sim`, `reset-sim` | timing of the routed block per mode and corner, the skew table, the hold-buffer share, the scan shift simulation and the four-state reset simulation |
| `make all-flow` | every flow result, from synthesis to GDS and the checks above |
| `make views` | hand-off views in `build/flow/views/`: LEF abstract, netlist, GDS, SDC of both modes, and Liberty and SPEF of each timing corner |
| `make signoff` | `make all-flow views`, then the whole `signoff run signoff/rics.toml` (hours) |

The block is flat, so timing across levels needs no script of its own: sign-off times the whole block.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, generated vectors in `tb/vectors/` |
| `model/` | bit-accurate reference model in Python |
| `tests/` | model tests, unit bench, inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow's Tcl library and stage scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | table of runs and a record of each run that decided something |

## Status

The RTL is frozen at `LANES` = 4 from commit fc7af54 on. Further RTL changes come as ECOs on the frozen design. The outline at freeze, from the whole sign-off run on route-05:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 3,849.6 | 858.06 | 3,303,188 |
| die | 3,870.16 | 882.0 | 3,413,481 |

The whole `signoff run signoff/rics.toml` on route-05 (both modes, slow, typical and fast corners) gave SIGNOFF PASS: 29 checks passed, among them setup and hold in both modes at all three corners, electrical limits, parasitics, crossings, equivalence and the RTL match, gate-level simulation, power and static IR drop, routing, antennas, DRC (0 violations, density not checked) and LVS (the kit's SRAMs as black boxes). Frozen, rebuilt, levels, faults and record had nothing to judge. Its figures are in runs/signoff.csv and its report in runs/route-05.rst. The project's own scripts pass on the same database: the skew table, the hold-buffer share, the scan shift simulation and the reset simulation. The pending list is empty. The same sign-off also passed on route-04, whose own skew table missed one offset by 9 ps.

Open:

- The ECO routes the clock trunk again in every run that changes a cell, because the router leaves trunk nets open when it reads them back with their non-default rule. That routing moves the macro offsets by up to 0.04 ns, which the ECO's offset limit allows for.
- The Metal5 core straps of the plan are left out of the grid (specification, Floorplan), so the rows are fed from TopMetal1 only. The static drop is far inside the limit all the same.
- About 5,500 tie cells, most of them on the reset pins of flip-flops without reset (runs/place-02.rst).
- Three mutants survive in the sign-off draw. Two have no port-visible effect that the specification fixes. The third (the overflow event sender's pending flag) is caught by the bench run `overflow`, which stays outside the sign-off list because of its length (verification plan).
- The reset simulation finds unknown control outputs, not missing resets (verification plan).
