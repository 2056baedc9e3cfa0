route-18: release run of 1.2
============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 55fe5bd beside the locked limits, with an empty build folder and an empty HOME, at 8 threads (01:16 to 02:51, 95 minutes). The flow from synthesis to GDS took 34 minutes, and the own checks, the views of both grades, their checks and the pin orders 15 more. The two sign-off runs then ran side by side with 8 jobs each (46 minutes)::

    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own report of the run equals that of route-17, and its final database is byte for byte route-17's. The pins are those of release 1.1, and doc/pins.rst, written by the run, equals that release's table.

.. image:: route-18.png
   :width: 100%

Placement and global route
--------------------------

Starting utilization at floorplan was 52.14% on the frozen outline (cells 554,170 um2, macros 1,175,746 um2, core 3,850 x 861.84 um as initialized). Placed timing at 7.5 ns, before the tree and hold repair, was +0.424 ns on ``clk_core``, +3.626 ns on ``clk_tdc`` and +3.799 ns on ``pclk``. Global route had no overflow and used 18.50% of the resources (Metal5 14.29%), with ``clk_core`` setup at -0.714 ns on its estimated parasitics, about 0.9 ns below the extracted figure as in earlier runs. Detailed routing and the ECO ended with 0 violations.

Timing
------

Own reports on extracted parasitics of the routed database (``build/flow/reports/GRADE/``):

.. list-table:: Worst slack in ns, setup / hold
   :header-rows: 1

   * - grade, mode, corner
     - clk_core
     - clk_tdc
     - pclk
   * - ``rics_133``, func, slow
     - +0.177 / +0.133
     - +3.935 / +0.230
     - +3.991 / +0.343
   * - ``rics_133``, func, fast
     - +2.951 / +0.063
     - +6.032 / +0.082
     - +6.213 / +0.103
   * - ``rics``, func, slow
     - +0.985 / +0.133
     - +4.379 / +0.230
     - +4.824 / +0.343
   * - ``rics``, func, fast
     - +3.759 / +0.063
     - +6.032 / +0.082
     - +7.046 / +0.103
   * - both, shift, slow
     - +27.541 / +0.133
     - +27.831 / +0.229
     - +24.337 / +0.343
   * - both, shift, fast
     - +28.285 / +0.063
     - +28.420 / +0.047
     - +27.036 / +0.103

Sign-off gave the same worst figures and, at the typical corner, setup +2.359 ns (``rics_133``) and +3.167 ns (``rics``) with hold +0.121 ns. The worst path at 7.5 ns is the carry chain of the 32-bit ``lines_valid`` counter (+0.177 ns), with ``lines_invalid`` at +0.194 ns. The photon counter, release 1.1's thinnest ``clk_tdc`` path, has +4.379 ns from ``ph_data[30]``.

The worst hold is +0.047 ns in shift mode at the fast corner, from ``scan_in[6]`` to the first stage of the ``clk_tdc`` reset synchronizer. In functional mode it is +0.063 ns, from ``u_accumulator.pin_data0[62]`` to the dump shift register. Hold at the macro pins, in ``func`` mode (ns):

.. list-table::
   :header-rows: 1

   * - macro type
     - A_ADDR slow
     - A_DIN slow
     - A_ADDR fast
     - A_DIN fast
   * - 512x64 (A0, A1, R0 to R4)
     - +0.220
     - +0.133
     - +0.071
     - +0.065
   * - 512x32 (weight table, clk_tdc)
     - +0.338
     - +0.230
     - +0.108
     - +0.082
   * - 512x16 (A2)
     - +0.147
     - +0.553
     - +0.099
     - +0.266

Clock tree
----------

The skew tables of both grades passed (``doc/skew_table_rics.rst``, ``doc/skew_table_rics_133.rst``)::

    slow: clk_core common arrival 1.839 ns, insertion 2.056 ns, skew outside scheduled groups 0.384 ns
    fast: clk_core common arrival 0.832 ns, insertion 0.938 ns, skew outside scheduled groups 0.216 ns
    skew table: pass

The macro offset target stays 0.25 ns at 7.5 ns (DR8, SG2, and route-14's record). The offsets reached 0.255 to 0.366 ns at the slow corner and 0.125 to 0.221 ns at the fast corner. No offset buffer was added in the ECO.

Loops, worst setup into each loop at the slow corner: at 7.5 ns, accumulator loop +0.211 ns (A0 read), lane accumulators +0.472 ns, slot queue +1.153 ns; at 8.333 ns, +1.019, +1.280 and +1.961 ns. Every loop keeps the common arrival.

Power, drop and other figures
-----------------------------

.. list-table:: Sign-off power and static IR drop on the bench workload
   :header-rows: 1

   * - grade
     - workload clk_core
     - power
     - VDD drop
     - VSS drop
   * - ``rics``
     - 8.333 ns
     - 49.16 mW
     - 0.96 mV (0.080%)
     - 1.06 mV (0.089%)
   * - ``rics_133``
     - 7.5 ns
     - 53.92 mW
     - 1.06 mV (0.089%)
     - 1.18 mV (0.099%)

* Hold-buffer share 3.13% (1,359 cells, 21,219 um2, of which the macro-input delay cells are 8,482 um2, of 678,936 um2). The tree stage inserted 762 hold cells, the shift stage 1 and the ECO 17.
* Die 3,870.16 x 882.0 um (3,413,481 um2). DRC 0 (density not checked), LVS clean with the SRAMs as black boxes, 30,580 logic cells, 38,593 placed cells.
* Coverage 99.6% of lines and 98.3% of branches, mutants 28 of 30 and 19 of 20 in control logic (the same survivors as before).
* Scan shift passed on all eight chains, the reset simulation passed, and the floorplan check, the view check of each grade, mode and corner, the abstract check and the pin orders passed.
* The clock trunk's Metal5 clearance, measured on route-17's final database with ``make route-plan`` and ``STAGE=final``, is 0.69 um to a strap and 0.46 um to a via pad, against the rule's 0.42 um.

Left unchecked
--------------

Metal density, the SRAMs' insides in LVS, glitch power and the block's drop under a chip grid that reaches only some of its pins were not checked. The record check had nothing to judge, because the run wrote runs/signoff.csv.
