// Ring control bits brought into the clk domain: halt, resume and the quasi-static configuration.
module vdsp_ring_sync (
  input  logic        clk,
  input  logic        ring_rst_n,          // ring reset, synchronized to clk
  input  logic        core_running,        // low while the core is in reset
  input  logic        core_halted,

  input  logic        ctrl_halt,           // cfg_clk domain
  input  logic        ctrl_copy_back,      // cfg_clk domain
  input  logic        ctrl_resume,         // cfg_clk toggle
  input  logic [31:2] ctrl_reset_vector,   // cfg_clk domain

  output logic        ring_halt,
  output logic        ring_resume,
  output logic        cfg_copy_back,
  output logic [31:0] reset_vector
);

  // HALT AND RESUME
  vdsp_sync u_halt_sync (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .d     (ctrl_halt),
    .q     (ring_halt)
  );

  vdsp_toggle_sync u_resume_sync (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .toggle_in (ctrl_resume),
    .pulse     (ring_resume)
  );

  // CONFIGURATION
  logic [30:0] config_synced;

  vdsp_sync #(
    .WIDTH (31)
  ) u_config_sync (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .d     ({ctrl_copy_back, ctrl_reset_vector}),
    .q     (config_synced)
  );

  // No reset here on purpose. The core reads these while it runs, and a ring reset alone
  // must not change them then. They load on every cycle of a core reset, so they are
  // known before the core leaves it. The reset vector loads only then, because fetch may
  // still start from it while the core is halted before its first bundle.
  // The mode written with a resume can pass its synchronizer up to two cycles after the
  // halt bit, so it goes on loading for two cycles after a halt ends. The first store of
  // the resumed code reaches E3 later than that.
  logic [1:0] mode_settle;

  always_ff @(posedge clk) begin
    if (!core_running | core_halted)
      mode_settle <= 2'd2;
    else if (mode_settle != 2'd0)
      mode_settle <= mode_settle - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_running | core_halted | mode_settle != 2'd0)
      cfg_copy_back <= config_synced[30];
  end

  always_ff @(posedge clk) begin
    if (!core_running)
      reset_vector[31:2] <= config_synced[29:0];
  end

  assign reset_vector[1:0] = 2'b00;

endmodule
