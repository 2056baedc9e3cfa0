route-04: first full pass signed off in both modes, whole sign-off run
=====================================================================

``make all-flow`` at commit fc7af54 (8 threads, about 25 minutes from synthesis to GDS), then ``make signoff``'s command, ``signoff run signoff/rics.toml`` on the same database (the run repeats exactly: a second build gave the same ``final.def``). Changes from route-03: a hold margin of 0.08 ns in the tree and shift stages, a second repair_design after setup repair, and an ECO that opens its incremental global route before any edit, repairs hold only in a mode that misses, and routes the clock trunk again with the changed nets.

.. image:: route-04.png
   :width: 100%

Cause and fix
-------------

route-03's ECO left nets open. Its incremental global route started after the edits, so the new cells' nets were never routed, and the detailed router broke four trunk nets that it read back with their non-default rule. Starting the incremental route first cured the first fault. The second stayed with the rule taken off (two trunk nets open); it went away only when the trunk nets were routed again from fresh guides, with the rule kept. ``signoff --only parasitics`` judged each attempt on its own database:

.. list-table::
   :header-rows: 1

   * - ECO variant
     - nets without full parasitics
   * - route-03: global route opened after the edits
     - 100
   * - global route opened before the edits
     - 5 (trunk)
   * - and the trunk's non-default rule removed
     - 2 (trunk)
   * - and the trunk routed again, rule removed
     - 0
   * - and the trunk routed again, rule kept (this run)
     - 0

Before the ECO the routed database missed hold by 0.026 ns at the slow corner, on ``A_DIN[5]`` of ring bank R0. Three nets were still above the fanout limit of 8. The ECO added 3 buffers for them and 8 hold buffers, and routed 41 nets again, the trunk's among them (``logs/8_eco.log``)::

    0 |  0 |  0 | 0 | +0.0% | -0.026 | -0.026 | u_engine.u_line_ring.bank[0].u_sram.g_512x64.u_macro/A_DIN[5]
    final | 0 | 8 | 0 | +0.0% | 0.062 | 0.000 | u_engine.u_line_ring.bank[4].u_sram.g_512x64.u_macro/A_DIN[52]

Timing
------

Own reports (``make final-reports``), extracted with the kit's rules, one mode and corner a session, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk_core setup, hold
     - clk_tdc setup, hold
     - pclk setup, hold
   * - func, slow_1p08V_125C
     - +0.137, +0.108
     - +0.398, +0.205
     - +4.998, +0.358
   * - func, fast_1p32V_m40C
     - +3.632, +0.020
     - +4.449, +0.064
     - +7.703, +0.109
   * - shift, slow_1p08V_125C
     - +27.579, +0.108
     - +27.073, +0.205
     - +24.398, +0.358
   * - shift, fast_1p32V_m40C
     - +28.321, +0.020
     - +28.151, +0.064
     - +27.103, +0.109

Worst paths::

    func slow setup  u_engine.u_accumulator.mode[0] -> u_engine.u_ring_writer.queue_slot[9]            +0.137
    func slow hold   u_engine.u_line_ring.bank[0].pin_data[12] -> bank[0] macro A_DIN             +0.108
    func fast hold   u_engine.u_ring_writer.line_valid[4] -> line_valid[7] (scan input)             +0.020
    shift hold       the same two paths as func at each corner

Clock tree and skew schedule
----------------------------

From ``make skew-table``, arrivals in ns::

    group         clock     target   slow mean    min    max   fast mean    min    max
    macros        clk_core    0.25       1.519  1.449  1.594       0.674  0.624  0.706
    macro_inputs  clk_core    0.00       1.805  1.674  2.041       0.824  0.725  0.990
    core          clk_core    0.00       1.867  1.607  2.063       0.855  0.721  0.995
    tdc           clk_tdc        -       0.956  0.851  1.007       0.425  0.378  0.444
    apb           pclk           -       1.030  1.011  1.053       0.444  0.433  0.455

    slow: clk_core common arrival 1.859 ns, insertion 2.063 ns, skew outside scheduled groups 0.457 ns
    fast: clk_core common arrival 0.851 ns, insertion 0.995 ns, skew outside scheduled groups 0.274 ns
    MISS u_engine.u_line_ring.bank[3].u_sram.g_512x64.u_macro/A_CLK offset 0.409 ns at slow_1p08V_125C, target 0.25 within 0.15

