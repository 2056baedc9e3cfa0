route-11: first layout at 7.5 ns
================================

``make place route-plan`` and then ``make all-flow`` at commit 6465bf6, 8 threads, with ``clk_core`` at 7.5 ns (speed grade ``rics_133``) and the outline, floorplan, macro placement, pin orders and grid of release 1.1. It was judged at placement and global route first, against two earlier placements at 7.5 ns that were not routed. It reached GDS and every own check, and failed the skew table by 25 ps.

Synthesis
---------

The release 1.1 netlist, placed at 7.5 ns and globally routed (``make route-plan``, slow corner)::

    setup clk_core slow   -0.494 ns
    setup clk_tdc  slow   -0.841 ns
    setup pclk     slow    4.266 ns

The ``clk_tdc`` path is the photon counter of release 1.1 (+0.208 ns at route-09). Its budget does not depend on the grade. The path starts at ``ph_valid``, 5.0 ns after the clock, and runs through a NAND3, then 28 stages of minimum NOR2 and inverter, to ``u_tdc_port.photons[28]``, with loads under 13 fF throughout. The wires are short, so neither placement nor gate size is the cause. The RTL increments the counter only when a photon is accepted. Flip-flop mapping turned each enabled register into a plain flip-flop and a multiplexer before abc mapped the logic, and abc folded the accept into the carry-in of the incrementer, so the accept enable rippled through the whole chain. abc sees no input delay, so in its model the chain was short enough. Release 1.1's worst ``clk_core`` path, the ring writer's line-invalid event into ``lines_invalid[31]``, had the same structure.

The synthesis script now maps the logic with abc while the flip-flops still have their enables, and maps the enable multiplexers that flip-flop mapping then adds in a second abc pass, so an enable drives only the multiplexer at its flip-flop. The same placement step at 7.5 ns (first try, not routed)::

    setup clk_core slow   -1.017 ns   u_core_port.lines_valid[1] -> u_core_port.lines_valid[31]
    setup clk_tdc  slow    4.014 ns   ph_valid -> u_tdc_port.photons[20]

The photon path gained 4.9 ns. The worst ``clk_core`` path became the counter's own carry chain, still a ripple. The cause was in the abc script: the delay target was passed with ``-D`` but the project's own script ran ``map`` without it, so abc recovered area on every cone up to the depth of the deepest one. The script now gives ``map``, ``upsize`` and ``dnsize`` the target, and the target is derived from 7.5 ns (5.2 ns, from 6.0 ns). Logic cells went from 33,901 to 30,589 (release 1.1: 31,724).

.. list-table:: Synthesis and floorplan
   :header-rows: 1

   * - netlist
     - logic cells
     - cell area at floorplan (um2)
     - starting utilization
   * - release 1.1
     - 31,724
     - 544,164
     - 51.8%
   * - enables kept, delay target unused
     - 33,901
     - 559,666
     - 52.3%
   * - enables kept, delay target 5.2 ns (route-11)
     - 30,589
     - 554,170
     - 52.1%

The outline is fixed since RTL freeze, so the floorplan now reports the starting utilization of the netlist against 52% rather than deriving the core height from it.

Placement and global route
--------------------------

At placement with ideal clocks, route-11 had ``clk_core`` +0.407 ns, ``clk_tdc`` +3.179 ns and ``pclk`` +2.437 ns. ``make route-plan`` reports the worst setup slack by kind of path at global route, with no overflow::

    path  clk_core accumulator_loop      0.084 ns  selected_pairs[35] -> resolved_squares[30]
    path  clk_core counters             -0.773 ns  lines_invalid[0] -> lines_invalid[31]
    path  clk_core lane_accumulators     0.265 ns  ref_pixel[1] -> lane[1].u_ab.sum[10]
    path  clk_core macro_read            0.178 ns  u_sram_a0 A_DOUT[6] -> read_register0[6]
    path  clk_core other                -0.241 ns  u_fifo.read_pointer[1] -> u_fifo.entry_data[14]
    path  clk_core result_outputs        2.484 ns  res_data[19] -> res_data[19]
    path  clk_core ring_writer_queue     1.540 ns  (reset recovery)
    path  clk_tdc  counters              4.246 ns  ph_valid -> u_tdc_port.photons[28]
    hold  all      slow_1p08V_125C    0.185 ns
    hold  all      fast_1p32V_m40C    0.082 ns

Global route reads about 1 ns below extraction on this block (route-09: -0.020 ns at global route, +1.012 ns extracted), so detailed routing went ahead.

Routed result
-------------

Own reports on extracted parasitics, after the routed ECO:

.. list-table:: route-11
   :header-rows: 1

   * - figure
     - ``rics_133`` (7.5 ns)
     - ``rics`` (8.333 ns)
   * - setup, func, slow: clk_core / clk_tdc / pclk (ns)
     - +0.073 / +3.152 / +2.386
     - +0.881 / +3.985 / +3.219
   * - setup, func, fast, clk_core (ns)
     - +2.946
     - +3.754
   * - hold, func and shift, fast / slow (ns)
     - +0.025 / +0.105
     - +0.025 / +0.105

The worst path at 7.5 ns is ``lines_valid[0]`` to ``lines_valid[31]``, a 30-stage ripple of NAND2 and NOR2B into the enable multiplexer. abc's model has no wire, so the chain met its 5.2 ns target there and took 6.2 ns on the layout. The tree stage found no setup violation (+0.086 ns) and left the chain as it was::

    6 0.059 0.381 0.581 2.344 ^ u_core_port.lines_valid[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    ...
                        0.073   slack (MET)

The skew table failed::

    slow: clk_core common arrival 1.799 ns, insertion 2.038 ns, skew outside scheduled groups 0.625 ns
    MISS clk_core skew 0.625 ns at slow_1p08V_125C, limit 0.6

The 30 earliest registers are the pixel FIFO's read side and its synchronizers at the west end (1.413 to 1.430 ns). With the new netlist the trunk's second tap from the west drew only 32 sinks (104 in release 1.1), and the tree builder made their tree one level shorter than the others (path depth 2 against 3 to 4), 0.39 ns ahead of the common arrival. Route-08's rule removes only a tap with fewer sinks than one leaf cluster.

Hold-buffer share 3.27%, scan shift and reset simulation passed, floorplan check passed, 0 router and antenna violations.

Fixes for the next run
----------------------

* The tree stage repairs setup with 0.15 ns in hand (route-12).
* A trunk tap with fewer sinks than two buffer levels serve (cluster size times fanout, 64) goes, and its sinks join the nearest tap (route-13).
