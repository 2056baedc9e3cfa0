route-22: release run of 2.0
============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2af8aa3 beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow and 4 jobs for each sign-off run. From ``build/signoff/times.txt``::

    flow from synthesis to GDS: 35 min
    own checks and views: 16 min
    sign-off of both grades and the trial metal-only change, side by side: 42 min
    real 92m53.525s

The run built the block from synthesis to GDS, ran every own check and the views of both grades, then signed off both grades and the trial metal-only change side by side::

    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL trial (not signed off): 10 passed; not run: lock, design, bench, ...

Its final database and netlist are byte for byte those of route-21's rebuilt trial layout. The figures below stand beside route-20, the release run of 1.3, whose layout was release 1.2's with ECO 1.

.. image:: route-22-spares.png
   :width: 100%

The picture frames the 43 spare clusters in red: the staggered rows 145 um either side of the trunk, the six west-end clusters at half the pitch in the south row, and the lines in the four free ends of the macro rows.

Timing
------

Own reports on extracted parasitics (``build/flow/reports/GRADE/``), equal to sign-off's worst figures.

.. list-table:: Worst slack in ns, setup / hold, route-22 (route-20)
   :header-rows: 1

   * - grade, mode, corner
     - clk_core
     - clk_tdc
     - pclk
   * - ``rics_133``, func, slow
     - +0.261 / +0.164 (+0.176 / +0.133)
     - +3.310 / +0.206 (+3.935 / +0.238)
     - +4.352 / +0.268 (+3.992 / +0.351)
   * - ``rics_133``, func, fast
     - +2.663 / +0.062 (+2.951 / +0.063)
     - +5.949 / +0.075 (+6.065 / +0.083)
     - +6.315 / +0.080 (+6.214 / +0.102)
   * - ``rics``, func, slow
     - +1.069 / +0.164 (+0.984 / +0.133)
     - +4.143 / +0.206 (+4.353 / +0.238)
     - +5.185 / +0.268 (+4.825 / +0.351)
   * - ``rics``, func, fast
     - +3.471 / +0.062 (+3.759 / +0.063)
     - +6.036 / +0.075 (+6.065 / +0.083)
     - +7.148 / +0.080 (+7.047 / +0.102)
   * - both, shift, slow
     - +27.662 / +0.164 (+27.541 / +0.133)
     - +28.003 / +0.206 (+27.829 / +0.238)
     - +24.958 / +0.268 (+24.230 / +0.351)
   * - both, shift, fast
     - +28.373 / +0.062 (+28.285 / +0.063)
     - +28.514 / +0.075 (+28.419 / +0.047)
     - +27.283 / +0.080 (+26.997 / +0.102)

Worst paths:

* ``clk_core`` setup at 7.5 ns: the read of A0, ``A_DOUT[10]`` into ``u_engine.u_accumulator.read_register0[10]`` (+0.261 ns). Route-20's worst, the carry chain of the 32-bit ``lines_valid`` counter (+0.176 ns), keeps +0.487 ns here, and ``lines_invalid`` +0.410 ns.
* ``clk_tdc`` and ``pclk`` setup: the ``clk_core`` reset's second stage into the first stage of the running synchronizers of the pixel FIFO and of the register file, bounded by their maximum delay (+3.310 and +4.352 ns at 7.5 ns).
* Hold, fast corner: ``u_fifo.flush_acknowledge`` into the first stage of its synchronizer (+0.062 ns, in both modes); ``clk_tdc``: the weight table's write data into its ``A_DIN`` (+0.075 ns); ``pclk``: ``apb_pwdata[24]`` into the held table write data (+0.080 ns).
* Hold, slow corner: ring bank R1's write data into its ``A_DIN`` (+0.164 ns).
* Shift setup: ``apb_paddr[8]`` into ``apb_prdata[16]`` under the APB budget (+24.958 ns).

Sign-off at the typical corner: setup +1.919 ns (``rics_133``) and +2.727 ns (``rics``), hold +0.106 ns.

Hold at the macro pins, ``func`` mode, slow / fast (ns), route-22 (route-20): 512x64 ``A_ADDR`` +0.270 / +0.073 (+0.220 / +0.071), ``A_DIN`` +0.164 / +0.067 (+0.133 / +0.065); 512x32 ``A_ADDR`` +0.332 / +0.095 (+0.330 / +0.109), ``A_DIN`` +0.206 / +0.075 (+0.238 / +0.083); 512x16 ``A_ADDR`` +0.254 / +0.092 (+0.147 / +0.099), ``A_DIN`` +0.622 / +0.254 (+0.553 / +0.266).

Clock tree
----------

.. list-table:: ``clk_core`` (skew tables doc/skew_table_rics.rst and doc/skew_table_rics_133.rst)
   :header-rows: 1

   * - figure
     - route-22
     - route-20
     - limit
   * - insertion, slow / fast
     - 2.033 / 0.924 ns
     - 2.056 / 0.938 ns
     - 2.7 ns
   * - skew outside the scheduled groups, slow / fast
     - 0.469 / 0.208 ns
     - 0.384 / 0.216 ns
     - 0.6 ns
   * - macro offsets, slow
     - 0.252 to 0.387 ns
     - 0.255 to 0.366 ns
     - 0.25 ns within 150 ps
   * - macro offsets, fast
     - 0.140 to 0.176 ns
     - 0.125 to 0.221 ns
     - 0.25 ns within 150 ps
   * - hold-buffer share
     - 2.59% (1,151 cells, 17,823 um2 of 687,171 um2)
     - 3.12%
     - 8%

