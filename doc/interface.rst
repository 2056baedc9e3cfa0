Interface
=========

This chapter specifies what is seen at the ports and registers of ``rics``. A testbench or a host driver can be written from it alone. Internal structure is in the specification chapter.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 120 MHz or 133 MHz by speed grade (pixel FIFO read side, ring, correlator, accumulator, result stream)
   * - ``clk_tdc``
     - in
     -
     - 80 MHz laser sync forwarded by the TDC (photon port, binner, weight table)
   * - ``pclk``
     - in
     -
     - 50 MHz APB clock (register file)
   * - ``rst_core_n``
     - in
     - async
     - reset of the ``clk_core`` domain, active low
   * - ``rst_tdc_n``
     - in
     - async
     - reset of the ``clk_tdc`` domain, active low
   * - ``presetn``
     - in
     - async
     - reset of the ``pclk`` domain, active low
   * - ``ph_data[31:0]``
     - in
     - ``clk_tdc``
     - photon record
   * - ``ph_valid``
     - in
     - ``clk_tdc``
     - record valid
   * - ``ph_ready``
     - out
     - ``clk_tdc``
     - record accepted when ``ph_valid`` and ``ph_ready`` are both high at a rising edge
   * - ``res_data[31:0]``
     - out
     - ``clk_core``
     - result word
   * - ``res_tag[1:0]``
     - out
     - ``clk_core``
     - kind of result word
   * - ``res_valid``
     - out
     - ``clk_core``
     - result word valid
   * - ``res_ready``
     - in
     - ``clk_core``
     - word taken when ``res_valid`` and ``res_ready`` are both high at a rising edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - read data, transfer done, transfer refused
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains 0 to 5 on ``clk_core``, 6 on ``clk_tdc``, 7 on ``pclk``

Every output is driven by a flip-flop. ``scan_en`` and ``scan_mode`` must be 0 in functional operation. Timing assumes that every input is driven by an sg13g2_buf_4 and every output carries 10 fF. Input and output delays count from the mean clock arrival at the port registers: 5.0 ns on the photon port, 3.3 ns on the result stream and 10 ns on APB, with a minimum of 0. In ``shift`` mode the scan ports have 10 ns of the 40 ns period.

``clk_tdc`` and ``clk_core`` may stop at any time and restart without a reset. An access to a stopped domain times out (Domain accesses), and a configuration transfer waits for the clock. A reset needs all three clocks running.

Photon port
-----------

One record is accepted per ``clk_tdc`` cycle at most. While ``ph_valid`` is high and ``ph_ready`` is low, ``ph_data`` must stay unchanged. ``ph_valid`` and ``ph_ready`` may each fall without a transfer.

.. list-table:: Photon record
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:30
     - kind: 0 photon, 1 pixel marker, 2 line marker, 3 frame marker
   * - 29:9
     - ignored
   * - 8
     - detector (photon only)
   * - 7:0
     - micro-time bin (photon only)

The binner keeps a running pixel: a photon count and two filtered sums, A and B. A photon adds 1 to the count, and the weights ``wa`` and ``wb`` of its table entry {detector, bin} to A and B. The running count is 21 bits wide and the sums are signed 32 bits wide, so a pixel holds at most 1,048,576 (2\ :sup:`20`) photons without loss. A photon that arrives when the count is already 2\ :sup:`20` is not added, and sets the sticky status bit ``PHOTON_OVERFLOW``.

``DETECTOR_MASK`` keeps the photons of one or both detectors out of the pixel. A photon whose detector bit selects a masked detector is accepted as usual, but adds nothing to the running pixel and is not counted in ``PHOTONS``. It changes neither the count nor A and B, and it never sets ``PHOTON_OVERFLOW``, even when the count is at 2\ :sup:`20`. Markers and ``PIXELS`` are not affected, so with both detectors masked every pixel closes with count 0 and A = B = 0. The mask is judged when the photon is accepted.

A pixel marker closes the running pixel. The pixel's count is the running count saturated to 255, and its A and B are the running sums saturated to the range -2048 to 2047. Up to the count limit, the result does not depend on the order of the photons. The running pixel then starts again from zero.

