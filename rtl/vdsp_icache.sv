// Two-way 8 KB instruction cache with 16-byte lines, refill, invalidate and tag sweep.
module vdsp_icache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // LOOKUP
  input  logic         read,           // fetch read from P, only while idle
  input  logic [7:0]   read_set,
  input  logic [19:0]  f1_tag,         // tag of the line in F1
  input  logic [27:0]  f2_line,        // line address in F2
  output logic         f2_hit,
  output logic         f2_fault,       // the line's last refill answered with an error
  output logic [127:0] f2_ops,

  // REFILL
  input  logic         refill_start,   // in the F2 cycle of the miss
  input  logic         halted,
  output logic         refill_done,
  output logic         refill_withdrawn,
  output logic         ready,          // tag sweep finished

  // INVALIDATE
  input  logic         icinv_req,
  input  logic [7:0]   icinv_set,
  output logic         icinv_ack,

  // AXI
  output logic         iread_valid,
  output logic [31:0]  iread_addr,
  input  logic         iread_ready,
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_id,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_error,
  input  logic         rsp_last
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    INVALIDATE_WAY,
    FILL,
    CLEAR_SET
  } state_t;

  state_t      state;
  logic [7:0]  sweep_set;
  logic [27:0] refill_line;
  logic        victim;
  logic        beat;
  logic        refill_error;
  logic        discard;           // an ICINV arrived during the refill
  logic        way_counter;
  logic        error_valid;
  logic [27:0] error_line;
  logic        read_done;

  // MACRO CONTROL
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_addr;
  logic [47:0] tag_wdata;
  logic [47:0] tag_wmask;
  logic [47:0] tag_rdata;
  logic [3:0]  data_enable;       // way 0 low, way 0 high, way 1 low, way 1 high
  logic        data_write;
  logic [7:0]  data_addr;
  logic [63:0] data_rdata [4];
  logic        fill_beat;
  logic        fill_last;

  assign fill_beat = state == FILL && rsp_valid && rsp_id == 2'd0;
  assign fill_last = fill_beat && (rsp_last || beat);

  always_comb begin
    tag_enable  = 1'b0;
    tag_write   = 1'b0;
    tag_addr    = read_set;
    tag_wdata   = 48'd0;
    tag_wmask   = 48'd0;
    data_enable = 4'b0000;
    data_write  = 1'b0;
    data_addr   = read_set;

    case (state)
      SWEEP: begin
        tag_enable = 1'b1;
        tag_write  = 1'b1;
        tag_addr   = sweep_set;
        tag_wmask  = {48{1'b1}};
      end

      IDLE: begin
        tag_enable  = read;
        data_enable = {4{read}};
      end

      // The victim stops being valid before its data is overwritten
      INVALIDATE_WAY: begin
        tag_enable = 1'b1;
        tag_write  = 1'b1;
        tag_addr   = refill_line[7:0];
        tag_wmask[24 * victim + 20] = 1'b1;
      end

      FILL: begin
        data_addr  = refill_line[7:0];
        data_write = 1'b1;
        data_enable[{victim, beat}] = fill_beat;
        tag_addr   = refill_line[7:0];
        // The write data depends on registers only: the macro takes it only where the write
        // enable and mask select it, and those alone wait for the last beat and its errors.
        // Gated by that condition as well, the data came through some 20 gates from the
        // response inputs and missed the macro's setup time on the routed block.
        // Shifted into the way rather than written through a part-select at 24 * victim, which
        // Yosys lowers to a select at a negative offset that Verilator evaluates wrongly.
        tag_wdata  = 48'({1'b1, refill_line[27:8]}) << (24 * victim);
        if (fill_last && !refill_error && !rsp_error && !discard) begin
          tag_enable = 1'b1;
          tag_write  = 1'b1;
          tag_wmask  = 48'({21{1'b1}}) << (24 * victim);
        end
      end

      CLEAR_SET: begin
        tag_enable = 1'b1;
        tag_write  = 1'b1;
        tag_addr   = icinv_set;
        tag_wmask[20] = 1'b1;
        tag_wmask[44] = 1'b1;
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

  for (genvar index = 0; index < 4; index++) begin : g_data
    vdsp_sram_256x64 u_data (
      .clk   (clk),
      .enable(data_enable[index]),
      .write (data_write),
      .addr  (data_addr),
      .wdata (rsp_data),
      .wmask ({64{1'b1}}),
      .rdata (data_rdata[index])
    );
  end

  // F1 OUTPUT REGISTERS
  // Macro outputs hold until the next read, so these capture only after a read.
  logic        capture_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] tag_q;               // bits 47:45 and 23:21 are spare
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] data_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= state == IDLE && read;
  end

  vdsp_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tag_q <= tag_rdata;
    for (int index = 0; index < 4; index++)
      data_q[index] <= data_rdata[index];
  end

  // F2 COMPARE AND WAY SELECT
  // Each 32 bits of the way select have their own compare on their own copy of the tag, so
  // no hit signal drives all 256 select gates. The copies sit in kept blocks, so synthesis
  // does not merge them.
  logic             hit0;
  logic             hit1;
  logic [127:0]     way0_ops;
  logic [127:0]     way1_ops;
  logic [3:0][19:0] tag_copy;

  (* keep *) logic [19:0] f2_tag_copy0;
  (* keep *) logic [19:0] f2_tag_copy1;
  (* keep *) logic [19:0] f2_tag_copy2;
  (* keep *) logic [19:0] f2_tag_copy3;

  (* keep *) always_ff @(posedge clk) begin
    f2_tag_copy0 <= f1_tag;
  end

  (* keep *) always_ff @(posedge clk) begin
    f2_tag_copy1 <= f1_tag;
  end

  (* keep *) always_ff @(posedge clk) begin
    f2_tag_copy2 <= f1_tag;
  end

  (* keep *) always_ff @(posedge clk) begin
    f2_tag_copy3 <= f1_tag;
  end

  assign tag_copy = {f2_tag_copy3, f2_tag_copy2, f2_tag_copy1, f2_tag_copy0};
  assign way0_ops = {data_q[1], data_q[0]};
  assign way1_ops = {data_q[3], data_q[2]};

  assign hit0     = tag_q[20] && tag_q[19:0] == f2_line[27:8];
  assign hit1     = tag_q[44] && tag_q[43:24] == f2_line[27:8];
  assign f2_hit   = hit0 || hit1;
  assign f2_fault = error_valid && error_line == f2_line && !f2_hit;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic part_hit0;
      logic part_hit1;
      part_hit0 = tag_q[20] && tag_q[19:0] == tag_copy[part];
      part_hit1 = tag_q[44] && tag_q[43:24] == tag_copy[part];
      f2_ops[32 * part +: 32] = ({32{part_hit0}} & way0_ops[32 * part +: 32])
                              | ({32{part_hit1}} & way1_ops[32 * part +: 32]);
    end
  end

  // REFILL AND MAINTENANCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      way_counter <= 1'b0;
    else
      way_counter <= !way_counter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SWEEP;
      sweep_set    <= 8'd0;
      refill_line  <= 28'd0;
      victim       <= 1'b0;
      beat         <= 1'b0;
      refill_error <= 1'b0;
      discard      <= 1'b0;
      error_valid  <= 1'b0;
      error_line   <= 28'd0;
      iread_valid  <= 1'b0;
      icinv_ack    <= 1'b0;
    end else begin
      icinv_ack <= 1'b0;

      if (iread_ready)
        iread_valid <= 1'b0;

      if (icinv_req && state == FILL)
        discard <= 1'b1;

      case (state)
        SWEEP: begin
          sweep_set <= sweep_set + 8'd1;
          if (sweep_set == 8'd255)
            state <= IDLE;
        end

        IDLE: begin
          if (refill_start) begin
            state        <= INVALIDATE_WAY;
            refill_line  <= f2_line;
            victim       <= !tag_q[20] ? 1'b0 : !tag_q[44] ? 1'b1 : way_counter;
            beat         <= 1'b0;
            refill_error <= 1'b0;
            discard      <= 1'b0;
            iread_valid  <= 1'b1;
          end else if (icinv_req && !icinv_ack) begin
            state <= CLEAR_SET;
          end
        end

        INVALIDATE_WAY: begin
          state <= FILL;
        end

        FILL: begin
          if (fill_beat) begin
            beat <= 1'b1;
            if (rsp_error)
              refill_error <= 1'b1;
          end
          if (fill_last) begin
            state <= IDLE;
            if (!discard) begin
              error_valid <= refill_error || rsp_error;
              error_line  <= refill_line;
            end
          end
        end

        CLEAR_SET: begin
          state       <= IDLE;
          icinv_ack   <= 1'b1;
          error_valid <= 1'b0;
        end

        default: state <= IDLE;
      endcase

      // A request that the master has not taken when the core halts is withdrawn, so no
      // read on ID 0 starts while the core is halted. Fetch asks for the line again after
      // the resume.
      if (refill_withdrawn) begin
        state       <= IDLE;
        iread_valid <= 1'b0;
      end
    end
  end

  // Fetch may read again in the cycle after the last beat is written
  assign refill_done = fill_last;
  assign refill_withdrawn = iread_valid && halted;
  assign iread_addr  = {refill_line, 4'b0000};
  assign ready      = state != SWEEP;

endmodule
