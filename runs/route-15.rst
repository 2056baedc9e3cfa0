route-15: sign-off of both grades on route-14's database
========================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit dda00e4 in route-14's clone and build folder, at 8 threads (21:36 to 22:42, 66 minutes). Commit dda00e4 changes only the ``signoff`` recipe of the Makefile, so every flow stage was kept by its content stamps. The own checks, the views of both grades, the view, abstract and pin-order checks ran again and passed (14 minutes), and then ``signoff run signoff/rics.toml`` and ``signoff run signoff/rics_133.toml`` ran side by side, each with 8 jobs (52 minutes).

Grade ``rics`` (120 MHz)::

    figures: bench_line_cycles=33446 synth_cells=30656 die_area_um2=3.4135e+06 core_area_um2=3.3032e+06 cell_area_um2=6.7726e+05 wire_length_um=2.1307e+06 power_mw=49.336 period_ns=8.333 setup_slack_ns=0.9623 hold_slack_ns=0.018161 timed_endpoints=23073 exceptions=35 excepted_endpoints=2911 max_delays_ns=80.833
    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Grade ``rics_133`` (133 MHz)::

    FAIL  power        4 of 5 items passed, 2371 s
            fail period/clk_core: the workload test=workload runs clk_core at 8.334 ns, and the mode func signs it off at 7.5 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 2371 s
    SIGNOFF FAIL rics_133 (not signed off): 27 passed; failed: power, ir; not applicable: frozen, rebuilt, levels, faults, record

Every other check of ``rics_133`` passed, among them setup and hold in both modes at the slow, typical and fast corners (setup +0.154 ns, hold +0.018 ns; typical +2.327 and +0.049 ns), DRC (0 violations) and LVS. The bench gets its ``clk_core`` period from the first clock of the design description, 8.333 ns, and the power check rightly refused a workload at another period than the grade's. Commit 0450467 gives each grade its own ``[power]`` table, with ``+period_ns=7.5`` in the 133 MHz workload, and route-16 ran the 133 MHz sign-off again.

.. list-table:: ``rics`` sign-off figures on route-14's database
   :header-rows: 1

   * - figure
     - route-10 (release 1.1)
     - route-15
   * - setup, slow / typical / fast (ns)
     - +0.208 (clk_tdc) / +2.844 / not listed
     - +0.962 / +3.135 / +3.734
   * - hold, slow / typical / fast (ns)
     - not listed / +0.111 / +0.057
     - +0.102 / +0.049 / +0.018
   * - power on the workload (mW)
     - 49.4
     - 49.3 (clock 19.1, sequential 15.8, macros 8.8, combinational 5.7)
   * - static drop, VDD / VSS (mV)
     - 0.98 / 0.97
     - 0.94 / 1.07 (0.089%)
   * - DRC, LVS
     - 0, clean
     - 0 (density not checked), clean (SRAMs as black boxes)
   * - coverage, lines / branches
     - 99.6% / 98.3%
     - 99.6% / 98.3%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the same three survivors

runs/signoff.csv holds the figures of both runs. Those of ``rics_133`` from this run lack power and drop, and route-16 wrote them again.
