route-21: trial layouts of release 2.0
======================================

Three builds in the working build folder at 8 threads, to judge the spare pool before the release run: a reference layout of the new RTL without the pool (flow of commit e55f0a0), the trial layout with the pool (flow of commit 8d2bedb without its supply fix), and the same with the fix (commit 8d2bedb). Each went from synthesis to GDS in 34 to 42 minutes. The three netlists after synthesis are byte for byte equal, and the final netlists of the two trial layouts too.

Placement
---------

The 43 clusters were placed and fixed at the floorplan stage: two rows 145 um either side of the trunk line at a pitch of 256.6 um, staggered by half of it, six west-end clusters at half the pitch in the south row, and nine in the free ends of the macro rows. Starting utilization was 52.15% without the pool and 52.44% with it. The placed design put the macro address and data registers in bands 22 to 32 um in front of the macro pin edges, 55 to 60 um from the cluster rows. The north row of clusters lies in the accumulator slices under A0 to A2, and the clusters between x 1,040 and 2,960 um among the lanes. Neither cost setup: worst ``clk_core`` setup on placement estimates at 7.5 ns was +0.510 ns with the pool and +0.316 ns without it. The worst cell is 213.9 um from a cluster (a port buffer of ``apb_prdata[18]`` at the west edge), and within 150 um of the 11 registers that ECO 1 touched lie 68 spare gates (13 MUX2), 13 ``pclk`` and ``clk_tdc`` flip-flops and 7 buffers.

Global route of the clocked placement (``make route-plan``) had no overflow at 18.69% usage (route-18: 18.50%), with the Metal5 signal wire over 14.4% of the channel's free tracks. By kind of path at 7.5 ns on global-route estimates::

    path  clk_core accumulator_loop     -0.239 ns  u_engine.u_accumulator.selected_pairs[100]$_DFF_P_/Q -> u_engine.u_accumulator.resolved_squares[63]$_DFF_P_/D
    path  clk_core counters             -0.405 ns  u_core_port.lines_valid[0]$_DFFE_PN0P_/Q -> u_core_port.lines_valid[31]$_DFFE_PN0P_/D
    path  clk_core lane_accumulators     0.474 ns  u_engine.u_correlator.ref_pixel[3]$_DFF_P_/Q -> u_engine.u_correlator.lane[0].u_lane.u_aa.sum[14]$_SDFF_PP0_/D
    path  clk_core macro_read            0.230 ns  u_engine.u_accumulator.u_sram_a0.g_512x64.u_macro/A_DOUT[8] -> u_engine.u_accumulator.read_register0[8]$_DFF_P_/D

Global-route estimates read about 0.6 ns worse than the routed and extracted figures (route-18: -0.714 ns at this step, +0.177 ns routed), so nothing was changed before detailed routing.

Routed figures
--------------

.. list-table:: Worst slack at the slow corner in ns, own final reports
   :header-rows: 1

   * - layout
     - ``clk_core`` 7.5 ns
     - ``clk_core`` 8.333 ns
     - hold, fast
     - hold-buffer share
   * - reference, no pool
     - +0.206 (``u_ring_writer.pixel_valid`` to ``write_data[45]``)
     - +1.014
     - +0.060 (func, clk_tdc)
     - 3.14%
   * - trial, with the pool
     - +0.261 (A0 ``A_DOUT`` to ``read_register0[10]``)
     - +1.069
     - +0.062 (func and shift, clk_core)
     - 2.59%
   * - route-20, release 1.3
     - +0.176 (``lines_valid`` carry chain)
     - +0.984
     - +0.047 (shift, clk_tdc)
     - 3.12%

The worst ``clk_core`` path at 7.5 ns is now the macro read of A0. On the trial layout, read from the same extraction at the slow corner, the 32-bit counters' carry chains keep +0.487 ns (``lines_valid``, +0.176 ns in route-20), +0.410 ns (``lines_invalid``) and +0.541 ns (``windows``), and the photon counter +4.435 ns.

Every own check passed on the trial layout: skew table of both grades (insertion 2.033 ns, skew outside the scheduled groups 0.469 ns slow and 0.208 ns fast, offsets 0.252 to 0.387 ns slow and 0.140 to 0.176 ns fast), hold-buffer share, scan shift through the eight chains (654 to 655 flip-flops on ``clk_core``, 877 on ``clk_tdc``, 151 on ``pclk``, every spare flip-flop on a chain of its own clock), reset simulation, and the floorplan check on the placed and on the final database. ``make spare-faults`` failed the check on its two faulty copies, as it must::

    FAIL  every spare cell at its planned place (1 moved, first spare_g10_nand0 at (1028.64 585.90) R0, planned (1027.68 585.90) R0)
    FAIL  every spare tie net dont_touch with at most 7 loads, most 8 (1 not, first spare_g10_tie0 8)

The trunk's Metal5 wires measured 1.95 um from a supply strap and 0.58 um from a via pad on the final database (``make route-plan STAGE=final``), against the rule's 0.42 um.

Supply pins of the spares
-------------------------

Sign-off of ``rics_133`` on the trial layout passed size, structure, crossings, equivalence, placement, antenna, macros, routing, LVS, corners, parasitics, slack, clocks, electrical, constraints and exceptions, and failed the grid::

    FAIL  grid         6 of 7 items passed, 74 s
          fail pins: 1462 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_w0_mux0/VDD, spare_w0_mux0/VSS, ...

The 1,462 pins are those of the 731 spare cells other than the flip-flops, the ones that are ``dont_touch``. The grid stage's ``global_connect`` passes over ``dont_touch`` cells. The grid stage now releases them for ``global_connect`` and marks them again after it. The rebuilt layout has the same final netlist, byte for byte, and the same timing reports, and its grid check passes (7 of 7).

An earlier fault of the pool was found before the trial layout: each tie net carried its tie cell's name, so the netlist written from the database held a wire and a cell of one name, which Yosys refuses (``Cannot add cell '\spare_g00_tie0' because a signal with the same name was already created``). The tie nets are named ``spare_C_low0`` to ``_low3``.

Trial metal-only change
-----------------------

``make trial-signoff`` on the trial layout: the patched copy adds ``CONTROL[4]`` below the held-data clock gate, and ``eco/metal_eco.tcl`` built it from cluster ``w0`` with 13 edits on 16 nets (``build/trial/flow/reports/metal_eco.txt``)::

    13 edits on 16 nets, no cell added, removed, moved or resized
    edited netlist equal to build/trial/flow/1_synth.v at every endpoint under random simulation
    14 routed nets with a non-default rule held as they are
    nets routed again: 17 (16 touched, 1 neighbours: net8127)
    router violations: 0
    antenna violations: 0

Its sign-off passed ``frozen`` (``base_layers``, ``placement``, ``pins``, ``pin_order``, ``ports``, ``outline``, ``clock_tree``), ``equiv`` (89 s), ``rtl`` (256 s), ``electrical``, ``routing``, ``antenna``, ``structure``, ``placement`` and ``macros``, and failed ``grid`` for the same unconnected supply pins, which the start database carried. The used spare flip-flop (``spare_w0_flop0``, ungated ``pclk`` with ``spare_w0_mux0`` as its enable) was paired with the patched RTL's ``u_registers.scratch``, and the 48 unused spare flip-flops failed nothing. Worst slack on a touched net was +0.120 ns (hold at the fast corner, on ``apb_pwdata[4]`` behind its port buffer), and the new register's own paths kept at least +0.166 ns of hold and +6.400 ns of setup at 7.5 ns.
