`timescale 1ns/1ps

// weight table reads, counted only by the checker that tb/rics_mask_tb.sv binds into the macro
package rics_tb_probe;
  longint table_reads;
endpackage

module rics_tb;

  localparam bit [11:0] CONTROL_ADDRESS = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] INFO_ADDRESS = 12'h008;
  localparam bit [11:0] PHOTONS_ADDRESS = 12'h010;
  localparam bit [11:0] PIXELS_ADDRESS = 12'h014;
  localparam bit [11:0] LINES_VALID_ADDRESS = 12'h018;
  localparam bit [11:0] LINES_INVALID_ADDRESS = 12'h01C;
  localparam bit [11:0] WINDOWS_ADDRESS = 12'h020;
  localparam bit [11:0] TABLE_ADDRESS = 12'h800;

  localparam int WINDOW_LOST = 0;
  localparam int PHOTON_OVERFLOW = 1;
  localparam int LINE_LONG = 2;
  localparam int ACCESS_TIMEOUT = 3;
  localparam int TDC_RESET = 8;
  localparam int CORE_RESET = 9;
  localparam int TDC_BLOCKED = 10;
  localparam int CORE_BLOCKED = 11;
  localparam int CONFIG_BUSY = 12;

  localparam bit [1:0] KIND_PHOTON = 2'd0;
  localparam bit [1:0] KIND_PIXEL = 2'd1;
  localparam bit [1:0] KIND_LINE = 2'd2;
  localparam bit [1:0] KIND_FRAME = 2'd3;

  localparam bit [1:0] TAG_PIXEL = 2'd0;
  localparam bit [1:0] TAG_LINE = 2'd1;
  localparam bit [1:0] TAG_FRAME = 2'd2;
  localparam bit [1:0] TAG_LAG = 2'd3;

  localparam int RESET_NS = 100;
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
  int seed;
  bit [31:0] random_state;
  int error_count;
  bit monitor_on;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_SHOWN_ERRORS) begin
      $display("rics_tb: error at %0.3f ns: %s", $realtime, message);
    end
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
  bit tdc_clock_on;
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
      if (!tdc_clock_on) wait (tdc_clock_on);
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

  // reference model state
  bit [31:0] table_copy [512];
  bit model_run;
  bit model_pixel_out;
  int model_frames;
  int running_count;
  longint running_a;
  longint running_b;
  int line_pixels;
  int line_a [256];
  int line_b [256];
  int history_count;
  bit history_valid [16];
  int history_a [16][256];
  int history_b [16][256];
  int frame_lines;
  bit window_open;
  int window_size;
  int window_frames;
  bit window_has_lines;
  longint sum_aa [512];
  longint sum_bb [512];
  longint sum_ab [512];
  bit loose_frame_end;
  longint model_records;
  longint model_photons;
  longint model_pixels;
  longint model_lines_valid;
  longint model_lines_invalid;
  bit expect_window_lost;
  bit expect_photon_overflow;
  bit expect_line_long;

  // expected and observed results
  bit [33:0] expected_stream [$];
  bit [33:0] expected_stream_mask [$];
  bit [31:0] expected_lags [$];
  longint expected_window_closing [$];
  longint stream_expected_total;
  longint stream_seen_total;
  bit stream_hold;
  bit hold_pixel_check;
  bit hold_zero_pixel_check;
  bit [11:0] hold_pixel_a;
  int lag_position;
  bit lag_in_dump;
  int last_lag_address;
  int lag_mismatches;
  longint dumps_seen;
  longint lag_words_seen;
  longint stream_words_seen;
  realtime last_result_time;
  bit [33:0] stream_log [$];
  bit stream_logging;
  longint line_end_cycles [$];
  longint line_end_stalls [$];

  // detector mask programs
  localparam bit [7:0] OP_RECORD = 8'h00;
  localparam bit [7:0] OP_REPEAT = 8'h01;
  localparam bit [7:0] OP_CONTROL = 8'h02;
  localparam bit [7:0] OP_CONTROL_LIVE = 8'h03;
  localparam bit [7:0] OP_WRITE_ASYNC = 8'h04;
  localparam bit [7:0] OP_WAIT_QUEUE = 8'h05;
  localparam bit [7:0] OP_DRAIN = 8'h06;
  localparam bit [7:0] OP_HOLD = 8'h07;
  localparam bit [7:0] OP_RESET = 8'h08;
  localparam bit [7:0] OP_SNAPSHOT = 8'h09;
  localparam bit [7:0] OP_PHOTONS = 8'h0A;
  localparam bit [7:0] OP_PIXELS = 8'h0B;
  localparam bit [7:0] OP_READS_MIN = 8'h0C;
  localparam bit [7:0] OP_READS_MAX = 8'h0D;
  localparam bit [7:0] OP_STATUS = 8'h0E;
  localparam bit [7:0] OP_CONTROL_READ = 8'h0F;
  localparam bit [7:0] OP_TABLE_READ = 8'h10;
  localparam bit [7:0] OP_TRAFFIC = 8'h11;
  localparam bit [7:0] OP_END = 8'h12;
  localparam int PROGRAM_SIZE = 8192;
  localparam int EXPECTED_SIZE = 2048;
  localparam int SPLIT_SIZE = 4096;
  localparam int MOST_OPEN_PIXELS = 64;
  localparam string MASK_VECTORS = "tb/mask_vectors/";

  bit [39:0] program_words [PROGRAM_SIZE];
  bit [35:0] lower_words [EXPECTED_SIZE];
  bit [35:0] upper_words [EXPECTED_SIZE];
  bit [32:0] split_words [SPLIT_SIZE];
  int split_start [MOST_OPEN_PIXELS];
  int split_count [MOST_OPEN_PIXELS];
  int open_pixels_expected;
  int open_pixels_seen;
  int program_length;
  int expected_total;
  int expected_index;
  bit mask_program_on;
  bit count_reads;
  bit [31:0] async_control;
  bit [31:0] base_photons;
  bit [31:0] base_pixels;
  longint base_reads;

  // port state
  bit [31:0] photon_queue [$];
  longint flood_left;
  bit [31:0] flood_record;
  int photon_gap_percent;
  bit photon_pause;
  bit counting_photons;
  int photons_counted;
  longint tdc_cycle;
  longint core_cycle;
  longint photon_stall_cycles;
  int core_reset_tdc_edges;
  bit ready_watch;
  int ready_watch_edges;
  int ready_mode;
  int ready_percent;
  bit [31:0] ready_pattern;
  int ready_pattern_length;
  int ready_pattern_position;
  int ready_force_edges;
  bit result_stalled;
  bit [31:0] stalled_data;
  bit [1:0] stalled_tag;
  bit apb_busy;
  bit [31:0] control_value;
  bit [31:0] vector_lags [$];
  bit vector_lag_logging;
  bit [31:0] vector_records [262144];
  bit [33:0] vector_pixels [262144];
  bit [33:0] vector_lag_words [65536];
  bit [31:0] vector_weights [512];
  bit [31:0] vector_sizes [16];
  bit cut_done;
  int resets_done;
  realtime reset_fall_time [3];
  bit trace;
  bit head_at_reset;
  bit sentinel_armed;
  bit sentinel_seen;
  bit [31:0] last_line_end;
  bit [31:0] previous_line_end;

  function automatic int saturate_component(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic void push_stream(bit [1:0] tag, bit [31:0] data, bit [31:0] mask);
    expected_stream.push_back({tag, data});
    expected_stream_mask.push_back({2'b11, mask});
    stream_expected_total++;
  endfunction

  function automatic void clear_running_pixel();
    running_count = 0;
    running_a = 0;
    running_b = 0;
  endfunction

  function automatic void clear_window_sums();
    for (int lag = 0; lag < 512; lag++) begin
      sum_aa[lag] = 0;
      sum_bb[lag] = 0;
      sum_ab[lag] = 0;
    end
  endfunction

  function automatic void correlate_line(int index);
    int reference_slot;
    int lagged_slot;
    longint aa;
    longint bb;
    longint ab;
    reference_slot = index % 16;
    for (int r = 0; r < 16; r++) begin
      if (r > index) break;
      lagged_slot = (index - r) % 16;
      if (!history_valid[lagged_slot]) continue;
      for (int c = 0; c < 32; c++) begin
        aa = 0;
        bb = 0;
        ab = 0;
        for (int x = 0; x + c < 256; x++) begin
          aa += longint'(history_a[reference_slot][x]) * longint'(history_a[lagged_slot][x + c]);
          bb += longint'(history_b[reference_slot][x]) * longint'(history_b[lagged_slot][x + c]);
          ab += longint'(history_a[reference_slot][x]) * longint'(history_b[lagged_slot][x + c]);
        end
        sum_aa[r * 32 + c] += aa;
        sum_bb[r * 32 + c] += bb;
        sum_ab[r * 32 + c] += ab;
      end
    end
  endfunction

  function automatic void push_dump();
    bit [154:0] packed_lag;
    bit [47:0] aa;
    bit [47:0] bb;
    bit [47:0] ab;
    for (int lag = 0; lag < 512; lag++) begin
      aa = sum_aa[lag][47:0];
      bb = sum_bb[lag][47:0];
      ab = sum_ab[lag][47:0];
      packed_lag = {9'(lag), 2'b00, bb, ab, aa};
      for (int k = 0; k < 5; k++) begin
        expected_lags.push_back({k == 0, packed_lag[154 - 31 * k -: 31]});
      end
    end
    if (model_pixel_out) begin
      expected_window_closing.push_back(stream_expected_total - 1);
    end else begin
      expected_window_closing.push_back(-1);
    end
  endfunction

  function automatic void close_line(bit closed_invalid);
    bit valid;
    int slot;
    valid = (line_pixels == 256) && !closed_invalid;
    if (line_pixels > 256) expect_line_long = 1;
    if (model_pixel_out) begin
      push_stream(TAG_LINE, {valid, 22'd0, 9'(line_pixels > 511 ? 511 : line_pixels)}, 32'hFFFF_FFFF);
    end
    if (valid) model_lines_valid++;
    else model_lines_invalid++;
    frame_lines++;
    slot = history_count % 16;
    history_valid[slot] = valid;
    for (int x = 0; x < 256; x++) begin
      history_a[slot][x] = x < line_pixels ? line_a[x] : 0;
      history_b[slot][x] = x < line_pixels ? line_b[x] : 0;
    end
    if (window_open) begin
      window_has_lines = 1;
      if (valid) correlate_line(history_count);
    end
    history_count++;
    line_pixels = 0;
  endfunction

  function automatic void close_pixel();
    int count;
    int a;
    int b;
    count = running_count > 255 ? 255 : running_count;
    a = saturate_component(running_a);
    b = saturate_component(running_b);
    model_pixels++;
    if (line_pixels < 256) begin
      line_a[line_pixels] = a;
      line_b[line_pixels] = b;
    end
    line_pixels++;
    if (model_pixel_out) begin
      push_stream(TAG_PIXEL, {8'(count), 12'(b), 12'(a)}, 32'hFFFF_FFFF);
    end
    clear_running_pixel();
  endfunction

  function automatic void close_frame();
    bit closes;
    closes = 0;
    if (window_open) begin
      window_frames++;
      closes = window_frames == window_size;
    end
    if (model_pixel_out) begin
      push_stream(TAG_FRAME, {closes, 15'd0, 16'(frame_lines > 65535 ? 65535 : frame_lines)},
                  loose_frame_end ? 32'hFFFF_0000 : 32'hFFFF_FFFF);
    end
    loose_frame_end = 0;
    if (closes) begin
      push_dump();
      clear_window_sums();
    end
    if (closes || !window_open) begin
      window_open = 1;
      window_size = model_frames;
      window_frames = 0;
      window_has_lines = 0;
    end
    frame_lines = 0;
    history_count = 0;
  endfunction

  function automatic void model_record(bit [31:0] record);
    int entry;
    if (!model_run) return;
    model_records++;
    case (record[31:30])
      KIND_PHOTON: begin
        model_photons++;
        if (running_count < (1 << 20)) begin
          entry = int'(record[8:0]);
          running_count++;
          running_a += longint'($signed(table_copy[entry][11:0]));
          running_b += longint'($signed(table_copy[entry][23:12]));
        end else begin
          expect_photon_overflow = 1;
        end
      end
      KIND_PIXEL: close_pixel();
      KIND_LINE: begin
        clear_running_pixel();
        close_line(0);
      end
      default: begin
        clear_running_pixel();
        if (line_pixels > 0) close_line(1);
        close_frame();
      end
    endcase
  endfunction

  function automatic void model_stop();
    clear_running_pixel();
    if (line_pixels > 0) close_line(1);
    if (window_open && window_has_lines) expect_window_lost = 1;
    window_open = 0;
    clear_window_sums();
    history_count = 0;
    frame_lines = 0;
    loose_frame_end = 1;
  endfunction

  // start again from a known state after a reset that cut traffic
  function automatic void model_resync(bit open_window);
    clear_running_pixel();
    line_pixels = 0;
    history_count = 0;
    frame_lines = 0;
    window_open = open_window;
    window_size = model_frames;
    window_frames = 0;
    window_has_lines = 0;
    clear_window_sums();
    stream_seen_total += expected_stream.size();
    expected_stream.delete();
    expected_stream_mask.delete();
    expected_lags.delete();
    expected_window_closing.delete();
    loose_frame_end = 1;
  endfunction

  // a reset falling on a clock edge is judged from the next edge
  function automatic void set_reset(int which, bit level);
    if (!level) reset_fall_time[which] = $realtime;
    case (which)
      0: rst_tdc_n = level;
      1: rst_core_n = level;
      default: presetn = level;
    endcase
  endfunction

  // result stream checks
  function automatic void check_dump_start();
    longint closing;
    if (expected_window_closing.size() == 0) return;
    closing = expected_window_closing.pop_front();
    if (closing >= 0 && stream_seen_total <= closing) begin
      fail("first correlation word of a window came before its closing frame end word");
    end
  endfunction

  function automatic void take_lag_word(bit [31:0] data);
    int address;
    int expected_address;
    bit [31:0] expected;
    lag_words_seen++;
    if (data[31]) begin
      if (lag_position >= 1 && lag_position <= 4) begin
        fail($sformatf("lag %0d ended after %0d words", last_lag_address, lag_position));
      end
      address = int'(data[30:22]);
      if (data[21:20] != 2'b00) fail($sformatf("lag %0d: bits 21:20 of word 0 are not zero", address));
      expected_address = lag_in_dump ? last_lag_address + 1 : 0;
      if (address != expected_address) begin
        fail($sformatf("lag address %0d where %0d was due", address, expected_address));
      end
      if (address == 0 && !stream_hold) check_dump_start();
      lag_in_dump = 1;
      last_lag_address = address;
      lag_position = 1;
    end else begin
      if (lag_position < 1 || lag_position > 4) begin
        fail($sformatf("correlation word %h without a lag start", data));
      end else begin
        lag_position++;
      end
    end
    if (!stream_hold) begin
      if (expected_lags.size() == 0) begin
        fail($sformatf("unexpected correlation word %h", data));
      end else begin
        expected = expected_lags.pop_front();
        if (expected != data) begin
          lag_mismatches++;
          if (lag_mismatches <= 8) begin
            fail($sformatf("lag %0d word %0d: expected %h, seen %h", last_lag_address, lag_position - 1,
                           expected, data));
          end else begin
            error_count++;
          end
        end
      end
    end
    if (lag_position == 5 && last_lag_address == 511) begin
      dumps_seen++;
      lag_in_dump = 0;
      lag_position = 0;
    end
  endfunction

  function automatic void take_stream_word(bit [1:0] tag, bit [31:0] data);
    bit [33:0] expected;
    bit [33:0] mask;
    stream_words_seen++;
    if (lag_position >= 1 && lag_position <= 4) fail("pixel stream word inside the five words of a lag");
    if (tag == TAG_LINE) begin
      previous_line_end = last_line_end;
      last_line_end = data;
      line_end_cycles.push_back(core_cycle);
      line_end_stalls.push_back(photon_stall_cycles);
    end
    if (stream_logging) stream_log.push_back({tag, data});
    if (stream_hold) begin
      if (sentinel_armed && tag == TAG_LINE && data == {1'b0, 22'd0, 9'd4} && previous_line_end == {1'b0, 22'd0, 9'd3}) begin
        sentinel_seen = 1;
      end
      if (hold_pixel_check && tag == TAG_PIXEL && data[11:0] != hold_pixel_a) begin
        fail($sformatf("pixel A %0d filtered with a table written while binning", $signed(data[11:0])));
      end
      if (hold_zero_pixel_check && tag == TAG_PIXEL && data != 32'd0) begin
        fail($sformatf("pixel word %h after rst_core_n holds photons accepted before it", data));
      end
      return;
    end
    if (mask_program_on) begin
      take_mask_word(tag, data);
      return;
    end
    if (expected_stream.size() == 0) begin
      fail($sformatf("unexpected result word tag %0d data %h", tag, data));
      return;
    end
    expected = expected_stream.pop_front();
    mask = expected_stream_mask.pop_front();
    stream_seen_total++;
    if (({tag, data} & mask) != (expected & mask)) begin
      fail($sformatf("pixel stream word %0d: expected tag %0d data %h, seen tag %0d data %h",
                     stream_seen_total - 1, expected[33:32], expected[31:0], tag, data));
    end
  endfunction

  function automatic bit next_ready();
    bit ready;
    if (ready_force_edges > 0) begin
      ready_force_edges--;
      return 1;
    end
    case (ready_mode)
      0: ready = 1;
      1: ready = random_below(100) < ready_percent;
      default: begin
        ready = ready_pattern[ready_pattern_position];
        ready_pattern_position = (ready_pattern_position + 1) % ready_pattern_length;
      end
    endcase
    return ready;
  endfunction

  // result port
  always @(posedge clk_core) begin
    core_cycle++;
    if (monitor_on) begin
      if (!rst_core_n) begin
        if (res_valid && $realtime > reset_fall_time[1]) fail("res_valid high while rst_core_n is low");
        result_stalled = 0;
      end else begin
        if (result_stalled && (!res_valid || res_data != stalled_data || res_tag != stalled_tag)) begin
          fail("result word changed or was withdrawn while res_ready was low");
        end
        if (res_valid && res_ready) begin
          if (trace) $display("rics_tb: %0.3f ns result tag %0d data %h", $realtime, res_tag, res_data);
          last_result_time = $realtime;
          if (res_tag == TAG_LAG) take_lag_word(res_data);
          else take_stream_word(res_tag, res_data);
        end
        result_stalled = res_valid && !res_ready;
        stalled_data = res_data;
        stalled_tag = res_tag;
      end
    end
    res_ready <= next_ready();
  end

  // photon port
  always @(posedge clk_tdc) begin
    tdc_cycle++;
    if (monitor_on) begin
      if (!rst_tdc_n && ph_ready && $realtime > reset_fall_time[0]) fail("ph_ready high while rst_tdc_n is low");
      if (!rst_core_n) begin
        if ($realtime > reset_fall_time[1]) core_reset_tdc_edges++;
        if (core_reset_tdc_edges > 4 && ph_ready) fail("ph_ready high while rst_core_n is low");
      end else begin
        core_reset_tdc_edges = 0;
      end
      if (ready_watch && rst_tdc_n && rst_core_n) begin
        if (ph_ready) begin
          ready_watch = 0;
        end else begin
          ready_watch_edges++;
          if (ready_watch_edges > 20) begin
            fail("ph_ready did not rise within 20 clk_tdc cycles of a reset release");
            ready_watch = 0;
          end
        end
      end
      if (ph_valid && !ph_ready) photon_stall_cycles++;
      if (ph_valid && ph_ready) begin
        model_record(ph_data);
        if (counting_photons && ph_data[31:30] == KIND_PHOTON) photons_counted++;
        if (photon_queue.size() > 0) void'(photon_queue.pop_front());
      end
    end
    if (ph_valid && !ph_ready) begin
      ph_valid <= 1'b1;
    end else if (photon_queue.size() > 0 && !photon_pause &&
                 (photon_gap_percent == 0 || random_below(100) >= photon_gap_percent)) begin
      ph_valid <= 1'b1;
      ph_data <= photon_queue[0];
    end else if (flood_left > 0) begin
      ph_valid <= 1'b1;
      ph_data <= flood_record;
      flood_left--;
    end else begin
      ph_valid <= 1'b0;
    end
  end

  // reset edges
  always @(negedge rst_core_n) begin
    if (monitor_on) begin
      lag_position = 0;
      lag_in_dump = 0;
      result_stalled = 0;
      expected_lags.delete();
      expected_window_closing.delete();
      model_lines_valid = 0;
      model_lines_invalid = 0;
      dumps_seen = 0;
      #0.001;
      if (res_valid) fail("res_valid did not fall at once with rst_core_n");
    end
  end

  always @(negedge rst_tdc_n) begin
    if (monitor_on) begin
      model_records = 0;
      model_photons = 0;
      model_pixels = 0;
      #0.001;
      if (ph_ready) fail("ph_ready did not fall at once with rst_tdc_n");
    end
  end

  always @(negedge presetn) begin
    if (monitor_on) begin
      #0.001;
      if (apb_pready) fail("apb_pready high at once after presetn fell");
    end
  end

  always @(posedge rst_core_n) begin
    ready_watch = 1;
    ready_watch_edges = 0;
    ready_force_edges = 2;
  end

  always @(posedge rst_tdc_n) begin
    ready_watch = 1;
    ready_watch_edges = 0;
  end

  always @(posedge pclk) begin
    if (monitor_on && !presetn && apb_pready && $realtime > reset_fall_time[2]) fail("apb_pready high while presetn is low");
  end

  // apb master
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error, output int wait_cycles,
                              output bit aborted);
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
    aborted = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) break;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("APB transfer to %h never completed", address));
        aborted = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (trace) begin
      $display("rics_tb: %0.3f ns apb %s %h data %h pslverr %0d waits %0d aborted %0d", $realtime,
               write ? "write" : "read", address, write ? write_data : apb_prdata, apb_pslverr, wait_cycles, aborted);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    apb_transfer(1, address, data, read_data, error, wait_cycles, aborted);
    if (error && !aborted) fail($sformatf("write of %h to %h completed with pslverr", data, address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    int wait_cycles;
    bit aborted;
    apb_transfer(0, address, 32'd0, data, error, wait_cycles, aborted);
    if (error && !aborted) fail($sformatf("read of %h completed with pslverr", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, value, mask));
    end
  endtask

  task automatic apb_refused(input bit write, input bit [11:0] address, input bit [31:0] data,
                             input int most_waits, input string what);
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    apb_transfer(write, address, data, read_data, error, wait_cycles, aborted);
    if (!error) fail($sformatf("%s: access to %h was not refused", what, address));
    if (wait_cycles > most_waits) begin
      fail($sformatf("%s: refusal took %0d wait cycles, at most %0d allowed", what, wait_cycles, most_waits));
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

  task automatic wait_drained(real timeout_ns);
    realtime start;
    wait_input_idle(timeout_ns);
    start = $realtime;
    while (expected_stream.size() > 0 || expected_lags.size() > 0) begin
      #(100);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%0d pixel stream words and %0d correlation words never arrived",
                       expected_stream.size(), expected_lags.size()));
        stream_seen_total += expected_stream.size();
        expected_stream.delete();
        expected_stream_mask.delete();
        expected_lags.delete();
        expected_window_closing.delete();
        return;
      end
    end
  endtask

  task automatic wait_quiet(real quiet_ns, real timeout_ns);
    realtime start;
    start = $realtime;
    forever begin
      #(50);
      if ($realtime - last_result_time >= quiet_ns && photon_queue.size() == 0 && !ph_valid) return;
      if ($realtime - start > timeout_ns) begin
        fail("the result stream never went quiet");
        return;
      end
    end
  endtask

  // Only the binner works while one pixel takes 2^20 photons, so clk_core and pclk stop until the queue is
  // empty, which makes such a burst about four times quicker to simulate.
  task automatic take_burst();
    core_clock_on = 0;
    apb_clock_on = 0;
    wait_input_idle(20.0e6);
    core_clock_on = 1;
    apb_clock_on = 1;
  endtask

  // one record a clk_tdc cycle, with clk_core and pclk stopped as in take_burst
  task automatic take_flood(bit [31:0] record, longint count);
    flood_record = record;
    core_clock_on = 0;
    apb_clock_on = 0;
    flood_left = count;
    wait (flood_left == 0 && !ph_valid);
    repeat (8) @(posedge clk_tdc);
    core_clock_on = 1;
    apb_clock_on = 1;
  endtask

  // stimulus
  function automatic bit [31:0] make_record(bit [1:0] kind, bit [8:0] entry);
    bit [31:0] record;
    record = random_word();
    record[31:30] = kind;
    if (kind == KIND_PHOTON) record[8:0] = entry;
    return record;
  endfunction

  function automatic void send_marker(bit [1:0] kind);
    photon_queue.push_back(make_record(kind, 9'd0));
  endfunction

  function automatic void send_photon(bit [8:0] entry);
    photon_queue.push_back(make_record(KIND_PHOTON, entry));
  endfunction

  function automatic void send_pixel(int photons);
    for (int p = 0; p < photons; p++) send_photon(9'(random_below(512)));
    send_marker(KIND_PIXEL);
  endfunction

  function automatic void send_line(int pixels, int most_photons);
    for (int x = 0; x < pixels; x++) send_pixel(random_below(most_photons + 1));
    send_marker(KIND_LINE);
  endfunction

  function automatic void trim_photon_queue();
    bit [31:0] head;
    if (ph_valid && photon_queue.size() > 0) begin
      head = photon_queue[0];
      photon_queue.delete();
      photon_queue.push_back(head);
      head_at_reset = 1;
    end else begin
      photon_queue.delete();
      head_at_reset = 0;
    end
  endfunction

  function automatic void set_ready_pattern(bit [31:0] pattern, int length);
    ready_mode = 2;
    ready_pattern = pattern;
    ready_pattern_length = length;
    ready_pattern_position = 0;
  endfunction

  function automatic void set_ready_random(int percent);
    ready_mode = percent >= 100 ? 0 : 1;
    ready_percent = percent;
  endfunction

  // configuration
  task automatic write_control(bit run, bit pixel_out, int frames_minus_one);
    control_value = {18'd0, 6'(frames_minus_one), 6'd0, pixel_out, run};
    apb_write(CONTROL_ADDRESS, control_value);
  endtask

  // photon port and the core are idle when this is called, so the model applies the change at once
  task automatic configure(bit run, bit pixel_out, int frames_minus_one);
    wait_input_idle(2.0e6);
    if (model_pixel_out) wait_drained(2.0e6);
    write_control(run, pixel_out, frames_minus_one);
    if (model_run && !run) model_stop();
    wait_config_idle();
    model_run = run;
    model_pixel_out = pixel_out;
    model_frames = frames_minus_one + 1;
  endtask

  function automatic bit [31:0] random_table_word(int style);
    bit [31:0] word;
    int wa;
    int wb;
    word = random_word();
    case (style)
      0: begin
        wa = random_below(4096) - 2048;
        wb = random_below(4096) - 2048;
      end
      1: begin
        wa = random_below(512) - 256;
        wb = random_below(512) - 256;
      end
      default: begin
        wa = random_below(64) - 32;
        wb = random_below(64) - 32;
      end
    endcase
    word[11:0] = 12'(wa);
    word[23:12] = 12'(wb);
    return word;
  endfunction

  task automatic load_table(int style);
    bit [31:0] word;
    for (int entry = 0; entry < 512; entry++) begin
      word = random_table_word(entry % 4 == 0 ? 0 : style);
      apb_write(TABLE_ADDRESS | 12'(entry << 2), word);
      table_copy[entry] = word;
    end
  endtask

  task automatic write_table_entry(int entry, bit [31:0] word);
    apb_write(TABLE_ADDRESS | 12'(entry << 2), word);
    table_copy[entry] = word;
  endtask

  task automatic check_table_sample(int count);
    int entry;
    for (int i = 0; i < count; i++) begin
      entry = random_below(512);
      apb_expect(TABLE_ADDRESS | 12'(entry << 2), table_copy[entry], 32'hFFFF_FFFF,
                 $sformatf("table entry %0d", entry));
    end
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    apb_read(PHOTONS_ADDRESS, value);
    if (value != 32'(model_photons) && value != 32'(model_records)) begin
      fail($sformatf("%s: PHOTONS %0d, expected %0d photons or %0d records", where, value, model_photons,
                     model_records));
    end
    apb_expect(PIXELS_ADDRESS, 32'(model_pixels), 32'hFFFF_FFFF, {where, ": PIXELS"});
    apb_expect(LINES_VALID_ADDRESS, 32'(model_lines_valid), 32'hFFFF_FFFF, {where, ": LINES_VALID"});
    apb_expect(LINES_INVALID_ADDRESS, 32'(model_lines_invalid), 32'hFFFF_FFFF, {where, ": LINES_INVALID"});
    apb_expect(WINDOWS_ADDRESS, 32'(dumps_seen), 32'hFFFF_FFFF, {where, ": WINDOWS"});
  endtask

  task automatic check_sticky(string where);
    bit [31:0] expected;
    expected = {29'd0, expect_line_long, expect_photon_overflow, expect_window_lost};
    apb_expect(STATUS_ADDRESS, expected, 32'h0000_0007, {where, ": STATUS sticky bits"});
    apb_write(STATUS_ADDRESS, 32'h0000_0007);
    apb_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0007, {where, ": STATUS after write-1-to-clear"});
    expect_window_lost = 0;
    expect_photon_overflow = 0;
    expect_line_long = 0;
  endtask

  task automatic pulse_reset(int which, real length_ns, bit keep_queue = 0);
    if (keep_queue) head_at_reset = 1;
    else trim_photon_queue();
    stream_hold = 1;
    if (trace) $display("rics_tb: %0.3f ns reset %0d for %0.3f ns, head held %0d", $realtime, which, length_ns, head_at_reset);
    case (which)
      0: set_reset(0, 1'b0);
      1: set_reset(1, 1'b0);
      default: set_reset(2, 1'b0);
    endcase
    #(length_ns);
    case (which)
      0: set_reset(0, 1'b1);
      1: set_reset(1, 1'b1);
      default: set_reset(2, 1'b1);
    endcase
  endtask

  // After a reset that cut traffic, close whatever line the held record opened and send lines of three and
  // four pixels. Every word up to their line end words is discarded, so no word of the old traffic is judged.
  // Old traffic can end in one short cut line, never in two.
  task automatic recover_after_reset();
    realtime start;
    wait_input_idle(20.0e3);
    #(400);
    wait_config_idle();
    if (head_at_reset) begin
      send_marker(KIND_PIXEL);
      send_marker(KIND_LINE);
    end
    sentinel_seen = 0;
    sentinel_armed = 1;
    for (int x = 0; x < 3; x++) send_marker(KIND_PIXEL);
    send_marker(KIND_LINE);
    for (int x = 0; x < 4; x++) send_marker(KIND_PIXEL);
    send_marker(KIND_LINE);
    start = $realtime;
    while (!sentinel_seen) begin
      #(200);
      if ($realtime - start > 3.0e6) begin
        fail("the engine did not recover after a reset: no line end words for the three- and four-pixel lines");
        break;
      end
    end
    sentinel_armed = 0;
    model_resync(0);
    stream_hold = 0;
    hold_pixel_check = 0;
    hold_zero_pixel_check = 0;
  endtask

  task automatic power_on();
    int release_core;
    int release_tdc;
    int release_apb;
    set_reset(1, 1'b1);
    set_reset(0, 1'b1);
    set_reset(2, 1'b1);
    #1;
    set_reset(1, 1'b0);
    set_reset(0, 1'b0);
    set_reset(2, 1'b0);
    release_core = RESET_NS + 40 + random_below(40);
    release_tdc = RESET_NS + 40 + random_below(40);
    release_apb = RESET_NS + 40 + random_below(40);
    for (int time_ns = 1; time_ns <= RESET_NS + 80; time_ns++) begin
      #1;
      if (time_ns == release_core) set_reset(1, 1'b1);
      if (time_ns == release_tdc) set_reset(0, 1'b1);
      if (time_ns == release_apb) set_reset(2, 1'b1);
    end
    monitor_on = 1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic check_info();
    bit [31:0] info;
    apb_read(INFO_ADDRESS, info);
    if (info[31:8] != 0 || info[7:4] != 1 || info[3:0] < 4 || info[3:0] > 8) begin
      fail($sformatf("INFO %h: LANES outside 4 to 8, REVISION not 1 or reserved bits set", info));
    end
    $display("rics_tb: LANES %0d", info[3:0]);
  endtask

  // sustained load with frames long enough that the ring fills and lines 15 on have all 16 row lags
  task automatic test_workload();
    int base;
    longint first_end;
    longint last_end;
    longint line_cycles;
    load_table(1);
    set_ready_random(95);
    configure(1, 1, 0);
    base = line_end_cycles.size();
    send_marker(KIND_FRAME);
    for (int line = 0; line < 22; line++) send_line(line == 21 ? 300 : 256, 2);
    send_marker(KIND_FRAME);
    for (int line = 0; line < 4; line++) send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(8.0e6);
    if (line_end_cycles.size() < base + 26) begin
      fail("fewer line end words than lines sent");
      return;
    end
    // line end of line y + 5 waits for reference line y to retire, so ends 20 to 25 time references 16 to 20
    for (int line = base + 21; line <= base + 25; line++) begin
      if (line_end_stalls[line] == line_end_stalls[line - 1]) begin
        fail($sformatf("ring not full before line end %0d: the measure is not the correlator's", line - base));
      end
    end
    first_end = line_end_cycles[base + 20];
    last_end = line_end_cycles[base + 25];
    line_cycles = (last_end - first_end + 2) / 5;
    $display("FIGURE line_cycles %0d", line_cycles);
    if (line_cycles > 33792) fail($sformatf("%0d cycles a line, more than 33,792", line_cycles));
    check_counters("workload");
    check_sticky("workload");
  endtask

  // every lag whole and in order whatever res_ready does (DR1)
  task automatic test_dump_ready();
    load_table(1);
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    for (int pattern = 0; pattern < 7; pattern++) begin
      case (pattern)
        0: set_ready_pattern(32'b1011, 4);
        1: set_ready_pattern(32'b01, 2);
        2: set_ready_pattern(32'b10, 2);
        3: set_ready_pattern(32'b1110, 4);
        4: set_ready_pattern(32'b100, 3);
        5: set_ready_pattern(32'b1000_0001, 8);
        default: set_ready_random(50);
      endcase
      send_line(256, 2);
      send_line(256, 2);
      send_marker(KIND_FRAME);
      wait_drained(2.0e6);
    end

    // WINDOWS counts a window dumped in full, so not while the host holds back lag 510
    set_ready_random(100);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait (lag_in_dump && last_lag_address == 510 && lag_position == 3);
    set_ready_random(0);
    #(2000);
    apb_expect(WINDOWS_ADDRESS, 32'(dumps_seen), 32'hFFFF_FFFF, "WINDOWS while the last lags are held back");
    set_ready_random(100);
    wait_drained(2.0e6);

    // The closing frame end word is held in the core behind a two-pixel line while res_ready is low. The window
    // has no line to correlate, so its dump could start at once, and the frame end word must still leave first.
    set_ready_random(0);
    send_line(2, 1);
    send_marker(KIND_FRAME);
    wait_input_idle(2.0e6);
    #(2000);
    set_ready_random(100);
    wait_drained(2.0e6);
    check_counters("dump_ready");
  endtask

  // first window after reset, a dump cut at lag 200, then a full window (DR3)
  task automatic test_cut_dump();
    bit [31:0] status;
    load_table(1);
    set_ready_random(80);
    configure(1, 1, 1);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    if (dumps_seen != 1) fail("first window after reset was not dumped");
    for (int line = 0; line < 8; line++) send_line(256, 2);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_input_idle(2.0e6);
    cut_done = 0;
    fork
      begin
        #(4.0e6);
        if (!cut_done) fail("dump never reached lag 200");
      end
    join_none
    wait (lag_in_dump && last_lag_address == 200 && lag_position == 3);
    #(1.7);
    pulse_reset(1, RESET_NS);
    cut_done = 1;
    recover_after_reset();
    apb_read(STATUS_ADDRESS, status);
    if (!status[WINDOW_LOST]) fail("WINDOW_LOST not set by rst_core_n with RUN at 1");
    apb_write(STATUS_ADDRESS, 32'h1);
    apb_expect(STATUS_ADDRESS, 32'd0, 32'h1, "WINDOW_LOST after write-1-to-clear");
    // CONTROL is not written again, so FRAMES_MINUS_ONE 1 must have been resent
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 1);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    if (dumps_seen != 1) fail("window after the cut dump was not dumped in full");
    check_counters("cut_dump");
  endtask

  // lines with no window, resets in mid-frame and runs of invalid lines never stop the engine (DR5)
  task automatic test_mid_frame();
    load_table(1);
    set_ready_random(90);
    configure(1, 1, 0);
    for (int line = 0; line < 7; line++) send_line(256, 1);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    for (int which = 0; which < 2; which++) begin
      send_line(256, 1);
      send_line(256, 1);
      send_line(256, 1);
      wait (photon_queue.size() < 300);
      pulse_reset(which, RESET_NS + 50);
      recover_after_reset();
      if (which == 0) begin
        expect_window_lost = 1;
        check_sticky("window cut by rst_tdc_n");
      end else begin
        expect_window_lost = 1;
        check_sticky("window cut by rst_core_n");
      end
      for (int line = 0; line < 6; line++) send_line(256, 1);
      send_marker(KIND_FRAME);
      send_line(256, 2);
      send_line(256, 2);
      send_marker(KIND_FRAME);
      wait_drained(2.0e6);
    end
    send_line(256, 1);
    for (int line = 0; line < 5; line++) send_line(20, 1);
    send_line(256, 1);
    send_line(256, 1);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);

    // photons of a pixel left open at rst_core_n are discarded, so every pixel of the recovery lines is empty
    for (int p = 0; p < 6; p++) send_photon(9'(random_below(512)));
    wait_input_idle(2.0e6);
    hold_zero_pixel_check = 1;
    pulse_reset(1, RESET_NS + 50);
    recover_after_reset();
    expect_window_lost = 1;
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    check_sticky("mid_frame");
  endtask

  // table access only while clk_tdc is stopped, timeouts and blocked handshakes (DR6, DR14)
  task automatic test_table();
    bit [31:0] first_word;
    bit [31:0] second_word;
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    bit [31:0] status;
    load_table(1);
    check_table_sample(16);
    configure(1, 1, 0);

    // refused while running
    apb_refused(1, TABLE_ADDRESS | 12'(7 << 2), 32'h1234_5678, 100, "table write while running");
    apb_refused(0, TABLE_ADDRESS | 12'(7 << 2), 32'd0, 100, "table read while running");
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    configure(0, 1, 0);
    apb_expect(TABLE_ADDRESS | 12'(7 << 2), table_copy[7], 32'hFFFF_FFFF, "entry 7 after a refused write");

    // timeout with clk_tdc stopped, then refusal at once while blocked
    repeat (20) @(posedge clk_tdc);
    tdc_clock_on = 0;
    #(200);
    first_word = random_table_word(1);
    second_word = random_table_word(1);
    apb_transfer(1, TABLE_ADDRESS | 12'(9 << 2), first_word, read_data, error, wait_cycles, aborted);
    if (!error) fail("table write with clk_tdc stopped did not complete with pslverr");
    if (wait_cycles < 62 || wait_cycles > 70) begin
      fail($sformatf("table write with clk_tdc stopped timed out after %0d wait cycles, not about 64", wait_cycles));
    end
    apb_read(STATUS_ADDRESS, status);
    if (!status[ACCESS_TIMEOUT]) fail("ACCESS_TIMEOUT not set after a timeout");
    if (!status[TDC_BLOCKED]) fail("TDC_BLOCKED not set after a timeout");
    if (status[CORE_BLOCKED]) fail("CORE_BLOCKED set by a tdc timeout");
    apb_refused(1, TABLE_ADDRESS | 12'(9 << 2), second_word, 3, "table write while TDC_BLOCKED");
    apb_refused(0, TABLE_ADDRESS | 12'(9 << 2), 32'd0, 3, "table read while TDC_BLOCKED");
    apb_refused(0, PIXELS_ADDRESS, 32'd0, 3, "PIXELS read while TDC_BLOCKED");
    apb_expect(LINES_VALID_ADDRESS, 32'(model_lines_valid), 32'hFFFF_FFFF, "core access while TDC_BLOCKED");
    apb_write(STATUS_ADDRESS, 32'h8);
    apb_expect(STATUS_ADDRESS, 32'h0000_0400, 32'h0000_0408, "STATUS after clearing ACCESS_TIMEOUT while blocked");

    // the late access after the restart uses the first write's data
    tdc_clock_on = 1;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (!status[TDC_BLOCKED]) break;
    end
    if (status[TDC_BLOCKED]) fail("TDC_BLOCKED never cleared after clk_tdc restarted");
    table_copy[9] = first_word;
    apb_expect(TABLE_ADDRESS | 12'(9 << 2), first_word, 32'hFFFF_FFFF, "entry 9 after the late write");
    write_table_entry(10, second_word);
    apb_expect(TABLE_ADDRESS | 12'(10 << 2), second_word, 32'hFFFF_FFFF, "entry 10 after the handshake was freed");

    // a configuration write waits for a stopped clk_tdc
    tdc_clock_on = 0;
    #(200);
    write_control(1, 1, 0);
    repeat (20) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (!status[CONFIG_BUSY]) fail("CONFIG_BUSY low while clk_tdc is stopped after a CONTROL write");
    tdc_clock_on = 1;
    wait_config_idle();
    model_run = 1;
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    configure(0, 1, 0);

    // a reset of the pclk end frees a blocked handshake
    tdc_clock_on = 0;
    #(200);
    apb_transfer(0, TABLE_ADDRESS | 12'(11 << 2), 32'd0, read_data, error, wait_cycles, aborted);
    if (!error) fail("table read with clk_tdc stopped did not complete with pslverr");
    pulse_reset(2, RESET_NS);
    stream_hold = 0;
    repeat (3) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (status[TDC_BLOCKED] || status[ACCESS_TIMEOUT]) fail("presetn left TDC_BLOCKED or ACCESS_TIMEOUT set");
    tdc_clock_on = 1;
    wait_config_idle();
    model_run = 0;
    model_pixel_out = 0;
    model_frames = 1;
    write_table_entry(12, random_table_word(1));
    apb_expect(TABLE_ADDRESS | 12'(12 << 2), table_copy[12], 32'hFFFF_FFFF, "entry 12 after presetn freed the handshake");

    // core handshake: clk_core stopped
    core_clock_on = 0;
    #(200);
    apb_transfer(0, LINES_VALID_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
    if (!error) fail("LINES_VALID read with clk_core stopped did not complete with pslverr");
    apb_read(STATUS_ADDRESS, status);
    if (!status[CORE_BLOCKED] || !status[ACCESS_TIMEOUT]) fail("CORE_BLOCKED or ACCESS_TIMEOUT not set");
    apb_refused(0, WINDOWS_ADDRESS, 32'd0, 3, "WINDOWS read while CORE_BLOCKED");
    core_clock_on = 1;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (!status[CORE_BLOCKED]) break;
    end
    if (status[CORE_BLOCKED]) fail("CORE_BLOCKED never cleared after clk_core restarted");
    apb_write(STATUS_ADDRESS, 32'h8);

    // table and binning after all this
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(256, 3);
    send_line(256, 3);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    check_sticky("table");
  endtask

  // binner and marker rules (SR1, SR4, DR9, DR12, DR13)
  task automatic test_markers();
    int base;
    load_table(1);
    write_table_entry(10, {8'h5A, 12'h800, 12'h7FF});
    write_table_entry(11, {8'hA5, 12'd1, 12'd1500});
    write_table_entry(12, {8'h00, 12'hFFF, 12'(-1500)});
    write_table_entry(256 + 10, {8'h00, 12'd7, 12'd5});
    check_table_sample(8);
    apb_expect(TABLE_ADDRESS | 12'(10 << 2), {8'h5A, 12'h800, 12'h7FF}, 32'hFFFF_FFFF, "entry 10 with bits 31:24");
    set_ready_random(90);
    configure(1, 1, 0);
    stream_logging = 1;
    base = stream_log.size();
    send_marker(KIND_FRAME);
    for (int p = 0; p < 257; p++) send_photon(9'd10);
    send_marker(KIND_PIXEL);
    send_photon(9'd11);
    send_photon(9'd11);
    send_photon(9'd12);
    send_marker(KIND_PIXEL);
    send_photon(9'd12);
    send_photon(9'd11);
    send_photon(9'd11);
    send_marker(KIND_PIXEL);
    send_photon(9'(256 + 10));
    send_marker(KIND_PIXEL);
    send_marker(KIND_PIXEL);
    for (int p = 0; p < 300; p++) send_photon(9'd12);
    send_marker(KIND_PIXEL);
    for (int x = 6; x < 256; x++) send_pixel(random_below(3));
    for (int p = 0; p < 5; p++) send_photon(9'd10);
    send_marker(KIND_LINE);
    send_marker(KIND_PIXEL);
    for (int x = 1; x < 256; x++) send_pixel(random_below(3));
    send_marker(KIND_LINE);
    for (int x = 0; x < 100; x++) send_pixel(random_below(3));
    send_photon(9'd10);
    send_marker(KIND_FRAME);
    for (int x = 0; x < 156; x++) send_pixel(random_below(3));
    send_marker(KIND_LINE);
    send_line(300, 1);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    stream_logging = 0;
    if (stream_log.size() < base + 1170) begin
      fail("markers: too few pixel stream words to check");
    end else begin
      if (stream_log[base + 1] != {TAG_PIXEL, 8'd255, 12'h800, 12'h7FF}) begin
        fail($sformatf("257 photons of +2047: pixel word %h, expected count 255, A 2047, B -2048", stream_log[base + 1][31:0]));
      end
      if (stream_log[base + 2][11:0] != 12'd1500 || stream_log[base + 3][11:0] != 12'd1500) begin
        fail($sformatf("DR9: +1500 +1500 -1500 in two orders gave A %0d and %0d, expected 1500",
                       $signed(stream_log[base + 2][11:0]), $signed(stream_log[base + 3][11:0])));
      end
      if (stream_log[base + 4] != {TAG_PIXEL, 8'd1, 12'd7, 12'd5}) fail("detector 1 photon did not use entry 266");
      if (stream_log[base + 5] != {TAG_PIXEL, 32'd0}) fail("empty pixel not zero");
      if (stream_log[base + 6] != {TAG_PIXEL, 8'd255, 12'(-300), 12'h800}) fail("300 photons of -1500: A not -2048");
      if (stream_log[base + 257] != {TAG_LINE, 1'b1, 22'd0, 9'd256}) fail("first line end word not valid 256");
      if (stream_log[base + 258] != {TAG_PIXEL, 32'd0}) fail("photons after the last pixel marker were not discarded");
      if (stream_log[base + 615] != {TAG_LINE, 1'b0, 22'd0, 9'd100}) begin
        fail($sformatf("DR12: line cut by a frame marker after 100 pixels gave %h", stream_log[base + 615][31:0]));
      end
      if (stream_log[base + 616][33:32] != TAG_FRAME || stream_log[base + 616][31] != 1'b1) begin
        fail("frame marker in mid-line did not close the window");
      end
      if (stream_log[base + 773] != {TAG_LINE, 1'b0, 22'd0, 9'd156}) fail("DR12: rest of the cut line not invalid 156");
      if (stream_log[base + 1074] != {TAG_LINE, 1'b0, 22'd0, 9'd300}) fail("DR13: 300-pixel line not invalid 300");
    end

    // a frame marker right after pixel 255 closes a full line, still as invalid, and the window adds nothing
    stream_logging = 1;
    base = stream_log.size();
    send_line(256, 2);
    for (int x = 0; x < 256; x++) send_pixel(random_below(3));
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    stream_logging = 0;
    if (stream_log.size() < base + 515) begin
      fail("markers: too few pixel stream words after the 256-pixel line closed by a frame marker");
    end else if (stream_log[base + 513] != {TAG_LINE, 1'b0, 22'd0, 9'd256}) begin
      fail($sformatf("256-pixel line closed by a frame marker gave %h, expected invalid 256", stream_log[base + 513][31:0]));
    end
    expect_line_long = 1;
    check_sticky("markers");
    check_counters("markers");
  endtask

  // windows of several frames, PIXEL_OUT off, stops with open and closed windows
  task automatic test_windows();
    bit [31:0] status;
    load_table(0);
    set_ready_random(85);
    configure(1, 1, 2);
    send_marker(KIND_FRAME);
    for (int frame = 0; frame < 3; frame++) begin
      send_line(256, 1);
      send_line(256, 1);
      send_line(256, 1);
      send_marker(KIND_FRAME);
      if (frame == 0) begin
        wait_drained(2.0e6);
        configure(1, 1, 0);
      end
    end
    wait_drained(2.0e6);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    configure(1, 0, 0);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    configure(1, 1, 0);

    // stop with an open window that holds lines
    send_line(256, 2);
    send_line(256, 2);
    wait_drained(2.0e6);
    configure(0, 1, 0);
    check_sticky("stop with an open window");
    configure(1, 1, 0);
    send_line(256, 1);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);

    // stop with a closed window still being correlated
    send_line(256, 1);
    send_line(256, 1);
    send_line(256, 1);
    send_marker(KIND_FRAME);
    wait_input_idle(2.0e6);
    write_control(0, 1, 0);
    model_stop();
    wait_config_idle();
    model_run = 0;
    wait_drained(2.0e6);
    apb_read(STATUS_ADDRESS, status);
    if (status[WINDOW_LOST]) fail("stop with an empty open window set WINDOW_LOST");

    // stop in mid-line closes the line as invalid
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(256, 1);
    for (int x = 0; x < 100; x++) send_pixel(1);
    wait_input_idle(2.0e6);
    configure(0, 1, 0);
    wait_drained(2.0e6);
    check_sticky("stop in mid-line");
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(256, 1);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);

    // a stop right after pixel 255 closes a full line as invalid
    send_line(256, 1);
    for (int x = 0; x < 256; x++) send_pixel(1);
    wait_input_idle(2.0e6);
    configure(0, 1, 0);
    wait_drained(2.0e6);
    check_sticky("stop after pixel 255");

    // frame ends that close three more windows while the first still waits for its dump
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    for (int frame = 0; frame < 4; frame++) send_marker(KIND_FRAME);
    wait_drained(2.0e6);

    // a frame end that closes no window while a closed window waits for its dump
    configure(1, 1, 1);
    send_marker(KIND_FRAME);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);

    // Frames of 16 lines with valid lines 0 and 15 only. The ring has 20 slots, so over five frames line 15
    // lands twice in slots 4 to 11, where its lag r = 15 line lies across the end of the ring.
    configure(1, 1, 4);
    send_marker(KIND_FRAME);
    for (int frame = 0; frame < 5; frame++) begin
      send_line(256, 2);
      for (int line = 0; line < 14; line++) send_line(1, 1);
      send_line(256, 2);
      send_marker(KIND_FRAME);
    end
    wait_drained(4.0e6);
    check_counters("windows");
  endtask

  // registers, counters and live status
  task automatic test_registers();
    bit [31:0] status;
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    apb_expect(CONTROL_ADDRESS, 32'd0, 32'hFFFF_FFFF, "CONTROL after reset");
    apb_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0FFF, "STATUS after reset");
    wait_config_idle();
    apb_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "STATUS once the configuration is sent");
    apb_expect(PHOTONS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "PHOTONS after reset");
    apb_expect(PIXELS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "PIXELS after reset");
    apb_expect(LINES_VALID_ADDRESS, 32'd0, 32'hFFFF_FFFF, "LINES_VALID after reset");
    apb_expect(LINES_INVALID_ADDRESS, 32'd0, 32'hFFFF_FFFF, "LINES_INVALID after reset");
    apb_expect(WINDOWS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "WINDOWS after reset");
    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    apb_expect(CONTROL_ADDRESS, 32'h0000_3F0E, 32'hFFFF_FFFF, "CONTROL reserved bits");
    apb_expect(CONTROL_ADDRESS | 12'h3, 32'h0000_3F0E, 32'hFFFF_FFFF, "CONTROL with address bits 1:0 set");
    apb_write(INFO_ADDRESS, 32'hFFFF_FFFF);
    check_info();
    for (int i = 0; i < 6; i++) begin
      bit [11:0] address;
      case (i)
        0: address = 12'h00C;
        1: address = 12'h024;
        2: address = 12'h040;
        3: address = 12'h3FC;
        4: address = 12'h400;
        default: address = 12'h7FC;
      endcase
      apb_transfer(1, address, 32'hFFFF_FFFF, read_data, error, wait_cycles, aborted);
      if (error) fail($sformatf("write to unmapped %h gave pslverr", address));
      apb_transfer(0, address, 32'd0, read_data, error, wait_cycles, aborted);
      if (error || read_data != 0) fail($sformatf("unmapped %h read %h, pslverr %0d", address, read_data, error));
    end
    apb_expect(CONTROL_ADDRESS, 32'h0000_3F0E, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
    apb_write(CONTROL_ADDRESS, 32'd0);
    wait_config_idle();

    // table entries keep all 32 bits
    load_table(2);
    write_table_entry(300, 32'hC3A5_5A3C);
    check_table_sample(24);
    apb_expect(TABLE_ADDRESS | 12'(300 << 2), 32'hC3A5_5A3C, 32'hFFFF_FFFF, "entry 300");

    // CONFIG_BUSY while a transfer is on its way
    apb_write(CONTROL_ADDRESS, 32'h0000_0002);
    apb_read(STATUS_ADDRESS, status);
    if (!status[CONFIG_BUSY]) fail("CONFIG_BUSY not set right after a CONTROL write");
    wait_config_idle();
    model_pixel_out = 1;

    // traffic, then each domain's reset clears only its own counters
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(257, 1);
    send_line(256, 1);
    send_line(256, 1);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    check_counters("registers traffic");
    apb_read(STATUS_ADDRESS, status);
    if (!status[LINE_LONG]) fail("LINE_LONG not set by a 257-pixel line");
    apb_write(STATUS_ADDRESS, 32'h0);
    apb_expect(STATUS_ADDRESS, 32'h4, 32'h7, "LINE_LONG after writing 0");
    apb_write(STATUS_ADDRESS, 32'h3);
    apb_expect(STATUS_ADDRESS, 32'h4, 32'h7, "LINE_LONG after writing 1 to other bits");
    apb_write(STATUS_ADDRESS, 32'h4);
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h7, "LINE_LONG after write-1-to-clear");
    expect_line_long = 0;
    configure(0, 1, 0);

    // live reset bits and refusal while a domain is in reset
    set_reset(0, 1'b0);
    repeat (6) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (!status[TDC_RESET] || status[CORE_RESET]) fail($sformatf("STATUS %h during rst_tdc_n", status));
    apb_refused(0, PIXELS_ADDRESS, 32'd0, 3, "PIXELS read during rst_tdc_n");
    apb_refused(0, TABLE_ADDRESS, 32'd0, 3, "table read during rst_tdc_n");
    apb_expect(LINES_VALID_ADDRESS, 32'(model_lines_valid), 32'hFFFF_FFFF, "LINES_VALID during rst_tdc_n");
    set_reset(0, 1'b1);
    repeat (30) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (status[TDC_RESET]) fail("TDC_RESET still set after the release");
    model_run = 0;
    check_counters("after rst_tdc_n");
    check_table_sample(8);
    set_reset(1, 1'b0);
    repeat (6) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (!status[CORE_RESET] || status[TDC_RESET]) fail($sformatf("STATUS %h during rst_core_n", status));
    apb_refused(0, WINDOWS_ADDRESS, 32'd0, 3, "WINDOWS read during rst_core_n");
    set_reset(1, 1'b1);
    repeat (30) @(posedge pclk);
    apb_read(STATUS_ADDRESS, status);
    if (status[CORE_RESET]) fail("CORE_RESET still set after the release");
    if (status[WINDOW_LOST]) fail("WINDOW_LOST set by rst_core_n while RUN was 0");
    check_counters("after rst_core_n");

    // presetn clears CONTROL and STATUS, not the domains' counters
    configure(1, 1, 3);
    send_marker(KIND_FRAME);
    send_line(258, 1);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    #(2000);
    set_reset(2, 1'b0);
    #(RESET_NS);
    set_reset(2, 1'b1);
    apb_expect(STATUS_ADDRESS, 32'd0, 32'h0000_000F, "STATUS in the first access after presetn");
    apb_expect(CONTROL_ADDRESS, 32'd0, 32'hFFFF_FFFF, "CONTROL after presetn");
    wait_config_idle();
    #(2000);
    expect_line_long = 0;
    model_stop();
    model_run = 0;
    model_pixel_out = 0;
    check_sticky("stop sent after presetn");
    check_counters("after presetn");
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    check_counters("registers end");
  endtask

  // each reset alone at its minimum length, swept across transfers between clocks (DR4, DR6)
  task automatic sweep_point(int which, int point, real step_ns);
    bit head_known;
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    bit [31:0] value;
    stream_hold = 1;
    for (int line = 0; line < 6; line++) send_line(8 + random_below(4), 1);
    repeat (8 + random_below(4)) @(posedge clk_tdc);
    #(random_below(1000) / 100.0);
    if (point % 2 == 0) begin
      fork
        write_control(1, 1, 63);
      join_none
    end
    #((point / 2) * step_ns);
    head_known = photon_queue.size() > 0 && ph_valid;
    pulse_reset(which, RESET_NS);

    // an access in the first cycle after the release
    case (which)
      0: begin
        apb_transfer(0, PIXELS_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
        if (wait_cycles > 80) fail("PIXELS read right after rst_tdc_n took too long");
        if (!error && read_data > 1) fail($sformatf("PIXELS %0d right after rst_tdc_n", read_data));
      end
      1: begin
        apb_transfer(0, LINES_VALID_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
        if (wait_cycles > 80) fail("LINES_VALID read right after rst_core_n took too long");
        if (!error && read_data != 0) fail($sformatf("LINES_VALID %0d right after rst_core_n", read_data));
      end
      default: begin
        apb_transfer(0, CONTROL_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
        if (error || aborted || read_data != 0 || wait_cycles > 4) begin
          fail($sformatf("first CONTROL read after presetn: data %h, pslverr %0d, %0d wait cycles", read_data,
                         error, wait_cycles));
        end
        wait (!apb_busy);
        write_control(1, 1, 63);
        wait_config_idle();
      end
    endcase
    recover_after_reset();

    // the engine runs without CONTROL being written again
    send_marker(KIND_FRAME);
    send_line(6, 2);
    send_line(6, 2);
    wait_drained(50.0e3);
    case (which)
      0: begin
        apb_read(PIXELS_ADDRESS, value);
        if (value < 19 + head_known || value > 20 + head_known) begin
          fail($sformatf("PIXELS %0d after rst_tdc_n and %0d pixels", value, 19 + head_known));
        end
      end
      1: begin
        apb_expect(LINES_VALID_ADDRESS, 32'd0, 32'hFFFF_FFFF, "LINES_VALID after rst_core_n");
        apb_read(LINES_INVALID_ADDRESS, value);
        if (value < 4 + head_known || value > 5 + head_known) begin
          fail($sformatf("LINES_INVALID %0d after rst_core_n and %0d short lines", value, 4 + head_known));
        end
      end
      default: ;
    endcase
  endtask

  task automatic final_window_check();
    configure(0, 1, 63);
    check_table_sample(16);
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    apb_write(STATUS_ADDRESS, 32'hF);
  endtask

  task automatic test_resets();
    load_table(1);
    set_ready_random(70);
    for (int which = 0; which < 3; which++) begin
      configure(0, 1, 63);
      configure(1, 1, 63);
      for (int point = 0; point < 64; point++) sweep_point(which, point, 9.1);
      final_window_check();
    end
  endtask

  // resets together at minimum length from a random state, and the table after presetn
  task automatic random_activity(real length_ns);
    realtime start;
    bit [31:0] read_data;
    start = $realtime;
    set_ready_random(60);
    photon_gap_percent = 10;
    while ($realtime - start < length_ns) begin
      case (random_below(4))
        0: send_marker(KIND_FRAME);
        default: send_line(random_below(3) == 0 ? 256 : 30 + random_below(40), 2);
      endcase
      apb_read(random_below(2) == 0 ? STATUS_ADDRESS : LINES_INVALID_ADDRESS, read_data);
      wait (photon_queue.size() < 200);
    end
    photon_gap_percent = 0;
  endtask

  task automatic test_resets_min();
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    int offset_tdc;
    int offset_core;
    int offset_apb;
    load_table(1);
    for (int round = 0; round < 6; round++) begin
      // 64-frame windows, so no dump is under way when the resets meet
      configure(0, 1, 63);
      check_table_sample(4);
      configure(1, 1, 63);
      stream_hold = 1;
      random_activity(3000.0 + random_below(3000));
      case (round)
        0: begin
          offset_tdc = 0;
          offset_core = 0;
          offset_apb = 0;
        end
        1, 2: begin
          offset_tdc = random_below(60);
          offset_core = random_below(60);
          offset_apb = random_below(60);
        end
        3: begin
          offset_tdc = 0;
          offset_core = 40;
          offset_apb = -1;
        end
        4: begin
          offset_tdc = -1;
          offset_core = 0;
          offset_apb = 30;
        end
        default: begin
          offset_tdc = 50;
          offset_core = -1;
          offset_apb = 0;
        end
      endcase
      // join_none and a count, because Verilator splits a plain join's state across functions
      resets_done = 0;
      fork
        begin
          if (offset_tdc >= 0) begin
            #(offset_tdc + random_below(100) / 100.0);
            pulse_reset(0, RESET_NS);
          end
          resets_done++;
        end
        begin
          if (offset_core >= 0) begin
            #(offset_core + random_below(100) / 100.0);
            pulse_reset(1, RESET_NS);
          end
          resets_done++;
        end
        begin
          if (offset_apb >= 0) begin
            #(offset_apb + random_below(100) / 100.0);
            pulse_reset(2, RESET_NS);
            apb_transfer(0, CONTROL_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
            if (error || read_data != 0 || wait_cycles > 4) begin
              fail($sformatf("first CONTROL read after presetn: %h, pslverr %0d, %0d wait cycles", read_data, error,
                             wait_cycles));
            end
          end
          resets_done++;
        end
      join_none
      wait (resets_done == 3);
      set_ready_random(70);
      write_control(1, 1, 0);
      wait_config_idle();
      model_run = 1;
      model_pixel_out = 1;
      model_frames = 1;
      recover_after_reset();
      apb_write(STATUS_ADDRESS, 32'hF);
      send_marker(KIND_FRAME);
      send_line(256, 2);
      send_line(256, 1);
      send_marker(KIND_FRAME);
      wait_drained(2.0e6);
    end

    // presetn in mid-traffic with a table write in the first cycle after the release
    configure(0, 1, 0);
    write_table_entry(20, {8'h00, 12'd3, 12'd100});
    configure(1, 1, 0);
    hold_pixel_a = 12'd100;
    for (int line = 0; line < 12; line++) begin
      for (int x = 0; x < 20; x++) begin
        send_photon(9'd20);
        send_marker(KIND_PIXEL);
      end
      send_marker(KIND_LINE);
    end
    wait (photon_queue.size() < 400);
    hold_pixel_check = 1;
    pulse_reset(2, RESET_NS);
    apb_transfer(1, TABLE_ADDRESS | 12'(20 << 2), {8'h00, 12'd3, 12'(-100)}, read_data, error, wait_cycles, aborted);
    if (wait_cycles > 80) fail("table write right after presetn took too long");
    wait_input_idle(2.0e6);
    wait_quiet(2000.0, 2.0e5);
    hold_pixel_check = 0;
    wait_config_idle();
    apb_read(TABLE_ADDRESS | 12'(20 << 2), read_data);
    if (error && read_data[11:0] != 12'd100) fail("refused table write after presetn changed the entry");
    if (!error && read_data[11:0] != 12'(-100)) fail("table write after presetn completed without pslverr but was lost");
    $display("rics_tb: table write in the first cycle after presetn %s", error ? "refused" : "performed");
    table_copy[20] = read_data;
    model_run = 0;
    model_pixel_out = 0;
    configure(1, 1, 0);
    recover_after_reset();
    send_marker(KIND_FRAME);
    send_line(256, 2);
    send_line(256, 2);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
  endtask

  // the photon after 2^20 of weight -2048 would wrap A to +2047 if it were added
  task automatic test_overflow();
    bit [31:0] status;
    configure(0, 1, 0);
    load_table(2);
    write_table_entry(33, {8'h00, 12'd2047, 12'h800});
    check_table_sample(4);
    configure(1, 1, 0);
    send_marker(KIND_FRAME);
    wait_input_idle(2.0e6);
    for (int p = 0; p < (1 << 20); p++) send_photon(9'd33);
    take_burst();
    apb_read(STATUS_ADDRESS, status);
    if (status[PHOTON_OVERFLOW]) fail("PHOTON_OVERFLOW set by 2^20 photons");
    send_photon(9'd33);
    send_photon(9'd33);
    wait_input_idle(2.0e6);
    #(1000);
    apb_read(STATUS_ADDRESS, status);
    if (!status[PHOTON_OVERFLOW]) fail("PHOTON_OVERFLOW not set by photon 2^20 + 1");

    // A photon dropped while the previous drop's event is still crossing to pclk must still be recorded.
    // clk_tdc stops once the first drop has raised its event, the bit is cleared, and the second drop
    // is taken in the first cycles after the restart, before the first event's handshake is idle again.
    for (int trial = 0; trial < 4; trial++) begin
      apb_write(STATUS_ADDRESS, 32'h2);
      apb_expect(STATUS_ADDRESS, 32'd0, 32'h2, "PHOTON_OVERFLOW after write-1-to-clear");
      #(random_below(40));
      send_photon(9'd33);
      wait (photon_queue.size() == 0);
      repeat (6) @(posedge clk_tdc);
      tdc_clock_on = 0;
      for (int poll = 0; poll < 20; poll++) begin
        apb_read(STATUS_ADDRESS, status);
        if (status[PHOTON_OVERFLOW]) break;
      end
      if (!status[PHOTON_OVERFLOW]) fail($sformatf("trial %0d: first dropped photon did not set PHOTON_OVERFLOW", trial));
      apb_write(STATUS_ADDRESS, 32'h2);
      // one drop is one event, so the bit stays clear while clk_tdc is stopped
      apb_expect(STATUS_ADDRESS, 32'd0, 32'h2, $sformatf("trial %0d: PHOTON_OVERFLOW after write-1-to-clear with clk_tdc stopped", trial));
      send_photon(9'd33);
      tdc_clock_on = 1;
      wait_input_idle(2.0e6);
      #(1000);
      apb_read(STATUS_ADDRESS, status);
      if (!status[PHOTON_OVERFLOW]) fail($sformatf("trial %0d: photon dropped after the write-1-to-clear did not set PHOTON_OVERFLOW", trial));
    end
    send_marker(KIND_PIXEL);
    send_marker(KIND_LINE);
    send_marker(KIND_FRAME);
    wait_drained(2.0e6);
    apb_read(STATUS_ADDRESS, status);
    if (!status[PHOTON_OVERFLOW]) fail("PHOTON_OVERFLOW not set by photon 2^20 + 1");
    check_sticky("overflow");
    check_counters("overflow");
  endtask

  // PHOTONS at 2^25 - 1, 2^25 and 2^25 + 3, so bit 25 and every lower bit are read at 0 and at 1. Too long for
  // the sign-off list, so it runs as make photon-counter.
  task automatic test_photon_counter();
    longint points [3];
    longint sent;
    bit [31:0] record;
    points = '{(longint'(1) << 25) - 1, longint'(1) << 25, (longint'(1) << 25) + 3};
    write_table_entry(33, {8'h00, 12'd1, 12'd1});
    configure(1, 0, 0);
    apb_expect(PHOTONS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "PHOTONS before the photons");
    record = make_record(KIND_PHOTON, 9'd33);
    sent = 0;
    foreach (points[index]) begin
      take_flood(record, points[index] - sent);
      sent = points[index];
      if (model_photons != sent) fail($sformatf("%0d photons accepted, %0d sent", model_photons, sent));
      apb_expect(PHOTONS_ADDRESS, 32'(sent), 32'hFFFF_FFFF, $sformatf("PHOTONS after %0d photons", sent));
    end
    $display("rics_tb: %0d photons in %0d clk_tdc cycles", sent, tdc_cycle);
    check_sticky("photon counter");
    check_counters("photon counter");
  endtask

  // the reference model's vectors
  task automatic test_vectors();
    int file;
    int record_count;
    int pixel_count;
    int lag_count;
    file = $fopen("tb/vectors/sizes.hex", "r");
    if (file == 0) begin
      fail("tb/vectors/sizes.hex is missing: the vectors run checks nothing");
      return;
    end
    $fclose(file);
    for (int i = 0; i < 16; i++) vector_sizes[i] = 0;
    $readmemh("tb/vectors/sizes.hex", vector_sizes);
    record_count = int'(vector_sizes[0]);
    pixel_count = int'(vector_sizes[1]);
    lag_count = int'(vector_sizes[2]);
    $display("rics_tb: vectors with %0d records, %0d pixel stream words, %0d correlation words, CONTROL %h",
             record_count, pixel_count, lag_count, vector_sizes[3]);
    if (record_count > 262144 || pixel_count > 262144 || lag_count > 65536) begin
      fail("vectors larger than the bench's arrays");
      return;
    end
    $readmemh("tb/vectors/weights.hex", vector_weights);
    $readmemh("tb/vectors/records.hex", vector_records, 0, record_count - 1);
    if (pixel_count > 0) $readmemh("tb/vectors/expected_pixels.hex", vector_pixels, 0, pixel_count - 1);
    if (lag_count > 0) $readmemh("tb/vectors/expected_lags.hex", vector_lag_words, 0, lag_count - 1);
    for (int entry = 0; entry < 512; entry++) write_table_entry(entry, vector_weights[entry]);
    set_ready_random(80);
    apb_write(CONTROL_ADDRESS, vector_sizes[3] == 0 ? 32'h3 : vector_sizes[3]);
    wait_config_idle();
    stream_hold = 1;
    stream_logging = 1;
    stream_log.delete();
    vector_lags.delete();
    vector_lag_logging = 1;
    for (int i = 0; i < record_count; i++) photon_queue.push_back(vector_records[i]);
    wait_input_idle(8.0e6);
    for (int poll = 0; poll < 4000; poll++) begin
      if (stream_log.size() >= pixel_count && vector_lags.size() >= lag_count) break;
      #(1000);
    end
    #(5000);
    if (stream_log.size() != pixel_count) begin
      fail($sformatf("vectors: %0d pixel stream words, expected %0d", stream_log.size(), pixel_count));
    end
    if (vector_lags.size() != lag_count) begin
      fail($sformatf("vectors: %0d correlation words, expected %0d", vector_lags.size(), lag_count));
    end
    for (int i = 0; i < pixel_count && i < stream_log.size(); i++) begin
      if (stream_log[i] != vector_pixels[i]) begin
        fail($sformatf("vectors: pixel stream word %0d is %h, expected %h", i, stream_log[i], vector_pixels[i]));
      end
    end
    for (int i = 0; i < lag_count && i < vector_lags.size(); i++) begin
      if (vector_lags[i] != vector_lag_words[i][31:0]) begin
        fail($sformatf("vectors: correlation word %0d is %h, expected %h", i, vector_lags[i],
                       vector_lag_words[i][31:0]));
      end
    end
    stream_logging = 0;
    vector_lag_logging = 0;
  endtask

  always @(posedge clk_core) begin
    if (monitor_on && vector_lag_logging && rst_core_n && res_valid && res_ready && res_tag == TAG_LAG) begin
      vector_lags.push_back(res_data);
    end
  end

  // detector mask programs, port operations and expected words written by python3 -m model.make_mask_vectors
  function automatic bit pixel_between(bit [31:0] data, bit [31:0] lower, bit [31:0] upper);
    if (data[31:24] < lower[31:24] || data[31:24] > upper[31:24]) return 0;
    if ($signed(data[23:12]) < $signed(lower[23:12]) || $signed(data[23:12]) > $signed(upper[23:12])) return 0;
    if ($signed(data[11:0]) < $signed(lower[11:0]) || $signed(data[11:0]) > $signed(upper[11:0])) return 0;
    return 1;
  endfunction

  function automatic bit pixel_split(int open_pixel, bit [31:0] data);
    if (open_pixel >= open_pixels_expected) return 0;
    for (int index = split_start[open_pixel]; index < split_start[open_pixel] + split_count[open_pixel]; index++) begin
      if (split_words[index][31:0] == data) return 1;
    end
    return 0;
  endfunction

  // a pixel open at a mask change has a lower and an upper word, and must close as one split of its photons
  function automatic void take_mask_word(bit [1:0] tag, bit [31:0] data);
    bit [35:0] lower;
    bit [35:0] upper;
    if (expected_index >= expected_total) begin
      fail($sformatf("unexpected result word tag %0d data %h", tag, data));
      return;
    end
    lower = lower_words[expected_index];
    upper = upper_words[expected_index];
    expected_index++;
    if (tag != lower[33:32]) begin
      fail($sformatf("result word %0d: tag %0d data %h, expected tag %0d data %h", expected_index - 1, tag, data,
                     lower[33:32], lower[31:0]));
    end else if (tag == TAG_PIXEL && lower != upper) begin
      $display("rics_tb: pixel open at the mask change: count %0d, A %0d, B %0d; bounds %0d to %0d, %0d to %0d, %0d to %0d",
               data[31:24], $signed(data[11:0]), $signed(data[23:12]), lower[31:24], upper[31:24],
               $signed(lower[11:0]), $signed(upper[11:0]), $signed(lower[23:12]), $signed(upper[23:12]));
      if (!pixel_between(data, lower[31:0], upper[31:0])) begin
        fail($sformatf("result word %0d: pixel %h open at the mask change is not between %h and %h", expected_index - 1,
                       data, lower[31:0], upper[31:0]));
      end
      if (!pixel_split(open_pixels_seen, data)) begin
        fail($sformatf("result word %0d: pixel %h open at the mask change matches no split of its photons between the masks",
                       expected_index - 1, data));
      end
      open_pixels_seen++;
    end else if (lower[34] ? data[31:16] != lower[31:16] : data != lower[31:0]) begin
      fail($sformatf("result word %0d: tag %0d data %h, expected %h", expected_index - 1, tag, data, lower[31:0]));
    end
  endfunction

  task automatic wait_records_taken();
    wait_input_idle(100.0e3 + 25.0 * photon_queue.size());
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

  task automatic wait_program_words(int words);
    realtime start;
    wait_records_taken();
    start = $realtime;
    while (expected_index < words) begin
      #(100);
      if ($realtime - start > 200.0e3) begin
        fail($sformatf("result word %0d never arrived, %0d expected", expected_index, words));
        expected_index = words;
        return;
      end
    end
  endtask

  task automatic check_table_reads(longint reads, longint least, longint most);
    if (reads < least) fail($sformatf("%0d table reads, expected at least %0d", reads, least));
    if (reads > most) fail($sformatf("%0d table reads, expected at most %0d", reads, most));
  endtask

  // reset in mid-traffic with an access in the first cycle after the release
  task automatic reset_point(bit [31:0] data);
    int which;
    bit first_write;
    bit [31:0] written;
    bit [31:0] read_data;
    bit error;
    int wait_cycles;
    bit aborted;
    bit [31:0] photons_before;
    longint reads_before;
    which = int'(data[1:0]);
    first_write = data[2];
    written = {16'd0, data[31:16]};

    // clk_tdc keeps RUN and the mask through presetn until CONTROL = 0 reaches it
    if (which == 2) begin
      photon_pause = 1;
      repeat (8) @(posedge clk_tdc);
      apb_read(PHOTONS_ADDRESS, photons_before);
      reads_before = rics_tb_probe::table_reads;
      photons_counted = 0;
      counting_photons = 1;
      photon_pause = 0;
    end

    #(real'(data[15:4]) + random_below(100) / 100.0);
    pulse_reset(which, RESET_NS, which == 2);
    counting_photons = 0;
    if (first_write) begin
      apb_transfer(1, CONTROL_ADDRESS, written, read_data, error, wait_cycles, aborted);
      if (error || aborted || wait_cycles > 4) begin
        fail($sformatf("CONTROL write in the first cycle after reset %0d: pslverr %0d, %0d wait cycles", which, error,
                       wait_cycles));
      end
    end else begin
      case (which)
        0: begin
          apb_transfer(0, PHOTONS_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
          if (wait_cycles > 80) fail("PHOTONS read right after rst_tdc_n took too long");
          if (!error && read_data > 1) fail($sformatf("PHOTONS %0d right after rst_tdc_n", read_data));
        end
        1: begin
          apb_transfer(0, LINES_VALID_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
          if (wait_cycles > 80) fail("LINES_VALID read right after rst_core_n took too long");
          if (!error && read_data != 0) fail($sformatf("LINES_VALID %0d right after rst_core_n", read_data));
        end
        default: begin
          apb_transfer(0, CONTROL_ADDRESS, 32'd0, read_data, error, wait_cycles, aborted);
          if (error || aborted || read_data != 0 || wait_cycles > 4) begin
            fail($sformatf("first CONTROL read after presetn: data %h, pslverr %0d, %0d wait cycles", read_data,
                           error, wait_cycles));
          end
        end
      endcase
    end

    if (which == 2) begin
      apb_read(PHOTONS_ADDRESS, read_data);
      if (read_data - photons_before < photons_counted) begin
        fail($sformatf("PHOTONS rose by %0d around presetn, but %0d photons were accepted before its release",
                       read_data - photons_before, photons_counted));
      end
      // RUN stops acceptance a cycle after the cleared mask arrives, so one photon may be read then
      if (!first_write) begin
        wait_records_taken();
        if (count_reads) check_table_reads(rics_tb_probe::table_reads - reads_before, 0, 1);
        apb_write(CONTROL_ADDRESS, written);
      end
    end
    recover_after_reset();
  endtask

  // counters and table reads since the last snapshot
  task automatic take_snapshot();
    wait_records_taken();
    apb_read(PHOTONS_ADDRESS, base_photons);
    apb_read(PIXELS_ADDRESS, base_pixels);
    base_reads = rics_tb_probe::table_reads;
  endtask

  task automatic expect_count(bit [11:0] address, bit [31:0] base, bit [31:0] expected, string name);
    bit [31:0] value;
    wait_records_taken();
    apb_read(address, value);
    if (value - base != expected) fail($sformatf("%s rose by %0d, expected %0d", name, value - base, expected));
  endtask

  task automatic expect_status(bit [7:0] mask, bit [7:0] expected);
    bit [31:0] status;
    wait_records_taken();
    #(1000);
    apb_read(STATUS_ADDRESS, status);
    if ((status[7:0] & mask) != expected) fail($sformatf("STATUS %h, expected %h under mask %h", status, expected, mask));
    apb_write(STATUS_ADDRESS, {24'd0, mask});
  endtask

  task automatic write_control_async();
    apb_write(CONTROL_ADDRESS, async_control);
  endtask

  task automatic run_program();
    bit [7:0] operation;
    bit [31:0] data;
    int repeat_count;
    repeat_count = 1;
    for (int index = 0; index < program_length; index++) begin
      operation = program_words[index][39:32];
      data = program_words[index][31:0];
      case (operation)
        OP_RECORD: begin
          for (int count = 0; count < repeat_count; count++) photon_queue.push_back(data);
          if (repeat_count >= 1 << 16) take_burst();
          repeat_count = 1;
        end
        OP_REPEAT: repeat_count = int'(data);
        OP_CONTROL: begin
          wait_records_taken();
          apb_write(CONTROL_ADDRESS, data);
          wait_config_idle();
        end
        OP_CONTROL_LIVE: begin
          apb_write(CONTROL_ADDRESS, data);
          wait_config_idle();
        end
        OP_WRITE_ASYNC: begin
          async_control = data;
          fork
            write_control_async();
          join_none
        end
        OP_WAIT_QUEUE: wait_queue(int'(data));
        OP_DRAIN: wait_program_words(int'(data));
        OP_HOLD: stream_hold = 1;
        OP_RESET: reset_point(data);
        OP_SNAPSHOT: take_snapshot();
        OP_PHOTONS: expect_count(PHOTONS_ADDRESS, base_photons, data, "PHOTONS");
        OP_PIXELS: expect_count(PIXELS_ADDRESS, base_pixels, data, "PIXELS");
        OP_READS_MIN, OP_READS_MAX: begin
          wait_records_taken();
          if (count_reads) begin
            if (operation == OP_READS_MIN) check_table_reads(rics_tb_probe::table_reads - base_reads, longint'(data), 1 << 40);
            else check_table_reads(rics_tb_probe::table_reads - base_reads, 0, longint'(data));
          end
        end
        OP_STATUS: expect_status(data[7:0], data[15:8]);
        OP_CONTROL_READ: apb_expect(CONTROL_ADDRESS, data, 32'hFFFF_FFFF, "CONTROL");
        OP_TABLE_READ: begin
          apb_expect(TABLE_ADDRESS | 12'(data << 2), vector_weights[data[8:0]], 32'hFFFF_FFFF,
                     $sformatf("table entry %0d", data));
        end
        OP_TRAFFIC: begin
          set_ready_random(int'(data[7:0]));
          photon_gap_percent = int'(data[15:8]);
        end
        OP_END: begin
          if (expected_index != expected_total) fail($sformatf("%0d of %0d result words seen", expected_index, expected_total));
          return;
        end
        default: begin
          fail($sformatf("unknown operation %h at %0d", operation, index));
          return;
        end
      endcase
    end
    fail("the program has no end");
  endtask

  function automatic bit load_program(string name);
    int file;
    string path;
    path = {MASK_VECTORS, name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing: run python3 -m model.make_mask_vectors", path));
      return 0;
    end
    $fclose(file);
    for (int index = 0; index < PROGRAM_SIZE; index++) program_words[index] = {OP_END, 32'd0};
    $readmemh(path, program_words);
    $readmemh({MASK_VECTORS, name, "_lower.hex"}, lower_words);
    $readmemh({MASK_VECTORS, name, "_upper.hex"}, upper_words);
    $readmemh({MASK_VECTORS, "weights.hex"}, vector_weights);
    open_pixels_expected = 0;
    open_pixels_seen = 0;
    path = {MASK_VECTORS, name, "_splits.hex"};
    file = $fopen(path, "r");
    for (int index = 0; index < SPLIT_SIZE; index++) split_words[index] = '0;
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, split_words);
      for (int index = 0; index < SPLIT_SIZE && open_pixels_expected < MOST_OPEN_PIXELS; index++) begin
        if (split_words[index][32]) begin
          split_start[open_pixels_expected] = index + 1;
          split_count[open_pixels_expected] = int'(split_words[index][31:0]);
          open_pixels_expected++;
        end
      end
    end
    program_length = 0;
    expected_index = 0;
    for (int index = 0; index < PROGRAM_SIZE; index++) begin
      if (program_words[index][39:32] == OP_END) begin
        program_length = index + 1;
        expected_total = int'(program_words[index][31:0]);
        break;
      end
    end
    $display("rics_tb: mask program %s, %0d operations, %0d expected result words", name, program_length, expected_total);
    return program_length > 0;
  endfunction

  // one program from reset, with the weight table of the vectors
  task automatic test_mask(string name);
    if (!load_program(name)) return;
    apb_expect(CONTROL_ADDRESS, 32'd0, 32'hFFFF_FFFF, "CONTROL after reset");
    for (int entry = 0; entry < 512; entry++) write_table_entry(entry, vector_weights[entry]);
    mask_program_on = 1;
    run_program();
    mask_program_on = 0;
    if (open_pixels_seen != open_pixels_expected) begin
      fail($sformatf("%0d pixels open at a mask change, %0d expected", open_pixels_seen, open_pixels_expected));
    end
  endtask

  // every program, each after all three resets
  task automatic test_masks();
    string names [11];
    names = '{"detector0", "detector1", "both", "table_enable", "stopped", "running", "reset_tdc", "reset_core",
              "reset_apb", "registers", "count_limit"};
    foreach (names[index]) begin
      if (index > 0) begin
        power_on();
        check_info();
      end
      test_mask(names[index]);
    end
  endtask

  // Each test runs in a process of its own, since the simulator inlines every task into the process that calls
  // it, and one process that held all tests took about ten minutes to compile.
  event test_start;
  bit test_done;

  function automatic bit test_known();
    case (test_name)
      "workload", "dump_ready", "cut_dump", "mid_frame", "table", "markers", "windows", "registers", "resets",
      "resets_min", "overflow", "vectors", "mask", "photon_counter": return 1;
      default: return test_name.substr(0, 4) == "mask_";
    endcase
  endfunction

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "dump_ready") begin
      test_dump_ready();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "cut_dump") begin
      test_cut_dump();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "mid_frame") begin
      test_mid_frame();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "table") begin
      test_table();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "markers") begin
      test_markers();
      test_overflow();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "windows") begin
      test_windows();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets_min") begin
      test_resets_min();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "overflow") begin
      test_overflow();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "vectors") begin
      test_vectors();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "mask") begin
      test_masks();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "photon_counter") begin
      test_photon_counter();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name.substr(0, 4) == "mask_") begin
      test_mask(test_name.substr(5, test_name.len() - 1));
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
    tdc_clock_on = 1;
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
    model_run = 0;
    model_pixel_out = 0;
    model_frames = 1;
    window_open = 0;
    loose_frame_end = 0;
    stream_hold = 0;
    hold_pixel_check = 0;
    hold_zero_pixel_check = 0;
    stream_logging = 0;
    vector_lag_logging = 0;
    lag_position = 0;
    lag_in_dump = 0;
    last_lag_address = 0;
    lag_mismatches = 0;
    dumps_seen = 0;
    stream_expected_total = 0;
    stream_seen_total = 0;
    photon_gap_percent = 0;
    flood_left = 0;
    flood_record = 32'd0;
    photon_pause = 0;
    counting_photons = 0;
    photons_counted = 0;
    mask_program_on = 0;
    open_pixels_expected = 0;
    open_pixels_seen = 0;
    expected_index = 0;
    expected_total = 0;
    rics_tb_probe::table_reads = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_force_edges = 0;
    ready_watch = 0;
    result_stalled = 0;
    expect_window_lost = 0;
    expect_photon_overflow = 0;
    expect_line_long = 0;
    tdc_cycle = 0;
    core_cycle = 0;
    photon_stall_cycles = 0;
    core_reset_tdc_edges = 0;
    last_result_time = 0;
    clear_running_pixel();
    clear_window_sums();
    line_pixels = 0;
    history_count = 0;
    frame_lines = 0;
    model_records = 0;
    model_photons = 0;
    model_pixels = 0;
    model_lines_valid = 0;
    model_lines_invalid = 0;
    for (int entry = 0; entry < 512; entry++) table_copy[entry] = 0;
    for (int which = 0; which < 3; which++) reset_fall_time[which] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    count_reads = $test$plusargs("table_reads");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state * 33) ^ 32'(test_name[i]);
    if (random_state == 0) random_state = 1;
    void'(random_word());

    // clk_tdc and pclk slightly off nominal, so no two clocks keep a fixed phase
    tdc_period = 12.5 * (1.0 + (7 + random_below(30)) / 10000.0);
    apb_period = 20.0 * (1.0 - (5 + random_below(30)) / 10000.0);
    core_phase = (1 + random_below(999)) * core_period / 1000.0;
    tdc_phase = (1 + random_below(999)) * tdc_period / 1000.0;
    apb_phase = (1 + random_below(999)) * apb_period / 1000.0;
    $display("rics_tb: test %s, seed %0d, periods %0.3f %0.4f %0.4f ns", test_name, seed, core_period, tdc_period,
             apb_period);
    clocks_set = 1;

    watchdog_ns = (test_name == "workload" || test_name == "markers" || test_name == "overflow" || test_name == "mask" ||
                   test_name == "mask_count_limit") ? 30.0e6 : 8.0e6;
    if (test_name == "photon_counter") watchdog_ns = 600.0e6;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on();
    check_info();
    if (test_known()) begin
      -> test_start;
      wait (test_done);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    wait_drained(2.0e6);
    if (expected_stream.size() != 0 || expected_lags.size() != 0) fail("expected words left over");

    if (error_count > MAX_SHOWN_ERRORS) $display("rics_tb: %0d more errors not shown", error_count - MAX_SHOWN_ERRORS);
    $display("rics_tb: %0d pixel stream words, %0d correlation words, %0d full dumps, %0d errors",
             stream_words_seen, lag_words_seen, dumps_seen, error_count);
    if (count_reads) $display("rics_tb: %0d table reads", rics_tb_probe::table_reads);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
