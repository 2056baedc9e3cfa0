Specification
=============

Hornstone-RICS is a lifetime-filtered raster image correlation engine for a confocal FLIM-FCS microscope. Photon records from the TDC are binned into pixels through a lifetime-filter table. Every pixel is sent to the host and written into a ring of recent lines, and a correlator adds the products of each new line with the 15 lines before it into 512 lag sums. After a window of 1 to 64 frames the sums are streamed to the host. The block is one flat level, ``rics``, in IHP SG13G2, with three asynchronous clocks and nine SRAM macros. The behaviour at the ports and registers is specified in the interface chapter. This chapter describes release 2.0, a new layout of the release 1.3 function with a pool of spare cells (Release 2.0 and the detector mask, Spare cells).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - unit
     - module
     - clock
     - contents
   * - binner
     - ``binner``
     - ``clk_tdc``
     - input register, detector mask, table lookup, pixel sums, marker handling, stop insertion
   * - weight table
     - ``sram_1p`` (32 bits)
     - ``clk_tdc``
     - one RM_IHPSG13_1P_512x32 macro, address {detector, bin}
   * - pixel FIFO
     - ``pixel_fifo``
     - both
     - 16 entries of {kind[1:0], data[31:0]}, Gray pointers, flush handshake
   * - ring writer
     - ``ring_writer``
     - ``clk_core``
     - line bookkeeping, two pixels per 64-bit word, pixel stream words, window events
   * - line ring
     - ``line_ring``
     - ``clk_core``
     - five RM_IHPSG13_1P_512x64 banks, 20 line slots of 128 words, read registers
   * - correlator
     - ``correlator``, ``correlator_lane``
     - ``clk_core``
     - pass sequencer, ring reader, ``LANES`` lanes of three 12 x 12 multiply-accumulates
   * - accumulator
     - ``accumulator``
     - ``clk_core``
     - read-modify-write of 144-bit lag words in two 512x64 and one 512x16 macro, clear sweep, dump
   * - result stream
     - ``result_stream``
     - ``clk_core``
     - arbiter, skid buffer, output register
   * - register file
     - ``register_file``
     - ``pclk``
     - APB slave, ``CONTROL``, ``STATUS``, domain access and configuration handshakes
   * - domain ports
     - ``tdc_port``, ``core_port``
     - own
     - receiving ends of the handshakes, applied ``RUN`` and detector mask (``tdc_port``), counters, event senders

``core_engine`` groups the ``clk_core`` datapath (ring writer, line ring, correlator, accumulator). Wrappers hold every kit cell and macro: ``sram_1p`` (SRAM), ``clock_gate`` (sg13g2_slgcp_1), ``bit_sync`` (two-stage synchronizer) and ``reset_sync`` (reset synchronizer). No other module instantiates a kit cell.

Data flow
---------

Records enter the binner in ``clk_tdc``. Each marker leaves the binner as one entry of the pixel FIFO: a pixel (kind 0, data as the pixel result word), a line end (kind 1), a frame end (kind 2) or a stop (kind 3). Photons leave no entry. The FIFO crosses into ``clk_core``, where the ring writer takes one entry per cycle at most. It writes pixels into the line ring, forwards pixel stream words to the result stream, and keeps for each closed line its validity, its place in its frame and its window. The correlator takes every closed line in turn as its reference line, and the accumulator adds the lanes' results into the lag sums and dumps them.

Binner
------

The binner's pipeline has four stages:

1. acceptance into the input register, and the table address and enable into the table's pin registers;
2. the table macro reads the entry;
3. table data registered beside the macro;
4. sum update, or pixel close and FIFO push for a marker.

A photon therefore reaches its pixel sums three cycles after acceptance. Markers travel in the same stages. The running count is 21 bits and saturates at 2\ :sup:`20`. The running sums are signed 32 bits, so 2\ :sup:`20` photons of weight -2048 to 2047 cannot wrap. Saturation to the 8-bit count and 12-bit components happens once, at pixel close (DR9).

``ph_ready`` is high only when the FIFO has room for every marker that could be in the four stages, judged from the write side's synchronized read pointer. When the ``clk_tdc`` copy of ``RUN`` falls, ``ph_ready`` is held low until a stop enters the pipeline, one cycle later or once the pixel FIFO has room for it, so the stop follows every record accepted before it.

The detector mask is applied at acceptance. A 2:1 select on ``ph_data[8]`` picks the mask bit of the photon's detector from ``u_tdc_port.detector_mask``, and a set bit gates the photon out of ``stage1_photon``, out of the table enable register and out of the photon counter's enable (``photon_accepted``). The photon reads no table entry and never reaches the sum update. It therefore cannot add to the count or set ``PHOTON_OVERFLOW``. The table address register still loads from a masked photon, which is harmless with the enable low. Markers are never masked. The applied mask acts one cycle before the binner's registered copy of ``RUN``, so when ``RUN`` falls in the same transfer as a mask change, the photon accepted in that cycle is judged under the new mask and then discarded with the stopped pixel.

