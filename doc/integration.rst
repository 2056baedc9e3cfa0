Integration notes
=================

``rics`` is Hornstone-RICS, a lifetime-filtered raster image correlation engine, as one flat hard block in IHP SG13G2. It takes photon records from the TDC array on its south edge and sends pixels and correlation sums to the host link on its north edge. It is configured over APB, runs on three mutually asynchronous clocks, and contains nine SRAM macros of the kit. This chapter gives what the chip needs to place, supply, clock, reset, time and test the block. The behaviour at the ports is specified in the interface chapter.

This chapter describes release 3.0, a new layout for a new mask set with the function of release 2.1 and the pool of spare cells of release 2.0. Measured figures are from run |run| (commit |commit|), its release run, which built the block from an empty build folder and signed off both grades.

Release 3.0
-----------

Release 3.0 has the function of release 2.1 (interface chapter): ``CONTROL[3:2]`` is ``DETECTOR_MASK``, ``PHOTONS`` counts only the photons of detectors that are not masked, and ``INFO[7:4]`` (``REVISION``) reads 2. Its register file keeps the held data of its handshakes to ``clk_tdc`` and ``clk_core`` through ``presetn``, and performs an access that timed out while the domain's clock was stopped when the clock returns, as the interface's rules on configuration transfers, resets and domain accesses state. Releases 1.2 to 2.1 meet those rules only while ``presetn`` stays away from a transfer and the domain clocks run. For the chip, release 3.0 differs from release 2.1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 3.0 against release 2.1
   * - masks to order
     - all: the block is placed and routed anew
   * - ports, pins, pin orders, outline, macros, grid
     - unchanged; the pins keep the orders of release 1.1 (``make pin-order``)
   * - netlist and layout
     - all new, with the spare pool of release 2.0 (780 cells in 43 clusters), every cluster complete
   * - clocks
     - a new tree on the same plan (trunk, taps, macro offsets), with the spare flip-flops as sinks on ungated branches
   * - scan
     - the same eight chains and ports, with the chain lengths of the new layout (Scan)
   * - timing, power and drop
     - the figures of run |run| in this chapter, in the README and in the skew tables
   * - views
     - the same files (Hand-off views), built from the new database

Spare cells
-----------

The cells named ``spare_*`` serve metal-only changes and must be kept: they are neither removed, resized nor moved by the chip's flow, and their tie cells and tie nets stay as they are. A cluster ``spare_C`` holds a scan flip-flop with reset (two in the west-end clusters ``w0`` to ``w5``, on ``pclk`` and ``clk_tdc``), two inverters, two NAND2, two NOR2, an AOI21, two MUX2, an XOR2, a buffer of drive 4, two antenna diodes and four tie-low cells. Every gate input is tied low and every gate output is open. The spare flip-flops are clocked, reset and scanned like the other flip-flops of their domain, with ``D`` tied low, so they add clock sinks and scan hops but no function: in ``func`` mode their outputs reach only the next scan flip-flop, which ``scan_en`` deselects. A later change of the block's function is made in the metal and via layers alone, by rewiring these cells (specification, Metal-only changes).

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner of the die. North is +y. It is placed as built (R0), with the long south edge towards the TDC array and the long north edge towards the host link.

.. list-table:: Outline (run |run|)
   :header-rows: 1

   * - area
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - |die width|, |die height|
     - |die width| x |die height|
   * - core
     - |core left|, |core bottom|
     - |core right|, |core top|
     - |core width| x |core height|

The macros stand in two rows along the long edges, each flush with the core, with their pin edges facing the central channel. The standard cells, the clock trunk and most of the wiring lie in that channel and at the west end.

.. list-table:: Macro rows (run |run|)
   :header-rows: 1

   * - row
     - y (um)
     - orientation
     - macros from west to east, with the x of their west edges (um)
   * - north
     - |north row y|
     - R0
     - A0 |x a0|, A1 |x a1|, A2 |x a2|, R3 |x r3|, R4 |x r4|
   * - south
     - |south row y|
     - MX
     - weight table |x weights|, R0 |x r0|, R1 |x r1|, R2 |x r2|

Every signal pin is on the south, north or west edge. The ports are grouped so that each neighbour meets its own interface on the edge that faces it.

