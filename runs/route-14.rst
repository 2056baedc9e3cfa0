route-14: release run of 1.2
============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e26461a beside the locked limits, with an empty build folder and an empty HOME, at 8 threads (20:44 to 21:35, 51 minutes, beside a CI run until 21:10). The flow from synthesis to GDS took 34 minutes, and the own checks, the views of both grades, their checks and the pin orders 17 more. Every one of them passed. The two sign-off runs then did not start, because the recipe sent their logs into ``build/signoff/``, which a fresh build folder does not yet have::

    /bin/sh: 6: cannot create build/signoff/rics.log: Directory nonexistent
    /bin/sh: 6: cannot create build/signoff/rics_133.log: Directory nonexistent

Commit dda00e4 makes that folder first, and route-15 ran the sign-off on this database. The run built the database of release 1.2. It has route-13's tree and the shift-mode hold exceptions of e26461a, and it is the fourth layout at 7.5 ns (route-11 to route-13 before it).

.. image:: route-14.png
   :width: 100%

Timing
------

Own reports on extracted parasitics of the routed database, per grade, mode and corner (``build/flow/reports/GRADE/``):

.. list-table:: Worst slack in ns, setup / hold
   :header-rows: 1

   * - grade, mode, corner
     - clk_core
     - clk_tdc
     - pclk
   * - ``rics_133``, func, slow
     - +0.154 / +0.102
     - +2.857 / +0.188
     - +2.045 / +0.345
   * - ``rics_133``, func, fast
     - +2.926 / +0.018
     - +5.850 / +0.059
     - +5.519 / +0.112
   * - ``rics``, func, slow
     - +0.962 / +0.102
     - +3.690 / +0.188
     - +2.878 / +0.345
   * - ``rics``, func, fast
     - +3.734 / +0.018
     - +6.039 / +0.059
     - +6.352 / +0.112
   * - both, shift, slow
     - +27.502 / +0.102
     - +27.944 / +0.188
     - +24.453 / +0.345
   * - both, shift, fast
     - +28.254 / +0.018
     - +28.486 / +0.059
     - +27.101 / +0.111

The ``clk_tdc`` and ``pclk`` figures differ between the grades because their worst setup paths are crossings, which are bounded by the ``clk_core`` period. The worst path at 7.5 ns is the ``lines_invalid`` counter's carry chain (+0.154 ns), with the ``lines_valid`` chain next (+0.155 ns). The A0 read into ``read_register1`` is the worst path into the accumulator loop (+0.209 ns, from the loop slack). The photon counter of release 1.1 is far from critical::

    Startpoint: ph_valid (input port clocked by clk_tdc)
    Endpoint: u_tdc_port.photons[27]$_DFFE_PN0P_
      ... v _47442_/X (sg13g2_mux2_1)
                                     4.433   slack (MET)      (route-11; +0.208 ns in route-09)

The worst hold in every mode is at an ``A_DIN`` pin of ring bank R2 at the fast corner, from ``u_line_ring.bank[2].pin_data[62]`` (+0.018 ns). Hold at the macro pins, in ``func`` mode (ns):

.. list-table::
   :header-rows: 1

   * - macro type
     - A_ADDR slow
     - A_DIN slow
     - A_ADDR fast
     - A_DIN fast
   * - 512x64 (A0, A1, R0 to R4)
     - +0.305
     - +0.102
     - +0.091
     - +0.018
   * - 512x32 (weight table, clk_tdc)
     - +0.213
     - +0.188
     - +0.071
     - +0.059
   * - 512x16 (A2)
     - +0.240
     - +0.604
     - +0.088
     - +0.248

Clock tree
----------

The skew tables of both grades passed (``doc/skew_table_rics.rst``, ``doc/skew_table_rics_133.rst``)::

    slow: clk_core common arrival 1.831 ns, insertion 2.009 ns, skew outside scheduled groups 0.348 ns
    fast: clk_core common arrival 0.847 ns, insertion 0.936 ns, skew outside scheduled groups 0.225 ns
    skew table: pass

The macro offset target stays 0.25 ns at 7.5 ns. A larger early offset would give the macro read more time and lower the hold requirement at the macro inputs, but an offset made of cell delay spreads about 1.7 times between the corners, and 0.25 ns already uses most of the 150 ps tolerance for that spread (DR8, SG2). The offsets reached 0.267 to 0.384 ns at the slow corner and 0.104 to 0.232 ns at the fast corner. No offset buffer was added in the ECO.

Loops, worst setup at 7.5 ns at the slow corner (ns): accumulator loop into +0.209, out of +2.838, inside +0.923; lane accumulators into +0.648, out of +5.981, inside +3.413; slot queue into +1.955, out of +2.931, inside +5.949. Every loop keeps the common arrival.

Other figures
-------------

* Starting utilization at floorplan 52.14% on the frozen outline (cells 554,170 um2, macros 1,175,746 um2, core 3,850 x 861.84 um as initialized).
* Global route without overflow, 18.46% of the resources used (Metal5 14.09%). Detailed route and the ECO ended with 0 violations, 12 antenna diodes.
* Hold-buffer share 3.03% (1,315 cells, 20,501 um2, of which the macro-input delay cells are 8,482 um2, of 677,256 um2). The tree stage inserted 736 hold cells and the shift stage none (119 in route-11).
* Scan shift passed on all eight chains (649, 649, 649, 649, 649, 649, 866 and 141 flip-flops), the reset simulation passed, and the floorplan check passed.
* The view check of each grade, mode and corner passed, as did the abstract check and the pin orders. The view check was seen to fail on this database with the 133 MHz views against the 120 MHz reports (clk_core setup 0.154 against 0.962 ns).

Left unchecked or open
----------------------

* The pin orders differ from those of release 1.1. The pins keep their edges, windows and layers, but the placer assigned 100 of the 175 pins anew (9 photon pins and 91 west pins), since the pins are placed after the cells of a new netlist. The north pins did not move.
* ``make route-plan`` was not run on this database, so the trunk's clearance to the straps was not measured.
