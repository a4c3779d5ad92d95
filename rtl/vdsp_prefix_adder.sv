// Kogge-Stone adder whose prefix levels are kept apart through synthesis.
// Synthesis maps each cone only as fast as the clock demands and would fold the prefix
// tree into a ripple chain, which leaves no time for the wires. Keeping every level apart
// prevents it.
module vdsp_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit i of a level is the carry into bit i over the span covered so far
  logic [WIDTH-1:0] half_sum;

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_level;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] propagate_level;
  /* verilator lint_on UNUSEDSIGNAL */

  assign half_sum = a ^ b;
  assign carry_level[0] = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
  assign propagate_level[0] = {half_sum[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign carry_level[level+1][i] = carry_level[level][i]
                                       | (propagate_level[level][i] & carry_level[level][i - (1 << level)]);
      end else begin : g_pass
        assign carry_level[level+1][i] = carry_level[level][i];
      end
      if (level + 1 < LEVELS && i >= (1 << level)) begin : g_propagate
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][i - (1 << level)];
      end else if (level + 1 < LEVELS) begin : g_propagate_pass
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  assign sum = half_sum ^ carry_level[LEVELS];

endmodule