Offsets at the slow corner are 0.265 to 0.409 ns, and at the fast corner 0.146 to 0.227 ns. Ring bank R3 misses by 9 ps at the slow corner. The ECO measures offsets before it routes the trunk again, and that routing moved the ring banks' offsets by up to 0.04 ns, so its offset check (a buffer is added only beyond 0.40 ns) did not act on R3 (0.395 ns before the ECO).

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold-buffer share (``make hold-share``)
     - 3.38% of 700,685 um2 (1,511 cells, 23,702 um2, of which the macro-input delay cells are 8,482 um2), limit 8%
   * - scan shift (``make scan-sim``)
     - SCAN SHIFT PASS on all eight chains (649 flip-flops on each clk_core chain, 866 on clk_tdc, 141 on pclk)
   * - reset simulation (``make reset-sim``)
     - RESET SIM PASS, control outputs known from 1 ns, through the power-up reset and each reset alone
   * - routing
     - global route without overflow (it stops on any), 0 detailed-route violations after the ECO, 0 antenna violations; wire 554,607 um on Metal2, 830,272 on Metal3, 221,847 on Metal4, 554,863 on Metal5, nothing above
   * - cells
     - 31,724 logic cells after synthesis (4,901 flip-flops), 700,685 um2 of standard cells after routing

Sign-off
--------

``signoff run signoff/rics.toml -D flow=... -j 10 --record`` on this database, 57 minutes, most of it DRC (3,088 s)::

    PASS  structure    7 of 7 items passed        note: unread inputs that are listed: 24
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          12 of 12 items passed      note: black boxes, not checked inside: the kit's SRAMs
    PASS  crossings    14 of 14 items passed      note: listed with a reason, and not verified: the two FIFO pointer clears
    PASS  clocks       22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        5 of 5 items passed        note: glitch power is left out
    PASS  mutants      2 of 2 items passed        survivors 3, 18 (all) and 100 (control)
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed        note: static, VDD and VSS each over its 51 pin shapes on TopMetal1
    PASS  drc          3 of 3 items passed        note: density was not checked
    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func slow / typical / fast
     - +0.137 / +2.901 / +3.572 ns
   * - hold slack, func slow / typical / fast
     - +0.108 / +0.109 / +0.020 ns (shift within 0.1 ps of func)
   * - clock latency, skew and slew at the registers
     - 1.859 ns, 0.457 ns, 97 ps (slow)
   * - power on the workload, typical corner
     - 49.0 mW (clock 18.9, sequential 15.7, macros 8.8, combinational 5.6, leakage 0.013)
   * - static IR drop
     - 0.076% (0.92 mV)
   * - core, die
     - 3,849.6 x 858.06 um (3,303,188 um2), 3,870.16 x 882.0 um (3,413,481 um2)
   * - utilization (cells and macros over the core)
     - 56.8%
   * - coverage, lines and branches
     - 99.6%, 98.3%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
   * - DRC and router violations
     - 0 and 0

The first whole run, on route-01's database, had passed DRC and LVS but failed structure (unread inputs not listed) and crossings (no entries), and several checks could not run because an RTL file was renamed during it. Those entries are now in ``signoff/rics.toml`` with their reasons.

Left unchecked
--------------

- Metal density (the DRC check's note), and the inside of the kit's SRAMs in LVS.
- The two FIFO pointer clears are listed as crossings of scheme ``other``, taken on their reason and not verified by structure.
- Glitch power, since the workload activity comes from a zero-delay run.
- The ``overflow`` bench run is outside the sign-off list, so mutant 18, which it catches, counts as a survivor there.
