// Load and store unit from E1 to W with the store buffer and the write queue.
module vdsp_lsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         cfg_copy_back,

  // E1 REQUEST
  input  logic         e1_mem_valid,
  input  logic [3:0]   e1_mem_op,
  input  logic         e1_mem_nx,
  input  logic [31:0]  e1_mem_addr,
  input  logic [31:0]  e1_mem_wdata,

  // TO EXECUTE
  output logic         stall_counters,     // copies of the global stall for the far loads
  output logic         stall_execute,
  output logic [31:0]  lsu_w_data,
  output logic [31:0]  lsu_w_data_media,   // copy for the media file
  output logic [31:0]  lsu_w_data_bypass,  // copy for the bypass network
  output logic         lsu_w_fault,        // execute qualifies it with its stall copy
  output logic         lsu_w_nx,
  output logic         lsu_write_error,
  output logic         lsu_hold_store,     // without a store in E1, which D adds itself
  output logic         ev_dmiss,
  output logic         dcache_ready,

  // ICINV TO FETCH
  output logic         icinv_start,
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
  input  logic         rsp_error,
  output logic         write_valid,
  output logic [31:0]  write_addr,
  output logic [63:0]  write_data,
  output logic [7:0]   write_strb,
  input  logic         write_ready,
  input  logic         write_busy,
  input  logic         write_error
);

  localparam logic [1:0] KIND_LOAD  = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_DCWBI = 2'd2;
  localparam logic [1:0] KIND_ICINV = 2'd3;

  logic stall;                      // the global stall register in the D-cache

  // LOAD ALIGN
  function automatic logic [31:0] align_load(input logic [63:0] line, input logic [2:0] offset,
                                             input logic [3:0] op);
    logic [31:0] word;
    logic [15:0] half;
    logic [7:0]  byte_value;
    word       = offset[2] ? line[63:32] : line[31:0];
    half       = offset[1] ? word[31:16] : word[15:0];
    byte_value = offset[0] ? half[15:8] : half[7:0];
    case (op)
      4'd0:    align_load = {{24{byte_value[7]}}, byte_value};
      4'd1:    align_load = {{16{half[15]}}, half};
      4'd3:    align_load = {24'd0, byte_value};
      4'd4:    align_load = {16'd0, half};
      default: align_load = word;
    endcase
  endfunction

  // E1 DECODE
  logic        e1_load;
  logic        e1_store;
  logic        e1_icinv;
  logic        e1_dcwbi;
  logic        e1_half;
  logic        e1_word;
  logic        e1_misaligned;
  logic        e1_nx;
  logic        e1_fault;
  logic        e1_take;
  logic        e1_skip;         // non-excepting misaligned load, no access
  logic        e1_tag_read;
  logic        e1_data_read;
  logic [63:0] e1_data;
  logic [7:0]  e1_mask;
  logic        kill;

  assign e1_load       = e1_mem_op <= 4'd5;
  assign e1_store      = e1_mem_op >= 4'd6 && e1_mem_op <= 4'd9;
  assign e1_icinv      = e1_mem_op == 4'd10;
  assign e1_dcwbi      = e1_mem_op == 4'd11;
  assign e1_half       = e1_mem_op == 4'd1 || e1_mem_op == 4'd4 || e1_mem_op == 4'd7;
  assign e1_word       = e1_mem_op == 4'd2 || e1_mem_op == 4'd5 || e1_mem_op == 4'd8 || e1_mem_op == 4'd9;
  assign e1_misaligned = (e1_half && e1_mem_addr[0]) || (e1_word && e1_mem_addr[1:0] != 2'd0);
  assign e1_nx         = e1_load && e1_mem_nx;
  assign e1_fault      = e1_mem_valid && (e1_load || e1_store) && e1_misaligned && !e1_nx;
  assign e1_take       = e1_mem_valid && !stall && !kill && !e1_fault && e1_mem_op <= 4'd11;
  assign e1_skip       = e1_nx && e1_misaligned;
  assign icinv_start   = e1_take && e1_icinv;

  // The macros are read for any E1 access outside a stall, including one that faults or is
  // killed. Such a read is never captured for use, and the short enable keeps the late
  // address and kill terms off the macro pins.
  assign e1_tag_read  = e1_mem_valid && !stall && (e1_load || e1_store || e1_dcwbi);
  assign e1_data_read = e1_mem_valid && !stall && e1_load;

  // Store data is repeated over the line and the mask picks the bytes
  always_comb begin
    if (e1_word) begin
      e1_data = {2{e1_mem_wdata}};
      e1_mask = e1_mem_addr[2] ? 8'hF0 : 8'h0F;
    end else if (e1_half) begin
      e1_data = {4{e1_mem_wdata[15:0]}};
      e1_mask = 8'h03 << {e1_mem_addr[2:1], 1'b0};
    end else begin
      e1_data = {8{e1_mem_wdata[7:0]}};
      e1_mask = 8'h01 << e1_mem_addr[2:0];
    end
  end

  // E2 AND E3 STAGES
  logic        e2_valid;
  logic        e2_load;
  logic        e2_store;
  logic        e2_icinv;
  logic        e2_dcwbi;
  logic        e2_access;
  logic        e2_skip;
  logic        e2_nx;
  logic [3:0]  e2_op;
  logic [31:0] e2_addr;
  logic [63:0] e2_data;
  logic [7:0]  e2_mask;
  logic        e3_valid;
  logic        e3_load;
  logic        e3_store;
  logic        e3_icinv;
  logic        e3_dcwbi;
  logic        e3_access;
  logic        e3_skip;
  logic        e3_nx;
  logic [3:0]  e3_op;
  logic [31:0] e3_addr;
  logic [63:0] e3_data;
  logic [7:0]  e3_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid  <= 1'b0;
      e2_load   <= 1'b0;
      e2_store  <= 1'b0;
      e2_icinv  <= 1'b0;
      e2_dcwbi  <= 1'b0;
      e2_access <= 1'b0;
      e2_skip   <= 1'b0;
      e2_nx     <= 1'b0;
      e3_valid  <= 1'b0;
      e3_load   <= 1'b0;
      e3_store  <= 1'b0;
      e3_icinv  <= 1'b0;
      e3_dcwbi  <= 1'b0;
      e3_access <= 1'b0;
      e3_skip   <= 1'b0;
      e3_nx     <= 1'b0;
    end else if (!stall) begin
      e2_valid  <= e1_take;
      e2_load   <= e1_take && e1_load;
      e2_store  <= e1_take && e1_store;
      e2_icinv  <= e1_take && e1_icinv;
      e2_dcwbi  <= e1_take && e1_dcwbi;
      e2_access <= e1_take && (e1_load || e1_store || e1_dcwbi) && !e1_skip;
      e2_skip   <= e1_skip;
      e2_nx     <= e1_nx;
      e3_valid  <= e2_valid && !kill;
      e3_load   <= e2_load && !kill;
      e3_store  <= e2_store && !kill;
      e3_icinv  <= e2_icinv && !kill;
      e3_dcwbi  <= e2_dcwbi && !kill;
      e3_access <= e2_access && !kill;
      e3_skip   <= e2_skip;
      e3_nx     <= e2_nx;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (e1_take) begin
        e2_op   <= e1_mem_op;
        e2_addr <= e1_mem_addr;
        e2_data <= e1_data;
        e2_mask <= e1_mask;
      end
      if (e2_valid) begin
        e3_op   <= e2_op;
        e3_addr <= e2_addr;
        e3_data <= e2_data;
        e3_mask <= e2_mask;
      end
    end
  end

  // E3 TAG COMPARE AND WAY SELECT
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] tag_q;               // bits 47 and 23 are spare
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] data0_q;
  logic [63:0] data1_q;
  logic        hit0;
  logic        hit1;
  logic        e3_hit;
  logic        e3_dirty;
  logic [63:0] e3_line;
  logic        e3_act;

  assign hit0     = tag_q[21] && tag_q[20:0] == e3_addr[31:11];
  assign hit1     = tag_q[45] && tag_q[44:24] == e3_addr[31:11];
  assign e3_hit   = hit0 || hit1;
  assign e3_dirty = hit1 ? tag_q[46] : tag_q[22];
  assign e3_line  = ({64{hit0}} & data0_q) | ({64{hit1}} & data1_q);
  assign e3_act   = e3_valid && !stall && !kill;

  // STORE BUFFER AND LAST DRAINED STORE
  // A load that read the macro before a drain finds the drained bytes in the last-drained
  // copy, which stays valid until a fill or invalidate replaces cache contents.
  logic        sb_valid;
  logic [28:0] sb_addr;
  logic        sb_way;
  logic [63:0] sb_data;
  logic [7:0]  sb_mask;
  logic        sb_needs_tag;
  logic        last_valid;
  logic [28:0] last_addr;
  logic [63:0] last_data;
  logic [7:0]  last_mask;
  logic        sb_match;
  logic        last_match;
  logic [63:0] e3_merged;
  logic [31:0] e3_result;
  logic        sb_enter;
  logic        drain;
  logic        drain_slot;
  logic        lines_changed;

  assign sb_match   = sb_valid && sb_addr == e3_addr[31:3];
  assign last_match = last_valid && last_addr == e3_addr[31:3];

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (sb_match && sb_mask[byte_index])
        e3_merged[8 * byte_index +: 8] = sb_data[8 * byte_index +: 8];
      else if (last_match && last_mask[byte_index])
        e3_merged[8 * byte_index +: 8] = last_data[8 * byte_index +: 8];
      else
        e3_merged[8 * byte_index +: 8] = e3_line[8 * byte_index +: 8];
    end
  end

  assign e3_result = align_load(e3_merged, e3_addr[2:0], e3_op);
  assign sb_enter  = e3_act && e3_store && e3_hit;

  // Outside a stall the drain takes a cycle whose E1 leaves the data macro free, and the
  // tag macro too when the dirty bit must be written.
  assign drain = sb_valid && (stall ? drain_slot : !e1_data_read && !(sb_needs_tag && e1_tag_read));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid     <= 1'b0;
      sb_needs_tag <= 1'b0;
      last_valid   <= 1'b0;
    end else begin
      if (sb_enter) begin
        sb_valid     <= 1'b1;
        sb_needs_tag <= cfg_copy_back && !e3_dirty;
      end else if (drain) begin
        sb_valid <= 1'b0;
      end
      if (drain)
        last_valid <= 1'b1;
      else if (lines_changed)
        last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sb_enter) begin
      sb_addr <= e3_addr[31:3];
      sb_way  <= hit1;
      sb_data <= e3_data;
      sb_mask <= e3_mask;
    end
    if (drain) begin
      last_addr <= sb_addr;
      last_data <= sb_data;
      last_mask <= sb_mask;
    end
  end

  // MISS AND MAINTENANCE TRIGGER
  logic       trigger;
  logic [1:0] trigger_kind;
  logic       fill_valid;
  logic       store_error;

  always_comb begin
    trigger      = 1'b0;
    trigger_kind = KIND_LOAD;
    if (e3_act) begin
      if (e3_load && !e3_skip && !e3_hit) begin
        trigger = 1'b1;
      end else if (e3_store && !e3_hit && cfg_copy_back) begin
        trigger      = 1'b1;
        trigger_kind = KIND_STORE;
      end else if (e3_dcwbi) begin
        trigger      = 1'b1;
        trigger_kind = KIND_DCWBI;
      end else if (e3_icinv) begin
        trigger      = 1'b1;
        trigger_kind = KIND_ICINV;
      end
    end
  end

  // W STAGE
  logic        w_load;
  logic        w_nx_op;
  logic [3:0]  w_op;
  logic [2:0]  w_offset;
  logic        w_fault;
  logic        w_nx;
  (* keep *) logic [31:0] w_result;
  logic [31:0] fill_result;

  assign fill_result = rsp_error ? 32'd0 : align_load(rsp_data, w_offset, w_op);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_load   <= 1'b0;
      w_nx_op  <= 1'b0;
      w_op     <= 4'd0;
      w_offset <= 3'd0;
      w_fault  <= 1'b0;
      w_nx     <= 1'b0;
    end else if (!stall) begin
      w_load   <= e3_act && e3_load;
      w_nx_op  <= e3_nx;
      w_op     <= e3_op;
      w_offset <= e3_addr[2:0];
      w_fault  <= 1'b0;
      w_nx     <= e3_act && e3_load && e3_skip;
    end else if (fill_valid && w_load) begin
      w_fault <= rsp_error && !w_nx_op;
      w_nx    <= rsp_error && w_nx_op;
    end
  end

  // The load result is kept three times so each copy drives one file or the bypass. The
  // keep attribute stops synthesis from merging the copies back into one.
  logic [31:0] load_result;

  assign load_result = stall ? fill_result : e3_skip ? 32'd0 : e3_result;

  (* keep *) always_ff @(posedge clk) begin
    if (!stall || fill_valid)
      w_result <= load_result;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!stall || fill_valid)
      lsu_w_data_media <= load_result;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!stall || fill_valid)
      lsu_w_data_bypass <= load_result;
  end

  assign lsu_w_data  = w_result;
  // The fault flag is only set while w_load holds, so it leaves the LSU straight from its flop
  assign lsu_w_fault = w_fault;
  assign lsu_w_nx    = w_load && w_nx && !stall;
  assign kill        = lsu_w_fault && !stall;

  // WRITE QUEUE
  logic [28:0] queue_addr [4];
  logic [63:0] queue_data [4];
  logic [7:0]  queue_strb [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [28:0] push_addr;
  logic [63:0] push_data;
  logic [7:0]  push_strb;
  logic        wb_push;
  logic [31:3] wb_addr;
  logic [63:0] wb_data;

  assign queue_push = wb_push || (e3_act && e3_store && !cfg_copy_back);
  assign push_addr  = wb_push ? wb_addr : e3_addr[31:3];
  assign push_data  = wb_push ? wb_data : e3_data;
  assign push_strb  = wb_push ? 8'hFF : e3_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (write_ready)
        queue_head <= queue_head + 2'd1;
      if (queue_push && !write_ready)
        queue_count <= queue_count + 3'd1;
      else if (!queue_push && write_ready)
        queue_count <= queue_count - 3'd1;
    end
  end

  // The free entry at the tail is written in every cycle the queue has room, so the late
  // push decision only moves the tail. A full queue never takes a push.
  always_ff @(posedge clk) begin
    if (queue_count != 3'd4) begin
      queue_addr[queue_tail] <= push_addr;
      queue_data[queue_tail] <= push_data;
      queue_strb[queue_tail] <= push_strb;
    end
  end

  assign write_valid = queue_count != 3'd0;
  assign write_addr  = {queue_addr[queue_head], 3'b000};
  assign write_data  = queue_data[queue_head];
  assign write_strb  = queue_strb[queue_head];

  // STORE HOLD
  // Outside copy-back a drain shares the tag-only cycle of the next store, so one store in
  // flight ahead of D is enough. A copy-back drain that sets the dirty bit needs a cycle with
  // no access at all, which only a held store guarantees. A store in E1 always holds the next
  // one, so D adds that case from its own E1 state and the hold here comes from registers.
  logic [1:0] stores_ahead;
  logic [2:0] queue_free;
  logic       buffer_hold;
  logic       queue_hold;

  assign stores_ahead = {1'b0, e2_valid && e2_store} + {1'b0, e3_valid && e3_store};
  assign queue_free   = 3'd4 - queue_count;
  assign buffer_hold  = (e2_valid && e2_store) ||
                        (cfg_copy_back && ((e3_valid && e3_store) || (sb_valid && sb_needs_tag)));
  assign queue_hold   = !cfg_copy_back && queue_free <= {1'b0, stores_ahead};
  assign lsu_hold_store = buffer_hold || queue_hold;

  // D-CACHE

  vdsp_dcache u_dcache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .e1_tag_read  (e1_tag_read),
    .e1_data_read (e1_data_read),
    .e1_set       (e1_mem_addr[10:3]),
    .drain        (drain),
    .drain_set    (sb_addr[7:0]),
    .drain_way    (sb_way),
    .drain_data   (sb_data),
    .drain_mask   (sb_mask),
    .drain_dirty  (sb_needs_tag),
    .drain_slot   (drain_slot),
    .tag_q        (tag_q),
    .data0_q      (data0_q),
    .data1_q      (data1_q),
    .trigger      (trigger),
    .trigger_kind (trigger_kind),
    .trigger_addr (e3_addr[31:3]),
    .trigger_data (e3_data),
    .trigger_mask (e3_mask),
    .e3_access    (e3_access),
    .e3_set       (e3_addr[10:3]),
    .e2_access    (e2_access),
    .e2_set       (e2_addr[10:3]),
    .stall        (stall),
    .stall_counters (stall_counters),
    .stall_execute  (stall_execute),
    .ready        (dcache_ready),
    .fill_valid   (fill_valid),
    .lines_changed(lines_changed),
    .store_error  (store_error),
    .ev_dmiss     (ev_dmiss),
    .wb_push      (wb_push),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wq_room      (queue_count != 3'd4),
    .writes_idle  (queue_count == 3'd0 && !write_busy),
    .icinv_req    (icinv_req),
    .icinv_set    (icinv_set),
    .icinv_ack    (icinv_ack),
    .dread_valid  (dread_valid),
    .dread_addr   (dread_addr),
    .dread_ready  (dread_ready),
    .rsp_valid    (rsp_valid),
    .rsp_id       (rsp_id),
    .rsp_data     (rsp_data),
    .rsp_error    (rsp_error)
  );

  assign lsu_write_error = write_error || store_error;

endmodule
