`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real TDC_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real SETTLE = 2000.0;
  localparam real CORE_SETTLE = 5000.0;

  logic clk_core;
  logic clk_tdc;
  logic pclk;
  logic rst_core_n;
  logic rst_tdc_n;
  logic presetn;
  logic ph_ready;
  logic res_valid;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] res_data;
  logic [1:0] res_tag;
  logic [31:0] apb_prdata;
  logic [7:0] scan_out;
  logic [3:0] control;
  string control_names [4];
  realtime known_since [4];
  realtime unknown_since [4];
  logic checking;
  string faults [$];

  rics dut (
    .clk_core(clk_core), .clk_tdc(clk_tdc), .pclk(pclk),
    .rst_core_n(rst_core_n), .rst_tdc_n(rst_tdc_n), .presetn(presetn),
    .ph_data(32'd0), .ph_valid(1'b0), .ph_ready(ph_ready),
    .res_data(res_data), .res_tag(res_tag), .res_valid(res_valid), .res_ready(1'b1),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // clocks
  initial clk_core = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial clk_tdc = 1'b0;
  always #(TDC_PERIOD / 2) clk_tdc = ~clk_tdc;
  initial pclk = 1'b0;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // control outputs
  assign control = {apb_pslverr, apb_pready, res_valid, ph_ready};

  initial begin
    control_names = '{"ph_ready", "res_valid", "apb_pready", "apb_pslverr"};
    foreach (known_since[index]) known_since[index] = -1;
    foreach (unknown_since[index]) unknown_since[index] = -1;
    checking = 1'b0;
  end

  always @(control or checking) begin
    for (int index = 0; index < 4; index++) begin
      if (control[index] === 1'b0 || control[index] === 1'b1) begin
        if (known_since[index] < 0) known_since[index] = $realtime;
        if (unknown_since[index] >= 0) begin
          faults.push_back($sformatf("%s unknown from %0.3f ns to %0.3f ns", control_names[index], unknown_since[index], $realtime));
          unknown_since[index] = -1;
        end
      end else begin
        known_since[index] = -1;
        if (checking && unknown_since[index] < 0) unknown_since[index] = $realtime;
      end
    end
  end

  function automatic string known(input logic [31:0] value, input int width);
    int unknown_bits;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown_bits++;
    end
    if (unknown_bits == 0) return "known";
    return $sformatf("%0d of %0d bits unknown", unknown_bits, width);
  endfunction

  task automatic report(input string label);
    $display("%-24s %10.3f ns  ph_ready %b  res_valid %b  apb_pready %b  apb_pslverr %b  res_data %s  res_tag %s  apb_prdata %s  scan_out %s",
      label, $realtime, ph_ready, res_valid, apb_pready, apb_pslverr,
      known(res_data, 32), known(res_tag, 2), known(apb_prdata, 32), known(scan_out, 8));
  endtask

  // one reset alone, asserted between clock edges
  task automatic pulse(input int which, input string name, input realtime settle);
    #3.7;
    case (which)
      0: rst_tdc_n = 1'b0;
      1: rst_core_n = 1'b0;
      default: presetn = 1'b0;
    endcase
    #(RESET_LENGTH / 2);
    report({"during ", name});
    #(RESET_LENGTH / 2);
    case (which)
      0: rst_tdc_n = 1'b1;
      1: rst_core_n = 1'b1;
      default: presetn = 1'b1;
    endcase
    #settle;
    report({"after ", name});
  endtask

  initial begin
    // power-up reset, all three together
    // The resets fall after #0, once every flop model waits for their edge. They act asynchronously on the
    // output flops, so the check starts inside the reset, not after it.
    #0;
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    presetn = 1'b0;
    #1;
    checking = 1'b1;
    $display("control outputs checked from %0.3f ns", $realtime);
    report("power-up reset");
    #(RESET_LENGTH - 1);
    rst_core_n = 1'b1;
    rst_tdc_n = 1'b1;
    presetn = 1'b1;
    #CORE_SETTLE;
    report("after power-up reset");

    pulse(0, "rst_tdc_n", SETTLE);
    pulse(1, "rst_core_n", CORE_SETTLE);
    pulse(2, "presetn", SETTLE);

    for (int index = 0; index < 4; index++) begin
      if (unknown_since[index] >= 0) begin
        faults.push_back($sformatf("%s unknown from %0.3f ns to the end at %0.3f ns", control_names[index], unknown_since[index], $realtime));
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (known_since[index] >= 0) $display("%-12s known since %0.3f ns", control_names[index], known_since[index]);
    end
    $display("data outputs (res_data, res_tag, apb_prdata, scan_out) are reported above and not checked");
    foreach (faults[index]) $display("%s", faults[index]);
    if (faults.size() == 0) $display("RESET SIM PASS");
    else $display("RESET SIM FAIL: %0d unknown intervals on control outputs", faults.size());
    $finish;
  end

endmodule

module sram_model #(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [$clog2(WORDS)-1:0] A_ADDR,
  input logic [BITS-1:0] A_DIN,
  input logic [BITS-1:0] A_BM,
  input logic A_BIST_EN,
  output logic [BITS-1:0] A_DOUT
);

  logic [BITS-1:0] memory [WORDS];
  logic enable;
  logic write;
  logic read;
  logic [BITS-1:0] stored;
  logic [BITS-1:0] written;

  // bits where a and b agree keep their value, the others become unknown
  function automatic logic [BITS-1:0] blend(input logic [BITS-1:0] a, input logic [BITS-1:0] b);
    return a ^ ((a ^ b) & {BITS{1'bx}});
  endfunction

  // An unknown clock, enable, write or address makes every word and output bit that the access may change unknown,
  // so the macro never hides an X that a real one would show.
  always @(posedge A_CLK) begin
    enable = A_MEN & ~A_BIST_EN & (A_CLK === 1'b1 ? 1'b1 : 1'bx);
    write = enable & A_WEN;
    read = enable & A_REN;
    stored = memory[A_ADDR];
    written = (stored & ~A_BM) | (A_DIN & A_BM);

    if (write !== 1'b0) begin
      if (^A_ADDR === 1'bx) begin
        for (int word = 0; word < WORDS; word++) memory[word] <= blend(memory[word], (memory[word] & ~A_BM) | (A_DIN & A_BM));
      end else if (write === 1'b1) begin
        memory[A_ADDR] <= written;
      end else begin
        memory[A_ADDR] <= blend(stored, written);
      end
    end

    if (read !== 1'b0) begin
      if (write === 1'b1) A_DOUT <= read === 1'b1 ? written : blend(A_DOUT, written);
      else if (write === 1'b0) A_DOUT <= read === 1'b1 ? stored : blend(A_DOUT, stored);
      else A_DOUT <= {BITS{1'bx}};
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input logic [8:0] A_ADDR,
  input logic [63:0] A_DIN, A_BM,
  output logic [63:0] A_DOUT,
  input logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic [63:0] A_BIST_DIN, A_BIST_BM
);
  sram_model #(.WORDS(512), .BITS(64)) model (.A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_BIST_EN, .A_DOUT);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input logic [8:0] A_ADDR,
  input logic [31:0] A_DIN, A_BM,
  output logic [31:0] A_DOUT,
  input logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN, A_BIST_BM
);
  sram_model #(.WORDS(512), .BITS(32)) model (.A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_BIST_EN, .A_DOUT);
endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input logic [8:0] A_ADDR,
  input logic [15:0] A_DIN, A_BM,
  output logic [15:0] A_DOUT,
  input logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic [15:0] A_BIST_DIN, A_BIST_BM
);
  sram_model #(.WORDS(512), .BITS(16)) model (.A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_BIST_EN, .A_DOUT);
endmodule
