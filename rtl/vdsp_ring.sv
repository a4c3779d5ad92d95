// Configuration ring node: forwards every byte two cfg_clk cycles later and answers frames for node 8'h5D.
module vdsp_ring (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        port_enable,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        ctrl_halt,
  output logic        ctrl_copy_back,
  output logic        ctrl_resume,         // toggles on each resume
  output logic [31:2] ctrl_reset_vector,

  input  logic        core_running,        // clk domain, low while the core is in reset
  input  logic        sticky_nx,           // clk domain
  input  logic        write_error,         // clk domain

  input  logic        status_request,      // clk domain toggle
  input  logic        status_halted,       // clk holding registers
  input  logic [3:0]  status_cause,
  input  logic [31:0] status_addr,
  output logic        status_ack,

  output logic        snapshot_request,    // toggles on each snapshot
  input  logic        snapshot_ack,        // clk domain toggle
  input  logic [31:0] hold_cycles,         // clk holding registers
  input  logic [31:0] hold_bundles,
  input  logic [31:0] hold_macs,
  input  logic [31:0] hold_imisses,
  input  logic [31:0] hold_dmisses,
  input  logic [31:0] hold_stalls
);

  localparam logic [7:0]  NODE_ID  = 8'h5D;
  localparam logic [31:0] ID_VALUE = 32'h5644_5350;

  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_RESET_VECTOR = 7'h02;
  localparam logic [6:0] REG_STATUS       = 7'h03;
  localparam logic [6:0] REG_HALT_ADDR    = 7'h04;
  localparam logic [6:0] REG_SNAPSHOT     = 7'h05;
  localparam logic [6:0] REG_CYCLES       = 7'h06;
  localparam logic [6:0] REG_BUNDLES      = 7'h07;
  localparam logic [6:0] REG_MACS         = 7'h08;
  localparam logic [6:0] REG_IMISSES      = 7'h09;
  localparam logic [6:0] REG_DMISSES      = 7'h0A;
  localparam logic [6:0] REG_STALLS       = 7'h0B;

  // STATUS CROSSINGS
  logic core_running_synced;
  logic sticky_nx_synced;
  logic write_error_synced;
  logic snapshot_ack_synced;
  logic snapshot_ready;
  logic status_take;

  vdsp_sync #(
    .WIDTH (3)
  ) u_flag_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     ({core_running, sticky_nx, write_error}),
    .q     ({core_running_synced, sticky_nx_synced, write_error_synced})
  );

  vdsp_sync u_snapshot_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_synced)
  );

  // The counter holding registers only move after a request, so they are stable while ready
  assign snapshot_ready = snapshot_ack_synced == snapshot_request;

  vdsp_toggle_sync u_status_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .toggle_in (status_request),
    .pulse     (status_take)
  );

  // HALT STATUS COPY
  logic        halted_copy;
  logic [3:0]  cause_copy;
  logic [31:0] halt_addr_copy;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      halted_copy    <= 1'b0;
      cause_copy     <= 4'd0;
      halt_addr_copy <= 32'd0;
      status_ack     <= 1'b0;
    end else if (status_take) begin
      halted_copy    <= status_halted;
      cause_copy     <= status_cause;
      halt_addr_copy <= status_addr;
      status_ack     <= !status_ack;
    end
  end

  // INPUT CAPTURE
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;                 // byte number within the frame

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      in_valid    <= 1'b0;
      in_data     <= 8'd0;
      in_position <= 3'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
      // A gap restarts framing, and a seventh consecutive byte opens the next frame
      if (in_valid & (in_position != 3'd5)) begin
        in_position <= in_position + 3'd1;
      end else begin
        in_position <= 3'd0;
      end
    end
  end

  // READ VALUE
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {20'd0,
                         !core_running_synced,
                         snapshot_ready,
                         write_error_synced,
                         sticky_nx_synced,
                         cause_copy,
                         3'd0,
                         halted_copy};

  // Counter values are gated while a snapshot is in flight because the holding registers may be loading
  always_comb begin
    read_value = 32'd0;
    case (in_data[6:0])
      REG_ID:           read_value = ID_VALUE;
      REG_CTRL:         read_value = {30'd0, ctrl_copy_back, ctrl_halt};
      REG_RESET_VECTOR: read_value = {ctrl_reset_vector, 2'b00};
      REG_STATUS:       read_value = status_value;
      REG_HALT_ADDR:    read_value = halt_addr_copy;
      REG_CYCLES:       read_value = snapshot_ready ? hold_cycles : 32'd0;
      REG_BUNDLES:      read_value = snapshot_ready ? hold_bundles : 32'd0;
      REG_MACS:         read_value = snapshot_ready ? hold_macs : 32'd0;
      REG_IMISSES:      read_value = snapshot_ready ? hold_imisses : 32'd0;
      REG_DMISSES:      read_value = snapshot_ready ? hold_dmisses : 32'd0;
      REG_STALLS:       read_value = snapshot_ready ? hold_stalls : 32'd0;
      default:          read_value = 32'd0;
    endcase
  end

  // FRAME DECODE
  logic        frame_match;
  logic        frame_write;
  logic [6:0]  frame_register;
  logic [23:0] write_data;
  logic [31:0] reply;
  logic        replace_byte;
  logic        write_strobe;
  logic [31:0] write_value;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      frame_match    <= 1'b0;
      frame_write    <= 1'b0;
      frame_register <= 7'd0;
      write_data     <= 24'd0;
      reply          <= 32'd0;
    end else if (in_valid) begin
      case (in_position)
        3'd0: begin
          frame_match <= in_data == NODE_ID;
        end
        3'd1: begin
          frame_write    <= in_data[7];
          frame_register <= in_data[6:0];
          reply          <= read_value;
        end
        3'd2: begin
          write_data[7:0] <= in_data;
          reply           <= {8'd0, reply[31:8]};
        end
        3'd3: begin
          write_data[15:8] <= in_data;
          reply            <= {8'd0, reply[31:8]};
        end
        3'd4: begin
          write_data[23:16] <= in_data;
          reply             <= {8'd0, reply[31:8]};
        end
        default: begin
          reply <= {8'd0, reply[31:8]};
        end
      endcase
    end
  end

  assign replace_byte = frame_match & !frame_write & (in_position >= 3'd2);
  assign write_strobe = in_valid & frame_match & frame_write & (in_position == 3'd5);
  assign write_value  = {in_data, write_data};

  // OUTPUT
  // The valid is held low during the reset release so that no byte leaves a node still in reset
  always_ff @(posedge cfg_clk or negedge port_enable) begin
    if (!port_enable)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= cfg_rst_n & in_valid;
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      ring_out_data <= 8'd0;
    else
      ring_out_data <= replace_byte ? reply[7:0] : in_data;
  end

  // REGISTERS
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ctrl_halt         <= 1'b0;
      ctrl_copy_back    <= 1'b0;
      ctrl_resume       <= 1'b0;
      ctrl_reset_vector <= 30'd0;
      snapshot_request  <= 1'b0;
    end else if (write_strobe) begin
      case (frame_register)
        REG_CTRL: begin
          ctrl_halt      <= write_value[0];
          ctrl_copy_back <= write_value[1];
          if (write_value[2]) begin
            ctrl_resume <= !ctrl_resume;
          end
        end
        REG_RESET_VECTOR: begin
          ctrl_reset_vector <= write_value[31:2];
        end
        // A second request before the first is taken is dropped, so the toggles cannot cancel
        REG_SNAPSHOT: begin
          if (snapshot_ready) begin
            snapshot_request <= !snapshot_request;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
