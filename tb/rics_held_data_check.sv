`timescale 1ns/1ps

// One held-data signal of a handshake. The receiver can sample it while the request is high, and while its
// first synchronizer stage or its synchronized copy of the request is high and it has not yet acknowledged, since
// a request that has already fallen can still be in the first stage and start the receiver. A change in the same
// time step as the guard falls (an asynchronous reset clears request and data together) is judged against the
// guard as it stood before that time step.
module held_data_guard #(
  parameter string NAME = "held data",
  parameter int WIDTH = 1
) (
  input wire request,
  input wire first_stage,
  input wire request_seen,
  input wire acknowledge,
  input wire [WIDTH-1:0] data
);

  wire guard = request || ((first_stage || request_seen) && !acknowledge);
  bit guard_value;
  bit guard_before;
  realtime guard_changed_at = -1.0;

  always @(guard) begin
    if ($realtime != guard_changed_at) begin
      guard_before = guard_value;
      guard_changed_at = $realtime;
    end
    guard_value = guard;
  end

  always @(data) begin
    if ($realtime > 0 && ($realtime == guard_changed_at ? guard_before : guard_value)) begin
      $error("%s changed at %0.3f ns while the receiver could sample it", NAME, $realtime);
    end
  end

endmodule

module rics_held_data_check (
  input wire tdc_config_request,
  input wire tdc_config_first_stage,
  input wire tdc_config_seen,
  input wire tdc_config_acknowledge,
  input wire tdc_config_run,
  input wire [1:0] tdc_config_detector_mask,
  input wire core_config_request,
  input wire core_config_first_stage,
  input wire core_config_seen,
  input wire core_config_acknowledge,
  input wire core_config_pixel_out,
  input wire [5:0] core_config_frames_minus_one,
  input wire tdc_access_request,
  input wire tdc_access_first_stage,
  input wire tdc_access_seen,
  input wire tdc_access_acknowledge,
  input wire tdc_access_table,
  input wire [8:0] tdc_access_address,
  input wire tdc_access_write,
  input wire [31:0] tdc_access_write_data,
  input wire core_access_request,
  input wire core_access_first_stage,
  input wire core_access_seen,
  input wire core_access_acknowledge,
  input wire [1:0] core_access_address
);

  held_data_guard #(.NAME("tdc_config_run")) u_tdc_config_run (
    .request(tdc_config_request),
    .first_stage(tdc_config_first_stage),
    .request_seen(tdc_config_seen),
    .acknowledge(tdc_config_acknowledge),
    .data(tdc_config_run)
  );

  held_data_guard #(.NAME("tdc_config_detector_mask"), .WIDTH(2)) u_tdc_config_detector_mask (
    .request(tdc_config_request),
    .first_stage(tdc_config_first_stage),
    .request_seen(tdc_config_seen),
    .acknowledge(tdc_config_acknowledge),
    .data(tdc_config_detector_mask)
  );

  held_data_guard #(.NAME("core_config_pixel_out")) u_core_config_pixel_out (
    .request(core_config_request),
    .first_stage(core_config_first_stage),
    .request_seen(core_config_seen),
    .acknowledge(core_config_acknowledge),
    .data(core_config_pixel_out)
  );

  held_data_guard #(.NAME("core_config_frames_minus_one"), .WIDTH(6)) u_core_config_frames_minus_one (
    .request(core_config_request),
    .first_stage(core_config_first_stage),
    .request_seen(core_config_seen),
    .acknowledge(core_config_acknowledge),
    .data(core_config_frames_minus_one)
  );

  held_data_guard #(.NAME("tdc_access_table")) u_tdc_access_table (
    .request(tdc_access_request),
    .first_stage(tdc_access_first_stage),
    .request_seen(tdc_access_seen),
    .acknowledge(tdc_access_acknowledge),
    .data(tdc_access_table)
  );

  held_data_guard #(.NAME("tdc_access_address"), .WIDTH(9)) u_tdc_access_address (
    .request(tdc_access_request),
    .first_stage(tdc_access_first_stage),
    .request_seen(tdc_access_seen),
    .acknowledge(tdc_access_acknowledge),
    .data(tdc_access_address)
  );

  held_data_guard #(.NAME("tdc_access_write")) u_tdc_access_write (
    .request(tdc_access_request),
    .first_stage(tdc_access_first_stage),
    .request_seen(tdc_access_seen),
    .acknowledge(tdc_access_acknowledge),
    .data(tdc_access_write)
  );

  held_data_guard #(.NAME("tdc_access_write_data"), .WIDTH(32)) u_tdc_access_write_data (
    .request(tdc_access_request),
    .first_stage(tdc_access_first_stage),
    .request_seen(tdc_access_seen),
    .acknowledge(tdc_access_acknowledge),
    .data(tdc_access_write_data)
  );

  held_data_guard #(.NAME("core_access_address"), .WIDTH(2)) u_core_access_address (
    .request(core_access_request),
    .first_stage(core_access_first_stage),
    .request_seen(core_access_seen),
    .acknowledge(core_access_acknowledge),
    .data(core_access_address)
  );

endmodule

// The bind reaches inside the design, so this file is left out of the sign-off bench and built by
// tests/handshake_bench.mk with the RTL only.
bind rics rics_held_data_check u_held_data_check (
  .tdc_config_request(u_registers.tdc_config_request),
  .tdc_config_first_stage(u_tdc_port.u_config_receiver.u_request_sync.first_stage),
  .tdc_config_seen(u_tdc_port.u_config_receiver.request_seen),
  .tdc_config_acknowledge(u_tdc_port.u_config_receiver.acknowledge),
  .tdc_config_run(u_registers.tdc_config_run),
  .tdc_config_detector_mask(u_registers.tdc_config_detector_mask),
  .core_config_request(u_registers.core_config_request),
  .core_config_first_stage(u_core_port.u_config_receiver.u_request_sync.first_stage),
  .core_config_seen(u_core_port.u_config_receiver.request_seen),
  .core_config_acknowledge(u_core_port.u_config_receiver.acknowledge),
  .core_config_pixel_out(u_registers.core_config_pixel_out),
  .core_config_frames_minus_one(u_registers.core_config_frames_minus_one),
  .tdc_access_request(u_registers.tdc_access_request),
  .tdc_access_first_stage(u_tdc_port.u_access_receiver.u_request_sync.first_stage),
  .tdc_access_seen(u_tdc_port.u_access_receiver.request_seen),
  .tdc_access_acknowledge(u_tdc_port.u_access_receiver.acknowledge),
  .tdc_access_table(u_registers.tdc_access_table),
  .tdc_access_address(u_registers.tdc_access_address),
  .tdc_access_write(u_registers.tdc_access_write),
  .tdc_access_write_data(u_registers.tdc_access_write_data),
  .core_access_request(u_registers.core_access_request),
  .core_access_first_stage(u_core_port.u_access_receiver.u_request_sync.first_stage),
  .core_access_seen(u_core_port.u_access_receiver.request_seen),
  .core_access_acknowledge(u_core_port.u_access_receiver.acknowledge),
  .core_access_address(u_registers.core_access_address)
);
