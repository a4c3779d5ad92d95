// Reset synchronizer that samples the reset pin as data, so both edges act on clock edges.
module vdsp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The clock must run while the reset is asserted
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan shift and capture drive the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : stage3;

endmodule