The table macro's pins (address, data, enable, write) are driven by registers without asynchronous reset. An asynchronous ``rst_tdc_n`` then cannot change a macro pin inside the macro's setup and hold window, and the table keeps its contents through a reset in mid-traffic. The registers' next state is held idle while the domain is in reset. APB table accesses use the same pin registers while the binner is stopped and empty.

Pixel FIFO and flush
--------------------

The FIFO has 16 entries of 34 bits in flip-flops, with Gray-coded pointers synchronized by two stages each way. The pointers are reset asynchronously only when both ``rst_tdc_n`` and ``rst_core_n`` are low, which is the case at power-up. A reset of one side alone is handled by a flush:

1. The write side holds push off and ``ph_ready`` low, and raises ``flush_request``. It does so after the release of its own reset, or when it sees ``clk_core`` leave reset.
2. The read side, on seeing ``flush_request``, holds pop off, clears its read pointer, and one cycle later raises ``flush_acknowledge``.
3. The write side, on seeing the acknowledge, clears its write pointer, and one cycle later lowers ``flush_request``.
4. The read side, on seeing the request low, lowers the acknowledge, and gives the ring writer one stop entry before the next FIFO entry.
5. The write side, on seeing the acknowledge low, resumes.

The extra cycle in steps 2 and 3 lets each cleared pointer pass its synchronizer before the other side acts on the handshake. While the read side sees ``clk_tdc`` in reset, or has left its own reset without a flush, pop is held off. Its output register, which offers one entry to the ring writer, is cleared by ``rst_core_n`` together with the ring writer, so an entry that waited there when the reset fell is never taken. The stop in step 4 closes the ring writer's open line as invalid and abandons the open window (DR4).

Line ring and ring writer
-------------------------

Line slot s (0 to 19) lies in bank s mod 5 at word (s div 5) x 128 + x / 2, and holds pixel x in bits 31:0 of the word when x is even and in bits 63:32 when x is odd. Consecutive lines are in different banks. Writes are whole 64-bit words, so the bit-mask pins are tied high.

Closed lines take slots in turn. The writer may run at most four lines ahead of the correlator's reference line, so its slot is never one that the correlator reads. When it would go further, it stops taking FIFO entries, and back-pressure reaches ``ph_ready``. Writes stop after pixel 255 of a line (DR13). A line with any other number of pixels is invalid.

The ring has a fixed two-cycle phase. In phase 0 the reference bank is read, in phase 1 the lagged bank. The writer's bank is never the reference bank, so the writer writes in phase 0, and never waits for a pass nor stalls one (DR10). An assertion checks that the write bank never equals the reference bank during a pass. Each bank's read register is clock gated and loads only when its bank was read.

For each closed line the writer records its validity, d (the number of earlier lines of its frame, saturating at 15) and its window. It records window events in order with the lines: a window opens at the first frame end after a reset or a stop, and closes at its N-th frame end. At most one closed window may wait for its dump; a frame end that would close a second one waits.

Correlator
----------

Every closed line becomes the reference line y in turn, valid or not, so that the ring always drains (DR5). For each row lag r = 0 to 15 and column group g = 0 to ceil(32 / ``LANES``) - 1 one pass streams the reference line. Lane l serves column lag c = g x ``LANES`` + l. A lane with c > 31 is idle for that pass and makes no hand-off (DR2). A pass runs only when line y is valid and in a window, and line y - r is valid and r <= d(y). A reference line whose passes are all skipped is retired at once.

The reader fetches one reference word and one lagged word every two cycles. The reference register holds two pixels, and a lagged window shift register holds the ``LANES`` + 1 or more lagged pixels that the lanes need. Each cycle one reference pixel x is multiplied by lagged pixels x + c. Lagged pixels beyond 255 are zero. A pass takes 256 cycles of streaming, and the next pass reads its first words while the previous one ends, so 16 x 8 passes of a line fit in 33,792 cycles at ``LANES`` = 4 (DR11).

Each lane has three multiply-accumulates (A x A, B x B and A x B). Each reduces its partial products together with the two 32-bit accumulator vectors in one cycle, and keeps the accumulator in carry-save form until the pass ends. The pair is then copied to the lane's hand-off register, and the lane starts the next pass from zero. Each lane's registers sit behind their own clock gate (at most 64 flip-flops per gate).

Accumulator
-----------

The lag word for (r, c) is at address r x 32 + c and holds AA, AB and BB, 48 bits each:

