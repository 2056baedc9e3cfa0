route-06: closure fixes at their cause
======================================

``make all-flow`` from synthesis to GDS with the scripts of commit 2a8eb0a (8 threads, about 25 minutes), then ``make views check-views pin-order`` and ``signoff run signoff/rics.toml`` on the same database. The RTL is the frozen design of route-05. A first pass with the tie sharing and the shift budgets alone, and the old ECO, is listed as route-06a in the table of runs.

.. image:: route-06.png
   :width: 100%

Scan port budgets in shift mode
-------------------------------

The shift constraints budgeted every ``scan_in`` and ``scan_out`` against the mean arrival of clk_core. Chains 6 and 7 are on clk_tdc and pclk, whose trees arrive about 0.9 ns earlier at the slow corner, so the hold check at ``scan_in[6]`` and ``scan_in[7]`` was easier than the tester's relation by that much. Each chain's ports now count from its own clock. Read on route-05's database, the new budgets take the hold slack at the fast corner from +0.478 to +0.073 ns at ``scan_in[6]`` and from +0.510 to +0.123 ns at ``scan_in[7]``, so route-05 had no hidden miss. In route-06 the shift stage repairs against the new budgets.

.. list-table:: Hold slack at the scan ports of chains 6 and 7, shift mode, fast corner (ns)
   :header-rows: 1

   * - port
     - route-05, old budgets
     - route-05, new budgets
     - route-06
   * - ``scan_in[6]``
     - +0.478
     - +0.073
     - +0.333
   * - ``scan_in[7]``
     - +0.510
     - +0.123
     - +0.119
   * - ``scan_out[6]``
     - +0.154
     - +0.559
     - +0.256
   * - ``scan_out[7]``
     - +0.233
     - +0.619
     - +0.151

Loop paths and the worst setup path
-----------------------------------

route-05's worst setup path (+0.137 ns at the slow corner) ran from ``u_accumulator.mode[0]`` to the ring writer's slot queue. Two minimum-size gates on it drove 0.13 pF of wire each, at 1.69 and 2.45 ns of slew, just inside the kit's 2.51 ns limit, and took 4.0 ns of the 7.6 ns path::

     3    0.132    1.685    1.354    3.981 ^ _26593_/Y (sg13g2_nor2_1)
     2    0.131    2.447    2.650    6.632 v _26596_/Y (sg13g2_nand4_1)

An offset on the slot queue would have traded the path's setup against hold into the group. The cause was drive strength, so placement, scan stitching, the tree stage and the ECO now repair slew above half the kit's limit (``repair_slew_margin``, 194 nets at placement). Setup into the slot queue is +2.697 ns, and the block's worst setup path at the slow corner is +0.916 ns. ``make loop-slack`` measures the three clk_core loops on each side at both corners. Every loop keeps the common arrival, with the figures and reasons in the specification (Clocks and timing) and the skew table.

The trunk in the ECO
--------------------

The detailed router reads a routed wire back from the database at the layer's default width (0.2 um), whatever the net's non-default rule (0.4 um on Metal4 and Metal5). Where it had moved a 0.4 um trunk wire over by one track, the two pieces are 0.02 um apart as drawn, which is legal with the jog between them, but 0.22 um apart as read back, so the router reports spacing faults inside the net. A plain ``detailed_route`` on route-05's routed database, with nothing changed::

    [INFO DRT-0199]   Number of violations = 50.
    Metal Spacing  Metal4 6  Metal5 44
    srcs: net:clk_core_trunk_run_1_out  bbox = (739.98, 435.64) - (740.38, 435.86) on Layer Metal5

It then rips pieces of those nets up and leaves pins open (``clk_core_trunk_rune_4_out 2 pin not visited``, ``[ERROR DRT-0206] checkConnectivity error``), or leaves them open without a message. The rule, its layer widths and the guides all survive write_db and read_db. The smallest case is one net with the rule and five buffer pins: routed by the router, saved and routed again in a new session, it stays clean; with one Metal5 run moved up one track over its middle third, the second session reports two Metal5 spacing faults at the jog and leaves the net in three pieces. In OpenROAD's published source the router's wire reader skips the rule record and gives every segment the layer's width. That source was read, not the installed build's.

The ECO no longer routes the trunk again. Each routed net with a non-default rule is held while the router runs: its shapes are copied into special wiring, which the router sees at their true width and does not change, and its wire and guides are set aside and put back afterwards. On route-05's routed database the held ECO left the 20 trunk and tap nets with the same wires and guides, and moved the common arrival by 0.1 ps, against 4.8 ps when the trunk was routed again. The offset limit of the ECO is back to the tolerance (0.40 ns at the slow corner). In route-06 the ECO held 15 nets, added 8 slew buffers and 4 hold buffers, routed 97 nets again, and ended with 0 router violations.

