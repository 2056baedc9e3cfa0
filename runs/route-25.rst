route-25: release run of 3.0
============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4011eaf beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow and 6 jobs for each sign-off run. From ``build/signoff/times.txt``::

    flow from synthesis to GDS: 66 min
    own checks and views: 39 min
    sign-off of both grades, side by side: 86 min
    real    190m0.528s

The run built the block from synthesis to GDS, ran every own check and the views of both grades, then signed off both grades side by side::

    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its final netlist is byte for byte that of the trial layout of route-24. The figures below stand beside route-23, the release run of 2.1, whose layout was release 2.0's with ECO 2.

.. image:: route-25-spares.png
   :width: 100%

The picture frames the 43 spare clusters in red, at the places of release 2.0.

Change
------

Release 3.0 takes ECO 2's change into the RTL and mends the register file's handshakes: the held data of the configuration and access handshakes from ``pclk`` and the access results of the ``clk_tdc`` and ``clk_core`` ports have no reset, an access loads its held data when it begins and keeps its start pending until the handshake is idle, and no access begins while ``presetn`` holds the ``pclk`` side. The synthesized netlist has 30,594 cells (release 2.1's copy: 30,593), and the held-data and result registers map to the kit's flip-flop with reset (``sg13g2_dfrbpq_1``) with its reset tied high. The floorplan, grid, clock plan and spare pool are unchanged.

Timing
------

Own reports on extracted parasitics (``build/flow/reports/GRADE/``), equal to sign-off's worst figures.

.. list-table:: Worst slack in ns, setup / hold, route-25 (route-23)
   :header-rows: 1

   * - grade, mode, corner
     - clk_core
     - clk_tdc
     - pclk
   * - ``rics_133``, func, slow
     - +0.246 / +0.170 (+0.261 / +0.164)
     - +3.424 / +0.189 (+3.313 / +0.206)
     - +4.764 / +0.274 (+4.349 / +0.268)
   * - ``rics_133``, func, fast
     - +2.939 / +0.063 (+2.663 / +0.062)
     - +5.726 / +0.066 (+5.950 / +0.075)
     - +6.466 / +0.080 (+6.314 / +0.080)
   * - ``rics``, func, slow
     - +1.054 / +0.170 (+1.069 / +0.164)
     - +3.618 / +0.189 (+4.146 / +0.206)
     - +4.764 / +0.274 (+5.182 / +0.268)
   * - ``rics``, func, fast
     - +3.747 / +0.063 (+3.471 / +0.062)
     - +5.726 / +0.066 (+5.958 / +0.075)
     - +7.299 / +0.080 (+7.147 / +0.080)
   * - both, shift, slow
     - +27.540 / +0.170
     - +27.939 / +0.189
     - +24.164 / +0.274 (+24.721 / +0.268)
   * - both, shift, fast
     - +28.345 / +0.063
     - +28.470 / +0.066
     - +26.973 / +0.080 (+27.196 / +0.080)

Worst paths:

* ``clk_core`` setup at 7.5 ns: the carry chain of the 32-bit ``lines_valid`` counter, ``u_core_port.lines_valid[2]`` into ``[31]`` (+0.246 ns). Route-23's worst, the read of A0 into ``read_register0[10]``, is no longer the worst.
* ``clk_tdc`` setup: the ``clk_core`` reset's second stage into the first stage of the pixel FIFO's running synchronizer, bounded by its maximum delay (+3.424 ns).
* ``pclk`` setup: ``apb_paddr[6]`` into ``u_registers.apb_prdata[19]`` under the APB budget (+4.764 ns func, +24.164 ns shift).
* Hold, fast corner: ring bank R2's write data into its ``A_DIN`` (+0.063 ns); ``clk_tdc``: the weight table's write data into its ``A_DIN`` (+0.066 ns); ``pclk``: the scan hop from ``u_registers.u_tdc_running_sync`` into the held table write data ``tdc_access_write_data[30]`` (+0.080 ns).
* Hold, slow corner: the accumulator's write data into A1's ``A_DIN`` (+0.170 ns).

Sign-off at the typical corner: setup +2.328 ns (``rics_133``) and +3.136 ns (``rics``), hold +0.108 ns.

Hold at the macro pins, ``func`` mode, slow / fast (ns): 512x64 ``A_ADDR`` +0.210 / +0.074, ``A_DIN`` +0.170 / +0.063; 512x32 ``A_ADDR`` +0.290 / +0.095, ``A_DIN`` +0.189 / +0.066; 512x16 ``A_ADDR`` +0.269 / +0.091, ``A_DIN`` +0.617 / +0.252.

Clock tree
----------

.. list-table:: ``clk_core`` (skew tables doc/skew_table_rics.rst and doc/skew_table_rics_133.rst)
   :header-rows: 1

   * - figure
     - route-25
     - route-23
     - limit
   * - insertion, slow / fast
     - 2.017 / 0.914 ns
     - 2.033 / 0.924 ns
     - 2.7 ns
   * - skew outside the scheduled groups, slow / fast
     - 0.462 / 0.195 ns
     - 0.469 / 0.208 ns
     - 0.6 ns
   * - macro offsets, slow
     - 0.251 to 0.390 ns
     - 0.252 to 0.387 ns
     - 0.25 ns within 150 ps
   * - macro offsets, fast
     - 0.112 to 0.179 ns
     - 0.140 to 0.176 ns
     - 0.25 ns within 150 ps
   * - hold-buffer share
     - 2.78% (1,231 cells, 19,129 um2 of 689,171 um2)
     - 2.59%
     - 8%

Layout and checks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-25
     - route-23
   * - starting utilization, outline's core / rows' core
     - 52.44% / 52.68% with the pool, 52.15% / 52.38% without
     - the same (release 2.0's floorplan)
   * - placed cells, cell area
     - 39,311, 689,171 um2
     - 39,238, 687,171 um2
   * - scan chains
     - 654 or 655 flip-flops on the six ``clk_core`` chains, 877 on ``clk_tdc``, 153 on ``pclk``
     - 654 or 655, 877, 151
   * - power on the workload, typical, ``rics`` / ``rics_133``
     - 50.40 / 55.29 mW
     - 50.084 / 54.943 mW
   * - static IR drop, worst rail
     - 1.08 mV (0.090%, VDD) at 120 MHz, 1.20 mV (0.100%, VDD) at 133 MHz; VSS 0.92 / 1.02 mV
     - 0.986 mV / 1.09 mV
   * - router violations, DRC (sign-off deck), LVS
     - 0, 0, clean (SRAMs as black boxes)
     - 0, 0, clean

Own checks of ``make signoff``: skew tables of both grades, hold share, scan shift through all eight chains, four-state reset simulation, the floorplan check of the placed and of the final database (the spare fixed again by the routing stage's diode repair is printed in its log), the pool's faults, the mask programs on the synthesized and the routed netlist, the photon bench and the handshake bench on the routed netlist, views and their check, abstract and pin orders: all passed, and ``make signoff`` exited 0.

Not run: the stricter antenna deck, metal density, the SRAMs' insides in LVS.
