module core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_request,
  output logic        config_acknowledge,
  input  logic        config_pixel_out,
  input  logic [5:0]  config_frames_minus_one,
  output logic        pixel_out,
  output logic [5:0]  frames_minus_one,
  input  logic        access_request,
  output logic        access_acknowledge,
  input  logic [1:0]  access_address,
  output logic [31:0] access_read_data,
  input  logic        line_valid_event,
  input  logic        line_invalid_event,
  input  logic        line_long_event,
  input  logic        window_done_event,
  input  logic        window_lost_event,
  output logic        line_long_request,
  input  logic        line_long_acknowledge,
  output logic        window_lost_request,
  input  logic        window_lost_acknowledge
);

  logic config_start;
  logic access_start;
  logic [31:0] lines_valid;
  logic [31:0] lines_invalid;
  logic [31:0] windows;

  // configuration
  handshake_receiver u_config_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .request(config_request),
    .done(config_start),
    .start(config_start),
    .acknowledge(config_acknowledge)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_out <= 1'b0;
      frames_minus_one <= '0;
    end else if (config_start) begin
      pixel_out <= config_pixel_out;
      frames_minus_one <= config_frames_minus_one;
    end
  end

  // domain access
  handshake_receiver u_access_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .request(access_request),
    .done(access_start),
    .start(access_start),
    .acknowledge(access_acknowledge)
  );

  // no reset, as in the clk_tdc port
  always_ff @(posedge clk) begin
    if (access_start) begin
      case (access_address)
        2'd0: access_read_data <= lines_valid;
        2'd1: access_read_data <= lines_invalid;
        default: access_read_data <= windows;
      endcase
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_valid <= '0;
      lines_invalid <= '0;
      windows <= '0;
    end else begin
      if (line_valid_event) begin
        lines_valid <= lines_valid + 1'b1;
      end
      if (line_invalid_event) begin
        lines_invalid <= lines_invalid + 1'b1;
      end
      if (window_done_event) begin
        windows <= windows + 1'b1;
      end
    end
  end

  // events
  event_sender u_line_long_sender (
    .clk(clk),
    .rst_n(rst_n),
    .event_pulse(line_long_event),
    .acknowledge(line_long_acknowledge),
    .request(line_long_request)
  );

  event_sender u_window_lost_sender (
    .clk(clk),
    .rst_n(rst_n),
    .event_pulse(window_lost_event),
    .acknowledge(window_lost_acknowledge),
    .request(window_lost_request)
  );

endmodule
