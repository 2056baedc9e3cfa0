route-23: release run of 2.1 (ECO 2)
====================================

``make signoff SIGNOFF_FLAGS=--record ECO2_RUN=route-23`` in a fresh clone of commit 4d321df beside the locked limits, with an empty build folder and an empty HOME, at 8 threads for the flow, 4 for the ECO script and 4 jobs for each of the four sign-off runs, side by side. From ``build/signoff/times.txt``::

    release 2.0 flow from synthesis to GDS: 33 min
    release 2.0 own checks and views: 17 min
    ECO 2 digest, edits, timing, GDS, own checks and views: 19 min
    own checks and views of both databases, side by side: 19 min
    sign-off of both grades of both databases, side by side: 51 min
    real 102m41.191s

The run rebuilt release 2.0 from synthesis to GDS. Its final database and netlist are byte for byte route-22's, and its base-layer digest equals the committed one (``PASS base layers equal eco/eco2/release_2.0.digest``, 5.8 s). Every own script of both grades passed on it. ECO 2 then ran on it, the whole block was timed at both grades, modes and corners before the GDS, every own script ran on the ECO database, and the four sign-off runs gave::

    SIGNOFF PASS rics: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rics_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rics_133_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO database is byte for byte that of the trial run in the working build, whose rerouted-net count set the goal ``nets_rerouted`` (27).

.. image:: route-23-change.png
   :width: 100%

The picture shows the west end of the ECO database with the edited nets' wires in red and the cells whose pins moved framed in blue. On the left, the INFO read select: the APB address nets from the port buffers at the west edge, the decode terms near x 230 to 290 um and cluster ``w1`` (x 267 um), and the two multiplexers of ``w0`` (x 138 um) beside the read-data flip-flops of bits 4 and 5. On the right, the photon counter's enable: ``ph_data[8]`` from its port buffer at the south edge (the long vertical wire), the applied mask flip-flops and the accepted-photon net into cluster ``w3`` (x 523 um), and the inverter that drives ``photon_accepted``.

ECO
---

Edit list ``eco/eco2/edits.txt``, applied by ``eco/metal_eco.tcl`` (``build/eco2/flow/reports/metal_eco.txt``)::

    23 edits on 26 nets, no cell added, removed, moved or resized
    edited netlist equal to build/eco2/flow/1_synth.v at every endpoint under random simulation
    14 routed nets with a non-default rule held as they are
    cells added, removed, moved or resized: 0
    nets routed again: 27 (26 touched, 1 neighbours: net14072)
    router violations: 0
    antenna violations: 0
    shapes_on_kept_layers 0

