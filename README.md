# Hornstone-RICS

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope ASIC. Photon records from the TDC are binned into pixels through a lifetime-filter table, every pixel is sent to the host and kept in a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums, which are streamed out after a window of 1 to 64 frames. It is one flat block, `rics`, in IHP SG13G2, with three asynchronous clocks (`clk_core` 120 MHz or 133 MHz by speed grade, `clk_tdc` 80 MHz, `pclk` 50 MHz), nine SRAM macros and a pool of spare cells for metal-only changes.

![Routed layout, release 3.0 (route-25), spare clusters framed in red](runs/route-25-small.png)

The picture shows the routed block of release 3.0 (run route-25): the two macro rows on the long edges with their pin edges facing the central channel, where the standard cells and most of the wiring lie, and the 43 spare clusters framed in red.

## Release 3.0

Release 3.0 is a new layout for a new mask set. It has the function of release 2.1 (the detector mask, and `PHOTONS` counting only the photons of unmasked detectors, with `INFO[7:4]` reading 2), and its register file's handshakes to `clk_tdc` and `clk_core` keep their data through a reset at either end: the data held for a transfer or an access have no reset, the access results in the two domains have none either, and an access that times out while the previous acknowledge is still high (a stopped domain clock) is performed when the clock returns (doc/interface.rst, Domain accesses and Resets; doc/specification.rst, Register file and handshakes). The outline, pins and pin orders, macro places, power grid, clock plan, port budgets and spare pool are those of release 2.0.

Version 3.0 is the design and flow of commit 4011eaf. Its release run, route-25, is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 4011eaf beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow and 6 jobs for each sign-off run. It built the block from synthesis to GDS, ran every own script, and gave SIGNOFF PASS for `rics` and `rics_133` (29 checks passed each). It took 190 minutes (build/signoff/times.txt): the flow 66, own checks and views 39, the two sign-off runs side by side 86, with CI runs on the machine beside the flow.

The release bench is that of release 2.1: `tb/` holds release 2.0's bench as it was signed off, and `make bench-copy` applies release 2.1's expectations (`tb/rics_tb_2.1.patch`) to a copy in `build/bench/tb/`, which `design.json` names. The photon bench of release 2.1 (`tb/rics_photons_tb.sv`) and the new handshake bench (`tb/rics_handshake_tb.sv`) are sign-off extra benches, and `make signoff` also runs both on the routed netlist.

