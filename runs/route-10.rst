route-10: sign-off of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` at commit f928e85, in the clone and build folder of route-09, at 8 threads. Commit f928e85 differs from route-09's a39ffba only in the hand-off constraints (written for each mode and corner), their check and the ``views`` recipe, so every flow stage kept route-09's database, whose inputs were unchanged by content. The own checks, the hand-off views with their checks, the pin orders and the whole ``signoff run signoff/rics.toml`` ran again (16:06 to 17:03, 54 minutes: own checks and views 9, sign-off 45, DRC 3,013 s of it). The database is route-09's, and its figures and picture are in runs/route-09.rst.

Own scripts
-----------

Lines from the run's log::

    slow: clk_core common arrival 1.830 ns, insertion 2.040 ns, skew outside scheduled groups 0.431 ns
    fast: clk_core common arrival 0.831 ns, insertion 0.931 ns, skew outside scheduled groups 0.220 ns
    skew table: pass
    hold-buffer share 3.54%, limit 8.00%: pass
    SCAN SHIFT PASS
    RESET SIM PASS
    pass  utilization 53.0%, start at 52%, placed at most 65%
    pass  every row within 75.6 um of a Metal5 strap of each net (0 without)
    0 failed
    views match the flow: func slow_1p08V_125C
    views match the flow: func fast_1p32V_m40C
    views match the flow: shift slow_1p08V_125C
    views match the flow: shift fast_1p32V_m40C
    abstract passes: 175 signal pins, supplies on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, nothing on TopMetal2
    175 pins written to doc/pins.rst, all matching rics.lef

Sign-off
--------

``signoff run signoff/rics.toml -D flow=build/flow -j 8 --out build/signoff/rics --record``, as ``make signoff`` calls it::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  corners      12 of 12 items passed, 123 s
    PASS  slack        39 of 39 items passed, 124 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  crossings    14 of 14 items passed, 807 s
    PASS  lvs          12 of 12 items passed, 807 s
    PASS  clocks       22 of 22 items passed, 870 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  exceptions   3 of 3 items passed, 870 s
    PASS  sdc          22 of 22 items passed, 870 s
    PASS  bench        16 of 16 items passed, 1408 s
    PASS  coverage     3 of 3 items passed, 2174 s
    PASS  macros       15 of 15 items passed, 2247 s
    PASS  power        5 of 5 items passed, 2271 s
    PASS  ir           2 of 2 items passed, 2414 s
    PASS  gatesim      22 of 22 items passed, 2584 s
    PASS  rtl          6 of 6 items passed, 2640 s
    PASS  mutants      2 of 2 items passed, 2672 s
    PASS  drc          3 of 3 items passed, 3013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are in runs/signoff.csv, which this run wrote (``--record``): power 49.4 mW on the bench workload, static drop 0.98 mV on ``VDD`` and 0.97 mV on ``VSS`` (0.082%), typical-corner setup +2.844 ns and hold +0.111 ns, utilization 55.9% with the macros, 0 DRC violations (density not checked), LVS clean with the kit's SRAMs as black boxes. The block's share of the IR-drop limit is 1% (12 mV), so each rail keeps 11 mV of it.