.. list-table::
   :header-rows: 1

   * - macro
     - bits of {BB, AB, AA}
   * - A0 (512x64)
     - 63:0 (AA[47:0], AB[15:0])
   * - A1 (512x64)
     - 127:64 (AB[47:16], BB[31:0])
   * - A2 (512x16)
     - 143:128 (BB[47:32])

Hand-off pairs are resolved by a carry-propagate adder (a Kogge-Stone prefix tree, as are the 48-bit update adders), sign-extended and added to the word read from the macros, in a pipeline with a register at each macro: address and write registers before the macros, read registers after them, and the adders between. A hand-off needs one read and one write. ``LANES`` hand-offs take at most 2 x ``LANES`` + 4 cycles, far less than a pass, so two passes never update the same lag within the pipeline depth. An assertion checks it.

After the release of ``rst_core_n``, and whenever a window is abandoned after it added sums, all 512 words are written to zero (512 cycles) before any hand-off enters the pipeline (DR3). After a window closes and its last line is correlated, the correlator pauses and the accumulator streams the 512 lags in address order, five words each, writing every word back as zero.

Result stream
-------------

The arbiter takes pixel stream words from the ring writer and lag words from the accumulator, in turn when both wait, and never splits a lag. A two-entry skid buffer between the arbiter and the output register gives the arbiter a registered ready. The output register loads when ``res_valid`` is low or ``res_ready`` is high, straight from the port, so no word is lost or repeated whatever the pattern of ``res_ready`` (DR1).

Register file and handshakes
----------------------------

The register file holds ``CONTROL``, ``STATUS`` and ``INFO`` in ``pclk``. Each other domain has two four-phase handshakes with held data, one for configuration and one for domain accesses, and the domains report events (``PHOTON_OVERFLOW``, ``LINE_LONG``, ``WINDOW_LOST``) by a four-phase handshake each. A four-phase handshake returns to idle whichever end is reset, because a reset end drops its level and the other end follows it.

The held-data registers of the four handshakes from ``pclk`` have no reset. ``presetn`` clears a request at once, while the receiving domain can still see it high through its synchronizer and sample the held data for up to two of its edges, and a clear in that window would hand the domain data that no write made, at a time that no clock edge bounds. The configuration held data load when a request starts. An access loads its held data when it begins, since its request is then low and the receiver has finished with the old data. The access's start then stays pending until the handshake is idle, through a time-out too (``tdc_access_pending``, ``core_access_pending``). An access that begins while the previous one's acknowledge is still high, because the domain's clock stopped, is therefore sent when that acknowledge falls. A handshake blocked by a time-out is freed by its acknowledge or by a reset of either end.

``DETECTOR_MASK`` is ``CONTROL[3:2]``. The ``clk_tdc`` configuration handshake carries it in the held-data register ``tdc_config_detector_mask``, which loads together with ``tdc_config_run`` when a request starts. ``tdc_port`` applies both on receipt, so the mask and ``RUN`` always reach ``clk_tdc`` in one transfer, including the transfer that follows the release of any reset. ``INFO[7:4]`` is the constant ``REVISION``, which is 2.

.. list-table:: Reset and clock crossings
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - from, to
     - scheme
   * - pixel FIFO pointers
     - tdc to core, core to tdc
     - Gray code through two-stage synchronizers
   * - FIFO words
     - tdc to core
     - held in the FIFO, read when the synchronized write pointer shows them
   * - flush request, acknowledge
     - tdc to core, core to tdc
     - bit synchronizers
   * - domain in reset
     - tdc to core and pclk, core to tdc and pclk
     - bit synchronizers of each domain's synchronized reset
   * - configuration request, acknowledge
     - pclk to tdc and core, back
     - bit synchronizers, held data sampled after the request is seen
   * - configuration held data (``tdc_config_run``, ``tdc_config_detector_mask``, ``core_config_pixel_out``, ``core_config_frames_minus_one``)
     - pclk to tdc and core
     - held data without reset, changed only when a request starts and loaded in the domain on the synchronized request
   * - access request, acknowledge
     - pclk to tdc and core, back
     - bit synchronizers, held address and data without reset, loaded when an access begins with its request low, held read data
   * - event request, acknowledge
     - tdc and core to pclk, back
     - bit synchronizers

Clocks and timing plan
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup, hold uncertainty
   * - ``clk_core``, 120 MHz grade
     - 8.333 ns
     - 0.25, 0.05 ns
   * - ``clk_core``, 133 MHz grade
     - 7.5 ns
     - 0.225, 0.05 ns
   * - ``clk_tdc``
     - 12.5 ns
     - 0.375, 0.05 ns
   * - ``pclk``
     - 20 ns
     - 0.6, 0.05 ns
   * - every clock in ``shift`` mode
     - 40 ns
     - 1.2, 0.05 ns

