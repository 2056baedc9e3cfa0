route-05: every skew-table limit met
====================================

``make all-flow`` at commit 995578b, from route-04's routed database (``7_route.odb``, unchanged, since no earlier stage changed) through the ECO, the final database, GDS and the checks.

.. image:: route-05.png
   :width: 100%

Cause and fix
-------------

route-04 missed one scheduled offset: ring bank R3 came out 0.409 ns ahead at the slow corner, 9 ps beyond the 0.40 ns that the tolerance allows. The ECO had measured R3 at 0.395 ns on the routed database and left it, but routing the clock trunk again later in the same ECO moved the ring banks' offsets by up to 0.04 ns. The ECO now adds an offset buffer above 0.36 ns (the tolerance less those 0.04 ns), and repairs hold in both modes whenever it adds one, since the macro inputs behind a later clock lose hold slack. R3 (0.395 ns) and R4 (0.368 ns) got a buffer each. The ECO added 3 fanout buffers and 26 hold buffers, and routed 81 nets again.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route-04
     - route-05
   * - clk_core setup, func slow
     - +0.137 ns
     - +0.137 ns
   * - hold, func and shift, fast / slow
     - +0.020 / +0.108 ns
     - +0.017 / +0.108 ns
   * - offsets, slow
     - 0.265 to 0.409 ns (R3 over)
     - 0.251 to 0.371 ns
   * - offsets, fast
     - 0.146 to 0.227 ns
     - 0.119 to 0.227 ns
   * - insertion, skew outside groups, slow
     - 2.063, 0.457 ns
     - 2.063, 0.457 ns
   * - hold-buffer share
     - 3.38%
     - 3.42% (1,529 cells, 23,995 um2 of 701,008 um2)

Worst paths (own reports, one mode and corner a session)::

    func slow setup  u_engine.u_accumulator.mode[0] -> u_engine.u_ring_writer.queue_slot[9]        +0.137
    func slow hold   u_engine.u_line_ring.bank[0].pin_data[12] -> bank[0] macro A_DIN         +0.108
    func fast hold   u_engine.u_ring_writer.line_valid[13] -> line_in_window[12] (scan input)   +0.017
    shift            the same hold paths; setup +24.398 ns (apb_paddr[9] -> apb_prdata[26])

Skew table (``make skew-table``)::

    slow: clk_core common arrival 1.859 ns, insertion 2.063 ns, skew outside scheduled groups 0.457 ns
    fast: clk_core common arrival 0.851 ns, insertion 0.995 ns, skew outside scheduled groups 0.274 ns
    skew table: pass

The scan shift simulation (SCAN SHIFT PASS, all eight chains) and the reset simulation (RESET SIM PASS) passed on this run's ``final.v``.

Sign-off
--------

``signoff run signoff/rics.toml -j 12 --record`` on this database, 46 minutes, most of it DRC (2,726 s)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  lvs          12 of 12 items passed      note: black boxes, not checked inside: the kit's SRAMs
    PASS  crossings    14 of 14 items passed      note: listed with a reason, and not verified: the two FIFO pointer clears
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed        note: static, VDD and VSS each over its 51 pin shapes on TopMetal1
    PASS  drc          3 of 3 items passed        note: density was not checked
    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures: setup +0.137 / +2.901 / +3.572 ns and hold +0.108 / +0.085 / +0.017 ns at the slow, typical and fast corners (shift hold within 0.1 ps of func), clock latency 1.859 ns and skew 0.457 ns at the registers, 49.0 mW on the workload (clock 18.9, sequential 15.7, macros 8.8, combinational 5.6), IR drop 0.076% (0.92 mV), utilization 56.8%, coverage 99.6% of lines and 98.3% of branches, mutants 28 of 30 and 19 of 20, 0 DRC and 0 router violations. ``make views`` built the hand-off views from this database.

Left unchecked: metal density, the inside of the SRAMs in LVS, the two FIFO pointer clears (scheme ``other``), glitch power, and the ``overflow`` bench run, which stays outside the sign-off list.
