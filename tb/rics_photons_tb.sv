`timescale 1ns/1ps

module rics_photons_tb;

  localparam bit [11:0] CONTROL_ADDRESS = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] INFO_ADDRESS = 12'h008;
  localparam bit [11:0] PHOTONS_ADDRESS = 12'h010;
  localparam bit [11:0] PIXELS_ADDRESS = 12'h014;

  localparam int PHOTON_OVERFLOW = 1;
  localparam int TDC_RESET = 8;
  localparam int CONFIG_BUSY = 12;

  localparam bit [31:0] RUN = 32'h1;
  localparam bit [31:0] PIXEL_OUT = 32'h2;

  localparam bit [1:0] KIND_PHOTON = 2'd0;
  localparam bit [1:0] KIND_PIXEL = 2'd1;
  localparam bit [1:0] KIND_LINE = 2'd2;

  localparam bit [1:0] TAG_PIXEL = 2'd0;

  localparam int RESET_NS = 100;
  localparam int COUNT_LIMIT = 1 << 20;
  localparam int MAX_SHOWN_ERRORS = 40;

  logic clk_core;
  logic clk_tdc;
  logic pclk;
  logic rst_core_n;
  logic rst_tdc_n;
  logic presetn;
  logic [31:0] ph_data;
  logic ph_valid;
  logic ph_ready;
  logic [31:0] res_data;
  logic [1:0] res_tag;
  logic res_valid;
  logic res_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rics dut (
    .clk_core(clk_core),
    .clk_tdc(clk_tdc),
    .pclk(pclk),
    .rst_core_n(rst_core_n),
    .rst_tdc_n(rst_tdc_n),
    .presetn(presetn),
    .ph_data(ph_data),
    .ph_valid(ph_valid),
    .ph_ready(ph_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run setup
  string test_name;
  int error_count;
  bit [31:0] random_state;
  bit monitor_on;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_SHOWN_ERRORS) $display("rics_photons_tb: error at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // clocks
  real core_period;
  real tdc_period;
  real apb_period;
  real core_phase;
  real tdc_phase;
  real apb_phase;
  bit clocks_set;
  bit core_clock_on;
  bit apb_clock_on;

  initial begin
    clk_core = 1'b0;
    wait (clocks_set);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      if (!core_clock_on) wait (core_clock_on);
    end
  end

  initial begin
    clk_tdc = 1'b0;
    wait (clocks_set);
    #(tdc_phase);
    forever begin
      #(tdc_period / 2.0);
      clk_tdc = 1'b1;
      #(tdc_period / 2.0);
      clk_tdc = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_set);
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      pclk = 1'b1;
      #(apb_period / 2.0);
      pclk = 1'b0;
      if (!apb_clock_on) wait (apb_clock_on);
    end
  end

  // photon port, with the mask that the bench last applied and the photons it lets through
  bit [31:0] photon_queue [$];
  int gap_percent;
  bit [1:0] applied_mask;
  longint photons_accepted;
  longint unmasked_accepted;

  always @(posedge clk_tdc) begin
    if (monitor_on && rst_tdc_n && ph_valid && ph_ready) begin
      if (ph_data[31:30] == KIND_PHOTON) begin
        photons_accepted++;
        if (!applied_mask[ph_data[8]]) unmasked_accepted++;
      end
      if (photon_queue.size() > 0) void'(photon_queue.pop_front());
    end
    if (ph_valid && !ph_ready) begin
      ph_valid <= 1'b1;
    end else if (photon_queue.size() > 0 && (gap_percent == 0 || random_below(100) >= gap_percent)) begin
      ph_valid <= 1'b1;
      ph_data <= photon_queue[0];
    end else begin
      ph_valid <= 1'b0;
    end
  end

  // result port, pixel words kept in order
  bit [31:0] pixel_words [$];
  int ready_percent;

  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n && res_valid && res_ready && res_tag == TAG_PIXEL) pixel_words.push_back(res_data);
    res_ready <= random_below(100) < ready_percent;
  end

  // apb master
  bit apb_busy;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error, output int wait_cycles);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("APB transfer to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    apb_transfer(1, address, data, read_data, error, wait_cycles);
    if (error) fail($sformatf("write of %h to %h completed with pslverr", data, address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    int wait_cycles;
    apb_transfer(0, address, 32'd0, data, error, wait_cycles);
    if (error) fail($sformatf("read of %h completed with pslverr", address));
  endtask

  task automatic wait_config_idle();
    bit [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (!status[CONFIG_BUSY]) return;
    end
    fail("CONFIG_BUSY never cleared");
  endtask

  task automatic configure(bit [31:0] control);
    apb_write(CONTROL_ADDRESS, control);
    wait_config_idle();
    applied_mask = control[3:2];
  endtask

  // waiting
  task automatic wait_input_idle(real timeout_ns);
    realtime start;
    start = $realtime;
    while (photon_queue.size() > 0 || ph_valid) begin
      #(50);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("photon port stalled with %0d records waiting", photon_queue.size()));
        photon_queue.delete();
        return;
      end
    end
    repeat (8) @(posedge clk_tdc);
  endtask

  task automatic wait_queue(int most);
    realtime start;
    start = $realtime;
    while (photon_queue.size() > most) begin
      @(posedge clk_tdc);
      if ($realtime - start > 100.0e3) begin
        fail($sformatf("photon port stalled with %0d records waiting", photon_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_pixel_words(int words);
    realtime start;
    wait_input_idle(1.0e6);
    start = $realtime;
    while (pixel_words.size() < words) begin
      #(100);
      if ($realtime - start > 200.0e3) begin
        fail($sformatf("%0d of %0d pixel words arrived", pixel_words.size(), words));
        return;
      end
    end
    #(500);
  endtask

  // stimulus
  function automatic bit [31:0] photon_record(bit detector);
    bit [31:0] record;
    record = random_word();
    record[31:30] = KIND_PHOTON;
    record[8] = detector;
    return record;
  endfunction

  function automatic bit [31:0] marker_record(bit [1:0] kind);
    bit [31:0] record;
    record = random_word();
    record[31:30] = kind;
    return record;
  endfunction

  // photons of one pixel, detector 0 with the given percentage, and the count that a mask leaves
  function automatic int send_photons(int photons, int detector0_percent, bit [1:0] mask);
    int taken;
    bit detector;
    taken = 0;
    for (int photon = 0; photon < photons; photon++) begin
      detector = random_below(100) >= detector0_percent;
      photon_queue.push_back(photon_record(detector));
      if (!mask[detector]) taken++;
    end
    return taken;
  endfunction

  // expected counts of the pixels sent, lowest and highest
  int count_low [$];
  int count_high [$];
  int pixels_sent;
  longint photons_sent;

  function automatic void send_pixel(int photons, int detector0_percent, bit [1:0] mask);
    int taken;
    taken = send_photons(photons, detector0_percent, mask);
    photon_queue.push_back(marker_record(KIND_PIXEL));
    count_low.push_back(taken);
    count_high.push_back(taken);
    pixels_sent++;
    photons_sent += photons;
  endfunction

  function automatic void send_line(int pixels, bit [1:0] mask);
    int kind;
    for (int x = 0; x < pixels; x++) begin
      kind = random_below(8);
      case (kind)
        0: send_pixel(random_below(13), 100, mask);
        1: send_pixel(random_below(13), 0, mask);
        2: send_pixel(0, 50, mask);
        3: send_pixel(100 + random_below(150), 50, mask);
        default: send_pixel(random_below(13), 50, mask);
      endcase
    end
    photon_queue.push_back(marker_record(KIND_LINE));
  endfunction

  // counters since the last snapshot
  bit [31:0] base_photons;
  bit [31:0] base_pixels;
  bit landing_open;

  task automatic take_snapshot();
    wait_input_idle(1.0e6);
    apb_read(PHOTONS_ADDRESS, base_photons);
    apb_read(PIXELS_ADDRESS, base_pixels);
    pixel_words.delete();
    count_low.delete();
    count_high.delete();
    pixels_sent = 0;
    photons_sent = 0;
    unmasked_accepted = 0;
    photons_accepted = 0;
  endtask

  // every pixel word within its expected counts, and PHOTONS risen by the sum of the counts seen
  task automatic check_window(string where, output longint counted);
    bit [31:0] photons;
    bit [31:0] pixels;
    int count;
    wait_pixel_words(count_low.size());
    if (pixel_words.size() != count_low.size()) begin
      fail($sformatf("%s: %0d pixel words, %0d expected", where, pixel_words.size(), count_low.size()));
    end
    counted = 0;
    foreach (pixel_words[index]) begin
      count = int'(pixel_words[index][31:24]);
      counted += count;
      if (index < count_low.size() && (count < count_low[index] || count > count_high[index])) begin
        fail($sformatf("%s: pixel %0d count %0d, expected %0d to %0d", where, index, count, count_low[index],
                       count_high[index]));
      end
    end
    apb_read(PHOTONS_ADDRESS, photons);
    apb_read(PIXELS_ADDRESS, pixels);
    $display("rics_photons_tb: %s: %0d photons sent, %0d in %0d pixels, PHOTONS rose by %0d", where, photons_sent,
             counted, pixel_words.size(), photons - base_photons);
    if (photons - base_photons != 32'(counted)) begin
      fail($sformatf("%s: PHOTONS rose by %0d, but the pixels took %0d photons", where, photons - base_photons,
                     counted));
    end
    if (!landing_open && photons - base_photons != 32'(unmasked_accepted)) begin
      fail($sformatf("%s: PHOTONS rose by %0d, but %0d photons of unmasked detectors were accepted", where,
                     photons - base_photons, unmasked_accepted));
    end
    if (pixels - base_pixels != 32'(pixels_sent)) begin
      fail($sformatf("%s: PIXELS rose by %0d, expected %0d", where, pixels - base_pixels, pixels_sent));
    end
  endtask

  task automatic expect_overflow(bit expected, string where);
    bit [31:0] status;
    apb_read(STATUS_ADDRESS, status);
    if (status[PHOTON_OVERFLOW] != expected) begin
      fail($sformatf("%s: PHOTON_OVERFLOW %0d, expected %0d", where, status[PHOTON_OVERFLOW], expected));
    end
    apb_write(STATUS_ADDRESS, 32'h2);
  endtask

  // resets
  task automatic power_on();
    rst_core_n = 1'b1;
    rst_tdc_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 20 + random_below(40));
    rst_core_n = 1'b1;
    #(random_below(20));
    rst_tdc_n = 1'b1;
    #(random_below(20));
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    monitor_on = 1;
    repeat (40) @(posedge clk_tdc);
  endtask

  // tests

  // no detector masked, and REVISION 2
  task automatic test_mask_none();
    bit [31:0] info;
    longint counted;
    apb_read(INFO_ADDRESS, info);
    if (info[31:8] != 0 || info[7:4] != 2 || info[3:0] < 4 || info[3:0] > 8) begin
      fail($sformatf("INFO %h: REVISION not 2, LANES outside 4 to 8 or reserved bits set", info));
    end
    configure(RUN | PIXEL_OUT);
    for (int window = 0; window < 2; window++) begin
      take_snapshot();
      for (int line = 0; line < 4; line++) send_line(30, 0);
      check_window($sformatf("mask 0, window %0d", window), counted);
      if (counted != photons_sent) fail($sformatf("mask 0: %0d photons sent, %0d in pixels", photons_sent, counted));
    end
  endtask

  // one or both detectors masked
  task automatic test_mask(bit [1:0] mask);
    longint counted;
    configure(RUN | PIXEL_OUT | {28'd0, mask, 2'd0});
    for (int window = 0; window < 2; window++) begin
      take_snapshot();
      for (int line = 0; line < 4; line++) send_line(30, mask);
      check_window($sformatf("mask %0d, window %0d", mask, window), counted);
      if (mask == 3 && counted != 0) fail($sformatf("both detectors masked: %0d photons in pixels", counted));
      if (counted >= photons_sent) fail($sformatf("mask %0d: every photon sent is in the pixels", mask));
    end
  endtask

  // The mask is written while the photons of one pixel are on their way. Pixels closed before the write follow
  // the old mask and pixels after CONFIG_BUSY falls the new one. The pixel in progress can take any count that
  // one switching photon gives, and PHOTONS must follow the same switch.
  task automatic test_mask_change();
    bit [1:0] changes [8][2];
    bit [1:0] old_mask;
    bit [1:0] new_mask;
    bit [1:0] detectors [$];
    bit detector;
    int split_count;
    int low;
    int high;
    int switched_inside;
    longint counted;
    changes = '{'{0, 1}, '{1, 3}, '{3, 2}, '{2, 0}, '{0, 3}, '{3, 0}, '{1, 2}, '{2, 1}};
    switched_inside = 0;
    landing_open = 1;
    configure(RUN | PIXEL_OUT);
    foreach (changes[change]) begin
      old_mask = changes[change][0];
      new_mask = changes[change][1];
      configure(RUN | PIXEL_OUT | {28'd0, old_mask, 2'd0});
      take_snapshot();
      gap_percent = 0;
      send_line(6, old_mask);

      // the open pixel
      detectors.delete();
      for (int photon = 0; photon < 180; photon++) begin
        detector = random_below(2);
        detectors.push_back(detector);
        photon_queue.push_back(photon_record(detector));
      end
      photons_sent += 180;
      low = 1 << 30;
      high = 0;
      for (int split = 0; split <= 180; split++) begin
        split_count = 0;
        foreach (detectors[photon]) begin
          if (!(photon < split ? old_mask[detectors[photon]] : new_mask[detectors[photon]])) split_count++;
        end
        if (split_count < low) low = split_count;
        if (split_count > high) high = split_count;
      end
      wait_queue(150);
      apb_write(CONTROL_ADDRESS, RUN | PIXEL_OUT | {28'd0, new_mask, 2'd0});
      wait_config_idle();
      photon_queue.push_back(marker_record(KIND_PIXEL));
      count_low.push_back(low);
      count_high.push_back(high);
      pixels_sent++;
      applied_mask = new_mask;
      send_line(6, new_mask);
      check_window($sformatf("mask %0d to %0d while running", old_mask, new_mask), counted);
      if (pixel_words.size() > 6 && count_low[6] != count_high[6]) begin
        if (int'(pixel_words[6][31:24]) != low && int'(pixel_words[6][31:24]) != high) switched_inside++;
        $display("rics_photons_tb: pixel open at the change: count %0d, bounds %0d to %0d", pixel_words[6][31:24],
                 low, high);
      end
    end
    landing_open = 0;
    $display("rics_photons_tb: %0d of 8 open pixels switched inside their photons", switched_inside);
  endtask

  // rst_tdc_n alone in a burst of photons, with an APB access in the first pclk cycle after the release
  task automatic test_reset_tdc();
    bit [1:0] masks [4];
    bit [31:0] control;
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit [31:0] photons;
    bit [31:0] pixels;
    longint counted;
    masks = '{1, 2, 3, 1};
    foreach (masks[point]) begin
      control = RUN | PIXEL_OUT | {28'd0, masks[point], 2'd0};
      configure(control);
      take_snapshot();
      send_line(8, masks[point]);
      check_window($sformatf("mask %0d before rst_tdc_n %0d", masks[point], point), counted);

      // the reset cuts the running pixel, and the first photons after it wait for RUN to return
      pixel_words.delete();
      count_low.delete();
      count_high.delete();
      gap_percent = 0;
      void'(send_photons(230, 50, masks[point]));
      wait_queue(210 - 40 * point);
      rst_tdc_n = 1'b0;
      #(RESET_NS);
      rst_tdc_n = 1'b1;
      unmasked_accepted = 0;
      case (point)
        0: begin
          apb_transfer(0, PHOTONS_ADDRESS, 32'd0, read_data, error, wait_cycles);
          if (wait_cycles > 80) fail("PHOTONS read right after rst_tdc_n took too long");
          if (!error && read_data > 32'(unmasked_accepted)) begin
            fail($sformatf("PHOTONS %0d right after rst_tdc_n, only %0d photons of unmasked detectors accepted",
                           read_data, unmasked_accepted));
          end
        end
        1: begin
          apb_transfer(0, CONTROL_ADDRESS, 32'd0, read_data, error, wait_cycles);
          if (error || wait_cycles != 0 || read_data != control) begin
            fail($sformatf("CONTROL read after rst_tdc_n: %h, pslverr %0d, %0d wait cycles", read_data, error,
                           wait_cycles));
          end
        end
        2: begin
          apb_transfer(1, CONTROL_ADDRESS, control, read_data, error, wait_cycles);
          if (error || wait_cycles != 0) begin
            fail($sformatf("CONTROL write after rst_tdc_n: pslverr %0d, %0d wait cycles", error, wait_cycles));
          end
        end
        default: begin
          apb_transfer(0, STATUS_ADDRESS, 32'd0, read_data, error, wait_cycles);
          if (error || wait_cycles != 0) begin
            fail($sformatf("STATUS read after rst_tdc_n: pslverr %0d, %0d wait cycles", error, wait_cycles));
          end
        end
      endcase
      wait_config_idle();
      wait_input_idle(1.0e6);
      apb_read(STATUS_ADDRESS, read_data);
      if (read_data[TDC_RESET]) fail("TDC_RESET still set after the release");

      // the photons taken after RUN returned close in one pixel
      photon_queue.push_back(marker_record(KIND_PIXEL));
      photon_queue.push_back(marker_record(KIND_LINE));
      wait_pixel_words(1);
      apb_read(PHOTONS_ADDRESS, photons);
      apb_read(PIXELS_ADDRESS, pixels);
      if (pixel_words.size() != 1) begin
        fail($sformatf("rst_tdc_n %0d: %0d pixel words after the reset, expected 1", point, pixel_words.size()));
      end else begin
        $display("rics_photons_tb: rst_tdc_n %0d, mask %0d: %0d photons of unmasked detectors accepted after the release, pixel count %0d, PHOTONS %0d",
                 point, masks[point], unmasked_accepted, pixel_words[0][31:24], photons);
        if (photons != 32'(pixel_words[0][31:24])) begin
          fail($sformatf("rst_tdc_n %0d: PHOTONS %0d after the reset, but the pixel took %0d photons", point, photons,
                         pixel_words[0][31:24]));
        end
        if (longint'(pixel_words[0][31:24]) > unmasked_accepted) begin
          fail($sformatf("rst_tdc_n %0d: pixel count %0d, but only %0d photons of unmasked detectors were accepted",
                         point, pixel_words[0][31:24], unmasked_accepted));
        end
      end
      if (pixels != 1) fail($sformatf("rst_tdc_n %0d: PIXELS %0d after the reset, expected 1", point, pixels));
    end
  endtask

  // presetn alone in a burst of photons: clk_tdc keeps RUN and the mask until CONTROL = 0 reaches it
  task automatic test_reset_apb();
    bit [1:0] masks [3];
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit [31:0] photons;
    longint counted;
    longint before_release;
    longint before_stop;
    masks = '{1, 2, 1};
    foreach (masks[point]) begin
      configure(RUN | PIXEL_OUT | {28'd0, masks[point], 2'd0});
      take_snapshot();
      send_line(8, masks[point]);
      check_window($sformatf("mask %0d before presetn %0d", masks[point], point), counted);
      apb_read(PHOTONS_ADDRESS, base_photons);
      unmasked_accepted = 0;
      gap_percent = 0;
      void'(send_photons(300, 50, masks[point]));
      wait_queue(240 - 40 * point);
      presetn = 1'b0;
      #(RESET_NS);
      presetn = 1'b1;
      before_release = unmasked_accepted;
      apb_transfer(0, CONTROL_ADDRESS, 32'd0, read_data, error, wait_cycles);
      if (error || wait_cycles > 4 || read_data != 0) begin
        fail($sformatf("CONTROL read after presetn: %h, pslverr %0d, %0d wait cycles", read_data, error, wait_cycles));
      end
      wait_config_idle();
      before_stop = unmasked_accepted;
      wait_input_idle(1.0e6);
      apb_read(PHOTONS_ADDRESS, photons);

      // The cleared mask arrives one cycle before the binner's copy of RUN falls, so the photon accepted in that
      // cycle may be counted whatever its detector.
      $display("rics_photons_tb: presetn %0d, mask %0d: %0d photons of unmasked detectors accepted before the release, %0d before CONFIG_BUSY fell, PHOTONS rose by %0d",
               point, masks[point], before_release, before_stop, photons - base_photons);
      if (photons - base_photons < 32'(before_release)) begin
        fail($sformatf("presetn %0d: PHOTONS rose by %0d, but %0d photons of unmasked detectors were accepted before the release",
                       point, photons - base_photons, before_release));
      end
      if (photons - base_photons > 32'(before_stop + 1)) begin
        fail($sformatf("presetn %0d: PHOTONS rose by %0d, but only %0d photons of unmasked detectors were accepted before CONTROL = 0 arrived",
                       point, photons - base_photons, before_stop));
      end
      applied_mask = 0;
      gap_percent = 10;
    end
  endtask

  // Detector 0 fills a pixel to the count limit among photons of the masked detector 1. Photons dropped at the
  // limit are counted, masked ones are not, and only a dropped photon sets PHOTON_OVERFLOW.
  task automatic test_count_limit();
    bit [31:0] photons;
    bit [31:0] pixels;
    bit [31:0] detector0;
    longint counted;
    configure(RUN | PIXEL_OUT | 32'h8);
    take_snapshot();
    send_line(4, 2);
    check_window("mask 2 before the count limit", counted);
    take_snapshot();
    gap_percent = 0;
    detector0 = photon_record(0);
    for (int photon = 0; photon < COUNT_LIMIT - 1; photon++) photon_queue.push_back(detector0);
    void'(send_photons(200, 0, 2));
    photon_queue.push_back(detector0);
    void'(send_photons(200, 0, 2));

    // Only the binner works meanwhile, so clk_core and pclk stop until the queue is empty, which makes the burst
    // several times quicker to simulate.
    core_clock_on = 0;
    apb_clock_on = 0;
    wait_input_idle(20.0e6);
    core_clock_on = 1;
    apb_clock_on = 1;
    repeat (4) @(posedge pclk);
    expect_overflow(0, "count limit reached among masked photons");
    apb_read(PHOTONS_ADDRESS, photons);
    if (photons - base_photons != COUNT_LIMIT) begin
      fail($sformatf("PHOTONS rose by %0d at the count limit, expected %0d", photons - base_photons, COUNT_LIMIT));
    end

    // five photons dropped at the limit, among masked ones
    for (int photon = 0; photon < 5; photon++) begin
      void'(send_photons(40, 0, 2));
      photon_queue.push_back(photon_record(0));
    end
    wait_input_idle(1.0e6);
    expect_overflow(1, "photons dropped at the count limit");
    apb_read(PHOTONS_ADDRESS, photons);
    $display("rics_photons_tb: %0d photons accepted, %0d of detector 0, PHOTONS rose by %0d", photons_accepted,
             unmasked_accepted, photons - base_photons);
    if (photons - base_photons != COUNT_LIMIT + 5) begin
      fail($sformatf("PHOTONS rose by %0d past the count limit, expected %0d", photons - base_photons,
                     COUNT_LIMIT + 5));
    end

    // the full pixel closes saturated, and the next one counts again
    photon_queue.push_back(marker_record(KIND_PIXEL));
    void'(send_photons(6, 50, 2));
    photon_queue.push_back(marker_record(KIND_PIXEL));
    photon_queue.push_back(marker_record(KIND_LINE));
    wait_pixel_words(2);
    apb_read(PHOTONS_ADDRESS, photons);
    apb_read(PIXELS_ADDRESS, pixels);
    if (pixel_words.size() != 2 || pixel_words[0][31:24] != 8'd255) begin
      fail($sformatf("%0d pixel words after the count limit, the first with count %0d", pixel_words.size(),
                     pixel_words.size() > 0 ? pixel_words[0][31:24] : 8'd0));
    end else if (photons - base_photons != COUNT_LIMIT + 5 + 32'(pixel_words[1][31:24])) begin
      fail($sformatf("PHOTONS rose by %0d, expected %0d with the %0d photons of the next pixel",
                     photons - base_photons, COUNT_LIMIT + 5 + pixel_words[1][31:24], pixel_words[1][31:24]));
    end
    if (pixels - base_pixels != 2) fail($sformatf("PIXELS rose by %0d, expected 2", pixels - base_pixels));
  endtask

  // Each test runs in a process of its own, since the simulator inlines every task into the process that calls it.
  event test_start;
  bit test_done;

  initial begin
    @(test_start);
    if (test_name == "mask_none") begin
      test_mask_none();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "mask_detector0") begin
      test_mask(1);
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "mask_detector1") begin
      test_mask(2);
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "mask_both") begin
      test_mask(3);
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "mask_change") begin
      test_mask_change();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_tdc") begin
      test_reset_tdc();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "count_limit") begin
      test_count_limit();
      test_done = 1;
    end
  end

  // main sequence
  initial begin
    real watchdog_ns;
    error_count = 0;
    test_done = 0;
    monitor_on = 0;
    clocks_set = 0;
    core_clock_on = 1;
    apb_clock_on = 1;
    apb_busy = 0;
    ph_valid = 1'b0;
    ph_data = 32'd0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    rst_core_n = 1'b1;
    rst_tdc_n = 1'b1;
    presetn = 1'b1;
    gap_percent = 10;
    ready_percent = 70;
    applied_mask = 0;
    landing_open = 0;
    photons_accepted = 0;
    unmasked_accepted = 0;
    pixels_sent = 0;
    photons_sent = 0;
    base_photons = 0;
    base_pixels = 0;
    photon_queue.delete();
    pixel_words.delete();
    count_low.delete();
    count_high.delete();

    if (!$value$plusargs("test=%s", test_name)) test_name = "mask_none";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    random_state = 32'h2545_F491;
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state * 33) ^ 32'(test_name[i]);
    if (random_state == 0) random_state = 1;
    void'(random_word());

    // clk_tdc and pclk slightly off nominal, so no two clocks keep a fixed phase
    tdc_period = 12.5 * (1.0 + (7 + random_below(30)) / 10000.0);
    apb_period = 20.0 * (1.0 - (5 + random_below(30)) / 10000.0);
    core_phase = (1 + random_below(999)) * core_period / 1000.0;
    tdc_phase = (1 + random_below(999)) * tdc_period / 1000.0;
    apb_phase = (1 + random_below(999)) * apb_period / 1000.0;
    $display("rics_photons_tb: test %s, periods %0.3f %0.4f %0.4f ns", test_name, core_period, tdc_period, apb_period);
    clocks_set = 1;

    watchdog_ns = test_name == "count_limit" ? 30.0e6 : 8.0e6;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "mask_none", "mask_detector0", "mask_detector1", "mask_both", "mask_change", "reset_tdc", "reset_apb",
      "count_limit": begin
        -> test_start;
        wait (test_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count > MAX_SHOWN_ERRORS) $display("rics_photons_tb: %0d more errors not shown", error_count - MAX_SHOWN_ERRORS);
    $display("rics_photons_tb: %0d errors", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
