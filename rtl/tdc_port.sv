module tdc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_request,
  output logic        config_acknowledge,
  input  logic        config_run,
  input  logic [1:0]  config_detector_mask,
  output logic        run,
  output logic [1:0]  detector_mask,
  input  logic        access_request,
  output logic        access_acknowledge,
  input  logic        access_table,
  input  logic [8:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_refused,
  output logic        table_request,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic        table_refused,
  input  logic [31:0] table_read_data,
  input  logic        photon_accepted,
  input  logic        pixel_closed,
  input  logic        photon_overflow,
  output logic        photon_overflow_request,
  input  logic        photon_overflow_acknowledge
);

  logic config_start;
  logic access_start;
  logic access_done;
  logic counter_read;
  logic [31:0] photons;
  logic [31:0] pixels;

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
      run <= 1'b0;
      detector_mask <= 2'd0;
    end else if (config_start) begin
      run <= config_run;
      detector_mask <= config_detector_mask;
    end
  end

  // domain access
  handshake_receiver u_access_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .request(access_request),
    .done(access_done),
    .start(access_start),
    .acknowledge(access_acknowledge)
  );

  assign counter_read = access_start && !access_table;
  assign access_done = counter_read || table_done;
  assign table_request = access_start && access_table;
  assign table_write = access_write;
  assign table_address = access_address;
  assign table_write_data = access_write_data;

  // The results have no reset: rst_tdc_n drops the acknowledge at once, while pclk can still see it
  // through its synchronizer and take them.
  always_ff @(posedge clk) begin
    if (counter_read) begin
      access_read_data <= access_address[0] ? pixels : photons;
      access_refused <= 1'b0;
    end else if (table_done) begin
      access_read_data <= table_refused ? 32'd0 : table_read_data;
      access_refused <= table_refused;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photons <= '0;
      pixels <= '0;
    end else begin
      if (photon_accepted) begin
        photons <= photons + 1'b1;
      end
      if (pixel_closed) begin
        pixels <= pixels + 1'b1;
      end
    end
  end

  // events
  event_sender u_photon_overflow_sender (
    .clk(clk),
    .rst_n(rst_n),
    .event_pulse(photon_overflow),
    .acknowledge(photon_overflow_acknowledge),
    .request(photon_overflow_request)
  );

endmodule
