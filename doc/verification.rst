Verification
============

The top-level testbench ``rics_tb`` drives ``rics`` at its ports only and judges every word that leaves it. It was written from the interface and specification chapters, not from the RTL. Each run is selected by a plusarg (``+test=NAME``), and ``+seed=N`` changes the random stimulus. A run ends with ``BENCH PASS`` when no check failed, and with ``BENCH FAIL`` otherwise. The bench builds with ``verilator --binary --timing`` and needs the macros' functional models (``FUNCTIONAL`` defined).

Clocks and resets
-----------------

``clk_core`` runs at the period given by ``+period_ns``, which sign-off sets for each speed grade. The bench counts ``clk_core`` cycles, so its checks and its line figure do not depend on the period. ``clk_tdc`` and ``pclk`` run 0.07% to 0.37% away from 12.5 ns and 20 ns, so that no two clocks keep a fixed phase, and every clock starts at a random phase. Both offsets and phases are drawn from the run's seed and name. Every run starts with all three resets low together and releases them at random times between 140 ns and 180 ns. No output is judged before the resets have been released once. The bench can stop ``clk_tdc`` or ``clk_core``, which it does only in the ``table`` run.

Stimulus
--------

Photon records come from a queue that the photon port driver presents at full rate (one record a ``clk_tdc`` cycle) unless a run asks for idle cycles. The ignored bits of every record are random. ``res_ready`` is held high, driven at random with a given probability, or driven from a repeating pattern. The APB driver makes one transfer at a time, with a setup and an access phase, waits for ``apb_pready``, and checks ``apb_pslverr`` where the outcome is known. Configuration changes are made while the photon port is idle and the core has sent every word, so the model can apply them at once.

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

