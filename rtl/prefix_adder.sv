module prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS + 1];
  logic [WIDTH-1:0] group_propagate [LEVELS + 1];

  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  // kogge-stone carry tree, fanout two at every level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index < SPAN) begin : g_pass
        assign group_generate[level + 1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index];
      end else begin : g_merge
        assign group_generate[level + 1][bit_index] = group_generate[level][bit_index]
            | (group_propagate[level][bit_index] & group_generate[level][bit_index - SPAN]);
        assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index]
            & group_propagate[level][bit_index - SPAN];
      end
    end
  end

  assign sum = propagate_bit ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
