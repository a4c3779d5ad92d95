// Stage D: decode, operand read and bypass, interlocks, issue, predicates and the halt controller.
module vdsp_decode
  import vdsp_exec_pkg::*;
#(
  parameter int MEDIA_REGS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              stall,

  // D STAGE BUNDLE
  input  logic              d_valid,
  input  logic              d_illegal,
  input  logic              d_fetch_fault,
  input  logic [31:0]       d_addr,
  input  logic [2:0]        d_length,
  input  logic [2:0]        d_seq,
  input  logic              d_i0_valid,
  input  logic [30:0]       d_i0_op,
  input  logic [31:0]       d_i0_pc,
  input  logic              d_i1_valid,
  input  logic [30:0]       d_i1_op,
  input  logic [31:0]       d_i1_pc,
  input  logic              d_m0_valid,
  input  logic [30:0]       d_m0_op,
  input  logic              d_m1_valid,
  input  logic [30:0]       d_m1_op,
  input  logic [3:0][4:0]   d_int_addr,
  input  logic [3:0]        d_int_used,
  input  logic [3:0][4:0]   d_media_addr,
  input  logic [3:0]        d_media_used,
  input  logic              d_reader,
  input  logic              d_store,
  input  logic [2:0]        d_store_pred,
  input  logic              d_rdstat,
  input  logic              d_spop,
  input  logic              d_spop_remove,
  input  logic [2:0]        d_spop_pred,
  input  logic              d_spush,
  input  logic [2:0]        d_spush_pred,
  input  logic              d_halt,
  input  logic [2:0]        d_halt_pred,
  output logic              d_load,
  output logic              d_flush,

  // REGISTER FILE READS
  input  logic [3:0][31:0]  irf_read_data,
  input  logic [3:0][31:0]  mrf_read_data,

  // PIPE STATE (0 I0, 1 I1, 2 M0, 3 M1)
  input  logic [1:0]        e1_write_int,
  input  logic [3:0]        e1_write_media,
  input  logic [1:0]        e1_int_wen,        // with the predicate
  input  logic [3:0]        e1_media_wen,
  input  logic [3:0][4:0]   e1_dest,
  input  logic [3:0]        e1_late,
  input  logic [1:0]        e2_int_wen,
  input  logic [3:0]        e2_media_wen,
  input  logic [3:0][4:0]   e2_dest,
  input  logic [3:0]        e2_late,
  input  logic [3:0][31:0]  e2_result,
  input  logic [1:0]        e3_int_wen,
  input  logic [3:0]        e3_media_wen,
  input  logic [3:0][4:0]   e3_dest,
  input  logic [3:0]        e3_late,
  input  logic [3:0][31:0]  e3_result,
  input  logic [1:0]        w_int_wen,
  input  logic [3:0]        w_media_wen,
  input  logic [3:0][4:0]   w_dest,
  input  logic [3:0][31:0]  w_result,
  input  logic [1:0]        e1_nx_load,
  input  logic [1:0]        e2_nx_load,

  // ISSUE
  output logic              i0_issue,
  output logic              i0_capture,
  output int_ctrl_t         i0_ctrl,
  output logic [31:0]       i0_a,
  output logic [31:0]       i0_b,
  output int_late_t         i0_late_a,
  output int_late_t         i0_late_b,
  output logic              i1_issue,
  output logic              i1_capture,
  output int_ctrl_t         i1_ctrl,
  output logic [31:0]       i1_a,
  output logic [31:0]       i1_b,
  output int_late_t         i1_late_a,
  output int_late_t         i1_late_b,
  output logic              m0_issue,
  output logic              m0_capture,
  output media_ctrl_t       m0_ctrl,
  output logic [31:0]       m0_a,
  output logic [31:0]       m0_b,
  output media_late_t       m0_late_a,
  output media_late_t       m0_late_b,
  output logic              m1_issue,
  output logic              m1_capture,
  output media_ctrl_t       m1_ctrl,
  output logic [31:0]       m1_a,
  output logic [31:0]       m1_b,
  output media_late_t       m1_late_a,
  output media_late_t       m1_late_b,

  // E1 RESULTS OF THE INTEGER PIPES
  input  logic [1:0]        e1_control,
  input  logic [1:0]        e2_redirect,       // registered at the end of E1
  input  logic [3:0]        e2_redirect_select, // copies of the I0 redirect, one per 8 address bits
  input  logic [1:0][31:0]  e2_redirect_addr,
  input  logic [1:0]        e2_loop_set,
  input  logic [1:0]        e2_loop_clear,
  input  logic [1:0][31:0]  e2_loop_start,
  input  logic [1:0][7:0]   e2_loop_lines,
  input  logic [1:0][31:0]  e2_loop_count,
  input  logic [1:0]        e1_mem_fault,
  input  logic [1:0][3:0]   e1_mem_kind,
  input  logic [1:0]        e1_mem_nonexcepting,
  input  logic [1:0][31:0]  e1_mem_address,
  input  logic [1:0][31:0]  e1_mem_data,
  input  logic [1:0]        e1_spop_remove,
  input  logic [1:0][7:0]   e1_pcmp_targets,
  input  logic [1:0][7:1]   e2_pred_write,     // compare results registered at the end of E1
  input  logic [1:0][7:1]   e2_pred_value,
  input  logic [1:0]        e1_rdstat_clear,

  // E1 RESULTS OF THE MEDIA PIPES
  input  logic [1:0]        e1_mac,
  input  logic [1:0]        e1_spush,
  input  logic [1:0][63:0]  e1_spush_data,

  // E1 CONTROL TO THE PIPES
  output logic [7:0]        pred_file,
  output logic [1:0]        status_flags,
  output logic              kill_e1,
  output logic              kill_e2,
  output logic              kill_w,
  output logic              e1_squash,

  // FETCH
  output logic              ex_redirect,
  output logic [31:0]       ex_redirect_addr,
  output logic [2:0]        ex_redirect_seq,
  output logic              ex_loop_set,
  output logic              ex_loop_clear,
  output logic [31:0]       ex_loop_start,
  output logic [7:0]        ex_loop_lines,
  output logic [31:0]       ex_loop_count,

  // LSU
  output logic              e1_mem_valid,
  output logic [3:0]        e1_mem_op,
  output logic              e1_mem_nx,
  output logic [31:0]       e1_mem_addr,
  output logic [31:0]       e1_mem_wdata,
  input  logic              lsu_w_fault,
  input  logic              lsu_w_nx,
  input  logic              lsu_write_error,
  input  logic              lsu_hold_store,

  // STREAM
  output logic              e1_pop,
  output logic              e1_push,
  output logic [63:0]       e1_push_data,
  input  logic [1:0]        sin_count,
  input  logic [1:0]        sout_free,

  // EVENTS
  output logic              ev_bundle,
  output logic [2:0]        ev_macs,

  // HALT AND STATUS
  input  logic              ring_halt,
  input  logic              ring_resume,
  output logic              core_halted,
  output logic              start_halted,    // ring halt taken before the first bundle
  output logic [3:0]        halt_cause,
  output logic [31:0]       halt_addr,
  output logic              halt_event,
  output logic              sticky_nx,
  output logic              write_error
);

  // OPERATION VIEWS
  // Each view carries the whole decode, and D uses only part of it.
  /* verilator lint_off UNUSEDSIGNAL */
  op_info_t info_i0;
  op_info_t info_i1;
  op_info_t info_m0;
  op_info_t info_m1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign info_i0 = op_info(d_i0_op[27:0], MEDIA_REGS);
  assign info_i1 = op_info(d_i1_op[27:0], MEDIA_REGS);
  assign info_m0 = op_info(d_m0_op[27:0], MEDIA_REGS);
  assign info_m1 = op_info(d_m1_op[27:0], MEDIA_REGS);

  // READ PORTS
  // Addresses come decoded from A, which also drives the file read selects
  logic [3:0][4:0] irf_read_addr;
  logic [3:0]      int_used;
  logic [3:0][4:0] mrf_read_addr;
  logic [3:0]      media_used;

  assign irf_read_addr = d_int_addr;
  assign int_used = d_int_used;
  assign mrf_read_addr = d_media_addr;
  assign media_used = d_media_used;

  // INTEGER OPERAND BYPASS
  // Sources newest first: E2, E3 and W of I1 then I0, then the file. A producer still in
  // E1 is read in E1 from its E2 register. Its predicate is already known in D, so E1 gets
  // one-hot selects and only the final multiplexer.
  logic [5:0][31:0] int_source;
  logic [3:0]       int_source_late;
  logic [3:0][31:0] int_value;
  int_late_t [3:0]  int_late;
  logic [3:0]       int_hold;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      int_source[k] = e2_result[1-k];
      int_source[2+k] = e3_result[1-k];
      int_source[4+k] = w_result[1-k];
      int_source_late[k] = e2_late[1-k];
      int_source_late[2+k] = e3_late[1-k];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [4:0] r;
      logic [5:0] hit;
      logic [5:0] pick;
      logic       taken;
      int_late_t  late;
      r = irf_read_addr[port];
      for (int k = 0; k < 2; k++) begin
        hit[k] = e2_int_wen[1-k] && (e2_dest[1-k] == r);
        hit[2+k] = e3_int_wen[1-k] && (e3_dest[1-k] == r);
        hit[4+k] = w_int_wen[1-k] && (w_dest[1-k] == r);
      end
      taken = 1'b0;
      for (int k = 0; k < 6; k++) begin
        pick[k] = hit[k] && !taken;
        taken = taken || hit[k];
      end
      int_value[port] = taken ? 32'd0 : irf_read_data[port];
      for (int k = 0; k < 6; k++) begin
        int_value[port] = int_value[port] | ({32{pick[k]}} & int_source[k]);
      end
      late.e2_i1 = int_used[port] && e1_int_wen[1] && (e1_dest[1] == r);
      late.e2_i0 = int_used[port] && e1_int_wen[0] && (e1_dest[0] == r) && !late.e2_i1;
      late.w_load = int_used[port] && (|(pick[3:2] & int_source_late[3:2])) && !late.e2_i1 && !late.e2_i0;
      late.d_value = !late.e2_i1 && !late.e2_i0 && !late.w_load;
      int_late[port] = late;
      int_hold[port] = int_used[port] && ((e1_write_int[0] && (e1_dest[0] == r) && e1_late[0])
                                          || (e1_write_int[1] && (e1_dest[1] == r) && e1_late[1])
                                          || (|(pick[1:0] & int_source_late[1:0])));
    end
  end

  // MEDIA OPERAND BYPASS
  // Sources newest first: E2, E3 and W, each in the order I1, I0, M1, M0, then the file.
  // At most one integer-class writer is in a bundle, and it wins over M1, which wins over M0.
  function automatic int order(int k);
    case (k)
      0: return 1;
      1: return 0;
      2: return 3;
      default: return 2;
    endcase
  endfunction

  logic [11:0][31:0] media_source;
  logic [7:0]        media_source_late;
  logic [3:0][31:0]  media_value;
  media_late_t [3:0] media_late;
  logic [3:0]        media_hold;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      media_source[k] = e2_result[order(k)];
      media_source[4+k] = e3_result[order(k)];
      media_source[8+k] = w_result[order(k)];
      media_source_late[k] = e2_late[order(k)];
      media_source_late[4+k] = e3_late[order(k)];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [4:0]  r;
      logic [11:0] hit;
      logic [11:0] pick;
      logic        taken;
      logic [3:0]  e1_hit;
      logic [3:0]  e1_pick;
      logic        e1_taken;
      logic        e1_chosen;
      logic [3:0]  w_late;
      media_late_t late;
      r = mrf_read_addr[port];
      for (int k = 0; k < 4; k++) begin
        hit[k] = e2_media_wen[order(k)] && (e2_dest[order(k)] == r);
        hit[4+k] = e3_media_wen[order(k)] && (e3_dest[order(k)] == r);
        hit[8+k] = w_media_wen[order(k)] && (w_dest[order(k)] == r);
      end
      taken = 1'b0;
      for (int k = 0; k < 12; k++) begin
        pick[k] = hit[k] && !taken;
        taken = taken || hit[k];
      end
      media_value[port] = taken ? 32'd0 : mrf_read_data[port];
      for (int k = 0; k < 12; k++) begin
        media_value[port] = media_value[port] | ({32{pick[k]}} & media_source[k]);
      end
      for (int p = 0; p < 4; p++) begin
        e1_hit[p] = media_used[port] && e1_write_media[p] && (e1_dest[p] == r);
      end
      // The pick of each pipe is held in a local bit before it is stored, so that no
      // element of e1_pick is read through the dynamic index order(k) while it is written.
      e1_taken = 1'b0;
      for (int k = 0; k < 4; k++) begin
        e1_chosen = e1_hit[order(k)] && e1_media_wen[order(k)] && !e1_taken;
        e1_pick[order(k)] = e1_chosen;
        e1_taken = e1_taken || e1_chosen;
      end
      w_late = (media_used[port] && !e1_taken) ? pick[7:4] & media_source_late[7:4] : 4'd0;
      late.e2_i0 = e1_pick[0];
      late.e2_i1 = e1_pick[1];
      late.e2_m0 = e1_pick[2];
      late.e2_m1 = e1_pick[3];
      late.w_load = w_late[0] || w_late[1];
      late.w_m1 = w_late[2];
      late.w_m0 = w_late[3];
      late.d_value = !e1_taken && !(|w_late);
      media_late[port] = late;
      media_hold[port] = (|(e1_hit & e1_late)) || (media_used[port] && (|(pick[3:0] & media_source_late[3:0])));
    end
  end

  // OTHER INTERLOCKS
  // The E1 bundle's store, SPOP, SPUSH and HALT come from decode's own copy of their fields,
  // so these holds never wait for a signal from the pipes or the LSU.
  logic       e1_store_true;
  logic       e1_spop_true;
  logic       e1_spush_true;
  logic       e1_halt_true;
  logic       w_fault;
  logic [7:0] pred_maybe;
  logic       spop_pending;
  logic       spush_pending;
  logic       spop_hold;
  logic       spush_hold;
  logic       store_hold;
  logic       status_hold;
  logic       d_hold;

  assign pred_maybe = pred_file | e1_pcmp_targets[0] | e1_pcmp_targets[1];

  assign spop_pending = d_spop && pred_maybe[d_spop_pred];
  assign spush_pending = d_spush && pred_maybe[d_spush_pred];
  assign spop_hold = spop_pending && !(sin_count > (e1_spop_true ? 2'd1 : 2'd0));
  assign spush_hold = spush_pending && !(sout_free > (e1_spush_true ? 2'd1 : 2'd0));
  assign store_hold = d_store && (lsu_hold_store || (e1_store_true && !e1_squash && !w_fault));
  assign status_hold = d_rdstat && ((|e1_nx_load) || (|e2_nx_load));

  assign d_hold = (|int_hold) || (|media_hold) || spop_hold || spush_hold || store_hold || status_hold;

  // ISSUE
  // A redirect or fault in E1 does not stop the bundle behind it from issuing. That bundle
  // is squashed in E1 one cycle later, when the front end, A and D are flushed, so the
  // branch compare and the alignment check reach only registers.
  logic halted;
  logic e1_halt;
  logic e1_fault;
  logic d_go;
  logic issue;

  assign e1_halt = e1_halt_true && !e1_squash;
  assign e1_fault = (|e1_mem_fault) && !e1_squash && !w_fault;

  assign d_go = d_valid && !d_hold && !stall && !halted && !e1_halt && !ring_halt && !d_illegal && !d_fetch_fault
             && !ex_redirect;
  assign issue = d_go && !w_fault;
  assign d_load = !stall && !halted && (!d_valid || d_go);
  assign d_flush = ex_redirect;

  // Only the valid flops see the load fault from W. The E1 registers load on d_go, which
  // keeps that term off the clock gate enables.
  assign i0_issue = issue && d_i0_valid;
  assign i1_issue = issue && d_i1_valid;
  assign m0_issue = issue && d_m0_valid;
  assign m1_issue = issue && d_m1_valid;
  assign i0_capture = d_go && d_i0_valid;
  assign i1_capture = d_go && d_i1_valid;
  assign m0_capture = d_go && d_m0_valid;
  assign m1_capture = d_go && (d_m1_valid || d_reader);

  // The zero a of LUI and AUIPC and the immediate b are applied here, so the E1 operands
  // carry no multiplexer of their own. These operations read no register in those ports,
  // so their E1 selects always take the D value.
  assign i0_a = i0_ctrl.a_zero ? 32'd0 : int_value[0];
  assign i0_b = i0_ctrl.b_imm ? i0_ctrl.imm : int_value[1];
  assign i1_a = i1_ctrl.a_zero ? 32'd0 : int_value[2];
  assign i1_b = i1_ctrl.b_imm ? i1_ctrl.imm : int_value[3];
  assign i0_late_a = int_late[0];
  assign i0_late_b = int_late[1];
  assign i1_late_a = int_late[2];
  assign i1_late_b = int_late[3];
  assign m0_a = media_value[0];
  assign m0_b = media_value[1];
  assign m1_a = media_value[2];
  assign m1_b = media_value[3];
  assign m0_late_a = media_late[0];
  assign m0_late_b = media_late[1];
  assign m1_late_a = media_late[2];
  assign m1_late_b = media_late[3];

  // INTEGER CONTROL WORDS
  // The target, next bundle and loop end adders sit outside the decode function, on the
  // kept prefix adder.
  logic [31:0] next_addr;

  vdsp_prefix_adder #(.WIDTH(32)) u_next_adder (
    .a        (d_addr),
    .b        ({27'd0, d_length, 2'b00}),
    .carry_in (1'b0),
    .sum      (next_addr)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] target_base(logic [30:0] op, logic [31:0] pc);
    return (op[27:26] != 2'b11 && op[27:22] == OPC_LOOP) ? {pc[31:4], 4'd0} : pc;
  endfunction

  function automatic logic [31:0] target_offset(logic [30:0] op);
    if (op[27:26] == 2'b11) begin
      return {op[19:0], 12'd0};
    end else if (op[27:22] == OPC_JAL) begin
      return {{13{op[16]}}, op[16:0], 2'b00};
    end else if (op[27:22] == OPC_LOOP) begin
      return 32'd16;
    end
    return {{18{op[11]}}, op[11:0], 2'b00};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0][31:0] target_sum;
  logic [1:0][27:0] loop_after_line;

  for (genvar p = 0; p < 2; p++) begin : g_target
    logic [30:0] op;
    logic [31:0] pc;

    assign op = (p == 0) ? d_i0_op : d_i1_op;
    assign pc = (p == 0) ? d_i0_pc : d_i1_pc;

    vdsp_prefix_adder #(.WIDTH(32)) u_target_adder (
      .a        (target_base(op, pc)),
      .b        (target_offset(op)),
      .carry_in (1'b0),
      .sum      (target_sum[p])
    );

    vdsp_prefix_adder #(.WIDTH(28)) u_loop_adder (
      .a        (pc[31:4]),
      .b        ({20'd0, op[7:0]}),
      .carry_in (1'b1),
      .sum      (loop_after_line[p])
    );
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int_ctrl_t int_control(logic [30:0] op, op_info_t info, logic [31:0] pc,
                                            logic [31:0] next, logic [31:0] sum, logic [27:0] loop_after);
    int_ctrl_t   c;
    logic [5:0]  opc;
    logic [31:0] offset;
    logic [31:0] imm12;
    c = '0;
    opc = op[27:22];
    imm12 = {{20{op[11]}}, op[11:0]};
    c.pred = op[30:28];
    c.dest = info.reg_d;
    c.write_int = info.write_int;
    c.write_media = info.write_media;
    c.late = info.late;
    c.nx_load = info.nx_load;
    c.result.res_alu = 1'b1;
    c.b_imm = 1'b1;
    c.imm = imm12;
    c.link = next;
    offset = target_offset(op);
    if (op[27:26] == 2'b11) begin
      c.alu.alu_add = 1'b1;
      c.a_zero = 1'b1;
    end else begin
      case (opc)
        OPC_OP: begin
          c.b_imm = 1'b0;
          c.alu.alu_add = (op[3:0] == 4'd0);
          c.alu.alu_sub = (op[3:0] == 4'd1);
          c.alu.alu_sll = (op[3:0] == 4'd2);
          c.alu.alu_slt = (op[3:0] == 4'd3);
          c.alu.alu_sltu = (op[3:0] == 4'd4);
          c.alu.alu_xor = (op[3:0] == 4'd5);
          c.alu.alu_srl = (op[3:0] == 4'd6);
          c.alu.alu_sra = (op[3:0] == 4'd7);
          c.alu.alu_or = (op[3:0] == 4'd8);
          c.alu.alu_and = (op[3:0] == 4'd9);
        end
        OPC_ADDI: c.alu.alu_add = 1'b1;
        OPC_SLTI: c.alu.alu_slt = 1'b1;
        OPC_SLTIU: c.alu.alu_sltu = 1'b1;
        OPC_XORI: c.alu.alu_xor = 1'b1;
        OPC_ORI: c.alu.alu_or = 1'b1;
        OPC_ANDI: c.alu.alu_and = 1'b1;
        OPC_SLLI: c.alu.alu_sll = 1'b1;
        OPC_SRLI: c.alu.alu_srl = 1'b1;
        OPC_SRAI: c.alu.alu_sra = 1'b1;
        OPC_LB, OPC_LH, OPC_LW, OPC_LBU, OPC_LHU, OPC_MLW: begin
          c.mem = 1'b1;
          c.mem_nx = op[11];
          c.imm = {{21{op[10]}}, op[10:0]};
          case (opc)
            OPC_LB: c.mem_op = MEM_LB;
            OPC_LH: c.mem_op = MEM_LH;
            OPC_LW: c.mem_op = MEM_LW;
            OPC_LBU: c.mem_op = MEM_LBU;
            OPC_LHU: c.mem_op = MEM_LHU;
            default: c.mem_op = MEM_MLW;
          endcase
        end
        OPC_SB, OPC_SH, OPC_SW, OPC_MSW: begin
          c.mem = 1'b1;
          c.media_store = (opc == OPC_MSW);
          c.b_imm = 1'b0;
          case (opc)
            OPC_SB: c.mem_op = MEM_SB;
            OPC_SH: c.mem_op = MEM_SH;
            OPC_SW: c.mem_op = MEM_SW;
            default: c.mem_op = MEM_MSW;
          endcase
        end
        OPC_BEQ, OPC_BNE, OPC_BLT, OPC_BGE, OPC_BLTU, OPC_BGEU: begin
          c.branch = 1'b1;
          c.cond = 3'(opc - OPC_BEQ);
          c.b_imm = 1'b0;
        end
        OPC_JAL: begin
          c.jal = 1'b1;
          c.result = '0;
          c.result.res_link = 1'b1;
        end
        OPC_JALR: begin
          c.jalr = 1'b1;
          c.result = '0;
          c.result.res_link = 1'b1;
        end
        OPC_PCMP: begin
          c.pcmp = 1'b1;
          c.cond = op[5:3];
          c.pd = op[11:9];
          c.pn = op[8:6];
          c.b_imm = 1'b0;
        end
        OPC_MTM: begin
          c.result = '0;
          c.result.res_move = 1'b1;
        end
        OPC_MFM: begin
          c.result = '0;
          c.result.res_media = 1'b1;
        end
        OPC_SPOP: begin
          c.spop = 1'b1;
          c.spop_remove = op[0];
          c.result = '0;
          c.result.res_stream = 1'b1;
        end
        OPC_LOOP: begin
          c.loop = 1'b1;
          c.link = {loop_after, 4'd0};
        end
        OPC_ICINV: begin
          c.icinv = 1'b1;
          c.mem = 1'b1;
          c.mem_op = MEM_ICINV;
        end
        OPC_DCWBI: begin
          c.mem = 1'b1;
          c.mem_op = MEM_DCWBI;
        end
        OPC_RDSTAT: begin
          c.rdstat_clear = op[0];
          c.result = '0;
          c.result.res_status = 1'b1;
        end
        default: begin
        end
      endcase
    end
    c.target = c.icinv ? next : sum;
    if ((op[27:26] == 2'b11) && op[25]) begin
      c.imm = sum;
    end else if (op[27:26] == 2'b11) begin
      c.imm = offset;
    end
    return c;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign i0_ctrl = int_control(d_i0_op, info_i0, d_i0_pc, next_addr, target_sum[0], loop_after_line[0]);
  assign i1_ctrl = int_control(d_i1_op, info_i1, d_i1_pc, next_addr, target_sum[1], loop_after_line[1]);

  // MEDIA CONTROL WORDS
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic media_ctrl_t media_control(logic [30:0] op, op_info_t info);
    media_ctrl_t c;
    logic [5:0]  opc;
    c = '0;
    opc = op[27:22];
    c.pred = op[30:28];
    c.dest = op[21:17];
    c.write_media = info.write_media;
    c.late = info.late;
    c.add = (opc == OPC_ADDH);
    c.sub = (opc == OPC_SUBH);
    c.sll = (opc == OPC_SLLH);
    c.srl = (opc == OPC_SRLH);
    c.sra = (opc == OPC_SRAH);
    c.move = (opc == OPC_MMOV);
    c.mac = (opc == OPC_MAC);
    c.aclr = (opc == OPC_ACLR);
    c.ext = (opc == OPC_EXT);
    c.spush = (opc == OPC_SPUSH);
    c.shift = (c.sll || c.srl || c.sra) ? op[3:0] : 4'd0;
    c.extract = c.ext ? op[5:0] : 6'd0;
    c.acc = info.acc[1:0];
    return c;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign m0_ctrl = media_control(d_m0_op, info_m0);
  assign m1_ctrl = media_control(d_m1_op, info_m1);

  // E1 BUNDLE STATE
  logic        e1_valid;
  logic [31:0] e1_addr;
  logic [2:0]  e1_seq;
  logic        e1_store_op;
  logic [2:0]  e1_store_pred;
  logic        e1_spop_op;
  logic [2:0]  e1_spop_pred;
  logic        e1_spush_op;
  logic [2:0]  e1_spush_pred;
  logic        e1_halt_op;
  logic [2:0]  e1_halt_pred;
  logic        d_mem_pipe;      // I1 holds the memory operation
  logic [7:0]  d_mem_select;
  logic [7:0]  e1_mem_select;   // its predicate, one-hot, zero without a memory operation
  logic        e2_valid;
  logic [31:0] e2_addr;
  logic        e3_valid;
  logic [31:0] e3_addr;
  logic [31:0] w_addr;
  logic        e1_clk;
  logic        e2_clk;
  logic        e3_clk;
  logic        w_clk;

  vdsp_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (d_go),
    .test_enable (scan_mode),
    .gated_clk   (e1_clk)
  );

  vdsp_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid && !stall),
    .test_enable (scan_mode),
    .gated_clk   (e2_clk)
  );

  vdsp_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_valid && !stall),
    .test_enable (scan_mode),
    .gated_clk   (e3_clk)
  );

  vdsp_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (e3_valid && !stall),
    .test_enable (scan_mode),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else if (!stall) begin
      e1_valid <= issue;
      e2_valid <= e1_valid && !kill_e1;
      e3_valid <= e2_valid && !kill_e2;
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_addr <= d_addr;
    e1_seq <= d_seq;
    e1_store_op <= d_store;
    e1_store_pred <= d_store_pred;
    e1_spop_op <= d_spop_remove;
    e1_spop_pred <= d_spop_pred;
    e1_spush_op <= d_spush;
    e1_spush_pred <= d_spush_pred;
    e1_halt_op <= d_halt;
    e1_halt_pred <= d_halt_pred;
    e1_mem_select <= d_mem_select;
  end

  assign e1_store_true = e1_valid && e1_store_op && pred_file[e1_store_pred];
  assign e1_spop_true = e1_valid && e1_spop_op && pred_file[e1_spop_pred];
  assign e1_spush_true = e1_valid && e1_spush_op && pred_file[e1_spush_pred];
  assign e1_halt_true = e1_valid && e1_halt_op && pred_file[e1_halt_pred];

  always_ff @(posedge e2_clk) begin
    e2_addr <= e1_addr;
  end

  always_ff @(posedge e3_clk) begin
    e3_addr <= e2_addr;
  end

  always_ff @(posedge w_clk) begin
    w_addr <= e3_addr;
  end

  // KILLS
  // The LSU's fault flag comes from its W registers, and is qualified here with the
  // execute copy of the stall.
  assign w_fault = lsu_w_fault && !stall;
  assign kill_e1 = e1_fault || w_fault || e1_squash;
  assign kill_e2 = w_fault;
  assign kill_w = w_fault;

  // REDIRECT AND LOOP
  // The pipes register their redirects at the end of E1, and fetch starts on the target in
  // the next cycle. I0 wins when both pipes redirect. The bundle then in E1 is squashed, and
  // the squash is held through a stall until that bundle leaves E1.
  logic loop_pipe;
  logic fault_squash;
  logic squash_held;

  assign loop_pipe = e2_loop_set[1] || e2_loop_clear[1];
  assign ex_redirect = |e2_redirect;
  for (genvar i = 0; i < 4; i++) begin : g_redirect_addr
    assign ex_redirect_addr[8*i +: 8] = e2_redirect_select[i] ? e2_redirect_addr[0][8*i +: 8]
                                                             : e2_redirect_addr[1][8*i +: 8];
  end
  assign ex_loop_set = |e2_loop_set;
  assign ex_loop_clear = |e2_loop_clear;
  assign ex_loop_start = e2_loop_start[loop_pipe];
  assign ex_loop_lines = e2_loop_lines[loop_pipe];
  assign ex_loop_count = e2_loop_count[loop_pipe];
  assign e1_squash = ex_redirect || fault_squash || squash_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_squash <= 1'b0;
      squash_held <= 1'b0;
    end else begin
      fault_squash <= e1_fault && !stall;
      squash_held <= e1_squash && stall;
    end
  end

  always_ff @(posedge clk) begin
    ex_redirect_seq <= e1_seq;
  end

  // LSU REQUEST
  // The memory operation's pipe and predicate come from D, so the D-cache enables and
  // address selects never wait for the pipes. A bundle has at most one memory operation.

  assign d_mem_pipe = d_i1_valid && i1_ctrl.mem;

  always_comb begin
    d_mem_select = '0;
    if (d_mem_pipe) begin
      d_mem_select[i1_ctrl.pred] = 1'b1;
    end else if (d_i0_valid && i0_ctrl.mem) begin
      d_mem_select[i0_ctrl.pred] = 1'b1;
    end
  end

  assign e1_mem_valid = e1_valid && (|(e1_mem_select & pred_file)) && !w_fault && !e1_squash;

  // The pipe select is held in a pair of one-hot copies for each load group: address and
  // data in 16-bit halves, and the kind with the nx flag.
  logic [4:0] mem_from_i0;
  logic [4:0] mem_from_i1;

  for (genvar i = 0; i < 5; i++) begin : g_mem_select
    (* keep *) logic from_i0;
    (* keep *) logic from_i1;

    (* keep *) always_ff @(posedge e1_clk) begin
      from_i0 <= !d_mem_pipe;
    end

    (* keep *) always_ff @(posedge e1_clk) begin
      from_i1 <= d_mem_pipe;
    end

    assign mem_from_i0[i] = from_i0;
    assign mem_from_i1[i] = from_i1;
  end

  function automatic logic [15:0] mem_pick(logic from_i0, logic from_i1, logic [15:0] i0, logic [15:0] i1);
    return ({16{from_i0}} & i0) | ({16{from_i1}} & i1);
  endfunction

  assign e1_mem_addr[15:0] = mem_pick(mem_from_i0[0], mem_from_i1[0], e1_mem_address[0][15:0],
                                      e1_mem_address[1][15:0]);
  assign e1_mem_addr[31:16] = mem_pick(mem_from_i0[1], mem_from_i1[1], e1_mem_address[0][31:16],
                                       e1_mem_address[1][31:16]);
  assign e1_mem_wdata[15:0] = mem_pick(mem_from_i0[2], mem_from_i1[2], e1_mem_data[0][15:0],
                                       e1_mem_data[1][15:0]);
  assign e1_mem_wdata[31:16] = mem_pick(mem_from_i0[3], mem_from_i1[3], e1_mem_data[0][31:16],
                                        e1_mem_data[1][31:16]);
  assign e1_mem_op = ({4{mem_from_i0[4]}} & e1_mem_kind[0]) | ({4{mem_from_i1[4]}} & e1_mem_kind[1]);
  assign e1_mem_nx = (mem_from_i0[4] && e1_mem_nonexcepting[0]) || (mem_from_i1[4] && e1_mem_nonexcepting[1]);

  // STREAM
  assign e1_pop = (|e1_spop_remove) && !stall && !w_fault && !e1_squash;
  assign e1_push = (|e1_spush) && !stall && !w_fault && !e1_squash;
  assign e1_push_data = e1_spush[1] ? e1_spush_data[1] : e1_spush_data[0];

  // EVENTS
  assign ev_bundle = e1_valid && !stall && !e1_squash;
  assign ev_macs = (stall || e1_squash) ? 3'd0 : {e1_mac[0] && e1_mac[1], e1_mac[0] ^ e1_mac[1], 1'b0};

  // PREDICATE FILE
  // The pipes register their compare results at the end of E1 and the file takes them one
  // cycle later. Every read sees the pending results over the file, I1 over I0.
  logic [7:1] pred;
  logic [7:1] pred_view;

  assign pred_view = (e2_pred_write[1] & e2_pred_value[1])
                   | (~e2_pred_write[1] & e2_pred_write[0] & e2_pred_value[0])
                   | (~e2_pred_write[1] & ~e2_pred_write[0] & pred);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred <= '0;
    end else begin
      pred <= pred_view;
    end
  end

  assign pred_file = {pred_view, 1'b1};

  // STATUS FLAGS
  logic nx_event;

  assign nx_event = lsu_w_nx && !stall;
  assign status_flags = {write_error || lsu_write_error, sticky_nx || nx_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_nx <= 1'b0;
      write_error <= 1'b0;
    end else if ((|e1_rdstat_clear) && !stall && !kill_e1) begin
      sticky_nx <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (nx_event) begin
        sticky_nx <= 1'b1;
      end
      if (lsu_write_error) begin
        write_error <= 1'b1;
      end
    end
  end

  // HALT CONTROLLER
  logic       take_w_fault;
  logic       take_e1_fault;
  logic       take_e1_halt;
  logic       take_d_halt;
  logic       store_fault;
  logic       resume;
  logic [3:0] d_cause;

  assign take_w_fault = w_fault;
  assign take_e1_fault = e1_fault && !stall;
  assign take_e1_halt = e1_halt && !stall;
  // A bundle in E1 that may redirect defers the D halt by one cycle, since nothing issues
  // behind it, so the branch compare stays off this path.
  assign take_d_halt = d_valid && !stall && !halted && !(|e1_control) && !e1_halt && !e1_fault && !w_fault
                    && !ex_redirect && (ring_halt || d_illegal || d_fetch_fault);
  assign store_fault = (e1_mem_op >= MEM_SB) && (e1_mem_op <= MEM_MSW);
  assign d_cause = ring_halt ? CAUSE_RING : (d_fetch_fault ? CAUSE_FETCH_FAULT : CAUSE_ILLEGAL);
  assign resume = halted && (((halt_cause == CAUSE_HALT_OP) && ring_resume) || ((halt_cause == CAUSE_RING) && !ring_halt));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
      halt_cause <= CAUSE_RUNNING;
      halt_addr <= '0;
      halt_event <= 1'b0;
    end else begin
      halt_event <= take_w_fault || take_e1_fault || take_e1_halt || take_d_halt;
      if (take_w_fault) begin
        halted <= 1'b1;
        halt_cause <= CAUSE_LOAD_FAULT;
        halt_addr <= w_addr;
      end else if (take_e1_fault) begin
        halted <= 1'b1;
        halt_cause <= store_fault ? CAUSE_STORE_FAULT : CAUSE_LOAD_FAULT;
        halt_addr <= e1_addr;
      end else if (take_e1_halt) begin
        halted <= 1'b1;
        halt_cause <= CAUSE_HALT_OP;
        halt_addr <= e1_addr;
      end else if (take_d_halt) begin
        halted <= 1'b1;
        halt_cause <= d_cause;
        halt_addr <= d_addr;
      end else if (resume) begin
        halted <= 1'b0;
        halt_cause <= CAUSE_RUNNING;
      end
    end
  end

  assign core_halted = halted;

  // START HALT
  // A ring halt held through the core reset stops the core before its first bundle reaches
  // D, so the front end starts no refill for it. A bundle that still arrives, from a refill
  // already sent, halts in D as usual.
  logic start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
      start_halted  <= 1'b0;
    end else begin
      if (d_valid)
        start_pending <= 1'b0;
      start_halted <= ring_halt && (start_halted || (start_pending && !d_valid));
    end
  end

endmodule
