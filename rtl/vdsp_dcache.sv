// Two-way 4 KB data cache macros with the miss, write-back and maintenance controller.
module vdsp_dcache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // E1 ACCESS
  input  logic         e1_tag_read,
  input  logic         e1_data_read,
  input  logic [7:0]   e1_set,

  // STORE BUFFER DRAIN
  input  logic         drain,
  input  logic [7:0]   drain_set,
  input  logic         drain_way,
  input  logic [63:0]  drain_data,
  input  logic [7:0]   drain_mask,
  input  logic         drain_dirty,    // copy-back drain also sets the dirty bit
  output logic         drain_slot,     // first stall cycle, reserved for the drain

  // E2 OUTPUT REGISTERS
  output logic [47:0]  tag_q,
  output logic [63:0]  data0_q,
  output logic [63:0]  data1_q,

  // MISS AND MAINTENANCE REQUEST FROM E3
  input  logic         trigger,
  input  logic [1:0]   trigger_kind,
  input  logic [31:3]  trigger_addr,
  input  logic [63:0]  trigger_data,
  input  logic [7:0]   trigger_mask,
  input  logic         e3_access,      // replay targets, frozen during the stall
  input  logic [7:0]   e3_set,
  input  logic         e2_access,
  input  logic [7:0]   e2_set,

  output logic         stall,
  output logic         stall_counters,  // copies of the stall register
  output logic         stall_execute,
  output logic         ready,
  output logic         fill_valid,     // refill data for the load in W
  output logic         lines_changed,  // a fill or invalidate replaced cache contents
  output logic         store_error,    // copy-back store miss refill answered with an error
  output logic         ev_dmiss,

  // WRITE-BACK INTO THE WRITE QUEUE
  output logic         wb_push,
  output logic [31:3]  wb_addr,
  output logic [63:0]  wb_data,
  input  logic         wq_room,
  input  logic         writes_idle,    // queue empty and every write answered

  // ICINV
  output logic         icinv_req,
  output logic [7:0]   icinv_set,
  input  logic         icinv_ack,

  // AXI
  output logic         dread_valid,
  output logic [31:0]  dread_addr,
  input  logic         dread_ready,
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_id,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_error
);

  localparam logic [1:0] KIND_LOAD  = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_DCWBI = 2'd2;
  localparam logic [1:0] KIND_ICINV = 2'd3;

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    DRAIN,
    VICTIM_READ,
    VICTIM_WAIT,
    DECIDE,
    WRITE_BACK,
    WAIT_WRITES,
    READ_REQUEST,
    READ_WAIT,
    INVALIDATE,
    ICACHE_CLEAR,
    REPLAY_E3,
    REPLAY_E2
  } state_t;

  state_t      state;
  logic [7:0]  sweep_set;
  logic [1:0]  kind;
  logic [31:3] miss_addr;
  logic [63:0] store_data;
  logic [7:0]  store_mask;
  logic        victim;
  logic        way_counter;
  logic        miss_stall;        // the global stall register
  logic        stall_next;
  logic [7:0]  miss_set;

  (* keep *) logic stall_copy0;   // counters
  (* keep *) logic stall_copy1;   // execute

  assign miss_set   = miss_addr[10:3];
  assign stall      = miss_stall;
  assign stall_counters = stall_copy0;
  assign stall_execute  = stall_copy1;
  assign drain_slot = state == DRAIN;
  assign ready      = state != SWEEP;

  // FILL DATA
  logic        fill_arrives;
  logic [63:0] fill_line;
  logic [63:0] store_bits;

  assign fill_arrives = state == READ_WAIT && rsp_valid && rsp_id == 2'd1;
  assign fill_valid   = fill_arrives;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++)
      store_bits[8 * byte_index +: 8] = {8{store_mask[byte_index]}};
  end

  assign fill_line = kind == KIND_STORE ? (rsp_data & ~store_bits) | (store_data & store_bits) : rsp_data;

  // MACRO CONTROL
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_addr;
  logic [47:0] tag_wdata;
  logic [47:0] tag_wmask;
  logic [47:0] tag_rdata;
  logic [1:0]  data_enable;
  logic [1:0]  data_write;
  logic [7:0]  data_addr;
  logic [63:0] data_wdata;
  logic [63:0] data_wmask;
  logic [63:0] data_rdata [2];
  logic        macro_read;

  always_comb begin
    tag_enable  = 1'b0;
    tag_write   = 1'b0;
    tag_addr    = e1_set;
    tag_wdata   = 48'd0;
    tag_wmask   = 48'd0;
    data_enable = 2'b00;
    data_write  = 2'b00;
    data_addr   = e1_set;
    data_wdata  = drain_data;
    data_wmask  = {64{1'b1}};
    macro_read  = 1'b0;

    case (state)
      SWEEP: begin
        tag_enable = 1'b1;
        tag_write  = 1'b1;
        tag_addr   = sweep_set;
        tag_wmask  = {48{1'b1}};
      end

      IDLE, DRAIN: begin
        if (drain) begin
          data_addr   = drain_set;
          data_enable[drain_way] = 1'b1;
          data_write[drain_way]  = 1'b1;
          for (int byte_index = 0; byte_index < 8; byte_index++)
            data_wmask[8 * byte_index +: 8] = {8{drain_mask[byte_index]}};
          if (drain_dirty) begin
            tag_enable = 1'b1;
            tag_write  = 1'b1;
            tag_addr   = drain_set;
            tag_wdata[24 * drain_way + 22] = 1'b1;
            tag_wmask[24 * drain_way + 22] = 1'b1;
          end
        end
        // A drain takes the cycle only where E1 leaves the macro free
        if (state == IDLE) begin
          tag_enable  = tag_enable || e1_tag_read;
          data_enable = data_enable | {2{e1_data_read}};
          macro_read  = e1_tag_read;
        end
      end

      VICTIM_READ: begin
        tag_enable  = 1'b1;
        data_enable = 2'b11;
        tag_addr    = miss_set;
        data_addr   = miss_set;
        macro_read  = 1'b1;
      end

      READ_WAIT: begin
        tag_addr   = miss_set;
        data_addr  = miss_set;
        data_wdata = fill_line;
        if (fill_arrives && !rsp_error) begin
          data_enable[victim] = 1'b1;
          data_write[victim]  = 1'b1;
          tag_enable = 1'b1;
          tag_write  = 1'b1;
          // Shifted into the way, since a part-select at 24 * victim is mis-simulated once netlisted
          tag_wdata  = 48'({kind == KIND_STORE, 1'b1, miss_addr[31:11]}) << (24 * victim);
          tag_wmask  = 48'({23{1'b1}}) << (24 * victim);
        end
      end

      INVALIDATE: begin
        tag_enable = 1'b1;
        tag_write  = 1'b1;
        tag_addr   = miss_set;
        tag_wmask[24 * victim + 21] = 1'b1;
        tag_wmask[24 * victim + 22] = 1'b1;
      end

      REPLAY_E3: begin
        tag_enable  = e3_access;
        data_enable = {2{e3_access}};
        tag_addr    = e3_set;
        data_addr   = e3_set;
        macro_read  = e3_access;
      end

      REPLAY_E2: begin
        tag_enable  = e2_access;
        data_enable = {2{e2_access}};
        tag_addr    = e2_set;
        data_addr   = e2_set;
        macro_read  = e2_access;
      end

      default: ;
    endcase
  end

  // MACROS
  vdsp_sram_256x48 u_tag (
    .clk   (clk),
    .enable(tag_enable),
    .write (tag_write),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .wmask (tag_wmask),
    .rdata (tag_rdata)
  );

  for (genvar way = 0; way < 2; way++) begin : g_data
    vdsp_sram_256x64 u_data (
      .clk   (clk),
      .enable(data_enable[way]),
      .write (data_write[way]),
      .addr  (data_addr),
      .wdata (data_wdata),
      .wmask (data_wmask),
      .rdata (data_rdata[way])
    );
  end

  // E2 OUTPUT REGISTERS
  // Macro outputs hold until the next read, so these capture only after a read. During a
  // stall they are overwritten by the controller and restored by the replay reads.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= macro_read;
  end

  vdsp_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tag_q   <= tag_rdata;
    data0_q <= data_rdata[0];
    data1_q <= data_rdata[1];
  end

  // VICTIM AND MAINTENANCE TARGET
  logic        valid0;
  logic        valid1;
  logic        hit0;
  logic        hit1;
  logic        pick;
  logic        pick_dirty;

  assign valid0 = tag_q[21];
  assign valid1 = tag_q[45];
  assign hit0   = valid0 && tag_q[20:0] == miss_addr[31:11];
  assign hit1   = valid1 && tag_q[44:24] == miss_addr[31:11];

  always_comb begin
    if (kind == KIND_DCWBI)
      pick = hit1;
    else if (!valid0)
      pick = 1'b0;
    else if (!valid1)
      pick = 1'b1;
    else
      pick = way_counter;
    pick_dirty = pick ? valid1 && tag_q[46] : valid0 && tag_q[22];
  end

  assign wb_addr   = {victim ? tag_q[44:24] : tag_q[20:0], miss_set};
  assign wb_data   = victim ? data1_q : data0_q;
  assign wb_push   = state == WRITE_BACK && wq_room;
  assign icinv_req = state == ICACHE_CLEAR;
  assign icinv_set = miss_addr[11:4];
  assign dread_addr = {miss_addr, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      way_counter <= 1'b0;
    else
      way_counter <= !way_counter;
  end

  // STALL COPIES
  // The stall reaches every stage enable of the block, so the execute stages and the
  // counters each take their own copy. The copies follow the controller below.
  always_comb begin
    stall_next = miss_stall;
    if (state == IDLE && trigger)
      stall_next = 1'b1;
    else if (state == REPLAY_E2)
      stall_next = 1'b0;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall_copy0 <= 1'b0;
    else
      stall_copy0 <= stall_next;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall_copy1 <= 1'b0;
    else
      stall_copy1 <= stall_next;
  end

  // CONTROLLER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SWEEP;
      sweep_set     <= 8'd0;
      kind          <= KIND_LOAD;
      miss_addr     <= 29'd0;
      store_data    <= 64'd0;
      store_mask    <= 8'd0;
      victim        <= 1'b0;
      miss_stall    <= 1'b0;
      dread_valid   <= 1'b0;
      lines_changed <= 1'b0;
      store_error   <= 1'b0;
      ev_dmiss      <= 1'b0;
    end else begin
      lines_changed <= 1'b0;
      store_error   <= 1'b0;
      ev_dmiss      <= 1'b0;

      case (state)
        SWEEP: begin
          sweep_set <= sweep_set + 8'd1;
          if (sweep_set == 8'd255)
            state <= IDLE;
        end

        IDLE: begin
          if (trigger) begin
            state      <= DRAIN;
            miss_stall <= 1'b1;
            kind       <= trigger_kind;
            miss_addr  <= trigger_addr[31:3];
            store_data <= trigger_data;
            store_mask <= trigger_mask;
          end
        end

        DRAIN: begin
          if (kind == KIND_ICINV)
            state <= WAIT_WRITES;
          else
            state <= VICTIM_READ;
        end

        VICTIM_READ: begin
          state <= VICTIM_WAIT;
        end

        VICTIM_WAIT: begin
          state <= DECIDE;
        end

        DECIDE: begin
          victim <= pick;
          if (kind == KIND_DCWBI && !(hit0 || hit1))
            state <= REPLAY_E3;
          else if (pick_dirty)
            state <= WRITE_BACK;
          else if (kind == KIND_DCWBI)
            state <= INVALIDATE;
          else
            state <= WAIT_WRITES;
        end

        WRITE_BACK: begin
          if (wq_room)
            state <= WAIT_WRITES;
        end

        WAIT_WRITES: begin
          if (writes_idle) begin
            case (kind)
              KIND_ICINV: state <= ICACHE_CLEAR;
              KIND_DCWBI: state <= INVALIDATE;
              default: begin
                state       <= READ_REQUEST;
                dread_valid <= 1'b1;
                ev_dmiss    <= 1'b1;
              end
            endcase
          end
        end

        READ_REQUEST: begin
          if (dread_ready) begin
            state       <= READ_WAIT;
            dread_valid <= 1'b0;
          end
        end

        READ_WAIT: begin
          if (fill_arrives) begin
            state         <= REPLAY_E3;
            lines_changed <= 1'b1;
            store_error   <= kind == KIND_STORE && rsp_error;
          end
        end

        INVALIDATE: begin
          state         <= REPLAY_E3;
          lines_changed <= 1'b1;
        end

        ICACHE_CLEAR: begin
          if (icinv_ack)
            state <= REPLAY_E3;
        end

        REPLAY_E3: begin
          state <= REPLAY_E2;
        end

        REPLAY_E2: begin
          state      <= IDLE;
          miss_stall <= 1'b0;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