The runs use little correlation work except ``workload``: frames of two to four lines need 8 to 80 passes a line rather than 128. The time is the wall time of each run on the RTL, Verilator 5.046, one thread, on a shared machine.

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
     - 4.6 s
   * - ``dump_ready``
     - Seven windows of two lines, each dumped under another ``res_ready`` pattern: 1, 1, 0, 1 repeated; alternating from 0 and from 1; 0, 1, 1, 1; 0, 0, 1; a run of six zeros; random at 50%. Every pixel stream word and lag word is compared.
     - DR1
     - 1.1 s
   * - ``cut_dump``
     - The first window after power-up (two frames, so its sums prove the clear after reset). Then a window with an 8-line frame, so that lags up to r = 7 hold sums, whose dump is cut by ``rst_core_n`` in the middle of lag 200. ``res_valid`` must fall at once and ``WINDOW_LOST`` must be set. Without ``CONTROL`` being written again, the next window must be two frames long and its lags 200 to 255 zero apart from its own sums, which proves the clear sweep and the resent ``FRAMES_MINUS_ONE``.
     - DR3, DR6
     - 1.9 s
   * - ``mid_frame``
     - Seven lines before the first frame marker after power-up, then a checked window. A reset in mid-frame (``rst_tdc_n``, then ``rst_core_n``) followed by eight lines outside any window, then a checked window, with ``WINDOW_LOST`` set. A window with five short invalid lines in a row between valid lines. Six photons left in an open pixel at ``rst_core_n``: every pixel word after it must be empty, since the records accepted before the reset are discarded. Any hang shows as a stalled photon port.
     - DR5, DR4
     - 0.8 s
   * - ``table``
     - Table write and read refused with ``apb_pslverr`` while running, entry unchanged. With ``clk_tdc`` stopped: a table write times out after 62 to 70 wait cycles with ``apb_pslverr``, ``ACCESS_TIMEOUT`` and ``TDC_BLOCKED`` are set, further table and ``PIXELS`` accesses are refused within three wait cycles while core accesses still work. After ``clk_tdc`` restarts, ``TDC_BLOCKED`` clears, the entry holds the first write's data and not the refused second write's, and the handshake works again. A ``CONTROL`` write keeps ``CONFIG_BUSY`` set while ``clk_tdc`` is stopped and applies after the restart. ``presetn`` frees a blocked handshake. The same timeout with ``clk_core`` stopped sets ``CORE_BLOCKED``.
     - DR14, DR6
     - 0.5 s
   * - ``markers``
     - 257 photons of +2047 give count 255 and A 2047 (B -2048). +1500, +1500, -1500 and the reverse order both give 1500. Detector 1 selects the upper half of the table. 300 photons of -1500 saturate to -2048. Photons after pixel 255 are discarded by the line marker. A frame marker after pixel 100 gives an invalid 100-pixel line and closes the window, and the remaining 156 pixels form an invalid line. A 300-pixel line is invalid with 300 pixels and sets ``LINE_LONG``. A 256-pixel line closed by a frame marker with no line marker is invalid and adds nothing to its window. Bits 31:24 of table entries read back.
     - SR1, SR4, DR9, DR12, DR13
     - 0.6 s
   * - ``windows``
     - A three-frame window, with ``FRAMES_MINUS_ONE`` changed during it (the change applies to the next window). A window with no lines (512 zero lags). A window with ``PIXEL_OUT`` off (no pixel stream words, dump still sent). A stop with an open window that holds lines (nothing sent, ``WINDOW_LOST``, next window's sums clean). A stop while a closed window is still being correlated (still dumped, no ``WINDOW_LOST``). A stop in mid-line (invalid line end word), and a stop right after pixel 255 (invalid 256-pixel line, ``WINDOW_LOST``). Four frame markers in a row after a window's lines, so that three more windows close while the first waits for its dump, and, with two-frame windows, a frame end that closes no window while one waits. Five frames of 16 lines, valid only at lines 0 and 15: the ring has 20 slots, so line 15 lands twice in slots 4 to 11, where the lagged line of row lag 15 lies across the end of the ring. Counters at the end.
     - DR3
     - 1.5 s
   * - ``registers``
     - Reset values, reserved bits of ``CONTROL``, address bits 1:0 ignored, six unmapped addresses (read 0, writes ignored, no ``apb_pslverr``), ``INFO`` read only with ``LANES`` 4 to 8, all 32 bits of table entries, ``CONFIG_BUSY`` right after a ``CONTROL`` write, write-1-to-clear of ``LINE_LONG`` alone. ``TDC_RESET`` and ``CORE_RESET`` while each reset is held, domain accesses refused at once during it, and each reset clearing only its own domain's counters. ``presetn`` clears ``CONTROL`` and ``STATUS`` and leaves the counters, and the resent ``CONTROL`` stops the engine (``WINDOW_LOST``).
     - DR6
     - 0.3 s
   * - ``resets``
     - Each reset alone at its minimum length (100 ns) in mid-traffic, 64 times each. The assertion time is swept in 9.1 ns steps over 290 ns after a ``CONTROL`` write starts (every other time without the write), with a random extra delay under 10 ns, so it falls in every cycle of the APB transfer, of the configuration handshake and of FIFO pushes and pops. After each release: an APB access in the first cycle (``CONTROL`` reads 0 after ``presetn``; a domain access completes with data or ``apb_pslverr``), the held photon record accepted, ``res_ready`` high. Without ``CONTROL`` being written again after ``rst_tdc_n`` or ``rst_core_n``, pixel stream words must reappear, and ``PIXELS`` or the line counters must show that only their own domain's counters were cleared. After each sweep the table is read back and a full window is checked.
     - DR4, DR6, SR3
     - 1.1 s
   * - ``resets_min``
     - Six rounds of random traffic, frames and APB reads, then the three resets at minimum length together, staggered, and in pairs, with a first-cycle ``CONTROL`` read after ``presetn``. Each round checks the table and a full window. Then ``presetn`` in mid-traffic with a table write in the first cycle after its release: every pixel sent before the stop must use the old weight, and the entry holds the new weight only if the write completed without ``apb_pslverr``.
     - DR4, DR6, SR3
     - 1.0 s
   * - ``vectors``
     - The reference model's vectors (one window of 19 lines, one of them 100 pixels): the pixel stream words and the 2,560 correlation words compared with the model's files in order. The bench's own scoreboard is not used in this run.
     - all datapath findings
     - 3.8 s

The eleven runs above took 15.0 s together on the RTL, two at a time on a shared machine. One more run, ``overflow``, is left out of sign-off because it takes about 15 s: 2\ :sup:`20` photons of weight -2048 in one pixel must not set ``PHOTON_OVERFLOW``, and the next photon must set it and be dropped, since adding it would wrap A to +2047. Then four times: the bit is cleared, one photon is dropped, ``clk_tdc`` stops six cycles later, the bit is awaited and cleared again, and a second photon is dropped in the first cycles after ``clk_tdc`` restarts, while the first drop's event is still crossing. The second drop comes after the clear and must set the bit again.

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
     - ``overflow``
     - ``PHOTON_OVERFLOW`` after the second drop

Interpretations
---------------

Where the specification leaves a choice, the bench takes the reading below.

* ``ph_ready`` must be low from the fifth ``clk_tdc`` edge after ``rst_core_n`` falls. The specification asks for it while ``clk_core`` is in reset but gives no latency; the reset is seen through a two-stage synchronizer, and two more registers are allowed. A ``clk_tdc`` edge at the same instant as the fall is not counted.
* A line marker with no pixel since the last marker is not sent; whether it closes a line of 0 pixels is not stated.
* ``PHOTONS`` may count photon records (kind 0) or all records accepted while running.
* The count of lines in the first frame end word after a reset or stop is not judged.
* ``WINDOW_LOST`` is only judged for stops where the window already held a closed line before the stop.
* A ``STATUS`` event raised just before ``presetn`` may be recorded after its release, so the bench leaves 2 us before judging ``STATUS`` after ``presetn``.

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

ECO 1, the detector mask
------------------------

Release 1.3 is ECO 1 on the layout of release 1.2. Its RTL, model and tests are a patch (``eco/eco1/eco1.patch``) that ``make eco1-copy`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` in ``build/eco1/``. The sign-off configurations ``rics_eco1`` and ``rics_133_eco1`` judge that copy.

The release testbench runs unchanged on the patched RTL except for its register-map expectations (E3). The patched copy expects ``CONTROL`` to read 0x0000_3F0E after a write of 0xFFFF_FFFE, since bits 3:2 now hold ``DETECTOR_MASK``, and ``INFO[7:4]`` to read 1. Every other write of ``CONTROL`` in the bench has bits 3:2 at 0, and the mask resets to 0, so every other check runs as in release 1.2.

The mask has a testbench of its own, ``rics_mask_tb`` (``tb/rics_mask_tb.sv`` in the patched copy), written from the interface chapter. Each run is a program of port operations with the expected words, written by ``python3 -m model.make_mask_vectors`` from the reference model into ``tb/mask_vectors/``. Every pixel, line end and frame end word is compared with the model, ``PHOTONS`` and ``PIXELS`` are checked as rises since a snapshot, and every run also checks ``INFO`` (``REVISION`` 1) and ``CONTROL`` after reset. Table reads are counted at the weight table's enable (``A_MEN``) by a checker that a ``bind`` puts into the macro's module, which is the same in the RTL and the netlist, through a package variable that the bench reads.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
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
     - 2\ :sup:`20` photons of detector 0 in one pixel, then 600 masked photons past the limit, which are counted, read nothing and set no ``PHOTON_OVERFLOW``, then one more photon of detector 0, which sets it. The run takes about 15 s (13.1 ms simulated), more than four times all the other runs, so it is not in the sign-off list and is run by ``make eco1-count-limit``, which CI runs with the other ten (``make eco1-mask-bench``)

The runs of the mask bench take about 2.2 s together. The sign-off configurations list them as an extra bench, which coverage and mutants count. Sign-off's bench and gate-level checks run the design's own bench only, so the ten runs also run in CI on the patched RTL (``make eco1-mask-bench``). On the synthesized netlist of the patched RTL, flattened with Yosys and simulated with sign-off's macro and clock-gate models, all ten passed from three random starts and from all ones (40 runs, outside sign-off). They were not run on the netlist of the ECO database. Each was seen to fail on a wrong design in a scratch copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fault
     - failing runs
     - first message
   * - mask dropped in ``tdc_port``
     - all ten
     - ``detector1``: word 1 ``047ff3ba``, expected ``037ff2c4``
   * - table enable from every accepted photon
     - all ten
     - ``table_enable``: 264 table reads, expected at most 0
   * - ``REVISION`` 0
     - all ten
     - ``INFO 00000004``
   * - mask bits missing from the ``CONTROL`` read
     - seven of ten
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
   * - count and sums switch mask at different photons
     - ``running``
     - no switch point matches
   * - ``config_start`` stuck at 1 in ``tdc_port``
     - ``reset_apb``
     - ``PHOTONS`` rose by 6, but 11 photons were accepted
   * - masked photons can set ``PHOTON_OVERFLOW``
     - ``count_limit``
     - ``STATUS 00000002``, expected 00

The model tests of the patched copy (``tests/test_detector_mask.py`` and the cases in ``tests/cases/detector_mask/``) check each mask alone and both on random traffic against a model run on filtered traffic, ``CONTROL`` readback, the count limit with 2\ :sup:`20` + 1 masked photons, and a mask change inside a pixel. They failed 10 of 17 with the model reading the detector from bit 9.

In the mutant draw of the patched RTL, the mutants of the mask in the binner (the mask bit and the select inverted) are caught, and the one of ``tdc_port``'s configuration load stuck at 1 is caught by ``reset_apb``, which was written for it. No mutant of that draw falls in the ``CONTROL`` mask bits, their held copy or ``REVISION``. The survivors are those of release 1.2. A second draw (``--seed 2``), outside sign-off, caught 83.3% (25 of 30), under the 85% bar, with no mutant in the new logic; its survivors are long counter bits, the overflow event, the ring writer and the result stream.

Not covered
-----------

* A table access while a record is in the binner pipeline cannot be timed from the ports.
* A status event and its write-1-to-clear in the same ``pclk`` cycle, and two ``CONTROL`` writes during one transfer, are not provoked.
* ``LANES`` other than the built value: the bench does not override parameters.
* The table-read check of the mask bench observes the weight table's enable through a ``bind`` into the macro's module. Sign-off's design check does not apply its rule against reaching inside the design to an extra bench, and it flags the ``bind`` when the mask bench is made the design's own bench. A model of the 512x32 macro that counts its enables would observe the same pin without it, for every bench.
* A lost reset of the mask applied in ``clk_tdc`` is not visible at the ports, since the mask is loaded with ``RUN`` in every transfer and ``RUN`` resets to 0 with it.
* The applied mask acts one ``clk_tdc`` cycle before the binner's registered copy of ``RUN``. When ``RUN`` falls in the same transfer as a mask change, the photon accepted in that cycle is judged under the new mask, read from the table and added to a pixel that the stop then discards. Nothing changes at the ports, and the bench allows that one read.
