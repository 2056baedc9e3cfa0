`timescale 1ns/1ps

// Counts the weight table's enabled cycles for the mask programs of rics_tb (+test=mask_NAME +table_reads).
// The bind reaches inside the design, so this file stays out of the sign-off bench.
module table_read_counter (
  input wire clock,
  input wire enable
);

  always @(posedge clock) begin
    if (enable === 1'b1) rics_tb_probe::table_reads++;
  end

endmodule

// the weight table is the only macro of this type, in RTL and in the netlist
bind RM_IHPSG13_1P_512x32_c2_bm_bist table_read_counter u_table_read_counter (
  .clock(A_CLK),
  .enable(A_MEN)
);