The 34 spare ``clk_core`` flip-flops are sinks outside the scheduled groups. The ``core`` group's arrivals span 1.563 to 2.033 ns at the slow corner, against a common arrival of 1.835 ns, which gives the 0.469 ns of skew. The loops stay on the common arrival: ``accumulator_loop`` 1.752 to 1.886 ns, ``lane_accumulators`` 1.735 to 2.032 ns, ``ring_writer_queue`` 1.853 to 1.882 ns at the slow corner.

Spare pool
----------

.. list-table::
   :header-rows: 1

   * - figure
     - route-22
     - route-20
   * - clusters, cells, area
     - 43, 780, 9,743 um2
     - none
   * - starting utilization, outline's core (the target's measure)
     - 52.44% with the pool, 52.15% without
     - 52.14% (release 1.2's netlist)
   * - starting utilization, rows' core
     - 52.68% with the pool, 52.38% without
     - not reported
   * - placed cells
     - 39,238, of which 780 spares (38,458 without)
     - 38,619
   * - cell area
     - 687,171 um2, of which 9,743 spares (677,428 without)
     - 679,549 um2
   * - logic cells of the synthesized netlist
     - 30,556 (30,632 with buffers and ties)
     - 30,556
   * - farthest standard cell from a cluster
     - 213.9 um (limit 250)
     -
   * - within 150 um of ECO 1's 11 registers
     - 68 gates (13 MUX2), 13 ``pclk`` and ``clk_tdc`` flip-flops, 7 buffers
     -

The floorplan check passed on the placed and on the final database, and ``make spare-faults`` failed it on its two faulty copies (a spare moved by two sites, a tie net of 8 loads).

Trial metal-only change
-----------------------

``make trial-signoff`` on this run's final database, with the trial's patch and edit list (``tests/cases/trial_eco/``):

* ``eco/metal_eco.tcl``: 13 edits on 16 nets of cluster ``w0`` (``spare_w0_flop0``, ``mux0``, ``mux1``, ``nor0``, ``aoi0``, ``inv0``), the edited netlist equal to the patched one at every endpoint under random simulation before routing, 17 nets routed again (16 touched, 1 neighbour), 0 router and 0 antenna violations, no electrical or timing failure on a touched net; cells added, removed, resized and moved: 0.
* Sign-off, 10 checks passed::

      PASS  frozen       7 of 7 items passed, 73 s      (base_layers, placement, pins, pin_order, ports, outline, clock_tree: 0 changes)
      PASS  equiv        6 of 6 items passed, 107 s     (4,908 registers and 2,236 macro inputs proved equal to the patched netlist)
      PASS  rtl          6 of 6 items passed, 242 s     (4,966 registers' next states proved equal to the patched RTL)
      PASS  structure, antenna, placement, grid, electrical, routing, macros

The used spare flip-flop, on the ungated ``pclk`` with a spare multiplexer for its enable, was proved equal to the patched RTL's ``u_registers.scratch`` below the held-data clock gate, and the 48 unused spare flip-flops failed nothing.

Power, drop and checks
----------------------

Sign-off at the typical corner on the bench workload: power 50.08 mW at 120 MHz (route-20: 49.18 mW) and 54.94 mW with the workload's ``clk_core`` at 7.5 ns (route-20: 53.94 mW). The clock takes 21.5 mW of the 54.9 mW, and the 780 spare cells draw 0.24 mW at 133 MHz (``power/instances.tsv``), nearly all of it in the 49 clocked flip-flops; their share of the clock tree's buffers is not separated. Static drop at 120 MHz 0.99 mV on VDD (0.082%) and 0.91 mV on VSS (0.076%), at 133 MHz 1.09 mV (0.091%) and 1.01 mV (0.084%), against 3% and the block's share of 12 mV. DRC 0 violations with the kit's deck (862 rules, density not checked), LVS with 0 opens and 0 shorts (SRAMs as black boxes), 0 router violations. Equivalence proved 4,907 registers' next states, clocks and resets and 2,236 macro inputs against the synthesized netlist (64 s), and the RTL comparison 4,965 registers' next states. Coverage 99.57% of lines and 98.25% of branches, mutants 30 of 30 and 19 of 20 in control (the survivor is ``binner.sv:166``), gate-level simulation of the twelve runs on the synthesized and final netlists from three random starts and all ones, line figure 33,446 cycles.

Every own check passed at both grades: final reports, loop slack, skew table, hold-buffer share, scan shift through the eight chains (654 to 655 flip-flops on ``clk_core``, 877 on ``clk_tdc``, 151 on ``pclk``), reset simulation, floorplan check with the pool, ``make spare-faults``, the mask bench on the synthesized and on the routed netlist (eleven programs each, with the table reads counted), views and their check per grade, mode and corner, abstract check, and pin orders, which keep release 1.1's table. The trunk's Metal5 wires keep 1.95 um from a supply strap and 0.58 um from a via pad (route-21's final database, the same as this one).

Not checked by this run: ``make photon-counter`` (added after the release commit, run on the same RTL in another build folder), metal density, the SRAMs' insides in LVS, and the other items of the integration notes (What no check covers).
