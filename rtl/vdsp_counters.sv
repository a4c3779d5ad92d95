// Event counters with their ring snapshot, and the halt status the ring reads.
module vdsp_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,          // ring reset, synchronized to clk

  input  logic        ev_bundle,
  input  logic [2:0]  ev_macs,
  input  logic        ev_imiss,
  input  logic        ev_dmiss,
  input  logic        ev_stall,

  input  logic        snapshot_request,    // cfg_clk toggle
  output logic        snapshot_ack,
  output logic [31:0] hold_cycles,
  output logic [31:0] hold_bundles,
  output logic [31:0] hold_macs,
  output logic [31:0] hold_imisses,
  output logic [31:0] hold_dmisses,
  output logic [31:0] hold_stalls,

  input  logic        core_halted,
  input  logic [3:0]  halt_cause,
  input  logic [31:0] halt_addr,
  input  logic        halt_event,
  input  logic        status_ack,          // cfg_clk toggle
  output logic        status_request,
  output logic        status_halted,
  output logic [3:0]  status_cause,
  output logic [31:0] status_addr
);

  // EVENT COUNTERS
  // The events are registered here first, so the counts lag the events by one cycle and
  // the wires from the far units end at a flop.
  logic        bundle_event;
  logic [2:0]  mac_event;
  logic        imiss_event;
  logic        dmiss_event;
  logic        stall_event;
  logic [31:0] cycles;
  logic [31:0] bundles;
  logic [31:0] macs;
  logic [31:0] imisses;
  logic [31:0] dmisses;
  logic [31:0] stalls;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_event <= 1'b0;
      mac_event    <= 3'd0;
      imiss_event  <= 1'b0;
      dmiss_event  <= 1'b0;
      stall_event  <= 1'b0;
    end else begin
      bundle_event <= ev_bundle;
      mac_event    <= ev_macs;
      imiss_event  <= ev_imiss;
      dmiss_event  <= ev_dmiss;
      stall_event  <= ev_stall;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles  <= 32'd0;
      bundles <= 32'd0;
      macs    <= 32'd0;
      imisses <= 32'd0;
      dmisses <= 32'd0;
      stalls  <= 32'd0;
    end else begin
      cycles  <= cycles + 32'd1;
      bundles <= bundles + {31'd0, bundle_event};
      macs    <= macs + {29'd0, mac_event};
      imisses <= imisses + {31'd0, imiss_event};
      dmisses <= dmisses + {31'd0, dmiss_event};
      stalls  <= stalls + {31'd0, stall_event};
    end
  end

  // SNAPSHOT
  // Everything below is reset by the ring reset, so a core reset leaves the values the ring may be reading.
  logic snapshot_take;

  vdsp_toggle_sync u_snapshot_sync (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .toggle_in (snapshot_request),
    .pulse     (snapshot_take)
  );

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hold_cycles  <= 32'd0;
      hold_bundles <= 32'd0;
      hold_macs    <= 32'd0;
      hold_imisses <= 32'd0;
      hold_dmisses <= 32'd0;
      hold_stalls  <= 32'd0;
    end else if (snapshot_take) begin
      hold_cycles  <= cycles;
      hold_bundles <= bundles;
      hold_macs    <= macs;
      hold_imisses <= imisses;
      hold_dmisses <= dmisses;
      hold_stalls  <= stalls;
    end
  end

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= !snapshot_ack;
    end
  end

  // HALT STATUS
  // A change waits while the ring still copies the last one, so the holding registers
  // never move under a ring read. Cause and address load only while halted, so the
  // address of the last halt survives a core reset.
  logic status_ack_level;
  logic status_idle;
  logic status_change;
  logic status_pending;
  logic status_load;
  logic halt_event_delayed;

  vdsp_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .d     (status_ack),
    .q     (status_ack_level)
  );

  assign status_idle   = status_request == status_ack_level;
  assign status_change = halt_event_delayed | status_pending | (core_halted != status_halted);
  assign status_load   = status_idle & status_change;

  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      halt_event_delayed <= 1'b0;
      status_pending     <= 1'b0;
      status_request     <= 1'b0;
      status_halted      <= 1'b0;
      status_cause       <= 4'd0;
      status_addr        <= 32'd0;
    end else begin
      halt_event_delayed <= halt_event;
      status_pending     <= status_change & !status_idle;
      if (status_load) begin
        status_request <= !status_request;
        status_halted  <= core_halted;
      end
      if (status_load & core_halted) begin
        status_cause <= halt_cause;
        status_addr  <= halt_addr;
      end
    end
  end

endmodule
