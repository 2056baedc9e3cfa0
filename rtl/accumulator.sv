module accumulator #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 batch_valid,
  input  logic [3:0]           batch_row_lag,
  input  logic [5:0]           batch_column,
  input  logic [3:0]           batch_count,
  input  logic [LANES*192-1:0] hand_off_data,
  input  logic                 dump_start,
  input  logic                 clear_start,
  output logic                 busy,
  output logic                 clearing,
  output logic                 lag_valid,
  input  logic                 lag_ready,
  output logic [31:0]          lag_data,
  output logic                 lag_last,
  output logic                 window_done_event
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    UPDATE,
    DUMP
  } mode_t;

  mode_t        mode;
  logic [9:0]   sweep_address;
  logic [8:0]   update_address;
  logic [3:0]   update_lane;
  logic [3:0]   update_last_lane;
  logic         update_wait;

  logic         stage1_update;
  logic         stage2_update;
  logic         stage3_update;
  logic [8:0]   stage1_address;
  logic [8:0]   stage2_address;
  logic [8:0]   stage3_address;
  logic [3:0]   stage1_lane;
  logic         stage1_dump;
  logic         dump_outstanding;
  logic         dump_full;
  logic [8:0]   dump_address;

  logic         issue_update;
  logic         issue_dump;
  logic         next_enable;
  logic         next_write;
  logic [8:0]   next_address;
  logic [143:0] next_data;

  logic [2:0]   pin_enable;
  logic [2:0]   pin_write;
  logic [8:0]   pin_address [3];
  logic [63:0]  pin_data0;
  logic [63:0]  pin_data1;
  logic [15:0]  pin_data2;
  logic         capture;
  logic [63:0]  read_data0;
  logic [63:0]  read_data1;
  logic [15:0]  read_data2;
  logic [63:0]  read_register0;
  logic [63:0]  read_register1;
  logic [15:0]  read_register2;
  logic [143:0] read_word;

  logic [191:0] selected;
  logic [191:0] selected_pairs;
  logic [63:0]  resolved_squares;
  logic [31:0]  resolved_cross;
  logic [31:0]  resolving_aa;
  logic [31:0]  resolving_bb;
  logic [31:0]  resolving_ab;
  logic [143:0] updated;

  logic [63:0]  dump_shift0;
  logic [63:0]  dump_shift1;
  logic [26:0]  dump_shift2;
  logic         lag_first;
  logic [2:0]   dump_word;
  logic         dump_load;
  logic         dump_advance;
  logic         dump_finish;

  logic         write_clk0;
  logic         write_clk1;
  logic         write_clk2;
  logic         read_clk0;
  logic         read_clk1;
  logic         read_clk2;
  logic [2:0]   select_clk;
  logic         resolve_clk0;
  logic         resolve_clk1;
  logic         shift_clk0;
  logic         shift_clk1;
  logic         shift_clk2;

  assign clearing = mode == CLEAR;
  assign busy = mode != IDLE || stage1_update || stage2_update || stage3_update;

  // reads go out every other cycle, so the write of a lane always finds the pins free
  assign issue_update = mode == UPDATE && !update_wait;
  assign issue_dump = mode == DUMP && !sweep_address[9] && !dump_outstanding && !dump_full;

  // pin schedule
  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_address = update_address;
    next_data = '0;
    if (mode == CLEAR) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = sweep_address[8:0];
    end else if (stage3_update) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = stage3_address;
      next_data = updated;
    end else if (stage1_dump) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = dump_address;
    end else if (issue_update) begin
      next_enable = 1'b1;
    end else if (issue_dump) begin
      next_enable = 1'b1;
      next_address = sweep_address[8:0];
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= CLEAR;
      sweep_address <= '0;
      update_address <= '0;
      update_lane <= '0;
      update_last_lane <= '0;
      update_wait <= 1'b0;
      stage1_update <= 1'b0;
      stage2_update <= 1'b0;
      stage3_update <= 1'b0;
      stage1_address <= '0;
      stage2_address <= '0;
      stage3_address <= '0;
      stage1_lane <= '0;
      stage1_dump <= 1'b0;
      dump_outstanding <= 1'b0;
      dump_full <= 1'b0;
      dump_address <= '0;
      pin_enable <= '0;
      pin_write <= '0;
      capture <= 1'b0;
      window_done_event <= 1'b0;
    end else begin
      window_done_event <= 1'b0;

      for (int m = 0; m < 3; m++) begin
        pin_enable[m] <= next_enable;
        pin_write[m] <= next_write;
      end
      capture <= pin_enable[0] & !pin_write[0];

      stage1_update <= issue_update;
      stage1_address <= update_address;
      stage1_lane <= update_lane;
      stage2_update <= stage1_update;
      stage2_address <= stage1_address;
      stage3_update <= stage2_update;
      stage3_address <= stage2_address;

      stage1_dump <= issue_dump;
      if (issue_dump) begin
        dump_outstanding <= 1'b1;
        dump_address <= sweep_address[8:0];
        sweep_address <= sweep_address + 10'd1;
      end
      if (dump_outstanding && capture) begin
        dump_outstanding <= 1'b0;
        dump_full <= 1'b1;
      end else if (dump_load) begin
        dump_full <= 1'b0;
      end

      case (mode)
        IDLE: begin
          if (clear_start) begin
            mode <= CLEAR;
            sweep_address <= '0;
          end else if (dump_start) begin
            mode <= DUMP;
            sweep_address <= '0;
          end else if (batch_valid) begin
            mode <= UPDATE;
            update_address <= {batch_row_lag, 5'd0} + {3'd0, batch_column};
            update_lane <= '0;
            update_last_lane <= batch_count - 4'd1;
            update_wait <= 1'b0;
          end
        end

        CLEAR: begin
          sweep_address <= sweep_address + 10'd1;
          if (sweep_address == 10'd511) begin
            mode <= IDLE;
          end
        end

        UPDATE: begin
          update_wait <= !update_wait;
          if (!update_wait) begin
            update_address <= update_address + 9'd1;
            update_lane <= update_lane + 4'd1;
            if (update_lane == update_last_lane) begin
              mode <= IDLE;
            end
          end
        end

        DUMP: begin
          if (dump_finish) begin
            mode <= IDLE;
            window_done_event <= 1'b1;
          end
        end

        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // pin registers beside each macro
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (next_enable) begin
        pin_address[m] <= next_address;
      end
    end
  end

  clock_gate u_write_gate0 (
    .clk(clk),
    .enable(next_enable & next_write),
    .test_enable(scan_en),
    .gated_clk(write_clk0)
  );

  clock_gate u_write_gate1 (
    .clk(clk),
    .enable(next_enable & next_write),
    .test_enable(scan_en),
    .gated_clk(write_clk1)
  );

  clock_gate u_write_gate2 (
    .clk(clk),
    .enable(next_enable & next_write),
    .test_enable(scan_en),
    .gated_clk(write_clk2)
  );

  always_ff @(posedge write_clk0) begin
    pin_data0 <= next_data[63:0];
  end

  always_ff @(posedge write_clk1) begin
    pin_data1 <= next_data[127:64];
  end

  always_ff @(posedge write_clk2) begin
    pin_data2 <= next_data[143:128];
  end

  // macros: {BB, AB, AA} split 64, 64, 16
  sram_1p #(.WIDTH(64)) u_sram_a0 (
    .clk(clk),
    .enable(pin_enable[0]),
    .write(pin_write[0]),
    .address(pin_address[0]),
    .write_data(pin_data0),
    .read_data(read_data0)
  );

  sram_1p #(.WIDTH(64)) u_sram_a1 (
    .clk(clk),
    .enable(pin_enable[1]),
    .write(pin_write[1]),
    .address(pin_address[1]),
    .write_data(pin_data1),
    .read_data(read_data1)
  );

  sram_1p #(.WIDTH(16)) u_sram_a2 (
    .clk(clk),
    .enable(pin_enable[2]),
    .write(pin_write[2]),
    .address(pin_address[2]),
    .write_data(pin_data2),
    .read_data(read_data2)
  );

  // read registers
  clock_gate u_read_gate0 (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(read_clk0)
  );

  clock_gate u_read_gate1 (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(read_clk1)
  );

  clock_gate u_read_gate2 (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(read_clk2)
  );

  always_ff @(posedge read_clk0) begin
    read_register0 <= read_data0;
  end

  always_ff @(posedge read_clk1) begin
    read_register1 <= read_data1;
  end

  always_ff @(posedge read_clk2) begin
    read_register2 <= read_data2;
  end

  assign read_word = {read_register2, read_register1, read_register0};

  // lane select one stage ahead, so the adders start from flip-flops
  always_comb begin
    selected = hand_off_data[191:0];
    for (int l = 0; l < LANES; l++) begin
      if (stage1_lane == 4'(l)) begin
        selected = hand_off_data[l * 192 +: 192];
      end
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_select
    clock_gate u_select_gate (
      .clk(clk),
      .enable(stage1_update),
      .test_enable(scan_en),
      .gated_clk(select_clk[g])
    );

    always_ff @(posedge select_clk[g]) begin
      selected_pairs[g * 64 +: 64] <= selected[g * 64 +: 64];
    end
  end

  // resolve the lane's carry-save pairs while the macros read
  clock_gate u_resolve_gate0 (
    .clk(clk),
    .enable(stage2_update),
    .test_enable(scan_en),
    .gated_clk(resolve_clk0)
  );

  clock_gate u_resolve_gate1 (
    .clk(clk),
    .enable(stage2_update),
    .test_enable(scan_en),
    .gated_clk(resolve_clk1)
  );

  prefix_adder #(.WIDTH(32)) u_resolve_aa (
    .a(selected_pairs[31:0]),
    .b(selected_pairs[63:32]),
    .sum(resolving_aa)
  );

  prefix_adder #(.WIDTH(32)) u_resolve_bb (
    .a(selected_pairs[95:64]),
    .b(selected_pairs[127:96]),
    .sum(resolving_bb)
  );

  prefix_adder #(.WIDTH(32)) u_resolve_ab (
    .a(selected_pairs[159:128]),
    .b(selected_pairs[191:160]),
    .sum(resolving_ab)
  );

  always_ff @(posedge resolve_clk0) begin
    resolved_squares <= {resolving_bb, resolving_aa};
  end

  always_ff @(posedge resolve_clk1) begin
    resolved_cross <= resolving_ab;
  end

  // add into the 48-bit sums
  prefix_adder #(.WIDTH(48)) u_update_aa (
    .a(read_word[47:0]),
    .b({{16{resolved_squares[31]}}, resolved_squares[31:0]}),
    .sum(updated[47:0])
  );

  prefix_adder #(.WIDTH(48)) u_update_ab (
    .a(read_word[95:48]),
    .b({{16{resolved_cross[31]}}, resolved_cross}),
    .sum(updated[95:48])
  );

  prefix_adder #(.WIDTH(48)) u_update_bb (
    .a(read_word[143:96]),
    .b({{16{resolved_squares[63]}}, resolved_squares[63:32]}),
    .sum(updated[143:96])
  );

  // dump words
  assign dump_load = dump_full && (!lag_valid || (lag_ready && lag_last));
  assign dump_advance = lag_valid && lag_ready && !lag_last;
  assign dump_finish = sweep_address[9] && !dump_outstanding && !dump_full && lag_valid && lag_ready && lag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      lag_first <= 1'b0;
      lag_last <= 1'b0;
      dump_word <= '0;
    end else if (dump_load) begin
      lag_valid <= 1'b1;
      lag_first <= 1'b1;
      lag_last <= 1'b0;
      dump_word <= '0;
    end else if (dump_advance) begin
      lag_first <= 1'b0;
      lag_last <= dump_word == 3'd3;
      dump_word <= dump_word + 3'd1;
    end else if (lag_valid && lag_ready) begin
      lag_valid <= 1'b0;
      lag_last <= 1'b0;
    end
  end

  clock_gate u_shift_gate0 (
    .clk(clk),
    .enable(dump_load | dump_advance),
    .test_enable(scan_en),
    .gated_clk(shift_clk0)
  );

  clock_gate u_shift_gate1 (
    .clk(clk),
    .enable(dump_load | dump_advance),
    .test_enable(scan_en),
    .gated_clk(shift_clk1)
  );

  clock_gate u_shift_gate2 (
    .clk(clk),
    .enable(dump_load | dump_advance),
    .test_enable(scan_en),
    .gated_clk(shift_clk2)
  );

  // the packed lag {address, 2'b00, BB, AB, AA} leaves 31 bits a word, from the top
  always_ff @(posedge shift_clk0) begin
    dump_shift0 <= dump_load ? read_word[63:0] : {dump_shift0[32:0], 31'd0};
  end

  always_ff @(posedge shift_clk1) begin
    dump_shift1 <= dump_load ? read_word[127:64] : {dump_shift1[32:0], dump_shift0[63:33]};
  end

  always_ff @(posedge shift_clk2) begin
    dump_shift2 <= dump_load ? {dump_address, 2'b00, read_word[143:128]} : dump_shift1[59:33];
  end

  assign lag_data = {lag_first, dump_shift2, dump_shift1[63:60]};

  // a lane's lag must leave the pipeline before another hand-off reads it
  always @(posedge clk) begin
    if (rst_n && issue_update) begin
      assert (!(stage1_update && stage1_address == update_address));
      assert (!(stage2_update && stage2_address == update_address));
      assert (!(stage3_update && stage3_address == update_address));
    end
    if (rst_n && batch_valid) begin
      assert (mode == IDLE && !busy);
    end
  end

endmodule