Earlier releases are built and signed off by `make signoff` at their own commits: 2.1 (ECO 2 on release 2.0's layout, in the metal and via layers alone) at 4d321df, 2.0 at 2af8aa3, 1.3 at 9f5b962. ECO 2's scripts, patch, digest and sign-off configurations stay in `eco/`, `eco/eco2/` and `signoff/`, and the trial metal-only change of release 2.0 in `tests/trial_eco.mk` and `tests/cases/trial_eco/`, outside the build and CI.

## Targets and results

The figures are from route-25 (runs/route-25.rst): the own scripts' figures from its reports (`build/flow/reports/`), and the sign-off figures from its runs `rics` and `rics_133`. Release 2.1's figure (route-23) stands in brackets.

| target | limit | release 3.0 at 120 MHz (`rics`) | release 3.0 at 133 MHz (`rics_133`) |
|---|---|---|---|
| setup, slow corner, func | WNS >= 0 | clk_core +1.054 ns (+1.069), clk_tdc +3.618 ns (+4.146), pclk +4.764 ns (+5.182) | clk_core +0.246 ns (+0.261), clk_tdc +3.424 ns (+3.313), pclk +4.764 ns (+4.349) |
| setup, fast corner, func | WNS >= 0 | clk_core +3.747 ns (+3.471), clk_tdc +5.726 ns (+5.958), pclk +7.299 ns (+7.147) | clk_core +2.939 ns (+2.663), clk_tdc +5.726 ns (+5.950), pclk +6.466 ns (+6.314) |
| setup, shift | WNS >= 0 | slow +24.164 ns (+24.721), fast +26.973 ns (+27.196) | same |
| hold, slow and fast corners, func and shift | WNS >= 0 | fast +0.063 ns (+0.062), slow +0.170 ns (+0.164) | same |
| clk_core insertion delay | <= 2.7 ns | 2.017 ns slow (2.033), 0.914 ns fast (0.924) | same tree |
| clk_core skew outside scheduled groups | <= 0.6 ns | 0.462 ns slow (0.469), 0.195 ns fast (0.208) | same tree |
| macro clock offsets | within 150 ps of the 0.25 ns target, within 1.0 ns of the common arrival | all 8 met: 0.251 to 0.390 ns slow, 0.112 to 0.179 ns fast | same tree |
| clk_core loops | scheduled skew or a stated reason | three loops on the common arrival (doc/skew_table_rics.rst) | the same (doc/skew_table_rics_133.rst) |
| hold buffers | < 8% of standard-cell area | 2.78% (2.59%) | same layout |
| port delays | photon 5.0 ns, result 3.3 ns, APB 10 ns | in the SDC of both modes | same SDC, period 7.5 ns |
| starting utilization | 52% | 52.15% without the spare pool, 52.44% with it | same |
| outline | rectangle near 4.5:1; die area at most 3,414,000 um2 | core 3,849.6 x 858.06 um (4.49:1), die 3,870.16 x 882.0 um, 3,413,481 um2 | same |
| pins and layers | TDC south, host north, APB, clocks and scan west; signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | pin orders of release 1.1; floorplan, abstract and pin-order checks pass | same |
| static IR drop | <= 3% per rail, of which the block keeps 1% (12 mV) | 1.08 mV on VDD (0.090%), 0.92 mV on VSS (0.077%), at 50.40 mW on the workload | 1.20 mV on VDD (0.100%), 1.02 mV on VSS (0.085%), at 55.29 mW on the workload with `clk_core` at 7.5 ns |
| line cycles | <= 33,792 | 33,446, bench workload run | same |
| coverage of the RTL | 90% of lines and branches | 99.57% of lines, 98.23% of branches (release bench, photon and handshake benches) | same RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | same RTL |
| cells | about 30,000, ceiling 60,000 | 30,594 cells in the synthesis (30,518 logic cells); 39,311 placed cells, 780 of them spares | same |
| DRC, LVS | no violation | 0 (sign-off deck), LVS clean with the SRAMs as black boxes | same |

## Hand-off views

`make views` writes the hand-off views into `build/flow/views/`; `make check-views` and `make pin-order` check them.

| file | contents |
|---|---|
| `rics.lef` | abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `rics.v` | netlist of the routed block, spare cells included |
| `rics.gds` | layout, with the kit's cell and SRAM layouts |
| `GRADE_MODE_CORNER.sdc` | constraints of each grade (`rics`, `rics_133`), mode and corner, generated from `constraints/` with the grade's `clk_core` period and every port budget's reference register written out for that corner, readable in a plain OpenSTA session |
| `GRADE_CORNER.lib` | timing model of `func` mode for each grade, one grade and corner a session (slow_1p08V_125C, fast_1p32V_m40C) |
| `rics_CORNER.spef` | parasitics extracted from the routed layout |

doc/integration.rst gives the outline, supply, clocks and grades, resets, port budgets, scan, SRAMs and spare cells for the chip and what release 3.0 changes, doc/pins.rst the pin orders (generated), and doc/skew_table_GRADE.rst the skew table of each grade (generated). Cells named `spare_*` serve metal-only changes and must be kept.

## Running

The tests that CI runs are started by

    make ci

which needs the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest and calls `make ci`.

| target | what it does |
|---|---|
| `make ci` | the lock, the release bench copy, model tests, unit bench, `signoff run --only lock,design,bench,coverage,mutants` with the extra benches, the mask bench, the photon bench and the handshake bench on the RTL (the last also on release 2.1's handshakes, where each of its four handshake runs must fail, and on a copy whose pixel FIFO leaves its entry register out of `rst_core_n`, where `core_reset_stalled` must fail), synthesis, placement, floorplan and weight-table pin checks, and `signoff run --early` of both grades on the placed database |
| `make bench-copy` | the release bench in `build/bench/tb/`: `tb/` with `tb/rics_tb_2.1.patch` applied |
| `make test-model` | the model tests (`python3 -m pytest -q tests`), after `make bench-copy` |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages, each saved as a database in `build/flow/`; the floorplan stage places the spare pool and reports the starting utilization with and without it |
| `make freeze-pins` | writes `flow/pins.tcl`, the pin orders that the floorplan places, from the pin table of release 1.1 (commit f928e85) |
| `make route-plan` | global route of the clocked placement with setup by kind of path, hold and the Metal5 use of the channel, to judge a change before detailed routing |
| `make check-floorplan`, `check-floorplan-final` | hold the placed (or final) design to the floorplan, scan and spare-pool targets |
| `make spare-faults` | the pool's check seen to fail, on a copy with a spare moved and on one with a tie net of 8 loads |
| `make check-table-pins` | traces every weight-table pin to a flip-flop without reset |
| `make scan`, `cts`, `route`, `eco`, `final`, `gds` | scan stitching, clock tree and repair, routing, the hold and offset ECO on the routed database, final database and GDS |
| `make final-reports`, `loop-slack`, `skew-table`, `hold-share`, `scan-sim`, `reset-sim` | timing of the routed block per grade, mode and corner (in `build/flow/reports/GRADE/`), slack around the clk_core loops per grade, the skew table of each grade (also written to doc/skew_table_GRADE.rst), the hold-buffer share, the scan shift simulation and the four-state reset simulation |
| `make mask-bench`, `mask-bench-synth`, `mask-bench-netlist` | the mask programs with every weight-table read counted, on the RTL, the synthesized and the routed netlist (sign-off's bench and gate-level checks run the same programs through the ports only, since the count reaches inside the macro) |
| `make photon-counter` | the long run of the bench that counts 2^25 + 3 photons, outside sign-off's list for its length, which catches a stuck bit 25 of `PHOTONS` |
| `make photons-bench`, `photons-bench-synth`, `photons-bench-netlist` | the photon bench on the RTL, the synthesized and the routed netlist |
| `make handshake-bench`, `handshake-bench-netlist`, `handshake-bench-release`, `handshake-bench-fault` | the handshake bench with the held-data checker on the RTL, without it on a netlist (by default the routed one), its four handshake runs on release 2.1's handshakes, where each must fail, and `core_reset_stalled` on a copy whose pixel FIFO leaves its entry register out of `rst_core_n`, where it must fail |
| `make all-flow`, `checks` | every flow result from synthesis to GDS, then every own check of the routed block |
| `make views`, `check-views`, `pin-order`, `picture` | hand-off views, their check against the flow's reports of each grade and the abstract's check, the pin orders in doc/pins.rst after checking them against the frozen orders, and pictures of the routed block with the spare clusters framed |
| `make signoff` | the block from synthesis to GDS, its own checks and views, then `signoff run` of `rics` and `rics_133` side by side with 6 jobs each (logs in `build/signoff/`, times of each part in `build/signoff/times.txt`); fails if any of them fails. `SIGNOFF_FLAGS=--record` writes the figures of both to runs/signoff.csv |

The block is flat, so timing across levels needs no script of its own: sign-off times the whole block.

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | release 2.0's top-level bench with its vectors (locked) and release 2.1's expectations as a patch, the photon and handshake benches, the held-data checker, and the table-read counter of the mask bench |
| `model/` | bit-accurate reference model in Python, with the vector generators |
| `tests/` | model tests, unit bench, own checks, the bench make fragments, inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` mode (`clk_core` period from `CORE_PERIOD`) and the `shift` mode |
| `flow/` | the flow's Tcl library and stage scripts, the spare pool among them |
| `eco/` | the metal-only ECO script, its net finder and its checks (digest, timing gate, GDS comparison, new paths, ledger, picture), and ECO 2 in `eco/eco2/`, which run at commit 4d321df |
| `signoff/` | sign-off configuration of each grade, the shared block part, the extra benches, ECO 2's configurations (run at commit 4d321df), and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin orders, skew tables |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed in release 3.0 (route-25, commit 4011eaf):

- One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, from an empty build folder, gave SIGNOFF PASS for `rics` and `rics_133` (29 checks passed each), and every own script passed (route-25). The trial layouts and fresh clones before it (route-24) found a spare flip-flop left unfixed by the routing stage's diode repair and a missing make prerequisite of the mask bench, both fixed.
- The register file's handshakes: no held data or access result is reset, an access that begins while the previous acknowledge is high is sent when it falls, and no access begins while `presetn` holds the `pclk` side. The four runs of the handshake bench pass on the RTL (with the held-data checker) and on the routed netlist, and every one of them fails on release 2.1's handshakes (`make handshake-bench-release`). The design review's H1 to H3 of this change are in doc/design_review.rst.
- The interface states the outcomes that it left open or stated falsely: the wait state of an access set up in the first `pclk` cycle after `presetn`, order independence up to the count limit, `ph_ready` while a stop waits for room in the pixel FIFO, `ph_valid` falling without a transfer, long lines, frame end counts, throughput for every `LANES`, writes to `INFO` and the counters, `CONFIG_BUSY`, a domain seen in reset during an access, pixel markers lost at `rst_core_n`, stopped domain clocks, and what `presetn` keeps.
- CI: `.ci/run` in a fresh clone of 4011eaf with an empty HOME passed its 16 steps in 1,399 s (23.3 minutes, while the release run's flow ran beside it), and in a fresh clone of 8da3068 in 1,450 s; the commits after 4011eaf change only `README.md`, `doc/` and `runs/`.
- The pending list is empty.

Added after release 3.0 in commit 3bb800b, with no change of RTL or flow (figures from a working build of that commit):

- The handshake bench has a fifth run, `core_reset_stalled`: `rst_core_n` falls at 8 points across a `clk_core` period while `res_ready` low has backed the pixel FIFO up to the photon port, and after the release no result word may arrive and both line counters must read 0 until new records come, after which a line marker, a line of 256 pixels and a line marker must give exactly their 258 words. It passes on the RTL at both grades' periods, on the synthesized netlist and on the routed netlist of the flow rebuilt from the unchanged flow inputs, and fails at 8 of 8 points on a copy whose pixel FIFO leaves its entry register out of `rst_core_n` (`make handshake-bench-fault`, in CI). With it, `signoff run --only lock,design,bench,coverage,mutants` gives the figures of route-25 again (99.57% of lines, 98.23% of branches, 29 of 30 and 19 of 20 mutants). The interface now states that no result word follows the release of `rst_core_n` until records accepted after the flush arrive. CI in a fresh clone of 3bb800b with an empty HOME passed its 16 steps in 1,143 s, beside the flow.

Open:

- Surviving mutants. In the sign-off draw, `tdc_port.sv:53` (`config_start` stuck at 1, so `clk_tdc` takes `RUN` and the mask from the held data in every cycle) survives since the held data keep their value through `presetn`: at the ports it only makes a `CONTROL` write take effect up to two `clk_tdc` edges earlier, which the interface leaves open. `binner.sv:166` in the control draw, the six survivors of the second draw (26 of 30 and 18 of 20 caught on release 3.0's RTL) and `PHOTONS` bit 31 stay as in release 2.1; bit 25 is caught only by `make photon-counter` (doc/verification.rst, Coverage and mutants).
- H2 of the design review (no access begins in reset) is covered by reasoning only: with an APB master that keeps its transfer stable, nothing changes at the ports.
- The interface still leaves open whether an access that ends with `apb_pslverr` because its domain was seen in reset was performed there, which value a counter read returns when the domain is reset after performing it, and `apb_prdata` while `apb_pslverr` is high. The handshake bench requires the conservative outcome of the first two.
- Duplicated code: the photon and handshake benches repeat the locked release bench's port declarations and instance; `eco/metal_eco.tcl` repeats the release ECO's handling of the trunk's non-default-rule wires, and `eco/picture.py` the view setup of `flow/picture.py` (both outside the build since release 3.0).
- From release 2.0: starting utilization 52.44% with the pool over the outline's core (52.15% without it), 52.68% over the rows' core; the mask bench's table-read count only in own targets.
- Not checked by any run: metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS (black boxes), glitch power, the block's drop under a chip grid that reaches only some of its pins, pin access from a chip-level router, the Liberty models' arcs against flat timing, and the stricter antenna deck of the closing notes.
