// Three-flop reset synchronizer that closes the ports a cycle before the logic behind them resets.
module vdsp_core_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic port_enable,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The pin is sampled like data, so the clock must run while the reset is asserted
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Handshake registers load 0 on the edge after the first stage falls and stay low
  // until the logic behind them has left reset
  assign port_enable = scan_mode ? rst_in_n : (stage1 & stage3);
  assign rst_out_n   = scan_mode ? rst_in_n : stage3;

endmodule