A line marker closes the current line and a frame marker closes the current frame. Both discard the running pixel, so photons after the last pixel marker of a line are lost. A frame marker also closes an open line, as invalid. A line is open when it has received at least one pixel since the last line marker, frame marker or stop.

A line marker with no open line closes an empty line, which is invalid and counts like any other line. A line closed by a frame marker belongs to the frame that the marker ends.

A line is valid when it holds exactly 256 pixels and was not cut by a stop or a reset. A line with more than 256 pixels is invalid, and sets the sticky status bit ``LINE_LONG`` when it closes. Only its first 256 pixels are kept in the line ring, and every pixel is sent.

A photon reaches its pixel's sums three ``clk_tdc`` cycles after acceptance. Markers pass through the same pipeline, so every photon accepted before a marker belongs to the pixel that the marker closes.

With ``RUN`` at 0 the port accepts records and discards them, so the TDC is never stalled by a stopped engine. ``ph_ready`` is low while ``clk_tdc`` is in reset, while ``clk_tdc`` sees ``clk_core`` in reset (from at most four ``clk_tdc`` cycles after ``rst_core_n`` falls, through a synchronizer), while the pixel FIFO is being flushed after either reset, and while the pixel FIFO is too full to take every marker in flight. It is also low when ``RUN`` falls, until the binner enters the stop into its pipeline: one cycle, or until the pixel FIFO has room for it. Table accesses are refused until then. Records discarded with ``RUN`` at 0 never enter the binner pipeline.

Result stream
-------------

Four kinds of words share the stream. While ``res_valid`` is high and ``res_ready`` is low, ``res_data`` and ``res_tag`` stay unchanged. The output register loads when ``res_valid`` is low or ``res_ready`` is high, so the host may hold ``res_ready`` high, low or toggling in any pattern, and no word is lost or repeated.

