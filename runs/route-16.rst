route-16: sign-off of the 133 MHz grade
=======================================

``signoff run signoff/rics_133.toml -D flow=build/flow -j 10 --out build/signoff/rics_133_b --record`` at commit 0450467 in route-14's clone and build folder, on route-14's database (22:37 to 23:32, 55 minutes). Commit 0450467 moves the ``[power]`` table out of the shared ``signoff/block.toml`` into each grade's configuration, so that the 133 MHz workload runs the bench's ``clk_core`` at 7.5 ns (``test=workload +period_ns=7.5``). Route-15's ``rics_133`` run had failed power and IR on a workload at 8.333 ns. The flow inputs are those of e26461a, so the database is the one that route-14 built.

::

    figures: bench_line_cycles=33446 synth_cells=30656 die_area_um2=3.4135e+06 core_area_um2=3.3032e+06 cell_area_um2=6.7726e+05 wire_length_um=2.1307e+06 power_mw=54.116 period_ns=7.5 setup_slack_ns=0.1543 hold_slack_ns=0.018161 timed_endpoints=23073 exceptions=35 excepted_endpoints=2911 max_delays_ns=80
    SIGNOFF PASS rics_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Power and static drop on the workload, route-14's database
   :header-rows: 1

   * - figure
     - ``rics`` (route-15)
     - ``rics_133`` (route-16)
   * - ``clk_core`` of the workload
     - 8.333 ns
     - 7.5 ns
   * - power (mW)
     - 49.3
     - 54.1 (+9.7%)
   * - static drop, VDD (mV)
     - 0.94 (0.078%)
     - 1.04 (0.087%)
   * - static drop, VSS (mV)
     - 1.07 (0.089%)
     - 1.19 (0.099%)

Both rails stay far below the block's share of 12 mV. The power rose by less than the clock ratio (11%), because ``clk_tdc`` and ``pclk`` and the leakage do not change with the grade.

Timing of ``rics_133`` from this run: setup +0.154 ns slow, +2.327 ns typical, +2.926 ns fast; hold +0.102 ns slow, +0.049 ns typical, +0.018 ns fast, the same in ``shift`` mode. DRC had 0 violations (density not checked) and LVS was clean with the SRAMs as black boxes.

Not done: this run and route-15 reused route-14's build folder, so no single ``make signoff`` from an empty build folder has given SIGNOFF PASS for both grades.
