Verification
============

The top-level testbench ``rics_tb`` drives ``rics`` at its ports only and judges every word that leaves it. It was written from the interface and specification chapters, not from the RTL. Each run is selected by a plusarg (``+test=NAME``), and ``+seed=N`` changes the random stimulus. A run ends with ``BENCH PASS`` when no check failed, and with ``BENCH FAIL`` otherwise. The bench builds with ``verilator --binary --timing`` and needs the macros' functional models (``FUNCTIONAL`` defined).

Clocks and resets
-----------------

``clk_core`` runs at the period given by ``+period_ns``, which sign-off sets for each speed grade. The bench counts ``clk_core`` cycles, so its checks and its line figure do not depend on the period. ``clk_tdc`` and ``pclk`` run 0.07% to 0.37% away from 12.5 ns and 20 ns, so that no two clocks keep a fixed phase, and every clock starts at a random phase. Both offsets and phases are drawn from the run's seed and name. Every run starts with all three resets low together and releases them at random times between 140 ns and 180 ns. No output is judged before the resets have been released once. The bench can stop each clock. The ``table`` run stops ``clk_tdc`` and ``clk_core`` to provoke access timeouts. While 2\ :sup:`20` photons go into one pixel (``markers`` and ``mask``), only the binner works, so ``clk_core`` and ``pclk`` stop until the photon queue is empty, which makes that part about four times quicker to simulate. ``photon_counter`` stops them in the same way while its 2\ :sup:`25` photons flow.

Stimulus
--------

Photon records come from a queue that the photon port driver presents at full rate (one record a ``clk_tdc`` cycle) unless a run asks for idle cycles. For ``photon_counter`` the driver repeats one record a given number of times at full rate, without a queue. The ignored bits of every record are random. ``res_ready`` is held high, driven at random with a given probability, or driven from a repeating pattern. The APB driver makes one transfer at a time, with a setup and an access phase, waits for ``apb_pready``, and checks ``apb_pslverr`` where the outcome is known. Configuration changes are made while the photon port is idle and the core has sent every word, so the model can apply them at once.

Scoreboard
----------

The bench keeps its own model of the engine, fed with every record accepted at the photon port while ``RUN`` is 1.

