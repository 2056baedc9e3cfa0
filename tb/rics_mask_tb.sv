`timescale 1ns/1ps

// enabled cycles of the weight table, for rics_tb +table_reads
module table_read_counter (
  input wire clock,
  input wire enable
);

  always @(posedge clock) begin
    if (enable === 1'b1) rics_tb_probe::table_reads++;
  end

endmodule

// The weight table is the only macro of this type, in RTL and in the netlist. The bind reaches inside the
// design, so this file is left out of the sign-off bench and built by tests/mask_bench.mk.
bind RM_IHPSG13_1P_512x32_c2_bm_bist table_read_counter u_table_read_counter (
  .clock(A_CLK),
  .enable(A_MEN)
);