Timing uses 5% on-chip variation on cells and nets at slow_1p08V_125C with maximum RC and fast_1p32V_m40C with minimum RC. The typical corner gives power. In ``func`` mode ``scan_en`` and ``scan_mode`` are 0, in ``shift`` mode both are 1.

The detector mask adds one ``clk_tdc`` input path, from ``ph_data[8]`` through the mask select and gate into ``stage1_photon`` and the table enable register. It keeps the photon port's 5.0 ns input delay in the 12.5 ns period, with no exception of its own.

The block has two speed grades, which differ only in the ``clk_core`` period. One layout serves both. The flow implements it to 7.5 ns, and the routed database is signed off once for each grade, under the sign-off names ``rics`` (120 MHz) and ``rics_133`` (133 MHz). The functional constraints take the ``clk_core`` period as a variable (``CORE_PERIOD``) and derive from it the setup uncertainty, 3% of the period rounded up to the picosecond, and every bound of one ``clk_core`` period (the release of ``rst_core_n`` and the paths between ``clk_core`` and the other clocks). The two grades therefore cannot drift apart. ``shift`` mode is the same in both.

A two-stage synchronizer into ``clk_core`` has one period to resolve, less the first stage's clock to output (about 0.34 ns), the second stage's setup (about 0.31 ns) and the setup uncertainty (SG4). The synchronizer chains, the FIFO depth and the handshakes are the same in cycles at both grades. The line goal is counted in ``clk_core`` cycles and is at most 33,792 cycles a line in both grades (DR11). A host that scans with at least the pixel dwell in the table below does not fill the ring.

.. list-table:: Speed grades
   :header-rows: 1

   * - grade
     - sign-off name
     - synchronizer resolution
     - line goal
     - pixel dwell
     - workload run, 33,446 cycles a line
   * - 120 MHz
     - ``rics``
     - 7.4 ns
     - 281.6 us
     - 1.1 us
     - 278.7 us
   * - 133 MHz
     - ``rics_133``
     - 6.6 ns
     - 253.4 us
     - 0.99 us
     - 250.8 us

The critical path is the macro read. Clock to ``A_DOUT`` of a 512-word macro is 6.4 to 6.7 ns at the slow corner, so every macro output goes straight into a register beside the macro. The clk_core macros are clocked early by a scheduled offset. Made of cell delay, an offset is about 1.7 times as long at the slow corner as at the fast one. A target of 0.45 ns would use the whole 150 ps tolerance on the corner spread alone, so the target is 0.25 ns. The target stays 0.25 ns at 7.5 ns, where the read path is tighter. A larger early offset would give the read path more time and lower the hold requirement at the macro inputs, which is the macro's hold time less the offset plus 0.05 ns, but the tolerance leaves no room for a larger corner spread (DR8, SG2). The tree aims at 0.30 ns at the slow corner, which is about 0.17 ns at the fast corner, and leaves about 70 ps for the spread among the eight macros at the fast corner and 100 ps at the slow corner. The read path gains that 0.30 ns at the slow corner. A macro whose routed offset is beyond the tolerance gets one more buffer at its clock pin in the routed ECO. The registers that drive macro inputs stay on the common arrival, with no logic after them, and each macro's read and input registers are placed in front of its pins.

The macros' hold times at the slow corner are large (about 0.95 ns on ``A_DIN``, 0.85 ns on ``A_ADDR``). Every ``A_DIN`` and ``A_ADDR`` pin of the clk_core macros gets one delay cell, sized for the 0.25 ns offset, and every input of the weight table, which has no offset, gets one larger delay cell. These cells count in the hold-buffer budget (8% of standard-cell area).

Three clk_core register loops are timed as groups, by the worst path into each group, out of it and inside it. An offset on a group moves its paths in and out by the same amount in opposite directions and leaves the paths inside it unchanged.

* The accumulator loop holds the read registers on ``A_DOUT`` of A0 to A2, the resolved hand-off registers, and the write-data and address registers on ``A_DIN`` and ``A_ADDR`` (393 registers). The macros themselves are the macro group.
* The lane accumulators are the ``sum`` and ``carry`` registers of every multiply-accumulate, which load their own reduction each cycle and feed the hand-off registers (732 registers).
* The slot queue is the ring writer's ``queue_slot`` registers (10 registers).

.. list-table:: Loop slack in ``func`` mode at 8.333 ns, run route-06 of the 120 MHz release (ns)
   :header-rows: 1

   * - loop
     - paths
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - accumulator
     - into
     - +1.014
     - +5.476
     - +0.546
     - +0.155
   * - accumulator
     - out of
     - +3.649
     - +4.368
     - +0.163
     - +0.088
   * - accumulator
     - inside
     - +1.437
     - +5.476
     - +0.626
     - +0.219
   * - lane accumulators
     - into
     - +1.601
     - +5.569
     - +0.610
     - +0.214
   * - lane accumulators
     - out of
     - +6.899
     - +7.555
     - +0.376
     - +0.138
   * - lane accumulators
     - inside
     - +3.911
     - +6.528
     - +0.647
     - +0.233
   * - slot queue
     - into
     - +2.697
     - +6.127
     - +0.647
     - +0.233
   * - slot queue
     - out of
     - +4.184
     - +6.579
     - +1.021
     - +0.379
   * - slot queue
     - inside
     - +7.015
     - +7.662
     - +0.667
     - +0.243

