module rics #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_tdc,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_tdc_n,
  input  logic        presetn,
  input  logic [31:0] ph_data,
  input  logic        ph_valid,
  output logic        ph_ready,
  output logic [31:0] res_data,
  output logic [1:0]  res_tag,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic tdc_rst_n;
  logic apb_rst_n;

  logic run;
  logic [1:0] detector_mask;
  logic write_open;
  logic write_room;
  logic push;
  logic [1:0] push_kind;
  logic [31:0] push_data;
  logic table_request;
  logic table_write;
  logic [8:0] table_address;
  logic [31:0] table_write_data;
  logic table_done;
  logic table_refused;
  logic [31:0] table_read_data;
  logic photon_accepted;
  logic pixel_closed;
  logic photon_overflow;

  logic entry_valid;
  logic entry_ready;
  logic [1:0] entry_kind;
  logic [31:0] entry_data;
  logic pixel_out;
  logic [5:0] frames_minus_one;
  logic pixel_valid;
  logic pixel_ready;
  logic [1:0] pixel_tag;
  logic [31:0] pixel_data;
  logic lag_valid;
  logic lag_ready;
  logic [31:0] lag_data;
  logic lag_last;
  logic line_valid_event;
  logic line_invalid_event;
  logic line_long_event;
  logic window_done_event;
  logic window_lost_event;

  logic tdc_config_request;
  logic tdc_config_acknowledge;
  logic tdc_config_run;
  logic [1:0] tdc_config_detector_mask;
  logic core_config_request;
  logic core_config_acknowledge;
  logic core_config_pixel_out;
  logic [5:0] core_config_frames_minus_one;
  logic tdc_access_request;
  logic tdc_access_acknowledge;
  logic tdc_access_table;
  logic [8:0] tdc_access_address;
  logic tdc_access_write;
  logic [31:0] tdc_access_write_data;
  logic [31:0] tdc_access_read_data;
  logic tdc_access_refused;
  logic core_access_request;
  logic core_access_acknowledge;
  logic [1:0] core_access_address;
  logic [31:0] core_access_read_data;
  logic photon_overflow_request;
  logic photon_overflow_acknowledge;
  logic line_long_request;
  logic line_long_acknowledge;
  logic window_lost_request;
  logic window_lost_acknowledge;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_tdc_reset (
    .clk(clk_tdc),
    .rst_in_n(rst_tdc_n),
    .scan_mode(scan_mode),
    .rst_out_n(tdc_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_n)
  );

  // clk_tdc
  binner u_binner (
    .clk(clk_tdc),
    .rst_n(tdc_rst_n),
    .ph_data(ph_data),
    .ph_valid(ph_valid),
    .ph_ready(ph_ready),
    .run(run),
    .detector_mask(detector_mask),
    .write_open(write_open),
    .write_room(write_room),
    .push(push),
    .push_kind(push_kind),
    .push_data(push_data),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_refused(table_refused),
    .table_read_data(table_read_data),
    .photon_accepted(photon_accepted),
    .pixel_closed(pixel_closed),
    .photon_overflow(photon_overflow)
  );

  tdc_port u_tdc_port (
    .clk(clk_tdc),
    .rst_n(tdc_rst_n),
    .config_request(tdc_config_request),
    .config_acknowledge(tdc_config_acknowledge),
    .config_run(tdc_config_run),
    .config_detector_mask(tdc_config_detector_mask),
    .run(run),
    .detector_mask(detector_mask),
    .access_request(tdc_access_request),
    .access_acknowledge(tdc_access_acknowledge),
    .access_table(tdc_access_table),
    .access_address(tdc_access_address),
    .access_write(tdc_access_write),
    .access_write_data(tdc_access_write_data),
    .access_read_data(tdc_access_read_data),
    .access_refused(tdc_access_refused),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_refused(table_refused),
    .table_read_data(table_read_data),
    .photon_accepted(photon_accepted),
    .pixel_closed(pixel_closed),
    .photon_overflow(photon_overflow),
    .photon_overflow_request(photon_overflow_request),
    .photon_overflow_acknowledge(photon_overflow_acknowledge)
  );

  // clk_tdc to clk_core
  pixel_fifo u_fifo (
    .clk_tdc(clk_tdc),
    .rst_tdc_n(tdc_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .push(push),
    .push_kind(push_kind),
    .push_data(push_data),
    .write_open(write_open),
    .write_room(write_room),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_kind(entry_kind),
    .entry_data(entry_data)
  );

  // clk_core
  core_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_kind(entry_kind),
    .entry_data(entry_data),
    .frames_minus_one(frames_minus_one),
    .pixel_out(pixel_out),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_tag(pixel_tag),
    .pixel_data(pixel_data),
    .lag_valid(lag_valid),
    .lag_ready(lag_ready),
    .lag_data(lag_data),
    .lag_last(lag_last),
    .line_valid_event(line_valid_event),
    .line_invalid_event(line_invalid_event),
    .line_long_event(line_long_event),
    .window_done_event(window_done_event),
    .window_lost_event(window_lost_event)
  );

  result_stream u_result (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_tag(pixel_tag),
    .pixel_data(pixel_data),
    .lag_valid(lag_valid),
    .lag_ready(lag_ready),
    .lag_data(lag_data),
    .lag_last(lag_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_data(res_data)
  );

  core_port u_core_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .config_request(core_config_request),
    .config_acknowledge(core_config_acknowledge),
    .config_pixel_out(core_config_pixel_out),
    .config_frames_minus_one(core_config_frames_minus_one),
    .pixel_out(pixel_out),
    .frames_minus_one(frames_minus_one),
    .access_request(core_access_request),
    .access_acknowledge(core_access_acknowledge),
    .access_address(core_access_address),
    .access_read_data(core_access_read_data),
    .line_valid_event(line_valid_event),
    .line_invalid_event(line_invalid_event),
    .line_long_event(line_long_event),
    .window_done_event(window_done_event),
    .window_lost_event(window_lost_event),
    .line_long_request(line_long_request),
    .line_long_acknowledge(line_long_acknowledge),
    .window_lost_request(window_lost_request),
    .window_lost_acknowledge(window_lost_acknowledge)
  );

  // pclk
  register_file #(
    .LANES(LANES)
  ) u_registers (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .rst_tdc_n(tdc_rst_n),
    .rst_core_n(core_rst_n),
    .tdc_config_request(tdc_config_request),
    .tdc_config_acknowledge(tdc_config_acknowledge),
    .tdc_config_run(tdc_config_run),
    .tdc_config_detector_mask(tdc_config_detector_mask),
    .core_config_request(core_config_request),
    .core_config_acknowledge(core_config_acknowledge),
    .core_config_pixel_out(core_config_pixel_out),
    .core_config_frames_minus_one(core_config_frames_minus_one),
    .tdc_access_request(tdc_access_request),
    .tdc_access_acknowledge(tdc_access_acknowledge),
    .tdc_access_table(tdc_access_table),
    .tdc_access_address(tdc_access_address),
    .tdc_access_write(tdc_access_write),
    .tdc_access_write_data(tdc_access_write_data),
    .tdc_access_read_data(tdc_access_read_data),
    .tdc_access_refused(tdc_access_refused),
    .core_access_request(core_access_request),
    .core_access_acknowledge(core_access_acknowledge),
    .core_access_address(core_access_address),
    .core_access_read_data(core_access_read_data),
    .photon_overflow_request(photon_overflow_request),
    .photon_overflow_acknowledge(photon_overflow_acknowledge),
    .line_long_request(line_long_request),
    .line_long_acknowledge(line_long_acknowledge),
    .window_lost_request(window_lost_request),
    .window_lost_acknowledge(window_lost_acknowledge)
  );

endmodule