.. list-table::
   :header-rows: 1

   * - figure
     - route-23
   * - spare gates used
     - 10: ``w3`` ``mux0``, ``nor0``, ``inv0``; ``w1`` ``nor0``, ``nor1``, ``nand0``, ``nand1``; ``w0`` ``mux0``, ``mux1`` (doc/spare_ledger.rst); no spare flip-flop, buffer or diode
   * - released cells whose pins moved
     - 3: the inverter that drives ``photon_accepted`` (named as that net's driver), and the read-data flip-flops of ``apb_prdata[4]`` and ``[5]``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off ``frozen``: 0, 0, 0, 0)
   * - nets routed again
     - 27 (sign-off ``frozen``: 27, goal at most 27): 26 edited, among them 6 spare tie nets that lost loads, and ``net14072``, a scan-enable fanout net of the ``u_tdc_port`` counter flip-flops, which the router moved
   * - router and antenna violations
     - 0 and 0; no hold or antenna repair was needed
   * - wires on Metal5 and Via4
     - none (the global router had no Metal5 capacity for the rerouted nets)
   * - ECO script time
     - 7 minutes, 2.5 of them in detailed routing

A first edit list took the inverted access-state term (``apb_pwrite | apb_state[1] | apb_state[2]``) for the INFO select from the only net that carries it, which already drove 8 inputs. The script's electrical check failed (``_27111_/Y: fanout 9, limit 8``) and it left no database. The list now takes the true term (4 loads) and builds the select with a NAND2 in place of an inverter. A second trial routed the new nets with Metal4 as the top routing layer: the detailed router stopped at the old nets' guides (``DRT-0155 Guide in net _00003_ uses layer Metal5``), so the script now gives the global router no Metal5 capacity for the rerouted nets instead and checks their wires afterwards. The first trial without that rule put one new wire on Metal5, which would have added the Metal5 and Via4 masks.

GDS comparison (``build/eco2/flow/reports/gds_layers.txt``)::

    layers in either 35, differing 7
    layer           number  kind   mask    top shapes release  top shapes ECO
    Metal1.drawing  8/0     metal  Metal1  338                 338
    Metal2.drawing  10/0    metal  Metal2  196847              196880
    Via1.drawing    19/0    metal  Via1    0                   0
    Via2.drawing    29/0    metal  Via2    0                   0
    Metal3.drawing  30/0    metal  Metal3  90284               90309
    Via3.drawing    49/0    metal  Via3    0                   0
    Metal4.drawing  50/0    metal  Metal4  11446               11454
    masks to order: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    instances of cells with base layers: 0 differences
    PASS metal and via layers only

The via layers hold no shape of the top cell, since every via is a via cell; they differ in the via cells' instances. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every layer below Metal1 are equal.

Timing
------

Own reports on parasitics extracted from the ECO's routing (``build/eco2/flow/reports/GRADE/``), which the ECO stage reads before it writes the GDS (``timing_gate.txt``: 24 clock rows, 0 failures). Release 2.0's figures of the same run (equal to route-22's) in brackets where they differ.

.. list-table:: Worst slack in ns, setup / hold, release 2.1 (release 2.0)
   :header-rows: 1

   * - grade, mode, corner
     - clk_core
     - clk_tdc
     - pclk
   * - ``rics_133``, func, slow
     - +0.261 / +0.164
     - +3.313 (+3.310) / +0.204 (+0.206)
     - +4.349 (+4.352) / +0.268
   * - ``rics_133``, func, fast
     - +2.663 / +0.062
     - +5.950 (+5.949) / +0.074 (+0.075)
     - +6.314 (+6.315) / +0.080
   * - ``rics``, func, slow
     - +1.069 / +0.164
     - +4.146 (+4.143) / +0.204 (+0.206)
     - +5.182 (+5.185) / +0.268
   * - ``rics``, func, fast
     - +3.471 / +0.062
     - +5.958 (+6.036) / +0.074 (+0.075)
     - +7.147 (+7.148) / +0.080
   * - both, shift, slow
     - +27.662 / +0.164
     - +28.003 / +0.204 (+0.206)
     - +24.721 (+24.958) / +0.268
   * - both, shift, fast
     - +28.373 / +0.062
     - +28.515 (+28.514) / +0.074 (+0.075)
     - +27.196 (+27.283) / +0.080

Worst paths of release 2.1, the same as release 2.0's except in shift mode:

* ``clk_core`` setup, func, slow: the read of A0, ``A_DOUT[10]`` into ``u_engine.u_accumulator.read_register0[10]`` (+0.261 ns at 7.5 ns, +1.069 ns at 8.333 ns); fast: ``res_ready`` into ``u_result.res_data[12]``.
* Hold, fast: ``u_fifo.flush_acknowledge`` into the first stage of its synchronizer (+0.062 ns, both modes); slow: ring bank R1's ``pin_data[63]`` into its ``A_DIN`` (+0.164 ns).
* Shift setup: ``apb_paddr[8]`` into ``apb_prdata[4]`` through the new multiplexer of ``w0`` (+24.721 ns slow, +27.196 ns fast), where release 2.0's worst was ``apb_paddr[8]`` into ``apb_prdata[16]`` (+24.958 ns).

The west-end ``clk_core`` paths at 7.5 ns, which R2 feared the new wires would couple to or detour, kept their slack: the worst ``clk_core`` figures of both grades are equal to release 2.0's to the picosecond. ``clk_tdc`` moved by at most 0.078 ns (``rics`` func fast setup), and the neighbour net ``net14072`` is a scan-enable net, timed only in shift mode.

New paths: worst slack through each edited net (``build/eco2/flow/reports/GRADE/new_paths_CORNER.txt``), ``func`` mode, ns. The two grades differ only in ``clk_core``, which no edited net carries, so their figures are equal.

.. list-table::
   :header-rows: 1

   * - nets
     - setup slow / fast
     - hold slow / fast
     - worst path
   * - counter enable (``w3``: ``ph_data[8]``, mask, take signal)
     - +4.191 / +5.958
     - +0.565 / +0.182
     - setup ``ph_valid`` into ``u_tdc_port.photons[18]``; hold ``ph_data[8]`` into ``u_binner.stage1_photon``
   * - applied mask flip-flops
     - +9.286 / +10.981
     - +0.661 / +0.220
     - into the counter; hold into the next scan flip-flop's ``SCD``
   * - INFO read select (``w1``) and read data (``w0``)
     - +5.321 / +7.692
     - +0.400 / +0.129
     - setup ``apb_paddr[8]`` into ``apb_prdata[4]``; hold ``apb_paddr[2]`` into ``u_registers.core_access_address[0]``

In ``shift`` mode the worst setup through an edited net is the held ``clk_core`` read data, ``u_core_port.access_read_data[4]`` into ``apb_prdata[4]`` through the new multiplexer: +5.821 / +6.859 ns at ``rics_133`` and +6.654 / +7.692 ns at ``rics`` (slow / fast). Hold is the same as in ``func`` mode. The spare tie nets that lost loads have no path.

Clock tree and scan
-------------------

The clock tree, its sinks and the scan chains are release 2.0's (sign-off ``frozen`` ``clock_tree`` passed). The skew tables of release 2.1 (doc/skew_table_rics_eco2.rst, doc/skew_table_rics_133_eco2.rst) equal release 2.0's but for one ``clk_tdc`` arrival (0.933 to 0.935 ns). Insertion 2.033 / 0.924 ns, skew outside the scheduled groups 0.469 / 0.208 ns, macro offsets 0.252 to 0.387 ns slow and 0.140 to 0.176 ns fast, hold-buffer share 2.59%. The scan shift simulation passed on all eight chains of the ECO database, and the reset simulation passed.

Power, drop and sign-off figures
--------------------------------

.. list-table:: Sign-off figures, release 2.1 (release 2.0 of the same run)
   :header-rows: 1

   * - figure
     - ``rics_eco2`` (``rics``)
     - ``rics_133_eco2`` (``rics_133``)
   * - power on the workload, typical corner
     - 50.084 mW (50.083)
     - 54.943 mW (54.942)
   * - static IR drop, VDD
     - 0.986 mV, 0.082% (the same)
     - 1.09 mV, 0.091% (the same)
   * - static IR drop, VSS
     - 0.912 mV, 0.076% (the same)
     - 1.01 mV, 0.084% (the same)
   * - setup / hold, typical corner
     - +2.727 / +0.106 ns (the same)
     - +1.919 / +0.106 ns (the same)
   * - DRC (sign-off deck), router violations
     - 0, 0
     - 0, 0
   * - LVS
     - clean, SRAMs as black boxes
     - clean, SRAMs as black boxes
   * - wire length, vias
     - 2,157,600 um, 265,420 (2,156,657 um, 265,369)
     - the same layout
   * - logic cells of ``files.synth``
     - 30,593 (30,556)
     - 30,593 (30,556)
   * - coverage, mutants (copy's RTL, both benches)
     - 99.57% lines, 98.25% branches; 30 of 30, 19 of 20 in control
     - the same
   * - frozen
     - 0 cells added, removed, moved, resized; 27 nets rerouted; 0 changes in each kept item
     - the same

The drop of each rail is the same as release 2.0's to the microvolt, with its worst point at the same clock buffer. The ten spare gates switch with the APB reads and the accepted photons and add under a microwatt.

Own checks
----------

Every own script passed on both databases: final reports and timing gate, loop slack, skew tables, hold share, scan shift, reset simulation, floorplan check (with the 19 spare inputs that the ECO rewired taken from its edit report, every other spare input still tied), views and their check against the flow (8 matches for each database), abstract check, pin orders (release 1.1's table; the LEF of release 2.1 equals release 2.0's). Beside them, the ECO's own checks:

* ``make eco2-digest``: passed on the rebuilt release; ``make eco2-digest-fault``: a copy with ``u_binner.count[0]`` moved by one site in the database and the GDS stopped it (cells and layers 1/0, 5/0, 6/0, 14/0, 31/0, 189/4 differ).
* ``make eco2-timing-fault``: the timing gate stops on a summary with a ``clk_core`` setup slack of -0.010 ns.
* ``make eco2-gds-compare-fault``: one Metal2 wire added passes with Metal2 alone; one Activ box added fails (``layers below Metal1 differ: 1/0``); one binner cell moved fails on six base layers and on the cell placements.
* ``make eco2-new-tests-netlist``: the eight new runs passed on the ECO's final netlist (``count_limit`` 41.5 s, the others under 1.5 s).

Not checked
-----------

* The ECO's edit list names the inverter that drives ``photon_accepted`` by that net, and the read-data flip-flops by their register names; a rebuild that renamed them would stop the script rather than edit the wrong cell, and the digest (which includes cell names) stops it first.
* The nets' antenna ratios were checked by the router's ``check_antennas`` and sign-off's ``antenna``; the stricter deck of the closing notes was not run on the ECO's GDS.
* As for release 2.0: metal density, the SRAMs' insides in LVS, glitch power.
