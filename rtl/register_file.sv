module register_file #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        rst_tdc_n,
  input  logic        rst_core_n,
  output logic        tdc_config_request,
  input  logic        tdc_config_acknowledge,
  output logic        tdc_config_run,
  output logic [1:0]  tdc_config_detector_mask,
  output logic        core_config_request,
  input  logic        core_config_acknowledge,
  output logic        core_config_pixel_out,
  output logic [5:0]  core_config_frames_minus_one,
  output logic        tdc_access_request,
  input  logic        tdc_access_acknowledge,
  output logic        tdc_access_table,
  output logic [8:0]  tdc_access_address,
  output logic        tdc_access_write,
  output logic [31:0] tdc_access_write_data,
  input  logic [31:0] tdc_access_read_data,
  input  logic        tdc_access_refused,
  output logic        core_access_request,
  input  logic        core_access_acknowledge,
  output logic [1:0]  core_access_address,
  input  logic [31:0] core_access_read_data,
  input  logic        photon_overflow_request,
  output logic        photon_overflow_acknowledge,
  input  logic        line_long_request,
  output logic        line_long_acknowledge,
  input  logic        window_lost_request,
  output logic        window_lost_acknowledge
);

  localparam logic [9:0] INDEX_CONTROL = 10'h000;
  localparam logic [9:0] INDEX_STATUS = 10'h001;
  localparam logic [9:0] INDEX_INFO = 10'h002;
  localparam logic [9:0] INDEX_PHOTONS = 10'h004;
  localparam logic [9:0] INDEX_PIXELS = 10'h005;
  localparam logic [9:0] INDEX_LINES_VALID = 10'h006;
  localparam logic [9:0] INDEX_LINES_INVALID = 10'h007;
  localparam logic [9:0] INDEX_WINDOWS = 10'h008;
  localparam logic [5:0] TIMEOUT_LAST = 6'd63;
  localparam logic [3:0] REVISION = 4'd2;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_TDC,
    APB_CORE
  } apb_state_t;

  apb_state_t apb_state;
  logic [5:0] timer;
  logic [9:0] index;
  logic transfer_start;
  logic select_tdc;
  logic select_core;
  logic select_local;
  logic control_write;
  logic status_write;
  logic [31:0] local_read_data;
  logic timeout;

  logic gated_clk;
  logic held_enable;

  logic run;
  logic pixel_out;
  logic [1:0] detector_mask;
  logic [5:0] frames_minus_one;
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [31:0] status;

  logic tdc_running_seen;
  logic core_running_seen;
  logic tdc_in_reset;
  logic core_in_reset;
  logic tdc_in_reset_last;
  logic core_in_reset_last;
  logic any_release;
  logic core_reset_rise;

  logic tdc_config_pending;
  logic core_config_pending;
  logic tdc_config_idle;
  logic core_config_idle;
  logic tdc_config_start;
  logic core_config_start;
  logic tdc_config_load;
  logic core_config_load;

  logic tdc_access_begin;
  logic core_access_begin;
  logic tdc_access_pending;
  logic core_access_pending;
  logic tdc_access_idle;
  logic core_access_idle;
  logic tdc_access_done;
  logic core_access_done;
  logic tdc_blocked;
  logic core_blocked;

  logic photon_overflow_event;
  logic line_long_event;
  logic window_lost_event;

  // other domains' resets
  bit_sync #(
    .RESET_VALUE(1'b1)
  ) u_tdc_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rst_tdc_n),
    .q(tdc_running_seen)
  );

  bit_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rst_core_n),
    .q(core_running_seen)
  );

  assign tdc_in_reset = !tdc_running_seen;
  assign core_in_reset = !core_running_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdc_in_reset_last <= 1'b0;
      core_in_reset_last <= 1'b0;
    end else begin
      tdc_in_reset_last <= tdc_in_reset;
      core_in_reset_last <= core_in_reset;
    end
  end

  assign any_release = (tdc_in_reset_last && !tdc_in_reset) || (core_in_reset_last && !core_in_reset);
  assign core_reset_rise = core_in_reset && !core_in_reset_last;

  // address decode
  assign index = apb_paddr[11:2];
  assign transfer_start = (apb_state == APB_IDLE) && apb_psel && !apb_pready;
  assign select_tdc = transfer_start && (apb_paddr[11] || (!apb_pwrite && (index == INDEX_PHOTONS || index == INDEX_PIXELS)));
  assign select_core = transfer_start && !apb_paddr[11] && !apb_pwrite && (index == INDEX_LINES_VALID || index == INDEX_LINES_INVALID || index == INDEX_WINDOWS);
  assign select_local = transfer_start && !select_tdc && !select_core;
  assign control_write = select_local && apb_pwrite && (index == INDEX_CONTROL);
  assign status_write = select_local && apb_pwrite && (index == INDEX_STATUS);
  assign timeout = timer == TIMEOUT_LAST;

  always_comb begin
    local_read_data = '0;
    if (!apb_pwrite) begin
      case (index)
        INDEX_CONTROL: local_read_data = {18'd0, frames_minus_one, 4'd0, detector_mask, pixel_out, run};
        INDEX_STATUS: local_read_data = status;
        INDEX_INFO: local_read_data = {24'd0, REVISION, 4'(LANES)};
        default: local_read_data = '0;
      endcase
    end
  end

  // transfer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_state <= APB_IDLE;
      timer <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_TDC: begin
          timer <= timer + 1'b1;
          if (tdc_in_reset || tdc_access_done || timeout) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= tdc_in_reset || (tdc_access_done ? tdc_access_refused : timeout);
            apb_prdata <= (tdc_access_done && !tdc_in_reset && !apb_pwrite) ? tdc_access_read_data : 32'd0;
          end
        end
        APB_CORE: begin
          timer <= timer + 1'b1;
          if (core_in_reset || core_access_done || timeout) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= core_in_reset || !core_access_done;
            apb_prdata <= (core_access_done && !core_in_reset) ? core_access_read_data : 32'd0;
          end
        end
        default: begin
          timer <= '0;
          if (apb_pready) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end else if (select_tdc && (tdc_in_reset || tdc_blocked)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (select_core && (core_in_reset || core_blocked)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (select_tdc) begin
            apb_state <= APB_TDC;
          end else if (select_core) begin
            apb_state <= APB_CORE;
          end else if (select_local) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= local_read_data;
          end
        end
      endcase
    end
  end

  // domain access handshakes
  // no access begins while presetn holds the pclk side, or the held data would load at every edge
  // of a transfer that the master keeps in its setup phase through the reset
  assign tdc_access_begin = rst_n && select_tdc && !tdc_in_reset && !tdc_blocked;
  assign core_access_begin = rst_n && select_core && !core_in_reset && !core_blocked;

  // An access loads its held data when it begins, since the request is then low and the receiver
  // is done with the old data. Its start stays pending, through a time-out too, until the
  // handshake is idle, so an access that found the acknowledge of the last one still high is
  // sent when that acknowledge falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdc_access_pending <= 1'b0;
      core_access_pending <= 1'b0;
    end else begin
      tdc_access_pending <= !tdc_in_reset && (tdc_access_begin || (tdc_access_pending && !tdc_access_idle));
      core_access_pending <= !core_in_reset && (core_access_begin || (core_access_pending && !core_access_idle));
    end
  end

  handshake_sender u_tdc_access_sender (
    .clk(clk),
    .rst_n(rst_n),
    .start(tdc_access_pending),
    .cancel(tdc_in_reset),
    .acknowledge(tdc_access_acknowledge),
    .request(tdc_access_request),
    .idle(tdc_access_idle),
    .done(tdc_access_done)
  );

  handshake_sender u_core_access_sender (
    .clk(clk),
    .rst_n(rst_n),
    .start(core_access_pending),
    .cancel(core_in_reset),
    .acknowledge(core_access_acknowledge),
    .request(core_access_request),
    .idle(core_access_idle),
    .done(core_access_done)
  );

  // A timed-out access keeps its request and held data until the late acknowledge, or until
  // the domain is seen in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdc_blocked <= 1'b0;
      core_blocked <= 1'b0;
    end else begin
      if ((apb_state == APB_TDC) && timeout && !tdc_in_reset && !tdc_access_done) begin
        tdc_blocked <= 1'b1;
      end else if (tdc_access_done || tdc_in_reset) begin
        tdc_blocked <= 1'b0;
      end
      if ((apb_state == APB_CORE) && timeout && !core_in_reset && !core_access_done) begin
        core_blocked <= 1'b1;
      end else if (core_access_done || core_in_reset) begin
        core_blocked <= 1'b0;
      end
    end
  end

  // configuration handshakes
  assign tdc_config_start = tdc_config_pending && !tdc_in_reset;
  assign core_config_start = core_config_pending && !core_in_reset;
  assign tdc_config_load = tdc_config_start && tdc_config_idle;
  assign core_config_load = core_config_start && core_config_idle;

  handshake_sender u_tdc_config_sender (
    .clk(clk),
    .rst_n(rst_n),
    .start(tdc_config_start),
    .cancel(tdc_in_reset),
    .acknowledge(tdc_config_acknowledge),
    .request(tdc_config_request),
    .idle(tdc_config_idle),
    .done()
  );

  handshake_sender u_core_config_sender (
    .clk(clk),
    .rst_n(rst_n),
    .start(core_config_start),
    .cancel(core_in_reset),
    .acknowledge(core_config_acknowledge),
    .request(core_config_request),
    .idle(core_config_idle),
    .done()
  );

  // The release of any reset, presetn included, sends the whole of CONTROL again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdc_config_pending <= 1'b1;
      core_config_pending <= 1'b1;
    end else begin
      tdc_config_pending <= control_write || any_release || (tdc_config_pending && !tdc_config_load);
      core_config_pending <= control_write || any_release || (core_config_pending && !core_config_load);
    end
  end

  // configuration and held data, behind one clock gate
  assign held_enable = control_write || tdc_config_load || core_config_load || tdc_access_begin || core_access_begin;

  clock_gate u_held_clock_gate (
    .clk(clk),
    .enable(held_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pixel_out <= 1'b0;
      detector_mask <= 2'd0;
      frames_minus_one <= '0;
    end else if (control_write) begin
      run <= apb_pwdata[0];
      pixel_out <= apb_pwdata[1];
      detector_mask <= apb_pwdata[3:2];
      frames_minus_one <= apb_pwdata[13:8];
    end
  end

  // The held data have no reset: presetn clears the request at once, while the other domain can
  // still see it through its synchronizer and sample them for up to two of its edges.
  always_ff @(posedge gated_clk) begin
    if (tdc_config_load) begin
      tdc_config_run <= run;
      tdc_config_detector_mask <= detector_mask;
    end
    if (core_config_load) begin
      core_config_pixel_out <= pixel_out;
      core_config_frames_minus_one <= frames_minus_one;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tdc_access_begin) begin
      tdc_access_table <= apb_paddr[11];
      tdc_access_address <= apb_paddr[11] ? apb_paddr[10:2] : {8'd0, index == INDEX_PIXELS};
      tdc_access_write <= apb_pwrite;
      tdc_access_write_data <= apb_pwdata;
    end
    if (core_access_begin) begin
      core_access_address <= 2'(index - INDEX_LINES_VALID);
    end
  end

  // events
  event_receiver u_photon_overflow_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .request(photon_overflow_request),
    .acknowledge(photon_overflow_acknowledge),
    .event_pulse(photon_overflow_event)
  );

  event_receiver u_line_long_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .request(line_long_request),
    .acknowledge(line_long_acknowledge),
    .event_pulse(line_long_event)
  );

  event_receiver u_window_lost_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .request(window_lost_request),
    .acknowledge(window_lost_acknowledge),
    .event_pulse(window_lost_event)
  );

  // A status event wins over a clear in the same cycle.
  assign sticky_set[0] = window_lost_event || (core_reset_rise && run);
  assign sticky_set[1] = photon_overflow_event;
  assign sticky_set[2] = line_long_event;
  assign sticky_set[3] = ((apb_state == APB_TDC) && timeout && !tdc_in_reset && !tdc_access_done) || ((apb_state == APB_CORE) && timeout && !core_in_reset && !core_access_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~(status_write ? apb_pwdata[3:0] : 4'd0));
    end
  end

  assign status = {19'd0, tdc_config_pending || !tdc_config_idle || core_config_pending || !core_config_idle, core_blocked, tdc_blocked, core_in_reset, tdc_in_reset, 4'd0, sticky};

endmodule