.. list-table:: Result tags
   :header-rows: 1
   :widths: 10 20 70

   * - tag
     - word
     - contents
   * - 0
     - pixel
     - [31:24] count, [23:12] B, [11:0] A (two's complement)
   * - 1
     - line end
     - [31] line valid, [30:9] zero, [8:0] pixels received in the line, saturating at 511
   * - 2
     - frame end
     - [31] this frame closes a window, [30:16] zero, [15:0] lines closed since the last frame marker, stop or reset, not counting the line that the stop or reset closes, saturating at 65,535
   * - 3
     - correlation
     - one of the five words of a lag, below

Pixel, line end and frame end words are sent only while ``PIXEL_OUT`` is 1, in the order of the records that made them. A line end word is sent for every line that is closed, by a line marker, a frame marker or a stop. A stop sends no word of its own.

Correlation words
~~~~~~~~~~~~~~~~~

After each window the 512 lags are sent in address order, lag address r x 32 + c, five words per lag. The 144 bits of sums and the lag address are packed into one 155-bit value, most significant bit first, 31 bits per word:

    P = {lag[8:0], 2'b00, BB[47:0], AB[47:0], AA[47:0]}

Word k (k = 0 to 4) is {first, P[154 - 31k : 124 - 31k]}, where first is bit 31, set in word 0 and clear in words 1 to 4. A word with bit 31 set therefore always starts a lag, and a host finds the lag boundaries after a cut dump.

AA, BB and AB are the 48-bit two's complement sums of A x A, B x B and A x B (reference pixel first), defined under Correlation. The five words of one lag are never separated by other words. Pixel stream words and lags are interleaved in turn, one pixel stream word or one whole lag at a time, when both are waiting.

Correlation
-----------

**Window.** A window opens at the first frame marker after a reset of ``clk_core`` or ``clk_tdc``, or after a stop. It closes at the N-th frame marker after that, where N = ``FRAMES_MINUS_ONE`` + 1 (1 to 64) as it stood when the window opened. The closing marker also opens the next window. The frames of a window are those ended by its N markers. Lines closed before the first frame marker belong to no window.

**Sums.** For each valid line y of a window (the reference line), each row lag r = 0 to 15 and each column lag c = 0 to 31, the window's sums gain

    AA[r][c] += sum over x = 0 to 255 - c of A(x, y) x A(x + c, y - r)

    BB[r][c] += sum over x = 0 to 255 - c of B(x, y) x B(x + c, y - r)

    AB[r][c] += sum over x = 0 to 255 - c of A(x, y) x B(x + c, y - r)

where line y - r is the r-th line closed before y, A and B are the pixels' saturated 12-bit values, and the term is added only when line y - r is valid and lies in the same frame as y. Lines of other frames, invalid lines and lines outside the window add nothing. The sums are 48 bits wide, enough for 64 frames of 1,024 lines.

**Dump.** After the closing frame marker, once every line of the window has been correlated, the 512 lags are sent and the sums are cleared. The closing frame end word is sent before the window's first correlation word when ``PIXEL_OUT`` is 1. The engine pauses correlation during the dump, and lines of the next window wait in the line ring. A window with no lines is dumped as 512 lags of zeros.

**Stop.** Clearing ``RUN`` stops acquisition. The binner discards its running pixel and closes the open line as invalid. The open window is abandoned: nothing of it is sent, its sums are cleared, and ``WINDOW_LOST`` is set if it held a closed line, counting the line that the stop closes. A window whose closing frame marker was accepted before the stop is still dumped. Setting ``RUN`` again restarts at the next frame marker.

**Throughput.** The line ring holds the reference line, the 15 lines before it and at most four newer lines. When the correlator falls behind, back-pressure reaches ``ph_ready`` through the pixel FIFO, and no record is lost. With all 16 row lags valid, the correlator takes at most 33,792 ``clk_core`` cycles a line (every ``LANES`` from 4 to 8), which is a sustained pixel dwell of 1.1 us at 120 MHz and 0.99 us at 133 MHz. The testbench measures this at the result stream as the mean interval between line end words while the ring is full.

Registers
---------

Registers are 32 bits wide. Reserved bits read 0 and ignore writes. An unmapped address reads 0 and ignores writes, with ``apb_pslverr`` low. Writes to ``INFO`` and to the counters are ignored, with no wait state and ``apb_pslverr`` low. Local registers complete with no wait state, except an access set up in the first ``pclk`` cycle after the release of ``presetn``, which takes one. Registers marked tdc or core are read in their own clock domain through a request and acknowledge handshake, and complete after a few cycles of both clocks.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - address
     - name
     - access
     - domain
     - reset value and contents
   * - 0x000
     - ``CONTROL``
     - rw
     - local
     - 0x0000_0000. [0] ``RUN``, [1] ``PIXEL_OUT``, [3:2] ``DETECTOR_MASK`` (bit 2 masks detector 0, bit 3 masks detector 1), [13:8] ``FRAMES_MINUS_ONE``
   * - 0x004
     - ``STATUS``
     - r, w1c
     - local
     - 0x0000_0000 after ``presetn``. Sticky, cleared by writing 1: [0] ``WINDOW_LOST``, [1] ``PHOTON_OVERFLOW``, [2] ``LINE_LONG``, [3] ``ACCESS_TIMEOUT``. Live, read only: [8] ``TDC_RESET``, [9] ``CORE_RESET``, [10] ``TDC_BLOCKED``, [11] ``CORE_BLOCKED``, [12] ``CONFIG_BUSY``
   * - 0x008
     - ``INFO``
     - r
     - local
     - [3:0] ``LANES``, [7:4] ``REVISION``, reads 2
   * - 0x010
     - ``PHOTONS``
     - r
     - tdc
     - records of kind photon accepted while ``RUN`` is 1 in ``clk_tdc`` whose detector is not masked, including those dropped at the count limit, 32-bit wrapping count. With both detectors masked it stays unchanged
   * - 0x014
     - ``PIXELS``
     - r
     - tdc
     - pixels closed while running
   * - 0x018
     - ``LINES_VALID``
     - r
     - core
     - valid lines closed
   * - 0x01C
     - ``LINES_INVALID``
     - r
     - core
     - invalid lines closed
   * - 0x020
     - ``WINDOWS``
     - r
     - core
     - windows dumped in full
   * - 0x800 to 0xFFC
     - ``TABLE``
     - rw
     - tdc
     - weight table entry {detector, bin} = ``apb_paddr[10:2]``: [11:0] ``wa``, [23:12] ``wb``, [31:24] stored and read back, unused. Not reset

Counters are reset by the reset of their own domain.

A photon is counted in ``PHOTONS`` exactly when the binner takes it into the running pixel or drops it at the count limit, since both follow the same applied mask in the same cycle. A change of ``DETECTOR_MASK`` while ``RUN`` is 1 therefore reaches ``PHOTONS`` and the pixel in progress at the same photon, and the outcome given under Ordering rules holds for ``PHOTONS`` as for the pixel's count.

**Earlier releases.** ``REVISION`` reads 0 in release 1.2, 1 in releases 1.3 and 2.0, and 2 in releases 2.1 and 3.0. Bits 3:2 of ``CONTROL`` and bits 7:4 of ``INFO`` were reserved in release 1.2, so software written for it sees no change as long as it writes bits 3:2 of ``CONTROL`` as 0. In releases 1.3 and 2.0 ``PHOTONS`` also counts the photons of a masked detector. Software that must work with those releases reads ``REVISION`` to know whether it does.

**Live status bits.** ``TDC_RESET`` and ``CORE_RESET`` show the other domains' resets as seen in ``pclk`` through synchronizers. ``TDC_BLOCKED`` and ``CORE_BLOCKED`` show a handshake held by an access that timed out. ``CONFIG_BUSY`` is set while a configuration transfer to either domain is in progress, including one that waits for a domain in reset or for a stopped clock.

**Configuration transfer.** A write of ``CONTROL`` takes effect in ``pclk`` at once, and is sent to ``clk_tdc`` and ``clk_core`` by a request and acknowledge handshake with held data. The held data change only when a request starts. A write during a transfer is sent when that transfer ends, as the newest value. The whole of ``CONTROL`` is sent again whenever ``presetn``, ``rst_tdc_n`` or ``rst_core_n`` is released. Each domain applies the value when its handshake receives it: ``RUN`` and ``DETECTOR_MASK`` in ``clk_tdc``, ``FRAMES_MINUS_ONE`` and ``PIXEL_OUT`` in ``clk_core``. The mask therefore always reaches ``clk_tdc`` in the same transfer as ``RUN``. A change of ``FRAMES_MINUS_ONE`` applies from the next window that opens.

**Domain accesses.** An access to a tdc or core register starts a request to that domain and ends when the domain acknowledges it.

.. list-table:: Outcome of a domain access
   :header-rows: 1
   :widths: 50 50

   * - condition
     - outcome
   * - the domain is seen in reset when the access starts
     - completes at once with ``apb_pslverr``
   * - the domain is seen in reset during the access
     - completes with ``apb_pslverr``
   * - the domain's handshake is blocked (``TDC_BLOCKED`` or ``CORE_BLOCKED``)
     - completes at once with ``apb_pslverr``
   * - no acknowledge within 64 ``pclk`` cycles of the access phase
     - completes with ``apb_pslverr``, sets ``ACCESS_TIMEOUT`` and blocks that domain's handshake
   * - table access while ``RUN`` is 1 in ``clk_tdc``, or while any record is in the binner pipeline
     - not performed, completes with ``apb_pslverr``
   * - otherwise
     - performed in the domain, completes with the read data

A blocked handshake keeps its request and held data unchanged. When the late acknowledge arrives the access is performed in the domain, if its conditions hold then, and the handshake is free again. A reset of either end also frees it. The table is decided in ``clk_tdc``, so a write of ``RUN`` that has not reached ``clk_tdc`` does not yet protect or forbid table access. Software clears ``RUN``, reads ``CONFIG_BUSY`` until it is 0, and then loads the table.

**Table against acquisition.** Table accesses and binning never overlap, because an access is performed only while ``clk_tdc`` is stopped and its pipeline is empty. The table is not cleared by any reset. A reset of ``clk_tdc`` in mid-traffic does not disturb the table's contents, because every pin of the table macro is driven by a register without asynchronous reset.

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer in its own domain. In ``scan_mode`` the synchronizers are bypassed. A reset acts asynchronously only in its own domain. The other domains learn of it through bit synchronizers and act at their own clock edges.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_tdc_n``
     - Binner pipeline and running pixel cleared, ``ph_ready`` low, photon and pixel counters cleared. The table keeps its contents. ``clk_core`` flushes the pixel FIFO with ``clk_tdc`` after the release, then closes its open line as invalid and abandons the open window (``WINDOW_LOST`` if it held a line). Sums of lines already closed are discarded with the window. Correlation restarts at the next frame marker. The applied ``DETECTOR_MASK`` is cleared with the rest of the domain, and ``RUN`` with it, so no record is binned under the cleared mask. ``pclk`` sends the whole of ``CONTROL`` again after the release, and the mask returns in the same transfer as ``RUN``.
   * - ``rst_core_n``
     - Line ring, correlator, accumulator and result stream cleared. ``res_valid`` falls at once, so a dump in progress is cut. ``ph_ready`` falls within four ``clk_tdc`` cycles, and records accepted before it falls are discarded with the FIFO, which is flushed after the release. No result word follows the release until records accepted after the flush arrive. Pixel markers that have not reached the pixel FIFO when ``ph_ready`` falls are discarded without being counted in ``PIXELS``. After the release the accumulator writes zero to all 512 lags (512 cycles) before any sum is added. ``pclk`` sets ``WINDOW_LOST`` if ``RUN`` is 1, and sends ``CONTROL`` again. The resent ``CONTROL`` reaches ``clk_core`` before the first record after the flush, and the first line after the flush is judged on the pixels received after it. The mask applied in ``clk_tdc`` stays as it is, and the resent ``CONTROL`` carries the same value.
   * - ``presetn``
     - ``CONTROL``, ``STATUS`` and the handshakes' ``pclk`` sides cleared, which clears ``DETECTOR_MASK``. The data held for a transfer or an access to another domain are kept, so a transfer or access that the domain has already seen is completed there as written. ``apb_pready`` is low during the reset. After the release ``CONTROL`` (now 0, so ``RUN`` is 0 and no detector is masked) is sent to both domains, which then stop. Until that transfer arrives, ``clk_tdc`` keeps its ``RUN`` and mask, and ``clk_core`` its ``PIXEL_OUT`` and ``FRAMES_MINUS_ONE``.

**Minimum length.** Each reset must be held low for at least 100 ns while all three clocks run, which is five ``pclk``, eight ``clk_tdc`` and twelve ``clk_core`` cycles. This covers the two-stage synchronizers through which the other domains must see it. The pixel FIFO's pointers are reset asynchronously only when ``rst_tdc_n`` and ``rst_core_n`` are low together, at power-up.

**After the release.** ``ph_ready`` rises after the release of ``rst_tdc_n`` or ``rst_core_n`` once the flush ends, within 20 ``clk_tdc`` cycles. The first APB access after ``presetn`` is accepted in the first cycle after the release. A domain access right after that domain's release may complete with ``apb_pslverr`` while ``pclk`` still sees the reset.

Ordering rules
--------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - table access and binning
     - never overlap, above
   * - ring write and ring read
     - a line is written only into a slot that no pass reads; the writer takes its bank's idle cycle, so neither waits
   * - dump and pixel stream words
     - taken in turn, one lag (five words) or one pixel stream word at a time; the order between the two is otherwise free
   * - ``CONTROL`` write and a running window
     - ``RUN`` and ``PIXEL_OUT`` act when the domain receives them; ``FRAMES_MINUS_ONE`` acts from the next window
   * - ``DETECTOR_MASK`` change while ``RUN`` is 1
     - the mask is meant to be changed while ``RUN`` is 0. A change while ``RUN`` is 1 reaches ``clk_tdc`` at an edge that the asynchronous clocks leave open. Every pixel closed before the write matches the old mask, and every pixel opened after ``CONFIG_BUSY`` falls matches the new one. In the pixel in progress, the photons accepted before that edge follow the old mask and the rest follow the new one. When the write only sets mask bits or only clears them, that pixel's count lies between its values under the old and the new mask, and so do A and B if the weights of the photons that the change affects all have one sign
   * - two ``CONTROL`` writes during one transfer
     - only the last one is sent next; the domains may never see the one between
   * - status event and write-1-to-clear in one ``pclk`` cycle
     - the bit stays set
