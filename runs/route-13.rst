route-13: trunk taps with full trees
====================================

``make all-flow`` at commit fb83c34, 8 threads: route-12's setup margin, and a trunk tap that has fewer sinks than two buffer levels serve (the leaf cluster of 8 times the fanout limit of 8, so 64) is removed, its sinks joining the nearest tap. Route-08's rule removed only a tap with fewer than 8 sinks. The run reached GDS and every own check, and missed setup at 7.5 ns.

Tree
----

Route-11's second tap from the west had 32 sinks. With the new rule it goes, and the west tap serves 291 sinks with a tree of depth 3 to 4, like the other taps (128 to 382 sinks, depth 3 to 4). The pixel FIFO's read side, 0.39 ns early in route-11, now sits on the common arrival::

    slow: clk_core common arrival 1.830 ns, insertion 2.009 ns, skew outside scheduled groups 0.344 ns
    fast: clk_core common arrival 0.846 ns, insertion 0.936 ns, skew outside scheduled groups 0.222 ns
    skew table: pass

Macro offsets were 0.266 to 0.382 ns at the slow corner and 0.103 to 0.233 ns at the fast corner, all within 150 ps of the 0.25 ns target.

Setup miss
----------

Own reports at 7.5 ns, slow corner::

    clock       setup_wns  setup_tns   hold_wns
    clk_core       -0.147     -0.252      0.082

The path runs from ``u_fifo.read_pointer[1]`` through the read multiplexer into ``u_fifo.entry_data[14]``, and four delay cells (sg13g2_dlygate4sd3_1, 0.63 to 0.68 ns each) lie on it after the multiplexer's first gate::

     1 0.004 0.122 0.195 5.843 v _27872_/Y (sg13g2_a22oi_1)
     1 0.004 0.064 0.677 6.520 v hold15638/X (sg13g2_dlygate4sd3_1)
     1 0.004 0.099 0.070 6.590 ^ _27876_/Y (sg13g2_nand3_1)
     1 0.004 0.062 0.632 7.222 ^ hold15639/X (sg13g2_dlygate4sd3_1)
     ...
                        -0.147   slack (VIOLATED)

The shift stage put them there. In ``shift`` mode the three clocks had no exception between them, so the FIFO's ``clk_tdc`` storage registers into the ``clk_core`` read register were timed for hold, and hold repair in that session, which sees only the 40 ns shift clocks, could not see the ``clk_core`` setup path through the same gates. With the read side now on the common arrival, 0.39 ns later than in route-11, that hold needed more delay (route-11's shift stage inserted 119 delay cells as well, but none on this path). These paths end at functional data inputs, which ``scan_en`` deselects during shift, so their hold relation is not real. ``shift`` mode now has a hold false path between each pair of clocks, with the 40 ns setup bound kept. On route-13's tree, the shift stage then inserts no delay cell (shift hold +0.080 ns before repair).

.. list-table:: Own reports on extracted parasitics
   :header-rows: 1

   * - figure
     - route-12
     - route-13
   * - setup at 7.5 ns, slow: clk_core / clk_tdc / pclk (ns)
     - +0.156 / +3.139 / +2.362
     - -0.147 / +2.865 / +2.030
   * - hold, fast (ns)
     - +0.025
     - +0.012 (A_DIN of a 512x64 macro)
   * - skew outside scheduled groups, slow (ns)
     - 0.625 (route-11's tree)
     - 0.344
   * - hold-buffer share
     - not measured
     - 3.30%

Scan shift, reset simulation and floorplan check passed.
