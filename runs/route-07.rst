route-07: release run
=====================

``make signoff`` in a fresh clone of commit e46fa4e with an empty build folder, at 8 threads: the flow from synthesis to GDS with its own checks, the hand-off views with their checks and the pin orders (05:11 to 05:50), then the whole ``signoff run signoff/rics.toml`` (05:50 to 06:38, DRC 2,799 s of it). It is the run of release 1.0.

.. image:: route-06.png
   :width: 100%

The picture is route-06's: the final DEF and netlist of this run are identical to route-06's byte for byte, so every figure of runs/route-06.rst holds for this run, and sign-off's record check compared this run with route-06's figures in runs/signoff.csv.

Own scripts
-----------

Lines from the run's log::

    skew table: pass
    hold-buffer share 3.51%, limit 8.00%: pass
    SCAN SHIFT PASS
    RESET SIM PASS
    pass  utilization 53.0%, start at 52%, placed at most 65%
    0 failed
    views match the flow: func slow_1p08V_125C
    views match the flow: func fast_1p32V_m40C
    views match the flow: shift slow_1p08V_125C
    views match the flow: shift fast_1p32V_m40C
    abstract passes: 175 signal pins, supplies on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, nothing on TopMetal2
    175 pins written to doc/pins.rst, all matching rics.lef

doc/skew_table.rst and doc/pins.rst are the files that this run wrote.

Sign-off
--------

``signoff run signoff/rics.toml -D flow=build/flow -j 8``, as ``make signoff`` calls it::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rics: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_line_cycles=33446 synth_cells=31794 die_area_um2=3.4135e+06 ... power_mw=49.019 period_ns=8.333 setup_slack_ns=0.40726 hold_slack_ns=0.063137

The lock check has nothing to compare in a clone that stands alone. In the working checkout ``signoff lock`` compares ``signoff/rics.limits.toml`` with the locked limits and passes. The goals check holds the die area (3,413,481 um2) to the outline goal of 3,414,000 um2.

Results
-------

.. list-table:: Worst slack, own reports and sign-off (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.407 (clk_tdc, ``ph_valid``); clk_core +0.916
     - +0.101
   * - func, fast
     - +3.578
     - +0.063
   * - shift, slow
     - +24.593
     - +0.100
   * - shift, fast
     - +27.160
     - +0.063

clk_core insertion is 2.022 ns at the slow corner and 0.916 ns at the fast corner, skew outside the scheduled groups 0.462 and 0.207 ns, and the eight macro offsets 0.244 to 0.391 ns slow and 0.141 to 0.215 ns fast. The hold-buffer share is 3.51%, the block has 1,291 tie cells, and utilization is 55.9% routed. The die is 3,870.16 x 882.0 um (3,413,481 um2).

Not checked
-----------

Metal density (not in the DRC deck; the GDS has no fill and no seal ring), the SRAMs' insides in LVS, glitch power, pin access from a chip-level router, the Liberty models' arcs against flat timing, and a second ECO round that routes.