Scan data pins are left out in ``func`` mode. ``make loop-slack`` writes these figures, and the skew table repeats them.

Every loop keeps the common arrival. The accumulator loop's read side is served by the macro offset, and its hold is small at the fast corner on both sides (+0.155 ns into the group, +0.088 ns out of it at ``A_ADDR``), so an offset either way spends one of them. At 8.333 ns the lane accumulators have at least 1.6 ns of setup on every side, and their one-cycle loop gains nothing from an offset. The slot queue ended the block's worst setup path in run route-05 (+0.137 ns from ``u_accumulator.mode[0]``), where two minimum-size gates drove long wires at 1.7 and 2.4 ns of slew, just inside the kit's 2.5 ns limit. Placement and the tree stage now repair slew above half the limit, which gives the path +2.697 ns, so an offset has nothing to gain there.

The clk_core insertion delay budget is 2.7 ns at the slow corner: about 0.2 ns for the root, 1.2 ns for a buffered trunk on double-width Metal5 along the central channel to the farthest tap, 0.5 ns for a clock gate and 0.6 ns for two buffer levels. One clock gate serves at most 64 flip-flops, so that no gate needs more than two buffer levels (DR15).

Floorplan
---------

The block is a rectangle near 4.5:1. The macros stand in two rows along the long edges with their pin edges facing the central channel. The north row is placed as built and the south row mirrored.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
   * - north
     - result-stream pins (about 250 um), accumulator A0, A1, A2, ring banks R3, R4
   * - south
     - photon pins and binner (about 520 um), weight table, ring banks R0, R1, R2

The north row sets the least core width: 250 um of pin window, four 784.48 um macros and one 236.8 um macro with four 20 um channels, 3,705 um (DR7). The outline was fixed at RTL freeze, with the core height then set for 52% starting utilization. The core is 3,850 x 861.84 um and the die 3,870.16 x 882.0 um. The outline no longer follows the netlist, and the floorplan step reports the starting utilization of the current netlist against the 52% target. The pins keep the orders of release 1.1, which the floorplan places from a frozen table. The binner, pixel FIFO and register file sit at the west end beside the clock, reset, APB and scan pins. The result arbiter sits below the result-stream pins, the correlator lanes in the central channel near the ring banks, and the accumulator pipeline under A0 to A2. Signals route on Metal1 to Metal5. Nothing is drawn on TopMetal2.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply pins. A macro grid of horizontal Metal5 straps crosses the macros' vertical Metal4 supply pins. The static IR drop is at most 3% on each rail, of which the block keeps 1% (Integration notes, Supply).

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per net (um)
     - placement
   * - TopMetal1
     - 2.2
     - 75.6
     - ``VDD`` 37.8 um east of each ``VSS`` strap, over the whole core height
   * - Metal5, rows
     - 2.0
     - 75.6
     - in the middle of a row, ``VDD`` strap 3.78 um above its ``VSS`` strap, pairs placed about the clock trunk
   * - Metal5, macros
     - 2.0
     - 25.2
     - over each macro
   * - Metal1
     - 0.44
     - 7.56
     - on the row boundaries

At 120 MHz the block draws 49.0 mW on the bench workload (release 1.0), 40.8 mA at 1.20 V, spread over 337 rows of 525,900 um in all, or about 78 nA per um of rail. A rail is fed by a via stack wherever it crosses a TopMetal1 strap of its net, every 75.6 um. Each stack has five cuts on each of Via1 to Via4 and two TopVia1 cuts, and carries about 12 uA. Between two stacks a uniformly loaded rail (0.307 ohm per um) drops 0.02 mV. A TopMetal1 strap carries 0.80 mA, 2% of its 33 mA current limit, and drops at most 3.3 mV when fed from one end only. On the layout of release 1.2 the workload draws 49.3 mW at 120 MHz (run route-15) and 54.1 mW at 133 MHz (run route-16), and the currents and drops above grow in proportion.

The Metal5 straps over the rows tie the TopMetal1 straps together along the rows, so a chip grid that reaches only some of the block's pins still feeds every rail. Each Metal5 strap joins each TopMetal1 strap of its net with two TopVia1 cuts. Two cuts need 1.46 um of Metal5 width, and a strap in the middle of a 3.78 um row must keep the wide-metal spacing of 0.24 um to the 0.62 um Metal5 pads of the stacks on both rails, which allows at most 2.68 um. The width of 2.0 um lies between the two, leaves 0.58 um to each pad, and its current limit is 4 mA. The pitch equals the TopMetal1 pitch, so the mesh is square. In the channel, where the accumulator word and the clock trunk run, the 12 straps take 72 of the 1,131 Metal5 tracks (6.4%).

