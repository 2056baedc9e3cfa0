Design review
=============

The plan was reviewed against the statement of work before any design work. Each finding was worked as a concrete case, and the plan was changed as stated. A second review of the plan added the cases SR1 to SR4, a review of the 133 MHz speed grade added SG1 to SG4, a review of ECO 1 (the detector mask of release 1.3) added E1 to E5, a review of release 2.0 (ECO 1 in the RTL, and spare cells) added S1 to S5, a review of ECO 2 (the photon counter under the detector mask, metal-only, release 2.1) added R1 to R4, and a review of the register file's handshakes of release 3.0 added H1 to H3. The last column names the testbench run (``+test=NAME`` of the top-level bench), unit test or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - ``res_ready`` registered before use: with ready 1, 1, 0, 1 the host received W0, W1, W3, W3.
     - serious
     - The output register loads when ``res_valid`` is low or ``res_ready`` is high, straight from the port. A skid buffer gives the arbiter a registered ready.
     - bench ``dump_ready``
   * - DR2
     - ``LANES`` of 3, 5, 6 or 7 gives lanes with column lag 32 to 35, whose hand-offs land on wrong lags.
     - serious
     - A lane with c > 31 is idle and makes no hand-off. ``LANES`` is 4 to 8.
     - model test ``test_lanes``, unit bench at ``LANES`` 4 to 8
   * - DR3
     - The accumulator was cleared only by the dump, so the first window after power-up and a window after a cut dump added to stale sums. The host could not find lag boundaries after a cut dump.
     - serious
     - All 512 words are written to zero after ``rst_core_n`` and after an abandoned window. Every lag's first word has bit 31 set and carries the lag address. ``WINDOW_LOST`` records a cut dump.
     - bench ``cut_dump``, ``windows``
   * - DR4
     - Resetting both FIFO sides on either reset changed the read side's flags asynchronously inside the setup window of live ``clk_core`` registers.
     - serious
     - A reset acts asynchronously only in its own domain. The FIFO is flushed by a request and acknowledge, each side clearing its own pointers on its own clock.
     - bench ``resets``, ``resets_min``, ``mid_frame``
   * - DR5
     - A correlator waiting for a frame marker after a reset kept its reference line, the ring filled, ``ph_ready`` fell and the marker never arrived.
     - serious
     - Every closed line becomes the reference in turn and is retired at once when all its passes are skipped.
     - bench ``mid_frame``
   * - DR6
     - After ``presetn`` alone the table could be reloaded while ``clk_tdc`` still binned. After ``rst_core_n`` alone the core held the default configuration while the registers showed the programmed one.
     - serious
     - Table access is decided in ``clk_tdc``. ``CONTROL`` is sent again when either end of a handshake leaves reset, and held data change only when a request starts.
     - bench ``resets``, ``resets_min``, ``table``, ``cut_dump``, ``registers``
   * - DR7
     - The north macro row was 3,854.7 um long in a 3,850 um core.
     - serious
     - A 250 um north pin window, a 3,705 um row, and the core width set from it.
     - run route-06 (outline and macro rows as placed) and ``make check-floorplan``, which CI runs on every placement
   * - DR8
     - A 0.8 ns macro offset made of cell delay is about 0.42 ns at the fast corner, outside the tolerance, and a 0.6 ns offset fails slow-corner hold at ``A_DIN``.
     - serious
     - Offset target lowered (0.25 ns after SR2), a delay cell on every ``A_DIN`` and ``A_ADDR`` of the clk_core macros and on every weight-table input, counted in the hold budget.
     - run route-06: delay cells on every macro input, hold met in both modes at every corner (slow-corner hold at the macro inputs +0.101 ns); ``make skew-table``: offsets 0.244 to 0.391 ns slow, 0.141 to 0.215 ns fast, all met
   * - DR9
     - Saturating at every photon made the pixel depend on photon order.
     - minor
     - 32-bit running sums, saturated once at pixel close.
     - model test, bench ``markers``
   * - DR10
     - The stated same-bank write stall could not occur, while writes that meet lagged reads had no rule.
     - minor
     - Fixed two-cycle read phase, the writer takes phase 0, and an assertion checks that the write bank is never the reference bank.
     - assertion in ``line_ring``, every bench run
   * - DR11
     - 34,000 cycles a line falls behind a 1.1 us dwell (33,792 cycles).
     - minor
     - The goal is at most 33,792 cycles a line, and each pass starts its reads while the previous one ends.
     - bench ``workload`` (figure ``line_cycles``)
   * - DR12
     - A frame marker in mid-line gave a valid line with pixels of two frames.
     - minor
     - A frame marker closes an open line as invalid.
     - model test, bench ``markers``
   * - DR13
     - A 300-pixel line wrote into the next slot of the same bank, a live lagged line.
     - minor
     - Writes stop after pixel 255, and the line is invalid (``LINE_LONG``).
     - model test, bench ``markers``
   * - DR14
     - A timed-out table request could be performed later on held data that the next access was changing.
     - minor
     - After a timeout the request and held data stay unchanged and the handshake is blocked until the late acknowledge or a reset.
     - bench ``table``
   * - DR15
     - One clock gate ahead of 1,536 lane flip-flops needed four buffer levels and nearly the whole insertion budget.
     - minor
     - One gate for at most 64 flip-flops, a buffered trunk, and an insertion budget written as root, trunk, gate and levels.
     - run route-06, ``make skew-table``: insertion 2.022 ns slow against 2.7 ns
   * - SR1
     - 257 photons of weight +2047 wrap a 20-bit signed sum and give -2048 at pixel close.
     - serious
     - 32-bit running sums and a 21-bit count, which is exact up to 2\ :sup:`20` photons a pixel. Beyond that photons are dropped and ``PHOTON_OVERFLOW`` is set.
     - model case ``wide_running_sum``, bench ``markers``, and ``+test=overflow`` (2\ :sup:`20` + 1 photons, 15 s, outside the sign-off run list)
   * - SR2
     - A 0.45 ns macro offset made of cell delay spreads by about 150 ps each way between the corners, which leaves nothing for the spread among the macros.
     - serious
     - Target 0.25 ns, with the tree aimed at 0.30 ns at the slow corner (about 0.17 ns fast), which leaves about 70 ps for the spread at the fast corner.
     - run route-06, ``make skew-table``: offsets 0.244 to 0.391 ns slow and 0.141 to 0.215 ns fast, all met
   * - SR3
     - An asynchronous ``rst_tdc_n`` in mid-traffic could change the weight macro's pins inside its setup window and disturb stored words, which are never reloaded.
     - serious
     - Every weight-table pin is driven by a register without asynchronous reset, with no logic between.
     - bench ``resets`` and ``resets_min`` (table read back after mid-traffic resets), and ``make check-table-pins``, which traces every ``A_ADDR``, ``A_DIN``, ``A_MEN`` and ``A_WEN`` pin of the placed weight table to a flip-flop whose reset pin is tied high
   * - SR4
     - Photons after the last pixel marker of a line were either kept for the next line's first pixel or discarded, depending on the reading.
     - minor
     - A line or frame marker discards the running pixel.
     - model test, bench ``markers``
   * - SR5
     - The grid of release 1.0 fed the standard-cell rows from TopMetal1 only and drew Metal5 over the macros alone, against the plan's Metal5 and TopMetal1 over the rows.
     - serious
     - Horizontal Metal5 straps over the rows, each in the middle of a row between two rails, so that the grid generator keeps every rail's stack to TopMetal1 (Floorplan, Power grid).
     - ``make check-floorplan`` (every row within one strap pitch of a Metal5 strap of each net), run route-08
   * - SG1
     - One delay cell of the smallest size (about 0.33 ns) on a ring bank's ``A_DIN`` misses slow-corner hold by about 0.10 ns, on all 448 ``A_DIN`` pins of the 512x64 macros, and the largest single cell on a weight-table input leaves +0.006 ns. The hold-buffer estimate assumed one such cell a pin.
     - serious
     - Hold does not depend on the period. Hold repair sizes the delay cells, as it did in run route-09 of release 1.1, where hold was met at both corners. The 133 MHz layout must close hold again at both corners in both modes.
     - route-18 run record (hold slack at ``A_DIN`` and ``A_ADDR`` of each macro type at both corners)
   * - SG2
     - A larger macro offset was said to need larger delay cells on the macro inputs. The hold requirement at a macro input is the hold time less the offset plus 0.05 ns, so a larger early offset lowers it (at a ring bank's ``A_DIN`` at the slow corner, 0.787 ns for an offset of 0.30 ns and 0.687 ns for 0.40 ns).
     - minor
     - Only the corner spread limits the offset (DR8). The target stays 0.25 ns at 7.5 ns, with its reason in the specification (Clocks and timing plan).
     - route-18 skew table of both grades
   * - SG3
     - A path below zero at 7.5 ns had an RTL register as its only remedy, while the RTL and testbench were to stay unchanged.
     - minor
     - Paths are closed in the layout. An RTL change needs a placed or routed report at 7.5 ns as its reason, changes no latency that the specification fixes, and brings the specification, the model and a new test in a file of its own with it. The testbench of release 1.1 stays as it is and must still pass.
     - runs route-11 to route-14, which closed every path at 7.5 ns in synthesis, the tree stage and the constraints, with the RTL unchanged, and release run route-18
   * - SG4
     - The synchronizers into ``clk_core`` were said to resolve in 7.5 ns less a setup time. The first stage's clock to output and the uncertainty also come off, which leaves 6.6 ns.
     - minor
     - The resolution window is stated for each grade. The synchronizer chains, the FIFO depth and the handshakes are unchanged in cycles.
     - specification (Clocks and timing plan, Speed grades)
   * - E1
     - The released database is filled. New cells need fillers removed, and the dead gates are start cells, while the frozen placement allows no start cell to be moved or removed. A full refill would also rename the fillers around the change.
     - serious
     - The ECO script takes for each new cell a free span of filler cells or of a dead gate's site beside its target, removes only the fillers under it, and fills only the freed gaps again under the prefix ``eco1_fill_``. The removed gates are listed in ``frozen.except`` with their reason. Sign-off's placement comparison does not count fill cells, and a filler name in ``frozen.except`` fails as matching no change, so the replaced fillers are listed in the ECO's report instead.
     - runs route-19 and route-20 (``frozen``, ``placement``, ``drc``, goals ``cells_moved`` and ``cells_removed``)
   * - E2
     - A leaf clock net built in clusters of 8 gets the new flip-flops as its 9th and 10th sinks, and likewise a buffered reset net. Only setup and hold were repaired, so the electrical check fails, and a leaf buffer fails the frozen clock tree.
     - serious
     - Each new flip-flop joins a leaf of its clock with fewer than 8 sinks beside it, and a reset net with room. Where none is within 60 um, a buffer of the neighbouring kind is added on the nearest branch with room and listed in ``frozen.except`` (the clk_tdc leaf). Fanout, slew and capacitance are checked on every touched net before routing, and a net over the fanout limit gets a buffer for its new loads.
     - runs route-19 and route-20 (``electrical``, ``frozen``, skew tables, ECO report)
   * - E3
     - The release testbench writes 0xFFFF_FFFE to ``CONTROL`` and expects 0x0000_3F02, and fails when ``INFO[31:4]`` is not 0. Software of release 1.2 that writes ones to reserved bits also sees a change.
     - serious
     - The patch changes exactly those expectations in the patched copy of the release testbench (0x0000_3F0E, ``REVISION`` 1). The interface states that release 1.2 software is unaffected when it writes the reserved bits as 0.
     - every run of the testbench (``bench`` and ``gatesim`` of ``rics_eco1`` in release 1.3, of ``rics`` and ``rics_133`` from release 2.0), mask bench ``registers``
   * - E4
     - A mask change while ``RUN`` is 1 reaches ``clk_tdc`` after a synchronizer delay, so photons of the pixel in progress are binned or not by chance.
     - minor
     - The mask is meant to be changed while ``RUN`` is 0. The interface states the outcome of a change while ``RUN`` is 1 (Ordering rules): the photons of the pixel in progress follow the old mask up to one ``clk_tdc`` edge and the new mask after it. The plan's bound, that pixel between its values under the two masks, holds only when the write only sets or only clears mask bits and, for A and B, the affected weights have one sign. A write that sets one bit and clears the other, with detector 0 photons before the switch and detector 1 photons after it, gives a count of 0, below both.
     - mask bench ``running``, model test ``test_detector_mask``
   * - E5
     - Copying whole fan-in cones copies the APB read multiplexer for ``apb_prdata`` bits 2 to 4 and rewires every register's bits 2 to 4, several times the estimated 20 to 40 cells.
     - minor
     - The netlists are compared by random simulation of every net, with the registers as leaves, and only gates whose function has no equal in the released layout are copied, cut at equal nets. The ECO's own targets come from a trial run of the script.
     - run route-19 (30 gates and 6 flip-flops copied, 13 gates removed), goals of ``rics_eco1`` and ``rics_133_eco1``
   * - S1
     - One tie cell per cluster drives 21 inputs, 13 over the fanout limit of 8. Marked ``dont_touch``, nothing splits it, and if tie repair did, it would add cells outside the pool that a metal-only change cannot add later. The listed kinds also added up to 15 cells, not 16.
     - serious
     - Four tie-low cells per cluster drive the nets ``spare_C_low0`` to ``_low3`` with at most 6 of the cluster's 23 or 24 inputs each. The ties and their nets are ``dont_touch`` and placed with the pool, and tie repair and tie sharing leave them alone. A cluster has 18 cells and 217.7 um2.
     - floorplan check (tie-net loads at most 7, on the placed and on the final database), ``make spare-faults`` (a tie net with 8 loads fails it), sign-off ``electrical``
   * - S2
     - The pool adds about 0.45 points of starting utilization in the frozen outline, and the die goal leaves no room for the two rows that would restore it, so the 52% target would be missed without a word.
     - serious
     - The pool is 43 clusters, 9,743 um2: 52.44% starting utilization with it and 52.15% without it over the frozen outline's core, the target's measure. The floorplan stage reports both, and the figures over the rows' core (52.68% and 52.38%).
     - floorplan report, specification (Spare cells)
   * - S3
     - A used spare flip-flop keeps its ``spare_`` name, runs on an ungated clock with a multiplexer for its enable, and stands for an RTL register below a clock gate. A trial on release 2.0 alone, where no spare is observable, cannot show that the equivalence check accepts that.
     - serious
     - Before the release, a trial metal-only change builds ``CONTROL[4]`` below the held-data clock gate, with its read-back, from a spare flip-flop, both spare multiplexers and three spare gates of cluster ``w0``, against a patched copy of the RTL, with no cell added, removed, moved or resized.
     - ``make trial-signoff`` (``equiv``, ``rtl``, and ``frozen`` with ``base_layers`` kept, with ``routing``, ``antenna`` and ``electrical``), runs route-21 and route-22
   * - S4
     - Each of ECO 1's six flip-flops was below a clock gate, so each needs a spare MUX2 for its enable, plus the photon path's own select: 7 MUX2, where three west-end clusters held three.
     - minor
     - Two MUX2 in every cluster. The six west-end clusters hold two flip-flops each (``pclk`` and ``clk_tdc``), and within 150 um of the registers that ECO 1 touched the pool holds at least 36 gates (7 of them MUX2), 6 flip-flops in ``pclk`` and ``clk_tdc``, and 3 buffers.
     - floorplan check (the west-end capacity, measured on the placed design)
   * - S5
     - The grid covered the channel only, while standard cells also lie at the free ends of both macro rows: a cell near the south edge at the south-east end was about 290 um from the nearest cluster. The 150 um distance at the west end depends on where the placer puts the registers.
     - minor
     - The clusters stand on every row that can hold standard cells: two staggered rows in the channel and a line along each of the four free ends. The floorplan stage stops when any row point is more than 250 um from a cluster.
     - floorplan check (every standard cell within 250 um of a cluster, and the west-end capacity, on the placed and on the final database)
   * - R1
     - No database or GDS is committed, so ECO 2 starts from a rebuild of release 2.0. A new tool version or thread count moves a binner cell by one site, the edit list still applies, the frozen check compares the rebuild with the rebuild plus the ECO, the GDS comparison lists only metal and via layers, and metal masks are ordered for wafers whose base layers differ.
     - serious
     - A digest of release 2.0's base layers (every cell's name, master, place and orientation, and each GDS layer below Metal1) with the tool versions and thread count is committed from route-22's database and GDS. The ECO stage runs ``make eco2-digest`` first and stops unless the rebuilt release gives the same digest.
     - ``make eco2-digest`` in the ECO stage of ``make signoff``, ``make eco2-digest-fault`` (a binner flip-flop moved by one site stops it)
   * - R2
     - The worst ``clk_core`` paths at 7.5 ns end in the west-end registers, where ECO 2's new nets run. A new wire on the next track, or a neighbour detoured by the router, costs tens of picoseconds, and the plan budgeted only the new ``clk_tdc`` and ``pclk`` paths, so ``rics_133_eco2`` could fail while ``rics_eco2`` passes.
     - medium
     - Only the edited nets are routed, with every other wire kept and the clock trunk held. After routing the whole block is timed at both grades, in both modes and at both corners, every other net whose wires changed is listed, and the GDS is written only when every slack holds.
     - ``make eco2-timing`` (the GDS depends on it), ``make eco2-timing-fault``, ``metal_eco_rerouted.txt``, sign-off timing of ``rics_eco2`` and ``rics_133_eco2``
   * - R3
     - Under release 2.0 a program that changes the mask while ``RUN`` is 1 has one exact ``PHOTONS`` figure. Under ECO 2 the figure depends on the photon at which the mask lands, so no single replacement figure passes on both the RTL and the netlist.
     - minor
     - The patch turns that exact figure into the bound that the new function allows, and the ECO's test list names each changed check.
     - verification plan (ECO 2), bench and gate-level runs of ``rics_eco2`` and ``rics_133_eco2``
   * - R4
     - "With the mask at 0 the block behaves as release 2.0" is false, since ``INFO[7:4]`` reads 2, so a check of the whole ``INFO`` word outside the named expectations fails on the copy, and the sentence gives software a false rule.
     - minor
     - The interface states the exception for ``INFO[7:4]``, and the patch changes every check that reads ``INFO``.
     - interface (Registers, Release 2.1), verification plan (ECO 2)
   * - H1
     - ``rst_tdc_n`` falls in the ``pclk`` cycle before the edge that completes a table access. It clears the ``clk_tdc`` port's read data and refusal flag at once, while ``pclk``, which does not yet see the domain in reset, completes the access with them: a write refused because ``RUN`` is 1 ends without ``apb_pslverr``, and a read returns 0 from a table that holds other data. ``rst_core_n`` does the same to a counter read.
     - medium
     - The access results of the ``clk_tdc`` and ``clk_core`` ports have no reset. They load only when the domain performs the access, and ``pclk`` takes them only on the acknowledge.
     - ``rics_handshake_tb`` ``+test=reset_results``, which fails on the handshakes of release 2.1 (``make handshake-bench-release``)
   * - H2
     - With the held data loaded when an access begins, a master that keeps a transfer in its setup phase through ``presetn`` makes the held data load at every ``pclk`` edge of the reset, while the receiving domain may still see the last request through its synchronizer.
     - low
     - No access begins while the ``pclk`` side is in reset.
     - by reasoning only: with an APB master that keeps its address and write data stable in a transfer, nothing changes at the ports
   * - H3
     - The held-data checker judged a change only while the request or the receiver's synchronized request was high, but a receiver whose first synchronizer stage holds the request still starts two edges later.
     - low
     - The checker's guard includes the first synchronizer stage.
     - ``tb/rics_held_data_check.sv`` in ``make handshake-bench``; a register file that reloads ``tdc_config_run`` while its request is low gives three more failures with it

