route-17: pins at the orders of release 1.1
============================================

``make all-flow`` in the working build folder at 8 threads, from synthesis, on the flow of commit b120434 with the pin change of 55fe5bd, then the ECO stage and everything after it again with the hold floor of 55fe5bd. The synthesized netlist is route-14's.

Cause
-----

In route-14 the placement step ran the pin placer after the first global placement, so the pins followed the cells of the new netlist. The result-stream pins kept their places, but 9 photon pins and 91 west pins moved within their windows, and release 1.1's pin orders, which the TDC and host-link owners hold, no longer applied.

Fix
---

``make freeze-pins`` turns release 1.1's pin table into ``flow/pins.tcl`` (name, layer, centre and size of each of the 175 pins), and the floorplan places every pin from it with ``place_pin``. It stops on a port that has no frozen pin and on a die of another size. Placement no longer moves pins, and its first global placement now sees them. ``make pin-order`` compares every pin of the final database with the frozen orders. It passed on release 1.1's final database and failed on route-14's::

    pin scan_out[7]: database {Metal3 {0 299780 720 299980}}, frozen pin orders {Metal3 {0 293480 720 293680}}
    Error: pin_order.tcl, 72 100 pins differ from the frozen pin orders

Results
-------

Starting utilization and global route were as in route-14 (52.14%, no overflow; setup -0.714 ns at global route against -0.728 ns). After the tree, setup was +0.199 ns and hold +0.080 ns, against +0.203 and +0.080 ns in route-14.

The first ECO found hold at +0.008 ns, at the ``A_DIN`` pins of 512x64 ring banks at the fast corner, and left it there, because it repaired hold only below zero. Fifteen endpoints were below 0.06 ns, and two below 0.03 ns. The ECO now also repairs when the worst hold is below 0.03 ns, to its 0.06 ns margin, so that the block's views leave the chip's extraction some margin. It added 17 hold cells:

.. list-table:: Own reports of ``rics_133`` (ns)
   :header-rows: 1

   * - figure
     - hold repair below 0
     - hold repair below 0.03 ns
   * - clk_core setup, func, slow
     - +0.177
     - +0.177
   * - clk_core hold, func, fast
     - +0.008
     - +0.063
   * - clk_core hold, func, slow
     - +0.022
     - +0.133
   * - worst hold, both modes and corners
     - +0.008
     - +0.047 (shift, ``scan_in[6]`` to the ``clk_tdc`` reset synchronizer)
   * - 512x64 ``A_DIN`` hold, fast / slow
     - +0.008 / +0.068
     - +0.065 / +0.133
   * - hold-buffer share
     - 3.09%
     - 3.13%

The skew tables of both grades, the hold-buffer share, scan shift, the reset simulation, the floorplan check, the view check of each grade, mode and corner, the abstract check and the pin orders passed, and doc/pins.rst equals release 1.1's table. The sign-off runs and the figures of the database come from the release run of this commit, route-18.