Each strap sits in the middle of a row, between two rails. The grid generator makes no via between a rail and a Metal5 strap that runs along it, and it drops a rail's stack to TopMetal1 wherever a Metal5 strap of either net lies in its path, even one of its own net. A strap over a rail therefore leaves that rail unconnected, and the generator stops with PDN-0178 (one remaining channel around each strap) and PDN-0179. With the straps between the rails, every rail keeps all its stacks. The strap pairs are placed from the rows and the macro rows by query, with the channel's centre line, where the trunk buffers stand, midway between two pairs. The router can still lay a trunk segment on another Metal5 track, and the clearance between the trunk's wires and the straps, at least the trunk's 0.42 um spacing, is measured by ``make route-plan`` on the routed database.

Releases
--------

Release 3.0 is a new layout for a new mask set. Its function is that of release 2.1: the detector mask of ECO 1 (release 1.3) and the photon counter under the mask of ECO 2 (release 2.1) are in the RTL, the model and the tests as those releases signed them off, and ``INFO[7:4]`` (``REVISION``) reads 2. The release bench is that of release 2.1: the bench of release 2.0 in ``tb/``, with release 2.1's expectations applied to a copy by ``make bench-copy``. ``LANES`` stays 4, and the outline, pins and pin orders, macro places, power grid, clock plan, port budgets and spare pool stay as in release 2.0.

Release 1.3 was ECO 1 on the routed layout of release 1.2 (39 cells added, 13 removed), release 2.0 a new layout with ECO 1 in the RTL and the spare pool, and release 2.1 ECO 2 on the layout of release 2.0, in the metal and via layers alone. Each is built and signed off by ``make signoff`` at its own commit: 9f5b962 (1.3), 2af8aa3 (2.0) and 4d321df (2.1).

Spare cells
-----------

The layout carries a pool of spare cells, so that a later functional change can be made in the metal and via layers alone. The spares stand in clusters. A cluster holds the kinds of cell that ECO 1's netlist difference used, in about its proportions, with a multiplexer for the enable of each spare flip-flop and a buffer for a long new net (S1, S4).

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 42

   * - instance
     - cell
     - count
     - connection
   * - ``spare_C_flop0``
     - ``sg13g2_sdfrbpq_1``
     - 1 (2 in ``w0`` to ``w5``)
     - clock from an ungated branch of its domain's tree, reset from the domain's reset tree, in a scan chain of its clock; ``D`` tied low
   * - ``spare_C_inv0``, ``_inv1``
     - ``sg13g2_inv_1``
     - 2
     - inputs tied low, output open
   * - ``spare_C_nand0``, ``_nand1``
     - ``sg13g2_nand2_1``
     - 2
     - inputs tied low, output open
   * - ``spare_C_nor0``, ``_nor1``
     - ``sg13g2_nor2_1``
     - 2
     - inputs tied low, output open
   * - ``spare_C_aoi0``
     - ``sg13g2_a21oi_1``
     - 1
     - inputs tied low, output open
   * - ``spare_C_mux0``, ``_mux1``
     - ``sg13g2_mux2_1``
     - 2
     - inputs tied low, output open
   * - ``spare_C_xor0``
     - ``sg13g2_xor2_1``
     - 1
     - inputs tied low, output open
   * - ``spare_C_buf0``
     - ``sg13g2_buf_4``
     - 1
     - input tied low, output open
   * - ``spare_C_diode0``, ``_diode1``
     - ``sg13g2_antennanp``
     - 2
     - unconnected
   * - ``spare_C_tie0`` to ``_tie3``
     - ``sg13g2_tielo``
     - 4
     - drive the nets ``spare_C_low0`` to ``_low3``, at most 7 inputs each

A cluster has 18 cells and 217.7 um2, and a cluster with two flip-flops 19 cells and 281.2 um2. The 23 inputs of a cluster (24 with two flip-flops) are spread over the four tie nets, 6 at most on each, below the fanout limit of 8, so no tie cell is ever split by repair and none is needed later (S1). The spare gates, the tie cells and the tie nets are ``dont_touch``, so timing repair, buffering and tie repair leave them as placed. The spare flip-flops are not, because a ``dont_touch`` flip-flop stops the tree builder from connecting its clock. Every spare cell is placed fixed, so the flip-flops keep their places too. A spare flip-flop takes no part in the function: its output reaches only the next scan flip-flop of its chain, which ``scan_en`` deselects in the ``func`` mode.

