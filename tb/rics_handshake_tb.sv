`timescale 1ns/1ps

module rics_handshake_tb;

  localparam bit [11:0] CONTROL_ADDRESS = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] PHOTONS_ADDRESS = 12'h010;
  localparam bit [11:0] LINES_VALID_ADDRESS = 12'h018;
  localparam bit [11:0] LINES_INVALID_ADDRESS = 12'h01C;
  localparam bit [11:0] TABLE_ADDRESS = 12'h800;

  localparam int ACCESS_TIMEOUT = 3;
  localparam int TDC_RESET = 8;
  localparam int CORE_RESET = 9;
  localparam int TDC_BLOCKED = 10;
  localparam int CONFIG_BUSY = 12;

  localparam bit [31:0] RUN_AND_PIXEL_OUT = 32'h3;

  localparam bit [1:0] KIND_PHOTON = 2'd0;
  localparam bit [1:0] KIND_PIXEL = 2'd1;
  localparam bit [1:0] KIND_LINE = 2'd2;
  localparam bit [1:0] TAG_PIXEL = 2'd0;
  localparam bit [1:0] TAG_LINE = 2'd1;

  localparam real APB_PERIOD = 20.0;
  localparam real TDC_PERIOD = 12.5;
  localparam real RESET_NS = 100.0;
  localparam int MAX_SHOWN_ERRORS = 40;
  localparam int STALLED_POINTS = 8;

  // Every rising edge of clk_tdc, at start and after each restart, lies 1.1 ns past a multiple of 2.5 ns after a
  // rising edge of pclk, so it never meets a pclk edge or a presetn edge of the sweeps.
  localparam real TDC_PHASE = 3.6;
  localparam real TDC_RESTART_DELAY = 3.6;
  localparam real CORE_PHASE = 1.7;

  // pclk and clk_tdc edges repeat every 100 ns
  localparam real FRAME_NS = 100.0;

  // Words of pixel markers taken just before the release of presetn may meet the CONTROL = 0 transfer in
  // clk_core, which the interface leaves open, so only markers taken earlier must have their words.
  localparam real WORD_MARGIN_NS = 40.0;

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
  string point_failure;
  bit [31:0] random_state;

  function automatic void fail(string message);
    error_count++;
    if (point_failure == "") point_failure = message;
    if (error_count <= MAX_SHOWN_ERRORS) $display("rics_handshake_tb: error at %0.3f ns: %s", $realtime, message);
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
  bit clocks_set;
  bit tdc_clock_on;

  initial begin
    pclk = 1'b0;
    wait (clocks_set);
    forever begin
      #(APB_PERIOD / 2.0);
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = 1'b0;
    end
  end

  // The enable is read just before each rising edge, so clearing it right after an edge makes that edge the
  // last one.
  initial begin
    clk_tdc = 1'b0;
    wait (clocks_set);
    #(TDC_PHASE);
    forever begin
      if (!tdc_clock_on) wait (tdc_clock_on);
      clk_tdc = 1'b1;
      #(TDC_PERIOD / 2.0);
      clk_tdc = 1'b0;
      #(TDC_PERIOD / 2.0);
    end
  end

  initial begin
    clk_core = 1'b0;
    wait (clocks_set);
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // photon port: pixels of 0 to 5 photons, one record a cycle
  bit stream_on;
  bit stream_lines;
  bit port_hold;
  int photons_left;
  int photons_in_pixel;
  int records_taken;
  bit [31:0] records_to_send [$];
  int pixel_expected [$];
  realtime pixel_taken_at [$];
  bit ready_watch;
  bit ready_dropped;

  function automatic bit [31:0] next_record();
    bit [31:0] record;
    record = random_word();
    if (photons_left > 0) begin
      record[31:30] = KIND_PHOTON;
      photons_left--;
    end else begin
      record[31:30] = KIND_PIXEL;
      photons_left = random_below(6);
      if (stream_lines && random_below(16) == 0) record[31:30] = KIND_LINE;
    end
    return record;
  endfunction

  always @(posedge clk_tdc) begin
    if (ph_valid && ph_ready) begin
      records_taken++;
      if (ph_data[31:30] == KIND_PHOTON) begin
        photons_in_pixel++;
      end else begin
        pixel_expected.push_back(photons_in_pixel);
        pixel_taken_at.push_back($realtime);
        photons_in_pixel = 0;
      end
    end
    if (ready_watch && !ph_ready && !ready_dropped) begin
      ready_dropped = 1;
      fail("ph_ready fell while presetn was low or before it, with RUN = 1 in both CONTROL writes");
    end
    if (port_hold) begin
      ph_valid <= 1'b0;
    end else if (ph_valid && !ph_ready) begin
      ph_valid <= 1'b1;
    end else if (stream_on) begin
      ph_valid <= 1'b1;
      ph_data <= next_record();
    end else if (records_to_send.size() > 0) begin
      ph_valid <= 1'b1;
      ph_data <= records_to_send.pop_front();
    end else begin
      ph_valid <= 1'b0;
    end
  end

  // result stream, counts of the pixel words in order
  int pixel_words [$];

  always @(posedge clk_core) begin
    if (res_valid && res_ready && res_tag == TAG_PIXEL) pixel_words.push_back(int'(res_data[31:24]));
  end

  // apb master
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error, output int wait_cycles);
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
      if (wait_cycles > 500) begin
        fail($sformatf("APB transfer to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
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

  task automatic apb_refused(input bit write, input bit [11:0] address, input bit [31:0] data, input string what);
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    apb_transfer(write, address, data, read_data, error, wait_cycles);
    if (!error || wait_cycles > 3) begin
      fail($sformatf("%s: pslverr %0d after %0d wait cycles, expected a refusal at once", what, error, wait_cycles));
    end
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
  endtask

  task automatic power_on();
    rst_core_n = 1'b1;
    rst_tdc_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 20);
    rst_core_n = 1'b1;
    #(7);
    rst_tdc_n = 1'b1;
    #(7);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    repeat (40) @(posedge clk_tdc);
  endtask

  // the first clk_tdc and clk_core edges after the CONTROL write, for the log
  realtime first_tdc_edge_at;
  realtime first_core_edge_at;

  function automatic string edge_distance(string clock, realtime edge_at);
    if (edge_at == 0) return $sformatf("before the first %s edge", clock);
    return $sformatf("%0.2f ns after the first %s edge", $realtime - edge_at, clock);
  endfunction

  // presetn falls offset_ns after a write of CONTROL with the value that both domains already hold. clk_tdc
  // keeps RUN until the CONTROL = 0 transfer after the release, and clk_core keeps PIXEL_OUT, so ph_ready stays
  // high and every pixel marker taken up to the release has its word, in order.
  task automatic presetn_point(real offset_ns, output bit passed, output string where);
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    int errors_before;
    realtime released_at;
    int required;
    int words_when_stopped;
    int records_when_stopped;
    errors_before = error_count;
    pixel_expected.delete();
    pixel_taken_at.delete();
    pixel_words.delete();
    photons_in_pixel = 0;
    photons_left = random_below(6);
    ready_dropped = 0;
    ready_watch = 1;
    stream_on = 1;
    repeat (12 + random_below(8)) @(posedge clk_tdc);

    apb_transfer(1, CONTROL_ADDRESS, RUN_AND_PIXEL_OUT, read_data, error, wait_cycles);
    if (error) fail("CONTROL write completed with pslverr");
    fork
      begin
        @(posedge clk_tdc);
        first_tdc_edge_at = $realtime;
      end
      begin
        @(posedge clk_core);
        first_core_edge_at = $realtime;
      end
    join_none
    first_tdc_edge_at = 0;
    first_core_edge_at = 0;
    #(offset_ns);
    presetn = 1'b0;
    where = $sformatf("presetn fell %0.2f ns after the write, %s, %s", offset_ns,
                      edge_distance("clk_tdc", first_tdc_edge_at), edge_distance("clk_core", first_core_edge_at));
    #(RESET_NS);
    presetn = 1'b1;
    released_at = $realtime;
    ready_watch = 0;

    // CONTROL is 0 after the release, and its transfer stops both domains
    apb_transfer(0, CONTROL_ADDRESS, 32'd0, read_data, error, wait_cycles);
    if (error || read_data != 0 || wait_cycles > 1) begin
      fail($sformatf("first CONTROL read after presetn: %h, pslverr %0d, %0d wait cycles", read_data, error,
                     wait_cycles));
    end
    wait_config_idle();
    #(100);
    words_when_stopped = pixel_words.size();
    records_when_stopped = records_taken;
    #(300);
    stream_on = 0;
    if (records_taken - records_when_stopped < 10) begin
      fail($sformatf("only %0d records taken in 300 ns with RUN = 0", records_taken - records_when_stopped));
    end
    #(200);
    if (pixel_words.size() != words_when_stopped) begin
      fail($sformatf("%0d pixel words after CONTROL = 0 reached both domains", pixel_words.size() - words_when_stopped));
    end

    required = 0;
    foreach (pixel_taken_at[index]) begin
      if (pixel_taken_at[index] <= released_at - WORD_MARGIN_NS) required = index + 1;
    end
    if (ready_dropped) where = {where, ": ph_ready fell"};
    if (pixel_words.size() < required) begin
      where = {where, $sformatf(": %0d of %0d pixel words", pixel_words.size(), required)};
      fail($sformatf("%0d pixel words, but %0d pixel markers were taken up to %0.0f ns before the release of presetn",
                     pixel_words.size(), required, WORD_MARGIN_NS));
    end
    if (pixel_words.size() > pixel_expected.size()) begin
      fail($sformatf("%0d pixel words for %0d pixel markers", pixel_words.size(), pixel_expected.size()));
    end
    foreach (pixel_words[index]) begin
      if (index < pixel_expected.size() && pixel_words[index] != pixel_expected[index]) begin
        fail($sformatf("pixel word %0d has count %0d, expected %0d", index, pixel_words[index],
                       pixel_expected[index]));
        break;
      end
    end
    passed = error_count == errors_before;

    configure(RUN_AND_PIXEL_OUT);
  endtask

  task automatic presetn_sweep(string side, real span_ns, real step_ns);
    int points;
    int failed;
    bit passed;
    string where;
    configure(RUN_AND_PIXEL_OUT);
    points = int'(span_ns / step_ns);
    failed = 0;
    for (int point = 0; point < points; point++) begin
      presetn_point(step_ns / 2.0 + point * step_ns, passed, where);
      if (!passed) begin
        failed++;
        $display("rics_handshake_tb: failed point: %s", where);
      end
    end
    $display("rics_handshake_tb: presetn swept over the %s edges, %0d of %0d points failed", side, failed, points);
  endtask

  // A TABLE read completes at P0 and clk_tdc stops stop_cycles of its cycles later. The write that follows
  // times out and blocks the handshake, and is performed when clk_tdc runs again restart_cycles pclk cycles
  // after the time-out, before TDC_BLOCKED clears.
  task automatic clock_stop_case(int stop_cycles, int restart_cycles, bit [8:0] entry);
    bit [11:0] address;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] refused_word;
    bit [31:0] read_data;
    bit [31:0] status;
    bit error;
    int wait_cycles;
    string where;
    address = TABLE_ADDRESS | {1'b0, entry, 2'b00};
    old_word = random_word();
    new_word = ~old_word;
    refused_word = old_word ^ 32'h00FF_FF00;
    where = $sformatf("stop %0d, restart %0d", stop_cycles, restart_cycles);
    apb_write(address, old_word);

    apb_transfer(0, address, 32'd0, read_data, error, wait_cycles);
    repeat (stop_cycles) @(posedge clk_tdc);
    tdc_clock_on = 0;
    if (error || read_data != old_word) begin
      fail($sformatf("%s: entry %h read %h, pslverr %0d, expected %h", where, entry, read_data, error, old_word));
    end

    apb_transfer(1, address, new_word, read_data, error, wait_cycles);
    if (!error || wait_cycles < 60 || wait_cycles > 70) begin
      fail($sformatf("%s: write with clk_tdc stopped ended after %0d wait cycles with pslverr %0d", where,
                     wait_cycles, error));
    end
    fork
      begin
        repeat (restart_cycles) @(posedge pclk);
        #(TDC_RESTART_DELAY);
        tdc_clock_on = 1;
      end
    join_none
    apb_read(STATUS_ADDRESS, status);
    if (!status[ACCESS_TIMEOUT] || !status[TDC_BLOCKED]) begin
      fail($sformatf("%s: STATUS %h after the time-out, ACCESS_TIMEOUT and TDC_BLOCKED expected", where, status));
    end
    if (restart_cycles >= 40) begin
      apb_refused(1, address, refused_word, {where, ": TABLE write while blocked"});
      apb_refused(0, address, 32'd0, {where, ": TABLE read while blocked"});
      apb_refused(0, PHOTONS_ADDRESS, 32'd0, {where, ": PHOTONS read while blocked"});
      apb_read(STATUS_ADDRESS, status);
      if (!status[TDC_BLOCKED]) fail($sformatf("%s: TDC_BLOCKED cleared while clk_tdc was stopped", where));
    end

    wait (tdc_clock_on);
    for (int poll = 0; poll < 30; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (!status[TDC_BLOCKED]) break;
    end
    if (status[TDC_BLOCKED]) fail($sformatf("%s: TDC_BLOCKED still set 30 STATUS reads after clk_tdc restarted", where));
    apb_read(address, read_data);
    if (read_data != new_word) begin
      fail($sformatf("%s: entry %h reads %h after the late write of %h (old %h, refused %h)", where, entry, read_data,
                     new_word, old_word, refused_word));
    end

    apb_write(STATUS_ADDRESS, 32'(1 << ACCESS_TIMEOUT));
    apb_read(STATUS_ADDRESS, status);
    if (status[ACCESS_TIMEOUT] || status[TDC_BLOCKED]) begin
      fail($sformatf("%s: STATUS %h after clearing ACCESS_TIMEOUT", where, status));
    end
  endtask

  task automatic test_clock_stop();
    int restarts [3];
    int errors_before;
    restarts = '{10, 40, 70};
    configure(0);
    for (int stop_cycles = 0; stop_cycles < 3; stop_cycles++) begin
      foreach (restarts[index]) begin
        errors_before = error_count;
        clock_stop_case(stop_cycles, restarts[index], 9'(37 + 51 * (3 * stop_cycles + index)));
        $display("rics_handshake_tb: clk_tdc stopped %0d edges after the read, restarted %0d pclk cycles after the time-out: %s",
                 stop_cycles, restarts[index], error_count == errors_before ? "pass" : "FAIL");
      end
    end
  endtask

  // domain reset against the end of an access
  bit pulse_core;
  real pulse_offset_ns;
  bit pulse_active;
  realtime setup_at;

  // Accesses of these sweeps start at the same place in the frame over which pclk and clk_tdc edges repeat, so
  // each point meets the same clk_tdc edges and only the reset moves.
  function automatic longint frame_phase_ps();
    return longint'(($realtime - APB_PERIOD / 2.0) * 1000.0) % longint'(FRAME_NS * 1000.0);
  endfunction

  // One access whose setup phase starts at the next pclk edge. With with_reset, rst_core_n or rst_tdc_n falls
  // offset_ns after that edge and is held for the minimum length.
  task automatic reset_access(bit with_reset, bit core, real offset_ns, bit write, bit [11:0] address,
                              bit [31:0] write_data, output bit [31:0] read_data, output bit error,
                              output real took_ns);
    int wait_cycles;
    @(posedge pclk);
    while (frame_phase_ps() != 0) @(posedge pclk);
    pulse_core = core;
    pulse_offset_ns = offset_ns;
    pulse_active = with_reset;
    fork
      begin
        @(posedge pclk);
        setup_at = $realtime;
        if (pulse_active) begin
          #(pulse_offset_ns);
          if (pulse_core) rst_core_n = 1'b0;
          else rst_tdc_n = 1'b0;
          #(RESET_NS);
          if (pulse_core) rst_core_n = 1'b1;
          else rst_tdc_n = 1'b1;
          pulse_active = 0;
        end
      end
    join_none
    apb_transfer(write, address, write_data, read_data, error, wait_cycles);
    took_ns = $realtime - setup_at;
  endtask

  // After the release, pclk sees the domain running again and sends CONTROL again.
  task automatic wait_recovered(int reset_bit, string where);
    bit [31:0] status;
    wait (!pulse_active);
    for (int poll = 0; poll < 50; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (!status[reset_bit]) break;
    end
    if (status[reset_bit]) fail($sformatf("%s: STATUS %h 50 reads after the release", where, status));
    wait_config_idle();
  endtask

  function automatic string reset_place(string reset_name, real offset_ns, real ready_ns);
    return $sformatf("%s fell %0.2f ns after the setup edge (%0.2f ns from apb_pready of the reference access)",
                     reset_name, offset_ns, offset_ns - ready_ns);
  endfunction

  // A TABLE write refused since RUN is 1 never lands, whatever the reset does to its completion.
  task automatic refused_write_point(bit [11:0] address, bit [31:0] known, real offset_ns, real ready_ns);
    string where;
    bit [31:0] read_data;
    bit [31:0] new_word;
    bit error;
    real took_ns;
    new_word = ~known;
    configure(32'h1);
    reset_access(1, 0, offset_ns, 1, address, new_word, read_data, error, took_ns);
    where = reset_place("rst_tdc_n", offset_ns, ready_ns);
    if (!error) fail($sformatf("TABLE write of %h with RUN = 1, %s: completed after %0.1f ns with pslverr 0", new_word,
                               where, took_ns));

    // At most points CONTROL = 0 is written while rst_tdc_n is still low, so the transfer after the release already
    // carries RUN = 0.
    apb_write(CONTROL_ADDRESS, 32'd0);
    wait_recovered(TDC_RESET, where);
    apb_read(address, read_data);
    if (read_data != known) begin
      fail($sformatf("TABLE entry %h reads %h after a refused write of %h, %s, expected %h", address[10:2],
                     read_data, new_word, where, known));
      apb_write(address, known);
    end
  endtask

  // table read with RUN = 0
  task automatic table_read_point(bit [11:0] address, bit [31:0] known, real offset_ns, real ready_ns);
    string where;
    bit [31:0] read_data;
    bit error;
    real took_ns;
    reset_access(1, 0, offset_ns, 0, address, 32'd0, read_data, error, took_ns);
    where = reset_place("rst_tdc_n", offset_ns, ready_ns);
    if (!error && read_data != known) begin
      fail($sformatf("TABLE read of entry %h, %s: completed after %0.1f ns with %h and pslverr 0, entry holds %h",
                     address[10:2], where, took_ns, read_data, known));
    end
    wait_recovered(TDC_RESET, where);

    apb_read(address, read_data);
    if (read_data != known) begin
      fail($sformatf("TABLE entry %h reads %h after the reset, %s, expected %h", address[10:2], read_data, where,
                     known));
      apb_write(address, known);
    end
  endtask

  // Empty lines are invalid, so line markers alone give LINES_INVALID a known value that is not 0.
  task automatic send_empty_lines(output bit [31:0] count);
    bit [31:0] previous;
    bit [31:0] wanted;
    int lines;
    apb_read(LINES_INVALID_ADDRESS, previous);
    lines = 1 + random_below(4);
    repeat (lines) records_to_send.push_back({KIND_LINE, 30'(random_word())});
    wanted = previous + 32'(lines);
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(LINES_INVALID_ADDRESS, count);
      if (count == wanted) return;
    end
    fail($sformatf("LINES_INVALID reads %h, expected %h after %0d line markers", count, wanted, lines));
  endtask

  // A counter read returns the value from before the reset, which clears the counter, or is refused.
  task automatic counter_read_point(real offset_ns, real ready_ns);
    string where;
    bit [31:0] previous;
    bit [31:0] read_data;
    bit error;
    real took_ns;
    send_empty_lines(previous);
    reset_access(1, 1, offset_ns, 0, LINES_INVALID_ADDRESS, 32'd0, read_data, error, took_ns);
    where = reset_place("rst_core_n", offset_ns, ready_ns);
    if (!error && read_data != previous) begin
      fail($sformatf("LINES_INVALID read, %s: completed after %0.1f ns with %h and pslverr 0, counter was %h", where,
                     took_ns, read_data, previous));
    end
    wait_recovered(CORE_RESET, where);
  endtask

  // The sweep runs from four pclk cycles before the end of an access without reset to one cycle after it.
  task automatic result_sweep(int part, string what, bit [11:0] address, bit [31:0] known);
    bit [31:0] read_data;
    bit error;
    real ready_ns;
    real step_ns;
    real first_ns;
    int points;
    int failed;
    int errors_before;
    step_ns = 0.5;
    case (part)
      0: begin
        configure(0);
        apb_write(address, known);
        configure(32'h1);
        reset_access(0, 0, 0.0, 1, address, ~known, read_data, error, ready_ns);
        if (!error) fail("TABLE write with RUN = 1 completed without pslverr");
      end
      1: begin
        configure(0);
        apb_write(address, known);
        reset_access(0, 0, 0.0, 0, address, 32'd0, read_data, error, ready_ns);
        if (error || read_data != known) begin
          fail($sformatf("TABLE read %h, pslverr %0d, expected %h", read_data, error, known));
        end
      end
      default: begin
        configure(32'h1);
        send_empty_lines(known);
        reset_access(0, 1, 0.0, 0, address, 32'd0, read_data, error, ready_ns);
        if (error || read_data != known) begin
          fail($sformatf("LINES_INVALID read %h, pslverr %0d, expected %h", read_data, error, known));
        end
      end
    endcase

    first_ns = ready_ns - 4 * APB_PERIOD + step_ns / 2.0;
    points = int'(5 * APB_PERIOD / step_ns);
    failed = 0;
    for (int point = 0; point < points; point++) begin
      errors_before = error_count;
      point_failure = "";
      case (part)
        0: refused_write_point(address, known, first_ns + point * step_ns, ready_ns);
        1: table_read_point(address, known, first_ns + point * step_ns, ready_ns);
        default: counter_read_point(first_ns + point * step_ns, ready_ns);
      endcase
      if (error_count != errors_before) begin
        failed++;
        $display("rics_handshake_tb: failed point: %s", point_failure);
      end
    end
    $display("rics_handshake_tb: %s, apb_pready %0.1f ns after the setup edge without reset, %0d of %0d points failed",
             what, ready_ns, failed, points);
  endtask

  task automatic test_reset_results();
    bit [31:0] known;
    known = random_word() | 32'h0100_0100;
    result_sweep(0, "rst_tdc_n swept across a TABLE write refused with RUN = 1", TABLE_ADDRESS | 12'h294, known);
    known = random_word() | 32'h0100_0100;
    result_sweep(1, "rst_tdc_n swept across a TABLE read", TABLE_ADDRESS | 12'h5A8, known);
    result_sweep(2, "rst_core_n swept across a LINES_INVALID read", LINES_INVALID_ADDRESS, 32'd0);
  endtask

  // rst_core_n with the result stream stalled
  bit capture_on;
  bit [33:0] captured_words [$];

  always @(posedge clk_core) begin
    if (capture_on && res_valid && res_ready) captured_words.push_back({res_tag, res_data});
  end

  // res_ready is held low until the pixel FIFO is full and ph_ready has been low for 40 clk_tdc cycles, so words
  // wait in the engine when rst_core_n falls. The reset clears the line ring and the open line, and the records
  // accepted before it are discarded with the FIFO, so no word may follow the release and LINES_INVALID must read
  // 0 until new records arrive. A line marker, a line of 256 pixels and a second line marker must then give
  // exactly their own words.
  task automatic stalled_reset_point(real offset_ns, bit late_ready, output string where);
    bit [31:0] value;
    bit [33:0] word;
    bit [33:0] wanted;
    int low_cycles;
    int photons;
    int counts [$];
    where = $sformatf("rst_core_n fell %0.2f ns after a clk_core edge, res_ready rose %0s", offset_ns,
                      late_ready ? "500 ns after the release" : "at the release");

    @(posedge clk_core);
    #(1.0);
    res_ready = 1'b0;
    photons_left = random_below(6);
    stream_on = 1;
    low_cycles = 0;
    for (int cycle = 0; cycle < 5000 && low_cycles < 40; cycle++) begin
      @(posedge clk_tdc);
      low_cycles = ph_ready ? 0 : low_cycles + 1;
    end
    if (low_cycles < 40) fail($sformatf("%s: ph_ready never stayed low with res_ready low", where));
    stream_on = 0;
    port_hold = 1;

    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b0;
    #(RESET_NS);
    captured_words.delete();
    capture_on = 1;
    rst_core_n = 1'b1;
    if (late_ready) #(500.0);
    res_ready = 1'b1;
    wait_recovered(CORE_RESET, where);
    repeat (40) @(posedge clk_tdc);
    if (!ph_ready) fail($sformatf("%s: ph_ready still low after the recovery", where));
    if (captured_words.size() != 0) begin
      fail($sformatf("%s: result word with tag %0d and data %h after the release before any new record, %0d in all",
                     where, captured_words[0][33:32], captured_words[0][31:0], captured_words.size()));
    end
    apb_read(LINES_INVALID_ADDRESS, value);
    if (value != 0) fail($sformatf("%s: LINES_INVALID reads %0d after the reset, before any new record", where, value));
    apb_read(LINES_VALID_ADDRESS, value);
    if (value != 0) fail($sformatf("%s: LINES_VALID reads %0d after the reset, before any new record", where, value));

    captured_words.delete();
    records_to_send.push_back({KIND_LINE, 30'(random_word())});
    for (int pixel = 0; pixel < 256; pixel++) begin
      photons = random_below(3);
      repeat (photons) records_to_send.push_back({KIND_PHOTON, 30'(random_word())});
      records_to_send.push_back({KIND_PIXEL, 30'(random_word())});
      counts.push_back(photons);
    end
    records_to_send.push_back({KIND_LINE, 30'(random_word())});
    port_hold = 0;
    for (int wait_step = 0; wait_step < 400 && captured_words.size() < 258; wait_step++) #(100.0);
    #(500.0);
    capture_on = 0;

    if (captured_words.size() != 258) begin
      fail($sformatf("%s: %0d result words for two line markers and 256 pixels, expected 258", where,
                     captured_words.size()));
    end
    foreach (captured_words[index]) begin
      word = captured_words[index];
      if (index == 0) wanted = {TAG_LINE, 32'd0};
      else if (index == 257) wanted = {TAG_LINE, 1'b1, 22'd0, 9'd256};
      else if (index < 257) wanted = {TAG_PIXEL, 8'(counts[index - 1]), word[23:0]};
      else wanted = 34'd0;
      if (word != wanted) begin
        fail($sformatf("%s: word %0d after the reset has tag %0d and data %h, expected tag %0d and data %h", where,
                       index, word[33:32], word[31:0], wanted[33:32], wanted[31:0]));
        break;
      end
    end
    apb_read(LINES_INVALID_ADDRESS, value);
    if (value != 1) fail($sformatf("%s: LINES_INVALID reads %0d after one empty line, expected 1", where, value));
    apb_read(LINES_VALID_ADDRESS, value);
    if (value != 1) fail($sformatf("%s: LINES_VALID reads %0d after one line of 256 pixels, expected 1", where, value));
  endtask

  task automatic test_core_reset_stalled();
    int failed;
    int errors_before;
    string where;
    configure(RUN_AND_PIXEL_OUT);
    stream_lines = 1;
    failed = 0;
    for (int point = 0; point < STALLED_POINTS; point++) begin
      errors_before = error_count;
      stalled_reset_point(0.4 + point * core_period / STALLED_POINTS, point % 2 == 1, where);
      if (error_count != errors_before) begin
        failed++;
        $display("rics_handshake_tb: failed point: %s", where);
      end
    end
    $display("rics_handshake_tb: rst_core_n with the result stream stalled, %0d of %0d points failed", failed,
             STALLED_POINTS);
  endtask

  // Each test runs in a process of its own, since the simulator inlines every task into the process that calls it.
  event test_start;
  bit test_done;

  initial begin
    @(test_start);
    if (test_name == "presetn_run") begin
      presetn_sweep("clk_tdc", 4 * TDC_PERIOD, 0.5);
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "presetn_pixel_out") begin
      presetn_sweep("clk_core", 4 * core_period, 0.25);
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "clock_stop") begin
      test_clock_stop();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_results") begin
      test_reset_results();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "core_reset_stalled") begin
      test_core_reset_stalled();
      test_done = 1;
    end
  end

  // main sequence
  initial begin
    error_count = 0;
    test_done = 0;
    clocks_set = 0;
    tdc_clock_on = 1;
    stream_on = 0;
    stream_lines = 0;
    port_hold = 0;
    capture_on = 0;
    ready_watch = 0;
    ready_dropped = 0;
    records_taken = 0;
    photons_left = 0;
    photons_in_pixel = 0;
    ph_valid = 1'b0;
    ph_data = 32'd0;
    res_ready = 1'b1;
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
    pulse_active = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "presetn_run";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    random_state = 32'h6C07_8965;
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state * 33) ^ 32'(test_name[i]);
    if (random_state == 0) random_state = 1;
    void'(random_word());
    $display("rics_handshake_tb: test %s, clk_core period %0.3f ns", test_name, core_period);
    clocks_set = 1;

    fork
      begin
        #(2.0e6);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "presetn_run", "presetn_pixel_out", "clock_stop", "reset_results", "core_reset_stalled": begin
        -> test_start;
        wait (test_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count > MAX_SHOWN_ERRORS) $display("rics_handshake_tb: %0d more errors not shown", error_count - MAX_SHOWN_ERRORS);
    $display("rics_handshake_tb: %0d errors", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
