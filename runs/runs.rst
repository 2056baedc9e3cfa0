Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - place-01
     - 90a5c52
     - placement
     - -0.129
     - -0.172
     - -0.400 (before hold repair)
     - not routed
     - not run
     - 539,906
   * - place-02
     - 34d417e
     - placement
     - +0.143
     - 0
     - -0.405 (before hold repair)
     - not routed
     - not run
     - 542,103
   * - route-01
     - 8cf2c0e
     - GDS
     - -0.219
     - -0.776
     - -0.011 (shift, fast)
     - 0 (global route)
     - 0 router violations, deck not run
     - 692,580
   * - route-02
     - 52896f0 with 8-bit adder blocks (withdrawn)
     - GDS
     - -0.324
     - -1.500
     - -0.019 (func, slow)
     - 0 (global route)
     - 0 router violations, deck not run
     - 690,521
   * - route-03
     - 1fc208e
     - GDS; sign-off parasitics failed (100 nets left open by the ECO)
     - +0.077 (own extraction)
     - 0
     - +0.013 (func and shift, fast)
     - 0 (global route)
     - 0 router violations; 100 opens in sign-off LVS
     - 699,927
   * - route-04
     - fc7af54
     - GDS and whole sign-off run
     - +0.137
     - 0
     - +0.020 (func and shift, fast)
     - 0 (global route)
     - see route-04.rst
     - 700,685
   * - route-05
     - 995578b
     - GDS and whole sign-off run, SIGNOFF PASS
     - +0.137
     - 0
     - +0.017 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 701,008
   * - route-06a
     - bee420b without the slew repair margin, the held trunk and the report order (not kept)
     - GDS
     - +0.914 (constraints read before extraction)
     - 0
     - +0.057 (func and shift, fast)
     - 0 (global route)
     - 0 router violations, deck not run
     - not measured
   * - route-06
     - 2a8eb0a
     - GDS and whole sign-off run, SIGNOFF PASS
     - +0.916 (sign-off worst +0.407, clk_tdc)
     - 0
     - +0.063 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 671,130
   * - route-07
     - e46fa4e, fresh clone, release 1.0
     - GDS, views and whole sign-off run
     - +0.916 (sign-off worst +0.407, clk_tdc)
     - 0
     - +0.063 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 671,130
   * - route-08
     - d8b04c7, fresh clone
     - GDS, own checks (skew table failed), sign-off stopped before DRC
     - +0.969 (clk_tdc +0.189)
     - 0
     - +0.063 (func and shift, fast)
     - 0 (global route)
     - 0 router violations, deck not run
     - 670,713
   * - route-09
     - a39ffba, fresh clone
     - GDS, views, own checks (view check failed by 7 ps), sign-off stopped
     - +1.012 (clk_tdc +0.208)
     - 0
     - +0.057 (func and shift, fast)
     - 0 (global route)
     - 0 router violations
     - 672,279
   * - route-10
     - f928e85, route-09's build folder, release 1.1
     - views, own checks and whole sign-off run on route-09's database, SIGNOFF PASS
     - +1.012 (clk_tdc +0.208)
     - 0
     - +0.057 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 672,279
   * - route-11
     - 6465bf6
     - GDS, own checks (skew table failed, 0.625 ns)
     - +0.073 at 7.5 ns (+0.881 at 8.333 ns)
     - 0
     - +0.025 (func and shift, fast)
     - 0 (global route)
     - 0 router violations
     - 679,199
   * - route-12
     - 6465bf6 with fb83c34's setup margin
     - final timing reports, stopped
     - +0.156 at 7.5 ns (+0.964 at 8.333 ns)
     - 0
     - +0.025 (func and shift, fast)
     - 0 (global route)
     - 0 router violations
     - not measured
   * - route-13
     - fb83c34
     - GDS, own checks (setup at 7.5 ns missed)
     - -0.147 at 7.5 ns
     - -0.252
     - +0.012 (func and shift, fast)
     - 0 (global route)
     - 0 router violations
     - 679,230
   * - route-14
     - e26461a, fresh clone, release 1.2
     - GDS, views and every own check of both grades passed; sign-off did not start (log folder missing)
     - +0.154 at 7.5 ns (+0.962 at 8.333 ns)
     - 0
     - +0.018 (func and shift, fast)
     - 0 (global route)
     - 0 router violations
     - 677,256
   * - route-15
     - dda00e4, route-14's build folder
     - views, own checks and both sign-off runs: ``rics`` SIGNOFF PASS, ``rics_133`` failed power and IR (workload at 8.333 ns)
     - +0.154 at 7.5 ns (+0.962 at 8.333 ns)
     - 0
     - +0.018 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 677,256
   * - route-16
     - 0450467, route-14's build folder
     - ``signoff run signoff/rics_133.toml`` on route-14's database: SIGNOFF PASS
     - +0.154 at 7.5 ns
     - 0
     - +0.018 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 677,256
   * - route-17
     - 55fe5bd, working build folder
     - GDS, views and every own check of both grades; pins at release 1.1's orders, ECO hold floor 0.03 ns
     - +0.177 at 7.5 ns (+0.985 at 8.333 ns)
     - 0
     - +0.047 (shift, fast); +0.008 before the hold floor
     - 0 (global route)
     - 0 router violations
     - 678,936
   * - route-18
     - 55fe5bd, fresh clone, release 1.2
     - ``make signoff`` from an empty build folder: every own check of both grades, ``rics`` and ``rics_133`` SIGNOFF PASS
     - +0.177 at 7.5 ns (+0.985 at 8.333 ns)
     - 0
     - +0.047 (shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 678,936
   * - route-19
     - dd5a3c7 and earlier, working build folder, on route-18's database
     - ECO 1 trials: a first database with the ``clk_tdc`` flip-flops on a leaf 480 um away, then leaf and reset buffers beside them; own checks and trial sign-offs of both ECO grades; the ECO's goals set
     - +0.176 at 7.5 ns (+0.984 at 8.333 ns)
     - 0
     - +0.047 (shift, fast)
     - not run (incremental)
     - 0 router violations
     - 679,549
   * - route-20a
     - 939342c, fresh clone
     - ``make signoff``: release 1.2 rebuilt and checked, ECO 1 applied; its view check ran before its reports and the floorplan check stopped on routed wires; stopped during sign-off
     - +0.176 at 7.5 ns
     - 0
     - +0.047 (shift, fast)
     - not run (incremental)
     - 0 router violations
     - 679,549
   * - route-20
     - 9f5b962, fresh clone, release 1.3
     - ``make signoff`` from an empty build folder: release 1.2 and ECO 1, every own check of both grades on both databases, SIGNOFF PASS for ``rics``, ``rics_133``, ``rics_eco1`` and ``rics_133_eco1``
     - +0.176 at 7.5 ns (+0.984 at 8.333 ns)
     - 0
     - +0.047 (shift, fast)
     - not run (incremental)
     - 0 (sign-off deck), 0 router violations
     - 679,549
   * - route-21
     - e55f0a0 (reference without the pool), 8d2bedb (trial layouts), working build folder
     - release 2.0 trials: the new RTL without and with the spare pool from synthesis to GDS, own checks, sign-off of ``rics_133`` and of the trial metal-only change; the grid check found the spares' supply pins unconnected, fixed and rebuilt
     - +0.261 at 7.5 ns (+1.069 at 8.333 ns); +0.206 without the pool
     - 0
     - +0.062 (func and shift, fast)
     - 0 (global route, 18.69%)
     - 0 router violations
     - 687,171 (677,428 without the spares)
   * - route-22
     - 2af8aa3, fresh clone, release 2.0
     - ``make signoff`` from an empty build folder: every own check of both grades, ``rics`` and ``rics_133`` SIGNOFF PASS, the trial metal-only change's sign-off passed (93 min)
     - +0.261 at 7.5 ns (+1.069 at 8.333 ns)
     - 0
     - +0.062 (func and shift, fast)
     - 0 (global route, 18.69%)
     - 0 (sign-off deck), 0 router violations
     - 687,171 (677,428 without the spares)
   * - route-23 trials
     - working build folder, on route-22's database
     - ECO 2 trials: an edit list that put a ninth load on the inverted access-state net (electrical check failed), Metal4 as the top routing layer (``DRT-0155`` at the old guides), and the list as released with one new wire on Metal5; then no Metal5 capacity for the rerouted nets, 0 wires on Metal5, sign-off ``frozen``, ``equiv`` and ``rtl`` of ``rics_133_eco2`` passed (nets_rerouted 27)
     - +0.261 at 7.5 ns (+1.069 at 8.333 ns)
     - 0
     - +0.062 (func and shift, fast)
     - not run (incremental)
     - 0 router violations
     - 687,171 (no cell changed)
   * - route-23
     - 4d321df, fresh clone, release 2.1
     - ``make signoff`` from an empty build folder: release 2.0 rebuilt (byte for byte route-22's) with its digest matched, ECO 2 applied, every own check of both databases, ``rics``, ``rics_133``, ``rics_eco2`` and ``rics_133_eco2`` SIGNOFF PASS (103 min); masks to order Metal1 to Metal4 and Via1 to Via3
     - +0.261 at 7.5 ns (+1.069 at 8.333 ns)
     - 0
     - +0.062 (func and shift, fast)
     - not run (incremental)
     - 0 (sign-off deck), 0 router violations
     - 687,171 (no cell changed)
   * - route-24
     - tree of 5bcafc4 in the working build folder; fresh clones of 5bcafc4 and 8da3068
     - release 3.0 trials, from synthesis to GDS: the final floorplan check failed on a spare flip-flop left ``PLACED`` by the diode repair (fixed in 8da3068); ``rics_133`` sign-off of the trial database passed every check but ``record``; the clone of 8da3068 stopped in its own checks on the mask bench's missing bench copy (fixed in 4011eaf)
     - +0.246 at 7.5 ns (+1.054 at 8.333 ns)
     - 0
     - +0.063 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 689,171
   * - route-25
     - 4011eaf, fresh clone, release 3.0
     - ``make signoff`` from an empty build folder: the new layout of release 3.0 (ECO 2's change in the RTL, the handshakes mended), every own check, ``rics`` and ``rics_133`` SIGNOFF PASS (190 min)
     - +0.246 at 7.5 ns (+1.054 at 8.333 ns)
     - 0
     - +0.063 (func and shift, fast)
     - 0 (global route)
     - 0 (sign-off deck), 0 router violations
     - 689,171 (679,428 without the spares)