The clusters stand at fixed places found from the rows, the macros with their halos and the clock trunk's line, and are placed and fixed at the floorplan stage, before global placement. Every row that can hold standard cells is served: the central channel and the four free ends of the macro rows. The reach is 250 um (Manhattan, cell centre to cluster centre), and the plan keeps 40 um of it in hand.

* In the channel (442 um of rows) two rows of clusters run 145 um either side of the trunk line, at a pitch of at most 260 um, and staggered by half the pitch. A cell on the channel's edge is then within 76 um plus half the pitch of a cluster, and a cell on the trunk line within 145 um plus a quarter of it. With 15 steps along the 3,849.6 um core the pitch is 256.6 um, and the worst row point is 217.2 um from a cluster, at the channel's east end.
* Each free end of a macro row (about 208 um of rows) has one line of clusters along its middle, at most 212 um apart.
* At the west end, where the register file, the binner, the pixel FIFO and the APB logic lie, the south row runs at half the pitch, and its first six clusters (``w0`` to ``w5``, from 138 to 780 um east of the core's edge) hold a ``pclk`` and a ``clk_tdc`` flip-flop each. Within 150 um of the registers that ECO 1 touched the pool then holds enough for a change of ECO 1's size: 36 gates (7 of them MUX2), 6 flip-flops in ``pclk`` and ``clk_tdc``, and 3 buffers (S4).

The grid clusters are named ``g00`` upward from west to east. Their flip-flops are on ``clk_core``, except in the three clusters of the south-west end, where the photon port's ``clk_tdc`` registers lie and no ``clk_core`` register does, which are on ``clk_tdc``. The spare ``clk_core`` flip-flops are sinks outside the scheduled groups, for skew and insertion.

.. list-table::
   :header-rows: 1

   * - pool
     - clusters
     - cells
     - flip-flops (``clk_core`` / ``clk_tdc`` / ``pclk``)
     - area
   * - channel, two rows
     - 28 grid and 6 west-end
     - 618
     - 28 / 6 / 6
     - 7,784 um2
   * - free ends
     - 9
     - 162
     - 6 / 3 / 0
     - 1,960 um2
   * - all
     - 43
     - 780
     - 34 / 9 / 6
     - 9,743 um2

The outline stays as frozen, and the die area goal leaves no room to grow it, so the pool costs utilization (S2). Starting utilization is counted over the core of the frozen outline (3,850 x 861.84 um), as the 52% target was set at RTL freeze. It is 52.15% without the pool and 52.44% with it, below the 52.5% that the pool may take. Over the core that the rows cover, which ends at the last whole row (3,849.6 x 858.06 um), the same cells give 52.38% and 52.68%. The floorplan stage reports all four figures, and the floorplan check holds the pool's number, kinds, places, fixed state and tie-net loads, and both reaches, on the placed design (S5).

Metal-only changes
------------------

A functional change to a released layout with the spare pool is made in the metal and via layers alone: spare cells are rewired, and no cell is added, removed, moved or resized. The change to the RTL comes as a patch applied to a copy, which the release's script synthesizes, and the rewiring as an edit list that ``eco/metal_eco.tcl`` applies to the routed final database.

An edit connects one pin of a spare cell, or of a released cell, to a net. The net is named by what survives a rebuild of the layout: a port, a pin of a named register or spare cell, a net that synthesis names from the RTL, or a logic function of ports and register outputs, which the script finds among the layout's nets by random simulation. The script takes the spare cells and nets that it rewires off ``dont_touch``, refuses any edit that would add, remove, move or resize a cell, and compares the edited netlist with the patched netlist by random simulation before it routes. Only the touched nets are routed again, incrementally, with the clock trunk's non-default-rule wires held as special wiring. No antenna repair runs, since it adds diodes: a violation on a new net is fixed by a layer change or by wiring a spare diode of the cluster, and the script fails on any that is left. Slew, capacitance, fanout and slack are checked on every touched net.

A used spare flip-flop keeps its ``spare_`` name and its ungated clock. Where it stands for an RTL register below a clock gate, a spare multiplexer gives it the enable, and sign-off's equivalence check proves the two equal (S3). The trial change that proved the pool before release 2.0 is a test input (``tests/cases/trial_eco/``): it adds ``CONTROL[4]`` as a read-write bit below the held-data clock gate of the register file, with its read-back, from the ``pclk`` flip-flop, both multiplexers, a NOR2, the AOI21 and an inverter of cluster ``w0``. At commit 2af8aa3, ``make trial-signoff`` runs it on the routed database and signs it off against the patched copy (``equiv``, ``rtl``) and against the routed database (``frozen`` with ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``ports``, ``outline`` and ``clock_tree`` kept), with the routing, antenna, electrical, structure, placement, macro and grid checks.

ECO 2 (release 2.1)
-------------------

Release 2.1 is release 2.0 with one functional change, made in the metal and via layers alone, so that wafers already processed through the base layers of release 2.0 can be finished as release 2.1. The change is the chip team's request. With one detector masked, ``PHOTONS`` of release 2.0 still counts the dark counts and afterpulses that the mask keeps out of the pixels, so software cannot compare the photon rate with the pixel counts. In release 2.1 ``PHOTONS`` counts only the photons that the binner takes into the running pixel or drops at the count limit, and ``INFO[7:4]`` (``REVISION``) reads 2, so software can tell the two meanings apart (interface chapter, Registers).

In the RTL the counter's enable becomes the binner's take signal for the pixel (``photon_accepted = take_bin``), and the revision constant becomes 2. Nothing else changes. ECO 2 lives in ``eco/eco2/`` and runs at commit 4d321df, where ``make signoff`` builds release 2.0, applies the ECO and signs off both. It holds a patch to the RTL, the model and the tests, which make applies to a copy in ``build/eco2``, and an edit list for ``eco/metal_eco.tcl`` on the release 2.0 final database. The copy's RTL is synthesized by the release's script, and that netlist is the ECO's reference for the netlist comparison and for sign-off's equivalence check.

**Base layers.** No database or GDS is committed, so ECO 2 always starts from a rebuild of release 2.0, and a rebuild that moved one cell would take the edits, the frozen comparison and the GDS comparison with it unnoticed (R1). ``eco/eco2/release_2.0.digest`` holds a digest of the base layers of release 2.0 from the database and GDS of its release run route-22: every cell's name, master, place and orientation (150,938 cells, fillers and spares included), and the shapes of every GDS layer below Metal1, hashed cell by cell through the hierarchy, with the versions of the tools that built it and the flow's thread count. ``make eco2-digest`` computes the same digest of the rebuilt release, and the ECO stops unless it is equal. Tool versions that differ are printed but do not decide. ``make eco2-digest-fault`` shows the stop on a copy with one binner flip-flop moved by one site in both the database and the GDS.

**Edits.** The counter's 32 multiplexers hang on ``photon_accepted``, which an inverter drives from the inverted accepted photon. The netlist holds the take signal only inside the binner's own gate, which reads ``photon_accepted``, so moving the counter to it would close a loop. Cluster ``w3`` therefore builds the take signal anew: ``mux0`` selects the applied mask bit of the photon's detector with ``ph_data[8]``, ``nor0`` clears the accepted photon under it, and ``inv0`` inverts it for the inverter that drives ``photon_accepted``. The binner's gate then reads the take signal in place of the accepted photon, which leaves its output unchanged, because the take signal already holds both mask terms. ``REVISION`` is in the read data of an INFO read. Cluster ``w1`` builds the INFO read select (a local read from the idle state at word index 2) from the transfer start, the address bits and the access-state terms with two NOR2 and two NAND2, and cluster ``w0`` sets read data bit 5 and clears bit 4 under it with its two multiplexers, ahead of the read register's data pins. Ten spare gates are used, no spare flip-flop, and the spare ledger lists them with the pool left in each cluster.

Every edit names its net by what survives a rebuild: ports, register and spare pins, the RTL-named nets ``photon_accepted`` and ``detector_mask``, and logic functions found by random simulation. The inverter that drives ``photon_accepted`` is named as that net's driver. The function queries were read against the layout before use: the access-state term is carried true by one net of 4 loads and inverted by one of 8, and the edit list takes the true one, since a ninth load breaks the fanout limit.

**Routing and timing.** Only the edited nets are routed, incrementally, with every other wire kept and the clock trunk held as special wiring. The new wires stay on Metal1 to Metal4, so that the Metal5 and Via4 masks need not change: the global router gets no Metal5 capacity for the rerouted nets (``ECO_KEEP_LAYERS``), since a lower top layer stops the detailed router at the old nets' guides, and the script fails if any rerouted net has a wire or via on a kept layer. After routing, ``make eco2-timing`` times the whole block at both grades, in both modes and at both corners on parasitics extracted from the ECO's routing, and the GDS is written only when every slack and every slew, capacitance and fanout check holds (R2). Nets other than the edited ones whose wires changed are listed in ``metal_eco_rerouted.txt``. A hold violation on a new net would be fixed by routing it through a spare buffer or inverter pair, and an antenna by a layer change or a spare diode, in the edit list, since neither repair may add a cell. The script fails on any that is left.

**Hand-off.** The GDS of release 2.1 is compared with that of release 2.0 layer by layer (``make eco2-gds-compare``). The layers that differ are the masks to order, and the comparison fails if a layer below Metal1 differs or if an instance of a cell with base layers is added, removed or moved. ``make eco2-gds-compare-fault`` shows it passing on one Metal2 wire added and failing on one Activ box added and on one cell moved.
