// Toggle synchronizer: a level change in another domain becomes one clk pulse.
module vdsp_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle_in,
  output logic pulse
);

  logic synced;
  logic synced_last;

  vdsp_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle_in),
    .q     (synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_last <= 1'b0;
    end else begin
      synced_last <= synced;
    end
  end

  assign pulse = synced ^ synced_last;

endmodule
