route-08: Metal5 straps over the rows
=====================================

The grid of route-06 and route-07 fed the standard-cell rows from TopMetal1 only, and drew Metal5 over the macros alone, which left the grid short of the plan: Metal5 and TopMetal1 over the rows. This run adds the Metal5 straps over the rows. It is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit d8b04c7 beside the locked limits, with an empty build folder and an empty HOME, at 8 threads. The flow routed cleanly, but the skew table failed (one flip-flop 0.65 ns ahead of the common arrival), so the run was not the release. Release 1.1 was built by route-09 and signed off by route-10.

.. image:: route-08.png
   :width: 100%

Cause of PDN-0179
-----------------

The earlier grid definition with core Metal5 straps stopped with PDN-0179. The lines before it list each remaining channel. With straps of 2.0 um at a 75.6 um pitch centred on the rails of their own net, on route-06's floorplan::

    [WARNING PDN-0178] Remaining channel (10.0800, 33.8000) - (520.3200, 53.1400) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 109.4000) - (520.3200, 128.7400) on Metal1 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Each channel is a band of Metal1 about 19 um high around one strap pair, and it covers the two rails under the straps widened by one rail pitch each way. A channel is a followpin with no via above it, so the rails under the straps were left unconnected. The failed-via report (``pdngen -failed_via_report``, 713 entries) gives the reason for each::

    violation type: Obstructed - core - Metal1 -> TopMetal1
        srcs: net:VDD
        bbox = (65.6800, 45.1400) - (67.8800, 45.5800) on Layer -

The grid generator drops a rail's stack to TopMetal1 wherever a Metal5 strap lies in its path, even a strap of the rail's own net. It also makes no via between a rail and a Metal5 strap that runs along it: with only a Metal1-to-Metal5 connection, every rail of the block was left as one channel, and no via was written or reported. A rail under a strap therefore has no connection at all. The earlier reading in the specification (stacks cannot be dropped beside a strap) was wrong. A stack beside a strap is built, and only a stack under one is dropped.

The fix puts every strap in the middle of a row, between two rails, so that no rail's stack passes through a strap. The grid then built without a channel, and every rail kept all its stacks (3,527 on ``VDD`` and 3,508 on ``VSS``, as in route-06). The strap pairs are placed by query from the rows and the macro rows, with the clock trunk's line midway between two pairs. The derivation of width and pitch is in the specification (Floorplan, Power grid).

.. list-table:: Core Metal5 straps tried on route-06's floorplan
   :header-rows: 1

   * - straps
     - connections
     - result
   * - 2.0 um at 75.6 um, not aligned to the rails
     - Metal1 to Metal5, Metal5 to TopMetal1
     - every rail one channel (no via between parallel rail and strap), PDN-0179
   * - 2.0 um at 75.6 um, centred on rails of their own net
     - Metal1 to TopMetal1, Metal5 to TopMetal1
     - stacks under the straps dropped as obstructed, one channel per pair, PDN-0179
   * - 2.0 um at 75.6 um, in the middle of a row
     - Metal1 to TopMetal1, Metal5 to TopMetal1
     - built, every rail connected, ``check_power_grid`` passes on both nets

Global route
------------

``make route-plan`` on the clocked placement, route-06 against this run (own estimate of the global route, before antenna repair and detailed routing)::

    route-06                                    route-08
    setup clk_core slow    0.125 ns             setup clk_core slow   -0.020 ns
    setup clk_tdc  slow   -0.562 ns             setup clk_tdc  slow   -0.922 ns
    setup pclk     slow    4.725 ns             setup pclk     slow    4.416 ns
    hold  all      fast_1p32V_m40C    0.011 ns  hold  all      fast_1p32V_m40C    0.012 ns
    channel Metal5 1131 tracks, 0 straps        channel Metal5 1131 tracks, 12 straps take 72 (6.4%)
    channel Metal5 signal wire 590112 um, 13.6% channel Metal5 signal wire 598190 um, 14.7%

.. list-table:: Global route, whole block
   :header-rows: 1

   * - layer
     - route-06 resource
     - route-06 usage
     - route-08 resource
     - route-08 usage
   * - Metal2
     - 196,883
     - 33.98%
     - 196,883
     - 34.05%
   * - Metal3
     - 346,649
     - 33.77%
     - 346,649
     - 33.51%
   * - Metal4
     - 487,720
     - 6.44%
     - 487,720
     - 6.39%
   * - Metal5
     - 589,856
     - 13.50%
     - 557,770
     - 14.48%

Neither run has overflow on any layer. The straps take 5.4% of the block's Metal5 resource and 6.4% of the channel's Metal5 tracks, and the channel's Metal5 signal wire stays near 15% of the free tracks. The worst clk_tdc path at global route is the 32-bit photon counter (``u_tdc_port.photons[28]``), an incrementer from ``ph_valid`` after its 5.0 ns input budget. It reads 0.36 ns worse than in route-06. The path has the same gates, and most of them drive 1 to 4 fF more, so the counter's gates lie a little further apart. Why the placement moved was not examined. In route-06 the same path read -0.562 ns at global route and +0.407 ns at sign-off.

Skew miss
---------

The skew table of this run failed at the slow corner::

    core               clk_core    0.00       1.833  1.177  2.039       0.828  0.548  0.927  common arrival
    slow: clk_core common arrival 1.829 ns, insertion 2.039 ns, skew outside scheduled groups 0.862 ns
    MISS clk_core skew 0.862 ns at slow_1p08V_125C, limit 0.6

The one early sink is ``u_engine.u_line_ring.bank[4].pin_data[51]``, at 1.177 ns. Its clock pin hangs directly on the easternmost trunk tap, ``clk_core_trunk_runeee_5_out``, which has no other load. The trunk script connects every sink to the tap nearest to it along the channel and removes a tap that gets none. In route-06 the east tap got no sink and was removed. Here this flop sits at x 3,371.5 um, a few microns nearer to the east tap, so the tap kept one sink, and the tree builder builds nothing below a single sink. The flop therefore sees the trunk's arrival without the leaf levels.

The trunk script now removes a tap with fewer sinks than one leaf cluster (8) and moves its sinks to the nearest remaining tap. On this run's scan database the eight taps get 194, 104, 365, 293, 231, 209, 114 and 1 sinks, so only the east tap goes, as in route-06. Rebuilt from the scan database, the flop hangs below the leaf tree of the next tap (``clk_core_trunk_runeew_5_out``).

Sign-off of this database
-------------------------

The sign-off run of this database (``signoff run signoff/rics.toml -D flow=build/flow -j 8 --record``) was stopped once route-09 was under way, before DRC, gate-level simulation and the mutants had finished, so it gave no verdict. The checks that had finished all passed, among them lock, grid (7 of 7), LVS (12 of 12), routing, antenna, slack (39 of 39), crossings, power and IR::

    PASS  lvs          12 of 12 items passed, 879 s
    PASS  slack        39 of 39 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 1121 s
    PASS  grid         7 of 7 items passed, 1755 s
    PASS  ir           2 of 2 items passed, 2504 s

The drop with every TopMetal1 pin held at the supply is 0.98 mV on ``VDD`` and 0.97 mV on ``VSS`` (0.08%), against 0.92 and 0.88 mV in route-06. With every pin held, the Metal5 straps carry almost no current, and the small rise follows the changed placement. Own timing reports of this database at the slow corner gave clk_core +0.969 ns, clk_tdc +0.189 ns and pclk +4.899 ns, and +0.063 ns of hold at the fast corner.