.. list-table:: Pins by edge (run |run|)
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - edge
     - ports
     - pins
     - layer
     - extent (um)
   * - south
     - photon port ``ph_*``, for the TDC
     - 34
     - Metal2
     - x |south pins unread| for the unread ``ph_data[29:9]``, x |south pins used| for the rest
   * - north
     - result stream ``res_*``, for the host link
     - 36
     - Metal2
     - x |north pins|
   * - west
     - APB, ``clk_core``, ``clk_tdc``, ``pclk``, ``rst_core_n``, ``rst_tdc_n``, ``presetn``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 105
     - Metal3
     - y |west pins|

The north pins lie in the 250 um window west of accumulator A0, and the photon pins in the 520 um window west of the weight table. The pins on Metal2 are 0.2 x 0.72 um and those on Metal3 0.72 x 0.2 um, at a pitch of at least 2.1 um. The full pin orders with the coordinates of every pin are in the chapter *Pin orders*. Every pin is where release 1.1 put it. The floorplan places each pin from the frozen orders of release 1.1 (``flow/pins.tcl``, written by ``make freeze-pins`` from that release's pin table), and ``make pin-order`` fails if the final database differs from them.

The abstract obstructs Metal1 to TopMetal1 from x 0 to |core right| um, which holds every shape of the block on those layers, so the chip routes over ``rics`` on TopMetal2 only.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are connected to ``VDD``, and ``VSS!`` to ``VSS``, inside the block. The supply pins are the vertical TopMetal1 straps of the block's grid.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - extent
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6 per net
     - |tm1 straps| straps of each net, ``VSS`` first at x |tm1 first vss|, ``VDD`` 37.8 um east of each ``VSS`` strap, y |tm1 y|. These are the supply pins.
   * - Metal5
     - horizontal
     - 2.0
     - 75.6 per net
     - over the standard-cell rows, each strap in the middle of a row between two rails, ``VSS`` and ``VDD`` straps 3.78 um apart. They join every TopMetal1 strap of their net that they cross.
   * - Metal5
     - horizontal
     - 2.0
     - 25.2
     - over the macros, across their vertical Metal4 supply pins
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (row height)
     - standard-cell rails, fed from TopMetal1 through a via stack at each crossing
   * - TopMetal2
     - none
     -
     -
     - nothing drawn, left to the chip

The block's GDS holds no TopMetal2 shape, and the abstract has no TopMetal2 obstruction. The chip's grid is expected to reach the block's TopMetal1 pins from TopMetal2 through TopVia2.

The static IR-drop limit of 3% (36 mV at 1.20 V) is shared between the block and the chip, since their drops add. The block keeps 1% (12 mV) of each rail and the chip 2% (24 mV). The block's share is set for a chip grid that reaches each TopMetal1 pin of the block at least once, at any point along it. In that worst case a strap carries its share of the block's current (0.80 mA of 40.8 mA, 51 straps a net) from one end, which drops 3.3 mV along its 858 um at 8.2 ohm. The rails and the Metal5 straps add well under 1 mV (Specification, Floorplan). A chip grid that reaches the pins at every TopMetal2 crossing leaves the block with the drop that sign-off measures, shown below. The block's measured drop was found by sign-off with every TopMetal1 pin shape of each rail held at the supply, at 1.20 V, on the bench workload, which draws |power| in grade ``rics`` and |power 133| in grade ``rics_133`` (run |run 133|). The currents above are those of grade ``rics``, and grade ``rics_133`` raises them in proportion to its power.

.. list-table:: Static IR drop
   :header-rows: 1

   * - rail
     - grade ``rics``, measured
     - grade ``rics_133``, measured
     - block share
     - chip share
     - limit
   * - ``VDD``
     - |ir vdd mv| (|ir vdd pct|)
     - |ir vdd mv 133| (|ir vdd pct 133|)
     - 12 mV (1%)
     - 24 mV (2%)
     - 3%
   * - ``VSS``
     - |ir vss mv| (|ir vss pct|)
     - |ir vss mv 133| (|ir vss pct 133|)
     - 12 mV (1%)
     - 24 mV (2%)
     - 3%

Clocks
------

The three clocks are mutually asynchronous, and every path between them passes through a synchronizer or the pixel FIFO.

The block comes in two speed grades on one layout, which differ only in the ``clk_core`` period. Grade ``rics`` runs ``clk_core`` at 120 MHz and grade ``rics_133`` at 133 MHz. The layout is implemented to 7.5 ns and signed off at both periods, so the chip may use either. Each grade has its own hand-off constraints and timing models, named after the grade (Hand-off views), and the same netlist, layout and parasitics serve both.

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 12 22 14 20 32

   * - port
     - source
     - period
     - setup, hold uncertainty
     - input capacitance, slow corner (run |run|)
   * - ``clk_core``, grade ``rics``
     - chip clock generator
     - 8.333 ns (120 MHz)
     - 0.25, 0.05 ns
     - |cap clk_core|
   * - ``clk_core``, grade ``rics_133``
     - chip clock generator
     - 7.5 ns (133 MHz)
     - 0.225, 0.05 ns
     - |cap clk_core|
   * - ``clk_tdc``
     - laser sync forwarded by the TDC
     - 12.5 ns (80 MHz)
     - 0.375, 0.05 ns
     - |cap clk_tdc|
   * - ``pclk``
     - control bus
     - 20 ns (50 MHz)
     - 0.6, 0.05 ns
     - |cap pclk|
   * - every clock port in ``shift`` mode
     - tester
     - 40 ns (25 MHz)
     - 1.2, 0.05 ns
     -

The chip balances each clock against the block's mean arrival at its registers. The table gives the insertion delay from the clock port to the register clock pins, as the midpoint of the early and late arrival with 5% on-chip variation and extracted parasitics. The same trees serve both modes.

.. list-table:: Insertion delay in ns (run |run|)
   :header-rows: 1
   :widths: 12 28 10 10 10 10 10 10

   * - clock
     - sinks
     - slow mean
     - slow min
     - slow max
     - fast mean
     - fast min
     - fast max
   * - ``clk_core``
     - registers
     - |core mean slow|
     - |core min slow|
     - |core max slow|
     - |core mean fast|
     - |core min fast|
     - |core max fast|
   * - ``clk_core``
     - eight macros
     - |macros mean slow|
     - |macros min slow|
     - |macros max slow|
     - |macros mean fast|
     - |macros min fast|
     - |macros max fast|
   * - ``clk_tdc``
     - registers and weight table
     - |tdc mean slow|
     - |tdc min slow|
     - |tdc max slow|
     - |tdc mean fast|
     - |tdc min fast|
     - |tdc max fast|
   * - ``pclk``
     - registers
     - |apb mean slow|
     - |apb min slow|
     - |apb max slow|
     - |apb mean fast|
     - |apb min fast|
     - |apb max fast|

The eight ``clk_core`` macros are clocked early on purpose, by a scheduled offset with a target of 0.25 ns ahead of the common arrival of the registers and a tolerance of 150 ps (Specification, Clocks and timing plan). Run |run| reached |offsets slow| at the slow corner and |offsets fast| at the fast corner. The offset is internal to the block. The timing model's minimum clock-tree path of ``clk_core`` is the earliest macro, so the chip balances against the registers' mean in the table rather than against that figure.

In ``shift`` mode every clock port is driven at 25 MHz by the tester.

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously and released through a reset synchronizer in its own domain, and the other domains learn of it through bit synchronizers (Interface, Resets).

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 30 44

   * - reset
     - domain
     - minimum length, all three clocks running
     - effect alone
   * - ``rst_core_n``
     - ``clk_core``
     - 100 ns, which is 12 ``clk_core``, 8 ``clk_tdc`` and 5 ``pclk`` cycles
     - clears the line ring, correlator, accumulator and result stream. ``res_valid`` falls at once and a dump in progress is cut. ``ph_ready`` falls within four ``clk_tdc`` cycles, and the pixel FIFO is flushed after the release. The accumulator then writes zero to all 512 lags (512 cycles) before it adds any sum.
   * - ``rst_tdc_n``
     - ``clk_tdc``
     - 100 ns, as above
     - clears the binner pipeline, the running pixel and the photon and pixel counters, and holds ``ph_ready`` low. The weight table keeps its contents. After the release the FIFO is flushed, and the core closes its open line as invalid and abandons the open window.
   * - ``presetn``
     - ``pclk``
     - 100 ns, as above
     - clears ``CONTROL``, ``STATUS`` and the ``pclk`` sides of the handshakes, and holds ``apb_pready`` low. After the release ``CONTROL`` (now 0) is sent to both domains, which stop.

The length covers the two-stage synchronizers through which the other domains must see each reset. No port accepts a transfer while the logic behind it is in reset. After the release of ``rst_tdc_n`` or ``rst_core_n``, ``pclk`` sends ``CONTROL`` again, and ``ph_ready`` rises within 20 ``clk_tdc`` cycles once the flush ends. The first APB access after ``presetn`` is accepted in the first cycle after its release.

The interface sets no order between the resets, and each can be asserted alone. At power-up ``rst_tdc_n`` and ``rst_core_n`` must be low together, because only then are the pixel FIFO's pointers reset asynchronously.

A reset port is timed from the mean arrival of its own clock with an input delay of 0 ns, and the path from the port into the block is bounded to one period of that clock (40 ns in ``shift`` mode), with no hold check. With ``scan_mode`` at 1 the synchronizers are bypassed and the reset ports reach the registers directly, so the tester holds the three resets released during shift.

Port budgets
------------

Every input is assumed to be driven by an sg13g2_buf_4 and every output to carry 10 fF. Every output is driven by a flip-flop.

A budget counts from the mean clock arrival at the block's registers of the interface's clock, not from the clock port. The committed constraints find the register whose clock arrival is nearest that mean and name its clock pin as ``-reference_pin``, and the hand-off constraints write that pin out. An input with a budget of D reaches its pin at most D after the clock edge reaches the block's registers, and holds its value until that edge (a minimum of 0 ns). An output with a budget of D leaves the chip D from the pin to its capturing register, setup included, for a register clocked at the block's mean arrival, and needs no hold time beyond that edge.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 16 40 12 16 16

   * - interface
     - ports
     - clock
     - input, max / min
     - output, max / min
   * - photon port
     - ``ph_data[31:0]``, ``ph_valid`` in, ``ph_ready`` out
     - ``clk_tdc``
     - 5.0 / 0 ns
     - 5.0 / 0 ns
   * - result stream
     - ``res_ready`` in, ``res_data[31:0]``, ``res_tag[1:0]``, ``res_valid`` out
     - ``clk_core``
     - 3.3 / 0 ns
     - 3.3 / 0 ns
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - 10 / 0 ns
     - 10 / 0 ns
   * - scan outputs
     - ``scan_out[5:0]``, ``scan_out[6]``, ``scan_out[7]``
     - chain's own: ``clk_core``, ``clk_tdc``, ``pclk``
     -
     - 3.3 / 0 ns
   * - scan inputs
     - ``scan_in[7:0]``
     -
     - not selected while ``scan_en`` is 0, constant in the constraints
     -
   * - test controls
     - ``scan_en``, ``scan_mode``
     -
     - held at 0
     -

The scan outputs keep a budget in functional mode because they still show the last flip-flop of their chains. The APB budget allows for a controller across the die. The sign-off timing of run |run| passed with these budgets in both modes at the slow, typical and fast corners.

In ``shift`` mode the functional ports keep the budgets above. The scan ports get 10 ns of the 40 ns period, and each chain's ports are timed against its own chain's clock.

.. list-table:: Shift mode, scan ports
   :header-rows: 1

   * - ports
     - clock
     - input, max / min
     - output, max / min
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 10 / 0 ns
     - 10 / 0 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_tdc``
     - 10 / 0 ns
     - 10 / 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 10 / 0 ns
     - 10 / 0 ns
   * - ``scan_en``, ``scan_mode``
     -
     - held at 1
     -

Scan
----

The block has full scan in eight chains, each on one clock. Every flip-flop is on a chain. ``scan_en`` also drives the test enable of every clock gate, so every gate is open during shift.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 8.333, 12.5 and 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns on every clock port

``scan_mode`` at 1 bypasses the three reset synchronizers.

.. list-table:: Chains (run |run|)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flip-flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_core``
     - |chain core| each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_tdc``
     - |chain tdc|
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - |chain apb|

No lockup latches are used. Each chain stays within one clock, so no hop crosses between clocks, and a synchronizer's first stage is stitched next to its second. The chains are ordered by ``clk_core`` sink group, earlier groups first, so that a chain crosses a scheduled offset at most once. Only the macros are clocked early, and they are not on the chains, so in run |run| no chain crosses an offset. Every hop is timed for hold in ``shift`` mode at both corners, with |shift hold| worst in run |run|. Each scan port has a buffer beside it.

SRAM macros
-----------

The nine macros are single-port 512-word SRAMs of the kit.

.. list-table:: Macros
   :header-rows: 1
   :widths: 10 34 26 14 16

   * - role
     - instance
     - master
     - size (um)
     - clock
   * - A0
     - ``u_engine.u_accumulator.u_sram_a0.g_512x64.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - ``clk_core``
   * - A1
     - ``u_engine.u_accumulator.u_sram_a1.g_512x64.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - ``clk_core``
   * - A2
     - ``u_engine.u_accumulator.u_sram_a2.g_512x16.u_macro``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - ``clk_core``
   * - R0 to R4
     - ``u_engine.u_line_ring.bank[N].u_sram.g_512x64.u_macro``, N = 0 to 4
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - ``clk_core``
   * - weight table
     - ``u_binner.u_weights.g_512x32.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - ``clk_tdc``

A0 to A2 hold the 144-bit lag sums, R0 to R4 are the banks of the line ring, and the weight table holds the lifetime-filter weights. Every macro is used with the kit's own views: its LEF, its GDS, and its Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C. The kit has no SRAM view at -40 C, so the fast timing corner pairs the fast_1p32V_m40C standard cells with the fast_1p32V_m55C SRAM Liberty.

In each macro ``A_DLY`` is tied high, ``A_REN`` is tied high and the bit mask ``A_BM`` is tied to all ones. The BIST inputs (``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) are tied low inside the block, so no chip-level memory BIST reaches the macros.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/flow/views/``. GRADE is ``rics`` (``clk_core`` at 8.333 ns) or ``rics_133`` (7.5 ns), and CORNER is slow_1p08V_125C or fast_1p32V_m40C.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``rics.lef``
     - abstract: outline, signal pins, TopMetal1 supply pins, obstructions
   * - ``rics.v``
     - netlist of the routed block, in kit cells and SRAM masters
   * - ``rics.gds``
     - layout of the block, with the kit's cell and SRAM layouts
   * - ``GRADE_MODE_CORNER.sdc``
     - hand-off constraints of each grade, mode (``func``, ``shift``) and corner, with the grade's ``clk_core`` period written in, generated from the committed constraints with each mean-arrival reference written out as an explicit ``-reference_pin`` to the register nearest the mean at that corner, so that a plain OpenSTA session reads them
   * - ``GRADE_CORNER.lib``
     - timing model written by OpenROAD's ``write_timing_model``, one grade and corner a session, of ``func`` mode (library ``GRADE_CORNER``, cell ``rics``)
   * - ``rics_CORNER.spef``
     - parasitics extracted from the routed layout

``make check-views`` times the views of each grade and compares their slack with the flow's own reports of that grade on the same database.

The Liberty model covers ``func`` mode only. It is written by ``write_timing_model`` in a session of its own for each corner, on the extracted parasitics and the ``func`` constraints without the input drivers, since the tool would otherwise count a driver's delay into every arc. Its clock-tree paths include the block's insertion delay. Shift timing at the chip level uses ``rics.v`` with ``rics_CORNER.spef`` and ``GRADE_shift_CORNER.sdc``, which are the same for both grades. No views are built for the typical corner. The GDS has no seal ring and no metal fill.

What no check covers
--------------------

Sign-off of run |run| passed, but the following are not checked by it or by the project's own scripts:

* Metal density, which DRC does not check. The block carries filler cells but no metal fill, so the chip's fill must cover it.
* The inside of the SRAMs in LVS, where they are black boxes.
* The two pixel FIFO pointer clears, which are listed as crossings with a reason and not verified.
* Glitch power. The power figure comes from the bench workload's activity.
* Seven surviving mutants, one of the sign-off draw's control logic and six of a second draw (``--seed 2``), each listed with its reason in the verification plan. Five change nothing at the ports that the interface fixes, and the other two are bits 25 and 31 of ``PHOTONS``, which sign-off's runs are too short to reach (bit 25 is caught by ``make photon-counter`` outside sign-off).
* The weight-table reads of the mask programs, which only the own targets of the mask bench count (Verification, Not covered).
* Missing resets. The four-state reset simulation finds control outputs that are unknown, not resets that are absent.
* A table access while a record is in the binner pipeline, which cannot be timed from the ports, a status event and its write-1-to-clear in the same ``pclk`` cycle, two ``CONTROL`` writes during one transfer, and any ``LANES`` other than the built value (Verification, Not covered).
* Capture with ``scan_mode`` at 1 and ``scan_en`` at 0, which is not a mode of the constraints. Only ``func`` and ``shift`` are timed.
* The block's drop with a chip grid that reaches only some of the TopMetal1 pins. Sign-off holds every pin shape at the supply, and the block's 1% share rests on the estimate in Supply.
* Spacing of the clock trunk's wires to the supply straps beyond the LEF rule. Sign-off holds non-default-rule nets to the LEF spacing only, so the clearance is the project's own measurement (``make route-plan`` with ``STAGE=final``): 0.69 um to a strap and 0.47 um to a via pad, against the rule's 0.42 um, on the final database of run |run|.

.. figures of the release run

.. |run| replace:: route-25
.. |commit| replace:: 4011eaf

.. outline, macros and pins

.. |die width| replace:: 3,870.16
.. |die height| replace:: 882.0
.. |core left| replace:: 10.08
.. |core bottom| replace:: 11.34
.. |core right| replace:: 3,859.68
.. |core top| replace:: 869.40
.. |core width| replace:: 3,849.6
.. |core height| replace:: 858.06
.. |north row y| replace:: 678.06 to 869.40
.. |south row y| replace:: 11.34 to 202.68
.. |x a0| replace:: 260.16
.. |x a1| replace:: 1,064.64
.. |x a2| replace:: 1,869.12
.. |x r3| replace:: 2,125.92
.. |x r4| replace:: 2,930.40
.. |x weights| replace:: 530.40
.. |x r0| replace:: 967.20
.. |x r1| replace:: 1,771.68
.. |x r2| replace:: 2,576.16
.. |south pins unread| replace:: 20.54 to 68.74
.. |south pins used| replace:: 490.94 to 519.94
.. |north pins| replace:: 164.54 to 248.74
.. |west pins| replace:: 194.78 to 860.68

.. supply

.. |tm1 straps| replace:: 51
.. |tm1 first vss| replace:: 27.88
.. |tm1 y| replace:: 10.71 to 870.03
.. |power| replace:: 50.4 mW
.. |ir vdd mv| replace:: 1.08 mV
.. |ir vss mv| replace:: 0.92 mV
.. |ir vdd pct| replace:: 0.090%
.. |ir vss pct| replace:: 0.077%
.. |run 133| replace:: route-25
.. |power 133| replace:: 55.3 mW
.. |ir vdd mv 133| replace:: 1.20 mV
.. |ir vss mv 133| replace:: 1.02 mV
.. |ir vdd pct 133| replace:: 0.100%
.. |ir vss pct 133| replace:: 0.085%

.. clock arrivals

.. |cap clk_core| replace:: 38.3 fF
.. |cap clk_tdc| replace:: 103.6 fF
.. |cap pclk| replace:: 79.0 fF
.. |core mean slow| replace:: 1.834
.. |core min slow| replace:: 1.555
.. |core max slow| replace:: 2.017
.. |core mean fast| replace:: 0.831
.. |core min fast| replace:: 0.719
.. |core max fast| replace:: 0.914
.. |macros mean slow| replace:: 1.506
.. |macros min slow| replace:: 1.447
.. |macros max slow| replace:: 1.586
.. |macros mean fast| replace:: 0.675
.. |macros min fast| replace:: 0.648
.. |macros max fast| replace:: 0.716
.. |tdc mean slow| replace:: 0.986
.. |tdc min slow| replace:: 0.939
.. |tdc max slow| replace:: 1.027
.. |tdc mean fast| replace:: 0.436
.. |tdc min fast| replace:: 0.408
.. |tdc max fast| replace:: 0.458
.. |apb mean slow| replace:: 0.969
.. |apb min slow| replace:: 0.887
.. |apb max slow| replace:: 1.065
.. |apb mean fast| replace:: 0.423
.. |apb min fast| replace:: 0.385
.. |apb max fast| replace:: 0.462
.. |offsets slow| replace:: 0.251 to 0.390 ns
.. |offsets fast| replace:: 0.112 to 0.179 ns

.. timing

.. |shift hold| replace:: +0.063 ns

.. scan chains

.. |chain core| replace:: 654 or 655
.. |chain tdc| replace:: 877
.. |chain apb| replace:: 153
