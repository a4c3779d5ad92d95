// Reset synchronizers that close the ports a cycle before the logic behind them resets.
module vdsp_core_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic port_enable,
  output logic rst_out_n
);

  logic port_stage1;
  logic port_stage2;
  logic stage1;
  logic stage2;
  logic stage3;

  // Both chains sample the pin like data, so the clock must run while the reset is asserted
  always_ff @(posedge clk) begin
    port_stage1 <= rst_in_n;
    port_stage2 <= port_stage1;
  end

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The two-flop chain clears the handshake registers asynchronously on the edge before
  // the three-flop chain resets the core, and the handshake registers reopen only once
  // the core reset has ended, since they also load the core reset as data
  assign port_enable = scan_mode ? rst_in_n : port_stage2;
  assign rst_out_n   = scan_mode ? rst_in_n : stage3;

endmodule