Tie cells
---------

``repair_tie_fanout`` places one tie cell beside each load, mostly the reset pins of flip-flops without reset. A placement step now gathers the loads of each tie kind within 30 um of a seed load, up to the fanout limit of 8, onto one tie cell at their centre, and removes the emptied ties.

.. list-table:: Tie cells and utilization
   :header-rows: 1

   * - figure
     - route-05
     - route-06
   * - tie cells at placement
     - 5,513
     - 5,521 before sharing, 1,294 after
   * - tie cells in the final database
     - 5,513 (40,011 um2)
     - 1,291 (9,370 um2)
   * - placed standard cells (fill excluded)
     - 44,158, 701,008 um2
     - 40,017, 671,130 um2
   * - utilization, cells and macros over the core
     - 56.8%
     - 55.9%
   * - hold-buffer share
     - 3.42%
     - 3.51% (1,502 cells, 23,555 um2)

Other changes
-------------

- The floorplan takes the macro height from the masters. The outline is unchanged: core 3,849.6 x 858.06 um, die 3,870.16 x 882.0 um.
- The own timing reports read the constraints before extraction, so the port budgets took their reference registers on unrouted wires. The view check found it: up to 61 ps against sign-off on port paths. Reports, the loop measurement and the ECO now read the constraints after the parasitics, and agree with the hand-off views within 4 ps.

Results
-------

.. list-table:: Own reports, one mode and corner a session, worst slack (ns)
   :header-rows: 1

   * - mode, corner
     - clk_core setup, hold
     - clk_tdc setup, hold
     - pclk setup, hold
   * - func, slow
     - +0.916, +0.101
     - +0.407, +0.177
     - +5.193, +0.349
   * - func, fast
     - +3.578, +0.063
     - +4.456, +0.064
     - +7.703, +0.110
   * - shift, slow
     - +27.478, +0.100
     - +27.082, +0.177
     - +24.593, +0.349
   * - shift, fast
     - +28.263, +0.063
     - +28.252, +0.065
     - +27.160, +0.110

Worst paths::

    func slow setup   u_engine.u_ring_writer.line_invalid_event -> u_core_port.lines_invalid[31]       +0.916
    func slow hold    u_engine.u_line_ring.bank[0].pin_data[12] -> bank[0] macro A_DIN                +0.101
    func fast hold    u_fifo.read_state[1] -> u_fifo.entry_data[18]                                   +0.063
    clk_tdc slow      ph_valid -> u_tdc_port.photons[28]                                              +0.407
    shift fast hold   u_fifo.read_state[1] -> u_fifo.entry_data[18]                                   +0.063

Skew table (``make skew-table``)::

    slow: clk_core common arrival 1.810 ns, insertion 2.022 ns, skew outside scheduled groups 0.462 ns
    fast: clk_core common arrival 0.816 ns, insertion 0.916 ns, skew outside scheduled groups 0.207 ns
    offsets 0.244 to 0.391 ns slow, 0.141 to 0.215 ns fast
    skew table: pass

The hold-buffer share (3.51%), the scan shift simulation, the reset simulation and the floorplan check passed, and the hand-off views matched the own reports in every mode and corner within 4 ps.

Not checked
-----------

- Whether a new net keeps the trunk rule's 0.42 um spacing from held trunk wiring: the router may apply only the layer's own spacing to special wiring. No changed shape came within 2 um of a trunk wire in this ECO.
- A second ECO round that routes on the ECO's own database.
- Metal density (not in the DRC deck), the SRAMs' insides in LVS (black boxes), glitch power.

Sign-off
--------

``signoff run signoff/rics.toml -j 7 --record`` on this database, 54 minutes, most of it DRC (3,223 s)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst sign-off slack is setup +0.407 ns at the slow corner (``ph_valid`` to ``u_tdc_port.photons[28]``) and hold +0.063 ns at the fast corner in both modes (``u_fifo.read_state[1]`` to the scan input of ``u_fifo.entry_data[18]``). Static IR drop is 0.076% on VDD (0.915 mV) and 0.073% on VSS (0.88 mV) at 49.0 mW, DRC has 0 violations (density not checked), and LVS has 0 opens and 0 shorts. The figures moved from route-05, so they were recorded again in runs/signoff.csv.