* The binner model adds the table weights of each photon into a 21-bit count and 32-bit sums, drops photons beyond 2\ :sup:`20`, and saturates once at pixel close. Line and frame markers discard the running pixel. The table is the copy that the bench wrote over APB.
* Lines are valid when they hold exactly 256 pixels and were not cut by a stop. A frame marker closes an open line as invalid.
* Windows open at the first frame marker after a reset or stop, and close at the N-th frame marker with N fixed when the window opened.
* For every valid line of a window the 512 lag sums gain the terms of the formula in the interface chapter, with row lag r only for valid lines that lie in the same frame. Sums are kept to 64 bits and sent as their low 48 bits.
* A closed window is expected as 2,560 correlation words, packed as ``{lag, 2'b00, BB, AB, AA}`` in five 31-bit pieces, with bit 31 set in the first word of each lag.

Pixel, line end and frame end words are compared in order against the expected stream, and correlation words in order against the expected dumps. The interleaving of the two streams is not judged, apart from the rules below.

Port rules checked in every run
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - check
   * - result word held while refused
     - ``res_valid``, ``res_tag`` and ``res_data`` unchanged at every edge that follows an edge with ``res_valid`` high and ``res_ready`` low
   * - a lag is never split
     - no pixel stream word between the first and fifth word of a lag; every word with bit 31 set is followed by exactly four words with bit 31 clear
   * - self-delimiting dump
     - word 0 carries the lag address, which counts 0 to 511 in each dump; bits 21 and 20 of word 0 are zero
   * - closing frame end first
     - the first correlation word of a window comes after the window's closing frame end word when ``PIXEL_OUT`` is 1
   * - no transfer while in reset
     - ``ph_ready`` low at once when ``rst_tdc_n`` falls and at every ``clk_tdc`` edge while it is low; ``ph_ready`` low from the fifth ``clk_tdc`` edge after ``rst_core_n`` falls until its release; ``res_valid`` low at once when ``rst_core_n`` falls and while it is low; ``apb_pready`` low at once when ``presetn`` falls and while it is low
   * - ``ph_ready`` after a release
     - high within 20 ``clk_tdc`` cycles once ``rst_tdc_n`` and ``rst_core_n`` are both released
   * - nothing lost
     - every expected word arrives before the run ends, and no word arrives unexpected

Runs
----

The runs use little correlation work except ``workload``: frames of two to four lines need 8 to 80 passes a line rather than 128. The time is the wall time of each run on the RTL, Verilator 5.046, one thread, on a shared machine, from ``signoff run --only lock,design,bench,coverage,mutants`` at four jobs on the RTL and bench of commit 2af8aa3, in a working build folder.

.. list-table::
   :header-rows: 1
   :widths: 14 56 18 12

   * - run
     - what it does and checks
     - findings
     - time
   * - ``workload``
     - A window of one 22-line frame and a window of one 4-line frame at full record rate, 0 to 2 photons a pixel, ``res_ready`` high 95% of the time. Line 21 has 300 pixels, written while the writer runs four lines ahead, so a write past pixel 255 would land on line 6, a lagged line of references 17 to 20. The figure is the mean ``clk_core`` interval between the line end words of lines 20 and 25, which follow the retirement of reference lines 15 to 20 (all 16 row lags valid). Each of the five intervals must include back-pressure on ``ph_ready``, so the ring is full. Prints ``FIGURE line_cycles N`` and fails above 33,792. Counters and ``LINE_LONG`` are checked.
     - DR11, DR13, DR10
     - 4.8 s
   * - ``dump_ready``
     - Seven windows of two lines, each dumped under another ``res_ready`` pattern: 1, 1, 0, 1 repeated; alternating from 0 and from 1; 0, 1, 1, 1; 0, 0, 1; a run of six zeros; random at 50%. Every pixel stream word and lag word is compared. Then a window whose dump is held by ``res_ready`` low after the third word of lag 510, while ``WINDOWS`` must not count it yet. Last, with ``res_ready`` low, a two-pixel line fills the output register and the skid buffer, so that the closing frame end word of its window waits in the core while the dump of that window (no line to correlate) could start at once. The frame end word must still come first.
     - DR1
     - 1.7 s
   * - ``cut_dump``
     - The first window after power-up (two frames, so its sums prove the clear after reset). Then a window with an 8-line frame, so that lags up to r = 7 hold sums, whose dump is cut by ``rst_core_n`` in the middle of lag 200. ``res_valid`` must fall at once and ``WINDOW_LOST`` must be set. Without ``CONTROL`` being written again, the next window must be two frames long and its lags 200 to 255 zero apart from its own sums, which proves the clear sweep and the resent ``FRAMES_MINUS_ONE``.
     - DR3, DR6
     - 1.0 s
   * - ``mid_frame``
     - Seven lines before the first frame marker after power-up, then a checked window. A reset in mid-frame (``rst_tdc_n``, then ``rst_core_n``) followed by eight lines outside any window, then a checked window, with ``WINDOW_LOST`` set. A window with five short invalid lines in a row between valid lines. Six photons left in an open pixel at ``rst_core_n``: every pixel word after it must be empty, since the records accepted before the reset are discarded. Any hang shows as a stalled photon port.
     - DR5, DR4
     - 0.7 s
   * - ``table``
     - Table write and read refused with ``apb_pslverr`` while running, entry unchanged. With ``clk_tdc`` stopped: a table write times out after 62 to 70 wait cycles with ``apb_pslverr``, ``ACCESS_TIMEOUT`` and ``TDC_BLOCKED`` are set, further table and ``PIXELS`` accesses are refused within three wait cycles while core accesses still work. After ``clk_tdc`` restarts, ``TDC_BLOCKED`` clears, the entry holds the first write's data and not the refused second write's, and the handshake works again. A ``CONTROL`` write keeps ``CONFIG_BUSY`` set while ``clk_tdc`` is stopped and applies after the restart. ``presetn`` frees a blocked handshake. The same timeout with ``clk_core`` stopped sets ``CORE_BLOCKED``.
     - DR14, DR6
     - 0.3 s
   * - ``markers``
     - 257 photons of +2047 give count 255 and A 2047 (B -2048). +1500, +1500, -1500 and the reverse order both give 1500. Detector 1 selects the upper half of the table. 300 photons of -1500 saturate to -2048. Photons after pixel 255 are discarded by the line marker. A frame marker after pixel 100 gives an invalid 100-pixel line and closes the window, and the remaining 156 pixels form an invalid line. A 300-pixel line is invalid with 300 pixels and sets ``LINE_LONG``. A 256-pixel line closed by a frame marker with no line marker is invalid and adds nothing to its window. Bits 31:24 of table entries read back. Then the count limit (the ``overflow`` part, also a run of its own): 2\ :sup:`20` photons of weight -2048 in one pixel must not set ``PHOTON_OVERFLOW``, and the next photon must set it and be dropped, since adding it would wrap A to +2047. Then four times: the bit is cleared, one photon is dropped, ``clk_tdc`` stops six cycles later, the bit is awaited and cleared again and must stay clear while ``clk_tdc`` is stopped (one drop is one event), and a second photon is dropped in the first cycles after ``clk_tdc`` restarts, while the first drop's event is still crossing. The second drop comes after the clear and must set the bit again.
     - SR1, SR4, DR9, DR12, DR13
     - 4.7 s
   * - ``windows``
     - A three-frame window, with ``FRAMES_MINUS_ONE`` changed during it (the change applies to the next window). A window with no lines (512 zero lags). A window with ``PIXEL_OUT`` off (no pixel stream words, dump still sent). A stop with an open window that holds lines (nothing sent, ``WINDOW_LOST``, next window's sums clean). A stop while a closed window is still being correlated (still dumped, no ``WINDOW_LOST``). A stop in mid-line (invalid line end word), and a stop right after pixel 255 (invalid 256-pixel line, ``WINDOW_LOST``). Four frame markers in a row after a window's lines, so that three more windows close while the first waits for its dump, and, with two-frame windows, a frame end that closes no window while one waits. Five frames of 16 lines, valid only at lines 0 and 15: the ring has 20 slots, so line 15 lands twice in slots 4 to 11, where the lagged line of row lag 15 lies across the end of the ring. Counters at the end.
     - DR3
     - 2.0 s
   * - ``registers``
     - Reset values, reserved bits of ``CONTROL``, address bits 1:0 ignored, six unmapped addresses (read 0, writes ignored, no ``apb_pslverr``), ``INFO`` read only with ``LANES`` 4 to 8, all 32 bits of table entries, ``CONFIG_BUSY`` right after a ``CONTROL`` write, write-1-to-clear of ``LINE_LONG`` alone. ``TDC_RESET`` and ``CORE_RESET`` while each reset is held, domain accesses refused at once during it, and each reset clearing only its own domain's counters. ``presetn`` clears ``CONTROL`` and ``STATUS`` and leaves the counters, and the resent ``CONTROL`` stops the engine (``WINDOW_LOST``).
     - DR6
     - 0.4 s
   * - ``resets``
     - Each reset alone at its minimum length (100 ns) in mid-traffic, 64 times each. The assertion time is swept in 9.1 ns steps over 290 ns after a ``CONTROL`` write starts (every other time without the write), with a random extra delay under 10 ns, so it falls in every cycle of the APB transfer, of the configuration handshake and of FIFO pushes and pops. After each release: an APB access in the first cycle (``CONTROL`` reads 0 after ``presetn``; a domain access completes with data or ``apb_pslverr``), the held photon record accepted, ``res_ready`` high. Without ``CONTROL`` being written again after ``rst_tdc_n`` or ``rst_core_n``, pixel stream words must reappear, and ``PIXELS`` or the line counters must show that only their own domain's counters were cleared. After each sweep the table is read back and a full window is checked.
     - DR4, DR6, SR3
     - 1.3 s
   * - ``resets_min``
     - Six rounds of random traffic, frames and APB reads, then the three resets at minimum length together, staggered, and in pairs, with a first-cycle ``CONTROL`` read after ``presetn``. Each round checks the table and a full window. Then ``presetn`` in mid-traffic with a table write in the first cycle after its release: every pixel sent before the stop must use the old weight, and the entry holds the new weight only if the write completed without ``apb_pslverr``.
     - DR4, DR6, SR3
     - 1.4 s
   * - ``vectors``
     - The reference model's vectors (one window of 19 lines, one of them 100 pixels): the pixel stream words and the 2,560 correlation words compared with the model's files in order. The bench's own scoreboard is not used in this run.
     - all datapath findings
     - 4.7 s
   * - ``mask``
     - The eleven programs of the detector mask (below), each after all three resets.
     - E4
     - 5.6 s

These are the twelve runs of ``design.json``, the most that sign-off takes. They took 28.6 s together in that sign-off run (``rtl_simulation_s``), under the 40 s that the sign-off bench allows. On the synthesized and routed netlists of the trial layout with the spare pool they passed sign-off's gate-level check (``signoff run --only gatesim``), from three random starts and from all ones.

One more run, ``photon_counter``, is not in ``design.json``, since it alone takes longer than the 40 s that the sign-off bench allows for all runs. ``make photon-counter`` runs it on the RTL, built as for ``make mask-bench``. It sends 2\ :sup:`25` + 3 photons of one table entry at one record a ``clk_tdc`` cycle, with ``ph_valid`` held high, and reads ``PHOTONS`` over APB after 2\ :sup:`25` - 1, 2\ :sup:`25` and 2\ :sup:`25` + 3 of them, so that bits 0 to 24 read all ones and then all zeros, and bit 25 reads 0 and then 1. Each read must equal the number of photons sent and the model's count. The counters and ``PHOTON_OVERFLOW``, set by the photons past 2\ :sup:`20` in the open pixel, are checked at the end. The run took 54.1 s on the RTL (33,554,573 ``clk_tdc`` cycles), after a build of 59 s. On a copy of the RTL with the output of ``PHOTONS`` bit 25 held at 0 (the mutant of the second draw below), built and run by the same target, it failed after 59.7 s: ``PHOTONS`` read 0x0000_0000 after 2\ :sup:`25` photons and 0x0000_0003 after 2\ :sup:`25` + 3.

Each test runs in a process of its own. The simulator inlines every task into the process that calls it, and with all tests in one process the bench took about ten minutes to compile; now it takes about one.

The workload run measured 33,446 cycles a line at ``LANES`` = 4 against the goal of 33,792.

Recovery after a reset
~~~~~~~~~~~~~~~~~~~~~~

A reset in mid-traffic leaves words of the old traffic whose presence the specification leaves open, such as the line end word of a cut line. The bench stops judging stream words at the reset, lets the held record in, closes any line that it opened, and sends a line of three pixels and a line of four. No old traffic can end in two such lines, so once their line end words are seen the model starts again from a known state (no open line, no open window) and every later word is judged.

Checks seen to fail
-------------------

Each fault below was planted in a scratch copy of the RTL, and the run named failed on it.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - fault
     - run
     - first failing check
   * - output register loads on a registered ``res_ready``
     - ``dump_ready``, ``cut_dump``
     - pixel stream order, word changed while refused
   * - no clear after ``rst_core_n``
     - ``cut_dump``
     - lag 202 of the window after the cut
   * - no clear of an abandoned window
     - ``windows``, ``mid_frame``
     - lag 0 of the next window
   * - ring writes continue past pixel 255
     - ``workload``
     - lag 352 of the first window
   * - pixel count saturates at 254
     - ``markers``
     - pixel word of 257 photons
   * - write side of the pixel FIFO ignores ``rst_core_n``
     - ``resets``, ``registers``
     - ``ph_ready`` high during ``rst_core_n``
   * - access timeout after 41 cycles
     - ``table``
     - timeout length
   * - table access allowed while running
     - ``table``
     - write not refused
   * - bit 0 of every correlation word inverted
     - ``vectors``
     - correlation word 0
   * - line validity ignores the marker that closes the line
     - ``markers``, ``windows``
     - line end word of a 256-pixel line closed by a frame marker, by a stop
   * - bit 3 of the wrapped lagged slot cleared
     - ``windows``
     - lag 224 of a window of 16-line frames
   * - a frame end that closes a window does not wait for a waiting dump
     - ``windows``
     - correlation words never arrived
   * - running pixel kept through ``rst_core_n``
     - ``mid_frame``
     - pixel word after ``rst_core_n``
   * - event sender forgets an event raised while its handshake is busy
     - ``markers``
     - ``PHOTON_OVERFLOW`` after the second drop
   * - event receiver pulses for as long as it sees the request (``event_pulse`` without ``!acknowledge``, or with ``acknowledge``)
     - ``markers``
     - ``PHOTON_OVERFLOW`` after write-1-to-clear with ``clk_tdc`` stopped
   * - the dump starts while the closing frame end word waits in the ring writer
     - ``dump_ready``
     - first correlation word before the closing frame end word
   * - the dump ends when lag 510 leaves rather than lag 511
     - ``dump_ready``
     - ``WINDOWS`` while the last lags are held back

Interpretations
---------------

Where the specification leaves a choice, the bench takes the reading below.

* ``ph_ready`` must be low from the fifth ``clk_tdc`` edge after ``rst_core_n`` falls. The specification asks for it while ``clk_core`` is in reset but gives no latency; the reset is seen through a two-stage synchronizer, and two more registers are allowed. A ``clk_tdc`` edge at the same instant as the fall is not counted.
* A line marker with no pixel since the last marker is not sent; whether it closes a line of 0 pixels is not stated.
* ``PHOTONS`` may count photon records (kind 0) or all records accepted while running.
* The count of lines in the first frame end word after a reset or stop is not judged.
* ``WINDOW_LOST`` is only judged for stops where the window already held a closed line before the stop.
* A ``STATUS`` event raised just before ``presetn`` may be recorded after its release, so the bench leaves 2 us before judging ``STATUS`` after ``presetn``.
* ``WINDOWS`` counts a window dumped in full. The core counts it once the last word of lag 511 has entered the result stream, which can be up to three words before the host takes it, so the bench judges the count only while the host still holds back lag 510.

Netlist simulations
-------------------

Two short simulations of the routed netlist (``final.v``) stand beside the bench. Both build their cell models from the kit's typical Liberty with Yosys and use ``tests/cases/sg13g2_slgcp_1.v`` for the clock gate.

.. list-table::
   :header-rows: 1

   * - check
     - simulator
     - what passes
     - seen to fail
   * - ``make scan-sim`` (``tests/scan_shift.py``)
     - Verilator
     - a pattern shifted through each of the eight chains in shift mode comes out unchanged, with the chain lengths that the scan stage reports
     - ``--break-chain N`` ties the first scan input of chain N low in a copy of the netlist
   * - ``make reset-sim`` (``tests/reset_sim.py``)
     - Icarus, four-state
     - ``ph_ready``, ``res_valid``, ``apb_pready`` and ``apb_pslverr`` are 0 or 1 at every instant from 1 ns, through the power-up reset of all three domains (100 ns, the minimum length) and through each reset alone afterwards
     - ``--break-reset res_valid`` (or ``ph_ready``) ties high the reset of the flip-flop that drives the output

In the reset simulation every flip-flop and SRAM word starts unknown. The flip-flop models are made four-state: an unknown reset or an edge from an unknown clock leaves unknown every bit that it could change. The SRAM model makes unknown every word and output bit that an unknown clock, enable, write or address could touch, and its outputs stay unknown until the first read. The kit's own cell models do not compile in Icarus 13 (edge-sensitive ``ifnone`` paths), so they are not used. Data outputs are reported and not judged. Two ``scan_out`` bits stay unknown after reset, because their chains end on read registers without reset that an idle block never loads.

The reset simulation finds outputs that are unknown, not resets that are missing. A flip-flop without its reset is often brought to a known value by its own logic within a clock while the other resets are held, so removing the reset of ``apb_pready`` passed. It applies each reset alone to an idle block, at one clock phase, with no access in the first cycle after the reset. Those cases are tested by the bench runs ``resets`` and ``resets_min`` on the RTL.

Hand-off view checks
--------------------

Three scripts check the hand-off views that ``make views`` writes.

.. list-table::
   :header-rows: 1

   * - check
     - what passes
     - seen to fail
   * - ``make check-views`` (``tests/check_views.tcl``)
     - in a plain OpenSTA session per speed grade, mode and corner, the netlist, the kit's Liberty, the SPEF and the hand-off constraints of that mode and corner give every clock's worst setup and hold slack within 5 ps of the flow's own reports, with no read warning, no loaded net without parasitics, and each grade's Liberty model of each corner loading with the netlist's ports
     - a SPEF with one net removed, a clk_tdc reference pin moved 54 ps later, a Liberty model with a pin renamed or cut short, a missing netlist, and in run route-09 constraints with one reference register for both corners (7 ps at the fast corner)
   * - ``tests/check_abstract.tcl`` (run by ``make check-views``)
     - the LEF abstract has its supply pins on TopMetal1 only, ``res_*`` on the north edge, ``ph_*`` on the south edge and the rest on the west edge on the layers of the floorplan, obstructions on Metal1 to Metal5 and TopMetal1, and nothing on TopMetal2
     - a copy with ``res_valid`` on Metal4 and a TopMetal2 obstruction
   * - ``make pin-order`` (``tests/pin_order.tcl``)
     - writes the pin orders from the final database, after every pin's layer and rectangle match the abstract and the frozen pin orders of release 1.1 (``flow/pins.tcl``)
     - the same edited abstract (``res_valid`` on Metal2 in the database, Metal4 in the abstract), and the final database of route-14, whose pin placer had moved 100 pins

A reference pin that moves a worst slack by less than 5 ps passes the view check (a pin 3 ps from the mean was not found).

Detector mask
-------------

The ``registers`` run expects ``CONTROL`` to read 0x0000_3F0E after a write of 0xFFFF_FFFE, since bits 3:2 hold ``DETECTOR_MASK``, and ``INFO[7:4]`` to read 1 (E3). Every other write of ``CONTROL`` in the other runs has bits 3:2 at 0, and the mask resets to 0, so those runs check the engine with no detector masked.

The detector mask of release 1.3 is tested by programs of port operations with their expected words, which ``python3 -m model.make_mask_vectors`` writes from the reference model into ``tb/mask_vectors/``. The model tests check that the committed files equal the generator's output. The bench reads a program, drives its records and APB accesses through the ports and compares every pixel, line end and frame end word with the model's, where a pixel open at a mask change has a lowest and a highest word and must equal one split of its photons between the two masks. ``PHOTONS`` and ``PIXELS`` are checked as rises since a snapshot. Every program starts after all three resets and checks ``INFO`` (``REVISION`` 1) and ``CONTROL`` after reset. The bench's own scoreboard is not used in these programs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - program
     - what it checks
   * - ``detector0``, ``detector1``, ``both``
     - each mask on traffic of both detectors with frames and lines, pixels past count saturation and a line cut by a frame marker; with both masked every pixel is count 0 and A = B = 0; ``PHOTONS`` counts masked photons, ``PIXELS`` is unchanged, no ``PHOTON_OVERFLOW``, ``CONTROL`` reads the mask back
   * - ``table_enable``
     - an APB table read is one enabled cycle; for each mask, one read per unmasked photon and none per masked one, with pixels of one detector and of alternating detectors; no read while stopped
   * - ``stopped``
     - the mask written while ``RUN`` is 0 (records discarded, nothing counted or read), then acquisition with it, for masks 1, 2, 3, 0 and 2
   * - ``running``
     - eight one-bit mask changes while ``RUN`` is 1, each written while a pixel's photons arrive (E4); pixels closed before the write match the old mask, pixels opened after ``CONFIG_BUSY`` falls match the new one, and the pixel in progress equals the model's result for some photon at which the new mask takes over, which also puts it between its values under the two masks
   * - ``reset_tdc``, ``reset_core``
     - ten resets each at the minimum length, in mid-traffic with a mask set and on even points a ``CONTROL`` write in flight, each followed by an access in the first cycle after the release; after recovery the engine matches the model with the newest mask, with no new write of ``CONTROL``
   * - ``reset_apb``
     - the same with ``presetn``: ``CONTROL`` reads 0 in the first cycle, ``clk_tdc`` keeps ``RUN`` and the mask until ``CONTROL`` = 0 reaches it (photons counted, masked ones not read), and photons of both detectors count after a restart
   * - ``registers``
     - ``CONTROL`` bits 3:2 read back with reserved bits set, then acquisition after a write of 0xFFFF_FFF7 (detector 0 masked)
   * - ``count_limit``
     - 2\ :sup:`20` photons of detector 0 in one pixel, then 600 masked photons past the limit, which are counted, read nothing and set no ``PHOTON_OVERFLOW``, then one more photon of detector 0, which sets it

The sign-off run ``mask`` runs the eleven programs in turn. ``+test=mask_NAME`` runs one of them.

The programs also bound the number of weight-table reads: one for each unmasked photon accepted while running, none for a masked photon or a record discarded while stopped. The reads are counted at the table's enable (``A_MEN``) by a checker that ``tb/rics_mask_tb.sv`` binds into the module of the 512x32 macro, which is the same in the RTL and in the netlists. The design's bench may not reach inside the design, so that file stays out of ``design.json``, and the sign-off runs skip the read bounds. They are checked by the targets of ``tests/mask_bench.mk``, which build ``rics_tb`` with that file and run each program as a run of its own with ``+table_reads``, passed as sign-off passes a run. The SRAMs take the kit's Verilog models. The cells take models that Yosys writes from the kit's typical Liberty, in which fill, decap and antenna cells are empty modules, and the clock gate takes ``tests/cases/sg13g2_slgcp_1.v``. The kit's Verilog cell models are not used, because Verilator leaves the delayed reset of their recovery checks undriven, which holds every flip-flop of a netlist in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - design
   * - ``make mask-bench``
     - the RTL (``design.json``), in CI
   * - ``make mask-bench-synth``
     - the synthesized netlist, ``$(FLOW)/1_synth.v``
   * - ``make mask-bench-netlist``
     - the routed netlist, ``$(FLOW)/final.v``, with its spare, tie, fill and antenna cells

On the RTL, ``make mask-bench`` took 57 s from an empty folder, of which the eleven runs took 3.8 s (``count_limit`` 2.3 s). On the synthesized and routed netlists of the trial layout with the spare pool, the eleven programs passed with ``make mask-bench-synth`` in 8.5 s of runs and ``make mask-bench-netlist`` in 75 s of runs (``count_limit`` 5.1 s and 48.7 s), after builds of about two and three minutes.

Each fault below was planted in a scratch copy of the RTL, and every program was run on it with the read count:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - failing programs
     - first message
   * - mask dropped in ``tdc_port``
     - all eleven
     - ``detector1``: word 1 ``047ff3ba``, expected ``037ff2c4``
   * - table enable from every accepted photon
     - all eleven, by their read bounds alone, so the sign-off run ``mask`` passes
     - ``table_enable``: 264 table reads, expected at most 0
   * - ``REVISION`` 0
     - all eleven
     - ``INFO 00000004``
   * - mask bits missing from the ``CONTROL`` read
     - seven of eleven
     - ``registers``: ``CONTROL`` read 0, expected 4
   * - mask loaded only when ``RUN`` rises
     - ``running``, ``reset_core``, ``reset_apb``
     - ``running``: wrong word 12
   * - ``CONTROL`` sent again without the mask after a domain reset
     - ``reset_tdc``, ``reset_core``
     - wrong pixel words after recovery
   * - ``presetn`` keeps the mask
     - ``reset_apb``
     - first ``CONTROL`` read after ``presetn``: 00000008
   * - the count takes the new mask one photon after the sums
     - ``running``
     - pixel open at the mask change matches no split
   * - ``config_start`` stuck at 1 in ``tdc_port``
     - ``reset_apb``
     - ``PHOTONS`` rose by 6, but 11 photons were accepted
   * - masked photons can set ``PHOTON_OVERFLOW``
     - ``count_limit``
     - ``STATUS 00000002``, expected 00

The model tests (``tests/test_detector_mask.py`` and the cases in ``tests/cases/detector_mask/``) check each mask alone and both on random traffic against a model run on filtered traffic, ``CONTROL`` readback, the count limit with 2\ :sup:`20` + 1 masked photons, and a mask change inside a pixel. In release 1.3 they failed 10 of 17 with the model reading the detector from bit 9.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks run the twelve runs on the RTL. The figures below are from ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL and bench of commit 2af8aa3, with the default draw and with the second draw (``--seed 2``), in a working build folder. The release run route-22 gave the default draw's figures again in its sign-off of both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - default draw
     - ``--seed 2``
   * - lines covered
     - 99.57% (927 of 931)
     - same
   * - branches covered
     - 98.25% (393 of 400)
     - same
   * - mutants caught, all modules
     - 30 of 30 (100%)
     - 26 of 30 (86.7%), 2 more proved equivalent
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 18 of 20 (90%), 1 more proved equivalent

Release 3.0's RTL, with the release bench and both extra benches (photon and handshake), gave 99.57% of lines (916 of 920) and 98.23% of branches (389 of 396), 29 of 30 mutants and 19 of 20 in control logic in the default draw (``signoff run --only lock,design,bench,coverage,mutants`` in a working build folder, on the RTL of commit 5bcafc4). The release run route-25 gave the same figures in its sign-off of both grades. The second draw (``--seed 2``, same folder) caught 26 of 30 with 2 more proved equivalent, and 18 of 20 with 1 more proved equivalent, with the survivors of release 2.0 listed below. The new survivor of the default draw is listed below with draw 1.

Before the checks for the survivors below were added, the same draws caught 28 of 30 and 19 of 20, and 25 of 30 (83.3%, under the bar of 85%) and 16 of 20. Every survivor of either draw has a test or stays listed here with the reason that no short run can tell it apart at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - draw
     - mutant
     - test, or why it survives
   * - 1
     - ``event_receiver.sv:20``: the overflow receiver's ``acknowledge`` stuck at 0 in ``!acknowledge``
     - caught by ``markers``: the event pulse lasts while the request is seen, so ``PHOTON_OVERFLOW`` is set again after its write-1-to-clear while ``clk_tdc`` is stopped
   * - 1
     - ``event_sender.sv:29``: the overflow sender's ``pending`` stuck at 0 in ``pending && !raise``
     - caught by ``markers``: the second drop of an overflow trial is lost (the count-limit part, a run of its own before, now runs in ``markers``)
   * - 1
     - ``binner.sv:166``: ``table_start`` inverted as the condition of ``pin_address <= table_address``
     - survives. The table's address register then takes the held access address in every idle cycle, so it holds that address when the access starts. It differs only for an access that starts in the ``clk_tdc`` cycle after a photon is accepted, which needs ``RUN`` to fall and the photon port to close for a flush in the cycle in which the access request arrives. The ports cannot time that (see Not covered).
   * - 1
     - ``tdc_port.sv:53``: ``config_start`` stuck at 1 as the condition of the ``RUN`` and mask load in ``clk_tdc``
     - survives since release 3.0. ``clk_tdc`` then takes ``RUN`` and the mask from the held data in every cycle instead of on the synchronized request. The held data keep their value through ``presetn`` and change only when a request starts, so the only change at the ports is that a ``CONTROL`` write takes effect up to two ``clk_tdc`` edges earlier, and after ``rst_tdc_n`` ``RUN`` returns from the held data before the resent ``CONTROL`` arrives, while ``ph_ready`` is normally still low for the flush. The interface leaves both latencies open, so no run can tell the two apart. In release 2.1, where ``presetn`` cleared the held data, the photon bench's ``reset_apb`` caught it.
   * - 2
     - ``tdc_port.sv:90``: ``PHOTONS`` bit 25 stuck at 0
     - caught by ``photon_counter`` (``make photon-counter``, outside sign-off, 54.1 s): ``PHOTONS`` reads 0x0000_0000 instead of 0x0200_0000 after 2\ :sup:`25` photons. The bit is first set by photon 2\ :sup:`25`, which no run of the sign-off list can afford, so sign-off's draw still counts the mutant as a survivor.
   * - 2
     - ``tdc_port.sv:96``: the increment of ``PHOTONS`` bit 31 stuck at 0
     - survives. The bit is first set by photon 2\ :sup:`31`, 64 times the photons of ``photon_counter``: about 58 minutes of simulation at its rate, too long for sign-off and for ``make photon-counter``.
   * - 2
     - ``pixel_fifo.sv:121``: the write side's ``WRITE_RELEASE`` state never matched
     - survives. The write side of the pixel FIFO opens as soon as it has cleared its pointer, without waiting for the read side to leave its acknowledge state. ``ph_ready`` then rises about five ``clk_tdc`` cycles earlier after a reset, still within the 20 cycles that the interface allows, and the records taken in those cycles wait in the FIFO behind the flush, in order.
   * - 2
     - ``clock_gate.sv:8``: the test enable of lane 0's A x B accumulator gate stuck at 1
     - survives. The accumulator pair is then clocked in every cycle. The extra loads fall between a pass's hand-off, which takes the pair before them, and the clear at the start of the next pass, so no sum that leaves the lane changes.
   * - 2
     - ``event_receiver.sv:20``: ``!acknowledge`` inverted in the overflow receiver's event pulse
     - caught by ``markers``, as the first mutant of draw 1
   * - 2
     - ``ring_writer.sv:199``: ``head_free_after_pop`` stuck at 0 for the dump flags of the event queue
     - survives. Only the dump flag of the queue's second entry changes, and only while that entry is empty, and it is written again when the entry is filled. The mutant is equivalent, but sign-off's proof did not finish in its time.
   * - 2
     - ``ring_writer.sv:97``: ``pixel_valid`` inverted in ``closing_word_pending``
     - caught by ``dump_ready``: the dump no longer waits for the closing frame end word, which a full skid buffer holds in the core
   * - 2
     - ``result_stream.sv:88``: ``buffer_pop`` stuck at 1 as the condition of the ``res_data`` load
     - survives. ``res_data`` takes the skid buffer's old head while ``res_valid`` is low, and the interface fixes ``res_data`` only while ``res_valid`` is high.
   * - 2
     - ``accumulator.sv:431``: ``dump_full`` stuck at 0 in ``dump_finish``
     - caught by ``dump_ready``: the window is counted in ``WINDOWS`` when lag 510 leaves the accumulator, while the host still holds lags 510 and 511 back

One fault outside both draws, ``pixel_fifo.sv:278`` with the clear of ``entry_valid`` at ``rst_core_n`` left out, is caught by the handshake bench's ``core_reset_stalled`` (``make handshake-bench-fault``, under Register file handshakes). With that run among the extra benches, the default draw gave release 3.0's figures again in a working build: 99.57% of lines, 98.23% of branches, 29 of 30 and 19 of 20 mutants, with the same two survivors.

Continuous integration
----------------------

``make ci`` runs ``tests/ci.sh``, which runs the steps below in order, goes on after a failed step, prints the time of each step and of the whole run, and fails if any step failed. ``.ci/run`` installs pytest and calls it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - what it runs
   * - ``lock``
     - ``signoff lock``, the locked limits against the project's copies
   * - ``bench-copy``
     - ``make bench-copy``, the release bench in ``build/bench/tb/``
   * - ``model``
     - ``make test-model``: the reference model, its cases and vectors, the mask model tests and the release bench's mask programs against their generator
   * - ``units``
     - ``tests/unit/run.sh``, the core engine's unit bench at ``LANES`` 4 to 8
   * - ``signoff-function``
     - ``signoff run signoff/rics.toml --only lock,design,bench,coverage,mutants``, the twelve runs of the release bench, with coverage and the default draw of mutants over them and the photon and handshake benches
   * - ``mask-bench``
     - ``make mask-bench``, the eleven mask programs on the RTL with the weight-table reads counted
   * - ``photon-counter``
     - ``make photon-counter``, the long run that counts 2\ :sup:`25` + 3 photons on the same build
   * - ``photons-bench``
     - ``make photons-bench``, the photon bench on the RTL
   * - ``handshake-bench``
     - ``make handshake-bench handshake-bench-release handshake-bench-fault``, the handshake bench with the held-data checker on the RTL, its four handshake runs on release 2.1's handshakes, where each must fail, and ``core_reset_stalled`` on the copy with the pixel FIFO's entry register left out of ``rst_core_n``, where it must fail
   * - ``synthesis``, ``place``
     - ``make synth place``, the flow through global placement
   * - ``table-pins``, ``floorplan-targets``
     - ``make check-table-pins`` and ``make check-floorplan`` on the placed design
   * - ``early-placed``, ``lock-133``, ``early-placed-133``
     - ``signoff run --early`` of both grades on the placed database, and the lock of ``rics_133``

Not covered
-----------

* A table access while a record is in the binner pipeline cannot be timed from the ports.
* A status event and its write-1-to-clear in the same ``pclk`` cycle, and two ``CONTROL`` writes during one transfer, are not provoked.
* ``LANES`` other than the built value: the bench does not override parameters.
* The weight-table reads of the mask programs are counted only by the targets of ``tests/mask_bench.mk``, since the count needs a ``bind`` into the macro. Sign-off's bench, gate-level, coverage and mutant runs check the mask programs at the ports alone, so a table enabled for a masked photon is found only by those targets.
* ``PHOTONS`` bits 25 to 31 are not reached in sign-off's runs. Bit 25 is checked only by ``make photon-counter`` (2\ :sup:`25` + 3 photons, 54 s), and bits 26 to 31 by no run: bit 26 needs 2\ :sup:`26` photons, about two minutes of simulation, and bit 31 needs 2\ :sup:`31`, about an hour.
* A lost reset of the mask applied in ``clk_tdc`` is not visible at the ports, since the mask is loaded with ``RUN`` in every transfer and ``RUN`` resets to 0 with it.
* The applied mask acts one ``clk_tdc`` cycle before the binner's registered copy of ``RUN``. When ``RUN`` falls in the same transfer as a mask change, the photon accepted in that cycle is judged under the new mask, read from the table and added to a pixel that the stop then discards. Nothing changes at the ports, and the bench allows that one read.

Photon counter under the mask
-----------------------------

Since release 2.1 ``PHOTONS`` counts only the photons whose detector is not masked, and ``INFO`` reads ``REVISION`` 2. The bench, its vectors and its mask programs in ``tb/`` are those of release 2.0, which stay as they were signed off. ``tb/rics_tb_2.1.patch`` changes, in the copy that ``make bench-copy`` builds in ``build/bench/tb/``, only the expectations that the new function changes, and every other check runs unchanged on the copy. That copy is the release bench, which ``design.json`` names. It reads its mask programs from ``build/bench/tb/mask_vectors/``, which equal the output of ``python3 -m model.make_mask_vectors`` (a model test checks it). The RTL, the model and the tests in ``tests/`` carry the change itself.

Changed checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - file
     - check
     - change
   * - ``tb/rics_tb.sv``
     - ``INFO`` after every power-on (every run, and before each mask program)
     - ``REVISION`` 2 instead of 1
   * - ``tb/mask_vectors/``
     - ``PHOTONS`` rises of ``detector0``, ``detector1``, ``both``, ``table_enable``, ``stopped``, ``registers``, ``reset_tdc``, ``reset_core``, ``reset_apb`` and ``count_limit``
     - 40 figures written again by the patched generator, without the photons of masked detectors
   * - ``tb/mask_vectors/``, ``tb/rics_tb.sv``, ``model/make_mask_vectors.py``
     - ``PHOTONS`` rise of each of the eight mask changes of ``running``
     - the exact figure becomes a lowest and a highest figure, the counts with the new mask taking over before the pixel's first photon and after its last (two new program operations)
   * - ``tb/rics_tb.sv``
     - ``PHOTONS`` around ``presetn`` in ``reset_apb``
     - the lower bound counts only the photons accepted before the release whose detector the program's mask leaves open
   * - ``tests/cases/detector_mask/``
     - ``PHOTONS`` of the five mask cases
     - 768 to 0, 2,097,158 to 1,048,578, 12 to 5, 12 to 7, 6 to 4
   * - ``tests/test_detector_mask.py``
     - the bad model that ``mask_both_detectors`` must catch
     - one that counts masked photons, since not counting them is now right
   * - ``tests/test_detector_mask.py``
     - counters with a mask against the model on filtered traffic, and ``PHOTONS`` with both detectors masked
     - all counters equal, and ``PHOTONS`` 0

The mask programs' other checks (every result word, the open pixels' splits, ``PIXELS``, the table reads, ``STATUS`` and ``CONTROL``) are unchanged. The bound on ``PHOTONS`` around ``presetn`` now checks little, since the programs' photons at ``presetn`` are all of masked detectors.

New tests
~~~~~~~~~

``tb/rics_photons_tb.sv`` is a bench of its own for ``rics``, written from the interface and the function of release 2.1. Sign-off runs it on the RTL as an extra bench, counted by coverage and mutants. It drives the ports alone and needs no vectors or table contents, since it judges only pixel counts and counters. Every pixel holds fewer than 255 photons, apart from the count-limit pixel, and every photon is followed by a pixel marker, so the sum of the counts of the pixel words is the number of photons taken into pixels. ``PHOTONS`` must have risen by exactly that sum.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``mask_none``
     - ``INFO`` (``REVISION`` 2), then two windows of 120 pixels with mask 0: each pixel's count, ``PHOTONS`` equal to the photons in pixels and to every photon sent, ``PIXELS``
   * - ``mask_detector0``, ``mask_detector1``
     - the same with detector 0 or detector 1 masked: ``PHOTONS`` equal to the photons in pixels and to the photons of the open detector accepted at the port
   * - ``mask_both``
     - both detectors masked: every pixel count 0, ``PHOTONS`` unchanged, ``PIXELS`` counts every pixel
   * - ``mask_change``
     - eight mask changes while ``RUN`` is 1 (0 to 1, 1 to 3, 3 to 2, 2 to 0, 0 to 3, 3 to 0, 1 to 2, 2 to 1), each written while the 180 photons of one pixel arrive: the six pixels before it follow the old mask, the six after ``CONFIG_BUSY`` falls the new one, the open pixel's count is one that some switching photon gives, and ``PHOTONS`` equals the sum of all thirteen counts, so it switched at the same photon
   * - ``reset_tdc``
     - four times: a checked window with a mask set (1, 2, 3, 1), then ``rst_tdc_n`` alone for 100 ns in a burst of 230 photons, with an APB access in the first ``pclk`` cycle after the release (``PHOTONS`` read: ``apb_pslverr``, or at most the photons of open detectors accepted since the release; ``CONTROL`` read: the written value with no wait state; ``CONTROL`` write with no wait state; ``STATUS`` read with no wait state). The photons binned after ``RUN`` returns close in one pixel, whose count must equal ``PHOTONS`` and ``PIXELS`` must read 1
   * - ``reset_apb``
     - three times: a checked window with a mask set (1, 2, 1), then ``presetn`` alone for 100 ns in a burst of 300 photons. ``CONTROL`` reads 0 in the first ``pclk`` cycle after the release. ``clk_tdc`` keeps ``RUN`` and the mask until ``CONTROL`` = 0 reaches it, so ``PHOTONS`` must have risen at least by the photons of the open detector accepted before the release, and at most by those accepted before ``CONFIG_BUSY`` falls, plus one (the photon of the cycle in which the cleared mask arrives one edge before the binner's copy of ``RUN`` falls)
   * - ``count_limit``
     - detector 1 masked: 2\ :sup:`20` photons of detector 0 in one pixel among 400 of detector 1, ``PHOTONS`` risen by 2\ :sup:`20` and no ``PHOTON_OVERFLOW``; five more of detector 0 among 200 of detector 1 are dropped, counted and set ``PHOTON_OVERFLOW``; the pixel closes at 255 and the next one counts again

The model tests include ``tests/test_masked_photons.py``: ``INFO`` with ``REVISION`` 2, ``PHOTONS`` equal to the photons in pixels for each of the four masks, ``PHOTONS`` and the open pixel switching at the same photon for every photon of a mask change, and the count limit with detector 1 masked. On release 2.0's model six of its seven tests fail. The one with no detector masked passes there, as it must.

Targets
~~~~~~~

``tests/photons_bench.mk`` builds the photon bench with Verilator and the cell and macro models of ``tests/mask_bench.mk``, and judges each run as sign-off judges a bench run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - what it runs
   * - ``make bench-copy``
     - the release bench in ``build/bench/tb/``: ``tb/`` with ``tb/rics_tb_2.1.patch`` applied
   * - ``make photons-bench``
     - the eight runs on the RTL, in CI
   * - ``make photons-bench-synth``
     - the eight runs on the synthesized netlist, ``$(FLOW)/1_synth.v``
   * - ``make photons-bench-netlist``
     - the eight runs on the routed netlist, ``$(FLOW)/final.v``, in ``make signoff``

Release 2.1 was signed off as ECO 2, a metal-only change of release 2.0, at commit 4d321df. There the same bench was ``eco/eco2/tb/rics_photons_tb.sv``, every run was seen to fail on release 2.0's RTL (``make eco2-new-tests-release``, with the first messages listed in the verification chapter of that commit), and the copy's bench alone missed one mutant, ``config_start`` stuck at 1 in ``tdc_port.sv:53``, which the photon bench's ``reset_apb`` catches.

Register file handshakes
------------------------

``tb/rics_handshake_tb.sv`` is a bench of its own for ``rics``, written from the interface's rules on configuration transfers, domain accesses and resets. It drives the ports alone, with its own clocks, and can stop ``clk_tdc`` at a chosen edge. Its edges are placed so that no ``clk_tdc`` edge meets a ``pclk`` edge or a swept reset edge. Sign-off runs it on the RTL as an extra bench, counted by coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``presetn_run``
     - ``CONTROL`` = 0x0000_0003 applied in both domains, photons and pixel markers at one record a ``clk_tdc`` cycle, ``res_ready`` high. A write of the same value, then ``presetn`` falling at 100 points 0.5 ns apart across the ``clk_tdc`` edges that take the transfer, held 100 ns. ``ph_ready`` must not fall before the release (no stop), and every pixel marker taken up to 40 ns before the release must give its pixel word
   * - ``presetn_pixel_out``
     - the same at 133 points 0.25 ns apart across the ``clk_core`` edges that take the transfer: pixel words keep coming until the ``CONTROL`` = 0 transfer after the release, so ``PIXEL_OUT`` stays 1
   * - ``clock_stop``
     - ``RUN`` = 0. A ``TABLE`` read completes, ``clk_tdc`` stops 0, 1 or 2 of its cycles later, a ``TABLE`` write then ends with ``apb_pslverr`` after the time-out, ``STATUS`` shows ``ACCESS_TIMEOUT`` and ``TDC_BLOCKED``, and accesses while blocked end with ``apb_pslverr``. ``clk_tdc`` runs again 10, 40 or 70 ``pclk`` cycles later (nine cases). Once ``TDC_BLOCKED`` clears, the entry must read back the written data
   * - ``reset_results``
     - ``rst_tdc_n`` or ``rst_core_n`` falling at 200 points 0.5 ns apart, from four ``pclk`` cycles before the completion of a domain access to one after it, held 100 ns: a ``TABLE`` write refused because ``RUN`` is 1 must end with ``apb_pslverr`` and leave the entry unchanged, a ``TABLE`` read must end with ``apb_pslverr`` or the entry's data, and a ``LINES_INVALID`` read with ``apb_pslverr`` or the counter's value before the reset
   * - ``core_reset_stalled``
     - ``CONTROL`` = 0x0000_0003, photons and pixel markers at one record a ``clk_tdc`` cycle with a line marker in place of about one pixel marker in 16, and ``res_ready`` low until ``ph_ready`` has been low for 40 ``clk_tdc`` cycles, so that words wait in the pixel FIFO and the engine. The photon port then goes idle and ``rst_core_n`` falls at 8 points spread over one ``clk_core`` period, held 100 ns, with ``res_ready`` rising at the release or 500 ns after it. Once ``STATUS`` shows ``clk_core`` running and ``CONFIG_BUSY`` is clear, and 40 ``clk_tdc`` cycles later, no result word may have arrived since the release, ``ph_ready`` must be high, and ``LINES_INVALID`` and ``LINES_VALID`` must read 0. A line marker, a line of 256 pixels of 0 to 2 photons and a second line marker must then give exactly 258 words: a line end word of 0 pixels, the 256 pixel words with their counts, and a valid line end word of 256 pixels, with both line counters at 1

``tb/rics_held_data_check.sv`` binds a checker into ``rics`` that fails when a held-data bit of the four handshakes from ``pclk`` changes while the receiving domain can still sample it: while the request is high, or while the receiver's first synchronizer stage or its synchronized request is high and its acknowledge is still low. A change at the instant the request falls counts as a change while it is high. It reaches inside the design, so it runs only with the RTL, in the targets of ``tests/handshake_bench.mk``. It does not cover the results that the domains hold for ``pclk`` (``access_read_data``, ``access_refused``), which ``reset_results`` checks at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - what it runs
   * - ``make handshake-bench``
     - the five runs on the RTL with the checker, in CI
   * - ``make handshake-bench-netlist``
     - the five runs on the netlist ``HANDSHAKE_NETLIST``, by default ``$(FLOW)/1_synth.v``; ``make signoff`` runs them on ``$(FLOW)/final.v``
   * - ``make handshake-bench-release``
     - every run but ``core_reset_stalled``, with the checker, on a copy of the RTL with the handshakes of release 2.1, which ``tests/cases/handshake/rtl_release_2.1.patch`` restores. It passes only when every run fails, and prints the first messages of each, in CI
   * - ``make handshake-bench-fault``
     - ``core_reset_stalled`` with the checker on a copy of the RTL whose pixel FIFO leaves its entry register toward the ring writer out of ``rst_core_n`` (``tests/cases/handshake/fifo_entry_not_reset.patch``). It passes only when the run fails, and prints its first messages, in CI

On the handshakes of release 2.1 each of the four runs fails: ``presetn_run`` at 60 of 100 points (``ph_ready`` falls while ``presetn`` is low, when it falls 0 to 25 ns after the first ``clk_tdc`` edge of the transfer) with 200 checker errors, ``presetn_pixel_out`` at 104 of 133 points (pixel words missing) with 266 checker errors, ``clock_stop`` in the six cases with the clock stopped 0 or 1 cycles after the read (the write is lost), and ``reset_results`` at 80, 80 and 89 of 200 points (for example ``LINES_INVALID read, rst_core_n fell 75.75 ns after the setup edge: completed after 120.0 ns with 00000000 and pslverr 0, counter was 00000002``). The checker's term for the first synchronizer stage adds no failure there. On a copy of the register file that reloads ``tdc_config_run`` whenever its request is low, it adds three failures of ``presetn_run`` to the 23 that the guard without it gives.

On the copy whose entry register is left out of ``rst_core_n``, ``core_reset_stalled`` fails at 8 of 8 points with 23 errors. The word that waited in the entry register when the reset fell is taken by the ring writer after the release, so the stop that follows the flush closes a line of one pixel: ``1 result words after the release before any new record, the first with tag 1 and data 00000001``, then ``LINES_INVALID reads 1 after the reset, before any new record`` and ``LINES_INVALID reads 2 after one empty line, expected 1``.

The interface leaves open whether a domain access that ends with ``apb_pslverr`` because its domain was seen in reset was performed there, which read data a counter read returns when the domain performs it and is reset before ``pclk`` completes it, and ``apb_prdata`` while ``apb_pslverr`` is high. The bench requires that a refused write is not performed and that a read returns the value before the reset, and does not judge ``apb_prdata`` with ``apb_pslverr``.

