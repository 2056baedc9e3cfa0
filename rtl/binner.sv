module binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ph_data,
  input  logic        ph_valid,
  output logic        ph_ready,
  input  logic        run,
  input  logic [1:0]  detector_mask,
  input  logic        write_open,
  input  logic        write_room,
  output logic        push,
  output logic [1:0]  push_kind,
  output logic [31:0] push_data,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic        table_refused,
  output logic [31:0] table_read_data,
  output logic        photon_accepted,
  output logic        pixel_closed,
  output logic        photon_overflow
);

  localparam logic [1:0] RECORD_PHOTON = 2'd0;
  localparam logic [1:0] ENTRY_PIXEL = 2'd0;
  localparam logic [1:0] ENTRY_STOP = 2'd3;
  localparam logic [20:0] COUNT_LIMIT = 21'h100000;

  logic run_active;
  logic stop_pending;
  logic stop_next;
  logic stop_insert;
  logic room_open;
  logic accept;
  logic take_record;
  logic take_photon;
  logic take_bin;
  logic pipeline_empty;
  logic table_allowed;
  logic table_start;

  logic stage1_photon;
  logic stage1_marker;
  logic [1:0] stage1_kind;
  logic stage2_photon;
  logic stage2_marker;
  logic [1:0] stage2_kind;
  logic stage3_photon;
  logic stage3_marker;
  logic [1:0] stage3_kind;

  logic pin_enable;
  logic pin_write;
  logic [8:0] pin_address;
  logic [31:0] pin_write_data;
  logic [31:0] macro_read_data;
  logic [31:0] weight_data;

  logic table_stage1;
  logic table_stage2;
  logic table_stage3;
  logic table_refuse;

  logic [20:0] count;
  logic signed [31:0] sum_a;
  logic signed [31:0] sum_b;
  logic signed [31:0] weight_a;
  logic signed [31:0] weight_b;
  logic count_full;
  logic [7:0] pixel_count;
  logic [11:0] pixel_a;
  logic [11:0] pixel_b;

  // acceptance
  assign accept = ph_valid && ph_ready;
  assign take_record = accept && run_active;
  assign take_photon = take_record && (ph_data[31:30] == RECORD_PHOTON);
  assign stop_insert = stop_pending && room_open && write_open;

  // A photon of a masked detector is accepted, but is not counted and never reaches the pixel sums or the table.
  assign take_bin = take_photon && !detector_mask[ph_data[8]];

  // Records are taken under the copy of RUN that was current when ph_ready was decided,
  // so ready and discard always agree.
  assign stop_next = write_open && ((run_active && !run) || (stop_pending && !stop_insert));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      stop_pending <= 1'b0;
      room_open <= 1'b0;
      ph_ready <= 1'b0;
    end else begin
      run_active <= run;
      stop_pending <= stop_next;
      room_open <= write_open && write_room;
      ph_ready <= write_open && (write_room || !run) && !stop_next;
    end
  end

  // pipeline stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_photon <= 1'b0;
      stage1_marker <= 1'b0;
      stage1_kind <= 2'd0;
      stage2_photon <= 1'b0;
      stage2_marker <= 1'b0;
      stage2_kind <= 2'd0;
      stage3_photon <= 1'b0;
      stage3_marker <= 1'b0;
      stage3_kind <= 2'd0;
    end else if (!write_open) begin
      stage1_photon <= 1'b0;
      stage1_marker <= 1'b0;
      stage2_photon <= 1'b0;
      stage2_marker <= 1'b0;
      stage3_photon <= 1'b0;
      stage3_marker <= 1'b0;
    end else begin
      stage1_photon <= take_bin;
      stage1_marker <= stop_insert || (take_record && !take_photon);
      stage1_kind <= stop_insert ? ENTRY_STOP : ph_data[31:30] - 2'd1;
      stage2_photon <= stage1_photon;
      stage2_marker <= stage1_marker;
      stage2_kind <= stage1_kind;
      stage3_photon <= stage2_photon;
      stage3_marker <= stage2_marker;
      stage3_kind <= stage2_kind;
    end
  end

  // table access only while stopped with the pipeline empty
  assign pipeline_empty = !stage1_photon && !stage1_marker && !stage2_photon && !stage2_marker && !stage3_photon && !stage3_marker;
  assign table_allowed = !run && !run_active && !stop_pending && pipeline_empty;
  assign table_start = table_request && table_allowed;
  assign table_refuse = table_request && !table_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage1 <= 1'b0;
      table_stage2 <= 1'b0;
      table_stage3 <= 1'b0;
      table_refused <= 1'b0;
    end else begin
      table_stage1 <= table_start;
      table_stage2 <= table_stage1;
      table_stage3 <= table_stage2;
      table_refused <= table_refuse;
    end
  end

  assign table_done = table_stage3 || table_refused;
  assign table_read_data = weight_data;

  // The macro pins come from registers without reset, so an asynchronous reset never moves a
  // pin inside the macro's setup and hold window and the table keeps its contents.
  always_ff @(posedge clk) begin
    pin_enable <= take_bin || table_start;
    pin_write <= table_start && table_write;
    if (take_photon) begin
      pin_address <= ph_data[8:0];
    end else if (table_start) begin
      pin_address <= table_address;
    end
    if (table_start) begin
      pin_write_data <= table_write_data;
    end
  end

  sram_1p #(
    .WIDTH(32)
  ) u_weights (
    .clk(clk),
    .enable(pin_enable),
    .write(pin_write),
    .address(pin_address),
    .write_data(pin_write_data),
    .read_data(macro_read_data)
  );

  always_ff @(posedge clk) begin
    weight_data <= macro_read_data;
  end

  // running pixel
  assign weight_a = 32'(signed'(weight_data[11:0]));
  assign weight_b = 32'(signed'(weight_data[23:12]));
  assign count_full = count == COUNT_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sum_a <= '0;
      sum_b <= '0;
    end else if (!write_open || stage3_marker) begin
      count <= '0;
      sum_a <= '0;
      sum_b <= '0;
    end else if (stage3_photon && !count_full) begin
      count <= count + 1'b1;
      sum_a <= sum_a + weight_a;
      sum_b <= sum_b + weight_b;
    end
  end

  // saturation at pixel close
  always_comb begin
    pixel_count = (count[20:8] != '0) ? 8'hff : count[7:0];
    if (sum_a[31:11] == '0 || sum_a[31:11] == '1) begin
      pixel_a = sum_a[11:0];
    end else begin
      pixel_a = sum_a[31] ? 12'h800 : 12'h7ff;
    end
    if (sum_b[31:11] == '0 || sum_b[31:11] == '1) begin
      pixel_b = sum_b[11:0];
    end else begin
      pixel_b = sum_b[31] ? 12'h800 : 12'h7ff;
    end
  end

  assign push = stage3_marker && write_open;
  assign push_kind = stage3_kind;
  assign push_data = (stage3_kind == ENTRY_PIXEL) ? {pixel_count, pixel_b, pixel_a} : 32'd0;

  // event pulses
  assign photon_accepted = take_bin;
  assign pixel_closed = push && (stage3_kind == ENTRY_PIXEL);
  assign photon_overflow = stage3_photon && count_full && write_open;

endmodule
