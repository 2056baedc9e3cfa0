route-03: prefix adders, registers at the macro pins, and a routed ECO that left nets open
==========================================================================================

``make all-flow`` at commit 1fc208e (8 threads): the accumulator's six adders rebuilt as Kogge-Stone prefix adders, abc's delay target lowered from the 8.333 ns period to a 6.0 ns logic budget, the register on each macro output and each register that drives one macro input held in front of its pin through placement, buffers on every port, clock nets split to the kit's fanout limit of 8, the macro offset aimed at 1.2 times the 0.25 ns target at the slow corner, and a hold ECO on the routed database.

.. image:: route-03.png
   :width: 100%

Cause and fix
-------------

route-01 missed setup by 0.219 ns on the 48-bit update adder. Its worst path was a chain of 32 NAND gates: abc had mapped Yosys's Brent-Kung carry tree as a ripple chain, because with the full period as its delay target it saw slack on that path and recovered area. abc now gets the period less what it cannot see (clock to output, setup, uncertainty, derate, wires and repair buffers), and the adders are written as explicit prefix trees.

The capacitance misses on ``A_DOUT`` of A0 (80 fF against 64 fF) came from read registers placed up to 250 um from their pins. The clock fanout misses (up to 17 loads) came from the tree builder's first-level buffers and from gate and macro taps hung on full trunk nets.

Results
-------

Own reports, on the project's extraction, one mode and corner a session::

    mode, corner            clk_core setup   clk_core hold   clk_tdc setup, hold   pclk setup, hold
    func, slow_1p08V_125C   +0.077           +0.115          +0.361, +0.189        +4.996, +0.353
    func, fast_1p32V_m40C   +3.558           +0.013          +4.437, +0.060        +7.703, +0.107
    shift, slow_1p08V_125C  +27.517          +0.115          +27.036, +0.189       +24.396, +0.353
    shift, fast_1p32V_m40C  +28.302          +0.013          +28.167, +0.060       +27.103, +0.107

Placed WNS at the slow corner rose from +0.143 ns (place-02) to +0.670 ns. The skew table passed (offsets 0.223 to 0.372 ns slow, 0.130 to 0.167 ns fast, insertion 2.026 ns, skew outside the groups 0.488 ns), the hold-buffer share was 3.27%, and the scan shift and reset simulations passed.

The sign-off command disagreed on the routing::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 100 of 44357 loaded nets have no or partial parasitics (unrouted or open?):
          clk_core_trunk_run_1_out, clk_core_trunk_runw_4_out, clk_core_trunk_rune_4_out, clk_core_trunk_runewe_5_out,
          clk_core_offset_8_eco_r015438 and 95 more

The same check passes on the database before the ECO (``7_route.odb``). The ECO started its incremental global route after its edits, so the nets of the 96 cells that it added were never routed. Four trunk nets were also left partly open, for a reason that was not found. The own timing reports above are therefore optimistic on those nets, and this run is not used for the targets table.

Fix for the next run: the incremental global route starts before any edit, the ECO leaves the routed database untouched when it has nothing to repair, and the hold margin of the tree and shift stages rises from 0.05 to 0.08 ns, since routing moved hold by up to 0.06 ns against the placement estimate. A second repair_design follows setup repair in the tree stage, which had left three nets above the fanout limit.

Earlier tries in this pass
--------------------------

- An ECO that extracted parasitics in its own session stopped in the router with DRT-1010 (non-orthogonal wires at the macro pins): extraction changes the wires in memory. Extraction now runs in a session of its own (``flow/extract.tcl``).
- A second ECO round, on the database of the first, stopped with DRT-0206 on the same four trunk nets.
- Resizing the last offset buffer was judged on parasitics that the swap removes from its pins, so every size looked worse than the one in place. An added offset buffer at the clock pin replaced it.
