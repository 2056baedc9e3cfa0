route-20: release run of 1.3 (ECO 1)
====================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9f5b962 beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow and 4 jobs for each of the four sign-off runs, side by side. From ``build/signoff/times.txt``::

    release flow, own checks and views: 35 min
    ECO 1 copy, synthesis, script and GDS: 6 min
    ECO 1 own checks and views: 15 min
    four sign-off runs side by side: 88 min
    real 144m6.620s

The run built release 1.2 from synthesis to GDS. Its final database and netlist are byte for byte route-18's, and every own script of both grades passed on it as in route-18. It then applied ECO 1 and ran the same own scripts on the ECO database at both grades, and the four sign-off runs gave::

    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rics_133_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

A first attempt at commit 939342c (route-20a) was stopped during its sign-off runs. Its own checks of the ECO database had failed in two places: ``make eco1-views`` ran the view check before the final reports of the ECO database existed (``couldn't open "build/eco1/flow/reports/rics/final_func_slow_1p08V_125C.txt"``), and the floorplan check stopped on the routed wires (``check_floorplan.tcl, 172 Invalid method``), since it had only ever read the placed database. Commit 9f5b962 runs the final reports, skew tables, hold share, simulations and floorplan check before the views, and the floorplan check reads routed wires through the wire path iterator. It passes on the placed database as before (69 items) and on the ECO database.

.. image:: route-20-change.png
   :width: 100%

The picture shows the west end of the ECO database with each new cell marked in red. The register file's new flip-flops and read-data terms lie between x 170 and 320 um, the ``clk_tdc`` leaf buffer, reset buffer and mask flip-flops near x 375 um, and the photon gates beside the binner's stage 1 and table enable registers. The whole block is in route-20.png.

ECO
---

The netlist comparison gave the same result as in route-19: 6 new registers, 5 changed endpoints (``u_binner.pin_enable``, ``u_binner.stage1_photon``, ``u_registers.apb_prdata[2]`` to ``[4]``), 30 copied gates cut at 31 equal nets, and 13 dead gates. The ECO's database is byte for byte that of the same script run in another build folder on route-18's database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 39 (goal at most 43): 30 gates (``eco1_cell0`` to ``eco1_cell29``), 6 flip-flops, ``eco1_fanout_0``, ``eco1_clock_leaf_0``, ``eco1_reset_buffer_0``; no hold cell was needed
   * - cells removed
     - 13 (goal at most 13): ``_27217_`` to ``_27227_`` (nine gates of the old ``apb_prdata[2]`` to ``[4]`` terms), ``_49481_`` to ``_49483_`` (their enable multiplexers), ``_46289_`` (the old photon gate of the table enable)
   * - cells resized, moved
     - 0, 0 (goals 0)
   * - nets rerouted
     - 125 by sign-off's count (goal at most 140); the script routed 97 touched nets again, and the router moved the rest
   * - fill
     - 88 fillers removed under the new cells, 109 placed in the freed gaps under ``eco1_fill_``
   * - router
     - 0 violations, 0 antenna violations
   * - ECO time
     - 6 minutes for the patched copy, its synthesis, the extraction of the release database, the comparison, the script and the GDS

The ``frozen.except`` list names, each group with its reason in ``signoff/eco1_block.toml``: the 13 dead gates, the 6 new flip-flops (new clock sinks), and ``eco1_clock_leaf_0`` (every ``clk_tdc`` leaf within reach of the binner had its 8 sinks; the nearest leaf with room was 480.5 um away). The reset buffer and the fanout buffer are new cells off the clock tree, which the frozen placement allows. The replaced fillers are not listed, since sign-off counts no fill cell as a start cell (route-19).

Where the new cells went (``reports/eco1_changes.txt``):

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - clock, reset, scan
   * - ``u_registers.detector_mask[0]``, ``[1]``
     - (274.6, 238.1), (266.4, 264.6) um
     - leaf ``clknet_4_3__leaf_u_registers.gated_clk`` (4 sinks before), reset nets with room 37 to 49 um away, ahead of ``tdc_access_address[3]`` and ``sticky[3]`` in chain 7
   * - ``u_registers.tdc_config_detector_mask[0]``, ``[1]``
     - (293.8, 291.1), (284.6, 219.2) um
     - leaves ``clknet_4_12__leaf_`` and ``clknet_4_6__leaf_u_registers.gated_clk``, ahead of ``sticky[0]`` and ``tdc_access_address[5]`` in chain 7
   * - ``u_tdc_port.detector_mask[0]``, ``[1]``
     - (373.9, 219.2), (373.9, 223.0) um
     - ``eco1_clock_leaf_0`` (sg13g2_buf_16 at 376.3, 215.5 um on ``clknet_4_0__leaf_clk_tdc_regs``), ``eco1_reset_buffer_0`` (sg13g2_buf_1 on ``net6461``, whose nearest net with room was 138 um away), ahead of ``u_binner.pin_write_data[31]`` in chain 6
   * - 16 read-data gates and the mask registers' enable multiplexers
     - x 170 to 320 um, y 245 to 325 um, beside ``apb_prdata`` and the held-data registers
     -
   * - 5 photon gates
     - beside ``u_binner.stage1_photon`` and ``u_binner.pin_enable``, and an inverter at (382, 132) um by the ``ph_data[8]`` port buffer
     -

Timing
------

Own reports on extracted parasitics of the ECO database (``build/eco1/flow/reports/GRADE/``), equal to sign-off's worst figures:

.. list-table:: Worst slack in ns, setup / hold
   :header-rows: 1

   * - grade, mode, corner
     - clk_core
     - clk_tdc
     - pclk
   * - ``rics_133_eco1``, func, slow
     - +0.176 / +0.133
     - +3.935 / +0.238
     - +3.992 / +0.351
   * - ``rics_133_eco1``, func, fast
     - +2.951 / +0.063
     - +6.065 / +0.083
     - +6.214 / +0.102
   * - ``rics_eco1``, func, slow
     - +0.984 / +0.133
     - +4.353 / +0.238
     - +4.825 / +0.351
   * - ``rics_eco1``, func, fast
     - +3.759 / +0.063
     - +6.065 / +0.083
     - +7.047 / +0.102
   * - both, shift, slow
     - +27.541 / +0.133
     - +27.829 / +0.238
     - +24.230 / +0.351
   * - both, shift, fast
     - +28.285 / +0.063
     - +28.419 / +0.047
     - +26.997 / +0.102

Sign-off gave the same worst figures and, at the typical corner, setup +2.359 ns (``rics_133_eco1``) and +3.167 ns (``rics_eco1``) with hold +0.121 ns. The worst ``clk_core`` path at 7.5 ns is still the carry chain of the 32-bit ``lines_valid`` counter (+0.176 ns, 1 ps below route-18 from the coupling of rerouted neighbours). At 120 MHz the worst ``clk_tdc`` path is now a new one, from ``ph_data[30]`` through the photon gates to ``u_binner.pin_enable`` (+4.353 ns, route-18's worst was the photon counter at +4.379 ns). The worst hold is +0.047 ns in shift mode at the fast corner, from ``scan_in[6]`` to the first stage of the ``clk_tdc`` reset synchronizer, as in route-18, and +0.063 ns in functional mode.

The new paths' own slack (``make eco1-new-paths``, ``reports/GRADE/new_paths_CORNER.txt``, written again on this database by the report of commit 496e4e1, since the run's own copy took the worst path of the first path group only), the same at both grades since none of them is on ``clk_core``:

.. list-table:: New paths, slack in ns
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - into ``u_binner.pin_enable`` (table enable)
     - +4.353 (from ``ph_data[30]``)
     - +0.411
   * - into ``u_binner.stage1_photon``
     - +4.605 (from ``ph_data[30]``)
     - +0.296 (from ``ph_data[8]``)
   * - from ``ph_data[8]``
     - +5.263
     - +0.296
   * - into and out of the six new flip-flops
     - at least +5.789 (into ``detector_mask[0]`` from ``apb_paddr[11]``)
     - at least +0.152 (into ``detector_mask[1]`` from ``apb_pwdata[3]``)
   * - into ``apb_prdata[2]`` to ``[4]``
     - at least +5.229 (from ``apb_paddr[8]``)
     - at least +0.270

The path from ``ph_data[8]`` keeps the photon port's 5.0 ns input budget with +5.263 ns to spare at the slow corner.

Hold at the macro pins, ``func`` mode, slow / fast (ns): 512x64 ``A_ADDR`` +0.220 / +0.071, ``A_DIN`` +0.133 / +0.065; 512x32 ``A_ADDR`` +0.330 / +0.109, ``A_DIN`` +0.238 / +0.083; 512x16 ``A_ADDR`` +0.147 / +0.099, ``A_DIN`` +0.553 / +0.266. The weight table's figures moved by up to 8 ps against route-18, since its table enable register now takes its input from the new gates.

Clock tree
----------

The ``clk_core`` tree is untouched, and its skew table (doc/skew_table_rics_eco1.rst, doc/skew_table_rics_133_eco1.rst) equals route-18's figure for figure: insertion 2.056 ns slow and 0.938 ns fast, skew outside the scheduled groups 0.384 ns slow and 0.216 ns fast, macro offsets 0.255 to 0.366 ns slow and 0.125 to 0.221 ns fast, all eight within 150 ps of the 0.25 ns target. The loops keep route-18's figures (into the accumulator loop +0.211 ns at 7.5 ns). Only the other clocks' rows differ, by 1 or 2 ps, from the new sinks: ``clk_tdc`` fast mean 0.424 ns (0.423), ``pclk`` slow maximum 1.064 ns (1.063) and fast minimum 0.431 ns (0.433). The hold-buffer share is 3.12% (3.13% in route-18), since the ECO added logic and no hold cell.

Power, drop, checks
-------------------

Sign-off on the ECO database: power 49.18 mW at 120 MHz (route-18: 49.16 mW) and 53.94 mW with the workload's ``clk_core`` at 7.5 ns, at the typical corner. Static drop at 120 MHz 0.96 mV on VDD (0.080%) and 1.06 mV on VSS (0.089%), at 133 MHz 1.06 mV (0.089%) and 1.18 mV (0.099%), against 3% and the block's share of 12 mV. DRC 0 violations with the kit's deck (862 rules, density not checked), LVS clean over 150,401 instances, 39,124 nets and 177 ports (SRAMs as black boxes), 0 router violations. Equivalence proved 4,907 registers' next states, clocks and resets and 2,236 macro inputs against the patched netlist (558 s). Coverage 99.57% of lines and 98.25% of branches, mutants 28 of 30 and 19 of 20 in control, gate-level simulation of the release testbench's 11 runs on the patched and final netlists from three random starts and all ones. Cell area 679,549 um2 (route-18: 678,936), 38,619 placed cells, 30,556 logic cells.

Sign-off of ``rics_eco1``::

    PASS  frozen       7 of 7 items passed
          pass placement: 0 changes; pass clock_tree: 0 changes; pass listed: 0 frozen.except names that match no change
    PASS  goals        7 of 7 items passed
          cells_moved 0 (at most 0), cells_resized 0 (at most 0), cells_added 39 (at most 43),
          cells_removed 13 (at most 13), nets_rerouted 125 (at most 140)

Every own script passed on the ECO database at both grades: final reports, loop slack, skew table, hold-buffer share, scan shift through all eight chains (chains 6 and 7 with 868 and 145 flip-flops), reset simulation on the patched netlist, floorplan check, views and their check per grade, mode and corner (16 comparisons with route-20's release database), abstract check, and pin orders, which equal release 1.1's table. The LEF abstract equals release 1.2's byte for byte.

Release testbench in the patched copy (E3), the whole difference::

    -    if (info[31:4] != 0 || info[3:0] < 4 || info[3:0] > 8) begin
    -      fail($sformatf("INFO %h: LANES outside 4 to 8 or reserved bits set", info));
    +    if (info[31:8] != 0 || info[7:4] != 1 || info[3:0] < 4 || info[3:0] > 8) begin
    +      fail($sformatf("INFO %h: LANES outside 4 to 8, REVISION not 1 or reserved bits set", info));
    -    apb_expect(CONTROL_ADDRESS, 32'h0000_3F02, 32'hFFFF_FFFF, "CONTROL reserved bits");
    -    apb_expect(CONTROL_ADDRESS | 12'h3, 32'h0000_3F02, 32'hFFFF_FFFF, "CONTROL with address bits 1:0 set");
    +    apb_expect(CONTROL_ADDRESS, 32'h0000_3F0E, 32'hFFFF_FFFF, "CONTROL reserved bits");
    +    apb_expect(CONTROL_ADDRESS | 12'h3, 32'h0000_3F0E, 32'hFFFF_FFFF, "CONTROL with address bits 1:0 set");
    -    apb_expect(CONTROL_ADDRESS, 32'h0000_3F02, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
    +    apb_expect(CONTROL_ADDRESS, 32'h0000_3F0E, 32'hFFFF_FFFF, "CONTROL after unmapped writes");

Not checked by this run: the mask bench's ``count_limit`` run (outside the sign-off list; ``make eco1-count-limit`` passed on the same patched copy in another build folder, 15 s), the trunk's clearance to the straps on the ECO database, metal density, the SRAMs' insides in LVS, and the other items of the integration notes (What no check covers).
