route-09: release run of 1.1
============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a39ffba beside the locked limits, with an empty build folder and an empty HOME, at 8 threads: the flow from synthesis to GDS with its own checks, the hand-off views with their checks and the pin orders (15:18 to 15:58, 40 minutes, beside route-08's sign-off run at a lower priority), then the whole ``signoff run signoff/rics.toml``, which was stopped at 16:05 (see Views). It has the Metal5 straps over the rows of route-08 (runs/route-08.rst, cause of PDN-0179, grid derivation and global-route comparison) and the trunk tap fix found by route-08's skew miss. It built the database of release 1.1, which route-10 signed off.

.. image:: route-09.png
   :width: 100%

Grid
----

Every Metal5 strap lies in the middle of a row. The floorplan check of this run::

    pass  every row within 75.6 um of a Metal5 strap of each net (0 without)

On route-06's placement, whose grid has no Metal5 over the rows, the same check fails::

    FAIL  every row within 75.6 um of a Metal5 strap of each net (674 without, first ROW_1_1 VDD)

``make route-plan`` on the routed database (``STAGE=final``), against route-06::

    route-06                                                    route-09
    channel Metal5 signal wire 551120 um, 12.7% of the free tracks   553346 um, 13.6% (72 of 1131 tracks under straps)
    trunk Metal5 clearance to a supply strap 35.34 um           0.69 um (clk_core_trunk_run_2_out at y 479.86 um)
    trunk Metal5 clearance to a via pad 0.46 um                 0.58 um

The router laid the trunk segment ``clk_core_trunk_run_2_out`` on a Metal5 track at y 479.86 um, 0.69 um below the ``VSS`` strap of the pair at 480.06 um, rather than on the channel's centre line at 440.37 um. That is above the trunk's non-default spacing of 0.42 um, and a supply strap beside a clock wire only shields it. Sign-off holds such nets to the LEF's spacing only (its routing note says so), so this clearance is the project's own measurement.

Figures before and after
------------------------

.. list-table:: route-06 (release 1.0) against route-09 (release 1.1), own reports on extracted parasitics
   :header-rows: 1

   * - figure
     - route-06
     - route-09
   * - setup, func, slow: clk_core / clk_tdc / pclk (ns)
     - +0.916 / +0.407 / +5.193
     - +1.012 / +0.208 / +4.892
   * - setup, shift, slow, worst (ns)
     - +24.593
     - +24.292
   * - setup, func, fast, worst (ns)
     - not listed
     - +3.588
   * - hold, func and shift, fast (ns)
     - +0.063
     - +0.057
   * - hold, func and shift, slow (ns)
     - +0.101 / +0.100
     - +0.158 / +0.158
   * - clk_core insertion, slow / fast (ns)
     - 2.022 / 0.916
     - 2.040 / 0.931
   * - clk_core skew outside scheduled groups, slow / fast (ns)
     - 0.462 / 0.207
     - 0.431 / 0.220
   * - macro offsets, slow / fast (ns)
     - 0.244 to 0.391 / 0.141 to 0.215
     - 0.273 to 0.388 / 0.139 to 0.226
   * - hold-buffer share
     - 3.51% (1,502 cells, 23,555 of 671,130 um2)
     - 3.54% (1,517 cells, 23,799 of 672,279 um2)
   * - global route overflow
     - 0
     - 0
   * - Metal5 at global route: resource / usage, whole block
     - 589,856 / 13.50%
     - 557,770 / 14.45%
   * - Metal5 in the channel: tracks under straps / routed signal wire
     - 0 of 1,131 / 551,120 um (12.7% of free tracks)
     - 72 of 1,131 / 553,346 um (13.6%)
   * - Metal5 routed wire, whole block (router's count)
     - 560,739 um
     - 564,464 um
   * - detailed route violations / antenna violations
     - 0 / 0
     - 0 / 0
   * - static IR drop VDD / VSS (sign-off)
     - 0.92 / 0.88 mV (0.076% / 0.073%)
     - 0.98 / 0.97 mV (0.082% / 0.081%), route-10
   * - DRC (sign-off deck)
     - 0
     - 0, route-10
   * - die area
     - 3,870.16 x 882.0 um = 3,413,481 um2
     - 3,870.16 x 882.0 um = 3,413,481 um2

The clk_tdc setup figure is the photon counter's incrementer in both runs (``u_tdc_port.photons[28]``, from ``ph_valid`` after its 5.0 ns budget). It lost 0.20 ns with the placement change that route-08 saw at global route, and keeps +0.208 ns.

Views
-----

The first ``make check-views`` of this run failed at the fast corner, where the hand-off constraints carried one reference register per clock for both corners::

    func   fast_1p32V_m40C  clk_core  setup      3.581     3.588 FAIL
    shift  fast_1p32V_m40C  clk_core  setup     28.267    28.273 FAIL

The constraints of a clock's port budgets refer to the register nearest the mean clock arrival, and with both corners in one session that register was a compromise, 7 ps off at the fast corner (limit 5 ps). The hand-off constraints are now written for each mode and corner in a session of its own (``rics_MODE_CORNER.sdc``, commit f928e85). On this run's database every slack of the views then equals the flow's::

    func   fast_1p32V_m40C  clk_core  setup      3.588     3.588
    views match the flow: func fast_1p32V_m40C
    shift  fast_1p32V_m40C  clk_core  setup     28.273    28.273
    views match the flow: shift fast_1p32V_m40C

The sign-off run of this database was stopped when the fix was ready, and ``make signoff`` was run again at f928e85 on this build folder (route-10).

Not checked
-----------

* The block's drop with a chip grid that reaches only some TopMetal1 pins. Sign-off holds every pin shape at the supply, so the Metal5 straps carry almost no current in its analysis, and the block's 1% share rests on the estimate in the integration notes.
* Metal density, which the sign-off deck does not check, with Metal5 now denser in the channel.
* Why route-08's placement moved the photon counter's gates apart (0.36 ns at global route) was not examined.
