// Operation encodings, control words and the per-operation decoder shared by the execute units.
package vdsp_exec_pkg;

  // OPCODES
  localparam logic [5:0] OPC_NOP    = 6'h00;
  localparam logic [5:0] OPC_OP     = 6'h01;
  localparam logic [5:0] OPC_ADDI   = 6'h02;
  localparam logic [5:0] OPC_SLTI   = 6'h03;
  localparam logic [5:0] OPC_SLTIU  = 6'h04;
  localparam logic [5:0] OPC_XORI   = 6'h05;
  localparam logic [5:0] OPC_ORI    = 6'h06;
  localparam logic [5:0] OPC_ANDI   = 6'h07;
  localparam logic [5:0] OPC_SLLI   = 6'h08;
  localparam logic [5:0] OPC_SRLI   = 6'h09;
  localparam logic [5:0] OPC_SRAI   = 6'h0A;
  localparam logic [5:0] OPC_LB     = 6'h0B;
  localparam logic [5:0] OPC_LH     = 6'h0C;
  localparam logic [5:0] OPC_LW     = 6'h0D;
  localparam logic [5:0] OPC_LBU    = 6'h0E;
  localparam logic [5:0] OPC_LHU    = 6'h0F;
  localparam logic [5:0] OPC_MLW    = 6'h10;
  localparam logic [5:0] OPC_SB     = 6'h11;
  localparam logic [5:0] OPC_SH     = 6'h12;
  localparam logic [5:0] OPC_SW     = 6'h13;
  localparam logic [5:0] OPC_MSW    = 6'h14;
  localparam logic [5:0] OPC_BEQ    = 6'h15;
  localparam logic [5:0] OPC_BNE    = 6'h16;
  localparam logic [5:0] OPC_BLT    = 6'h17;
  localparam logic [5:0] OPC_BGE    = 6'h18;
  localparam logic [5:0] OPC_BLTU   = 6'h19;
  localparam logic [5:0] OPC_BGEU   = 6'h1A;
  localparam logic [5:0] OPC_JAL    = 6'h1B;
  localparam logic [5:0] OPC_JALR   = 6'h1C;
  localparam logic [5:0] OPC_PCMP   = 6'h1D;
  localparam logic [5:0] OPC_MTM    = 6'h1E;
  localparam logic [5:0] OPC_MFM    = 6'h1F;
  localparam logic [5:0] OPC_SPOP   = 6'h20;
  localparam logic [5:0] OPC_LOOP   = 6'h21;
  localparam logic [5:0] OPC_ICINV  = 6'h22;
  localparam logic [5:0] OPC_DCWBI  = 6'h23;
  localparam logic [5:0] OPC_RDSTAT = 6'h24;
  localparam logic [5:0] OPC_HALT   = 6'h25;
  localparam logic [5:0] OPC_ADDH   = 6'h26;
  localparam logic [5:0] OPC_SUBH   = 6'h27;
  localparam logic [5:0] OPC_SLLH   = 6'h28;
  localparam logic [5:0] OPC_SRLH   = 6'h29;
  localparam logic [5:0] OPC_SRAH   = 6'h2A;
  localparam logic [5:0] OPC_MAC    = 6'h2B;
  localparam logic [5:0] OPC_ACLR   = 6'h2C;
  localparam logic [5:0] OPC_EXT    = 6'h2D;
  localparam logic [5:0] OPC_SPUSH  = 6'h2E;
  localparam logic [5:0] OPC_MMOV   = 6'h2F;

  // HALT CAUSES
  localparam logic [3:0] CAUSE_RUNNING     = 4'd0;
  localparam logic [3:0] CAUSE_HALT_OP     = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL     = 4'd2;
  localparam logic [3:0] CAUSE_LOAD_FAULT  = 4'd3;
  localparam logic [3:0] CAUSE_STORE_FAULT = 4'd4;
  localparam logic [3:0] CAUSE_FETCH_FAULT = 4'd5;
  localparam logic [3:0] CAUSE_RING        = 4'd6;

  // LSU OPERATION CODES
  localparam logic [3:0] MEM_LB    = 4'd0;
  localparam logic [3:0] MEM_LH    = 4'd1;
  localparam logic [3:0] MEM_LW    = 4'd2;
  localparam logic [3:0] MEM_LBU   = 4'd3;
  localparam logic [3:0] MEM_LHU   = 4'd4;
  localparam logic [3:0] MEM_MLW   = 4'd5;
  localparam logic [3:0] MEM_SB    = 4'd6;
  localparam logic [3:0] MEM_SH    = 4'd7;
  localparam logic [3:0] MEM_SW    = 4'd8;
  localparam logic [3:0] MEM_MSW   = 4'd9;
  localparam logic [3:0] MEM_ICINV = 4'd10;
  localparam logic [3:0] MEM_DCWBI = 4'd11;

  // BRANCH AND COMPARE CONDITIONS
  localparam logic [2:0] COND_EQ  = 3'd0;
  localparam logic [2:0] COND_NE  = 3'd1;
  localparam logic [2:0] COND_LT  = 3'd2;
  localparam logic [2:0] COND_GE  = 3'd3;
  localparam logic [2:0] COND_LTU = 3'd4;
  localparam logic [2:0] COND_GEU = 3'd5;

  // BUNDLE-LEVEL VIEW OF ONE OPERATION
  typedef struct packed {
    logic       legal;
    logic       int_class;
    logic       media_class;
    logic       mem_slot;
    logic       control;
    logic       solo_control;  // LOOP, HALT, ICINV
    logic       acc_op;
    logic       acc_owner;
    logic [2:0] acc;
    logic [1:0] media_reads;
    logic       media_reader;  // integer class, reads through port 3
    logic       media_writer;  // integer class, writes through port 3
    logic       store;
    logic       spop;
    logic       spush;
    logic       rdstat;
    logic       read_a;
    logic [4:0] reg_a;
    logic       read_b;
    logic [4:0] reg_b;
    logic       read_ma;
    logic [4:0] reg_ma;
    logic       read_mb;
    logic [4:0] reg_mb;
    logic       write_int;
    logic       write_media;
    logic [4:0] reg_d;
    logic       late;          // result at the end of E3
    logic       nx_load;
  } op_info_t;

  // INTEGER PIPE CONTROL
  typedef struct packed {
    logic        alu_add;
    logic        alu_sub;
    logic        alu_sll;
    logic        alu_slt;
    logic        alu_sltu;
    logic        alu_xor;
    logic        alu_srl;
    logic        alu_sra;
    logic        alu_or;
    logic        alu_and;
  } alu_sel_t;

  typedef struct packed {
    logic        res_alu;
    logic        res_link;
    logic        res_media;
    logic        res_stream;
    logic        res_status;
    logic        res_move;
  } result_sel_t;

  typedef struct packed {
    logic [2:0]  pred;
    logic [4:0]  dest;
    logic        write_int;
    logic        write_media;
    logic        late;
    logic        nx_load;
    alu_sel_t    alu;
    logic        a_zero;
    logic        b_imm;
    result_sel_t result;
    logic        branch;
    logic [2:0]  cond;
    logic        jal;
    logic        jalr;
    logic        loop;
    logic        icinv;
    logic        pcmp;
    logic [2:0]  pd;
    logic [2:0]  pn;
    logic        mem;
    logic [3:0]  mem_op;
    logic        mem_nx;
    logic        media_store;
    logic        spop;
    logic        spop_remove;
    logic        rdstat_clear;
    logic [31:0] imm;
    logic [31:0] link;     // next bundle, or the line after a loop body
    logic [31:0] target;   // branch, JAL and ICINV target, or the loop start
  } int_ctrl_t;

  // MEDIA PIPE CONTROL
  typedef struct packed {
    logic [2:0]  pred;
    logic [4:0]  dest;
    logic        write_media;
    logic        late;
    logic        add;
    logic        sub;
    logic        sll;
    logic        srl;
    logic        sra;
    logic        move;
    logic        mac;
    logic        aclr;
    logic        ext;
    logic        spush;
    logic [3:0]  shift;
    logic [5:0]  extract;
    logic [1:0]  acc;         // within the owning pipe
  } media_ctrl_t;

  // E1 OPERAND SELECTS
  // One-hot, resolved in D with the predicates of the bundle then in E1. The D value is
  // the register file or a bypass read in D.
  typedef struct packed {
    logic e2_i0;
    logic e2_i1;
    logic w_load;
    logic d_value;
  } int_late_t;

  typedef struct packed {
    logic e2_i0;
    logic e2_i1;
    logic e2_m0;
    logic e2_m1;
    logic w_load;
    logic w_m0;
    logic w_m1;
    logic d_value;
  } media_late_t;

  // PARALLEL-PREFIX ADDER
  // Kogge-Stone carries, so every add in the execute stages is six levels deep rather than
  // a ripple chain. Narrower adds pass zero-extended operands and the unused bits are
  // removed by synthesis. Bit 40 of the result is the carry out.
  function automatic logic [40:0] prefix_add(logic [39:0] a, logic [39:0] b, logic carry_in);
    logic [40:0] g;
    logic [40:0] p;
    logic [40:0] g_next;
    logic [40:0] p_next;
    logic [39:0] half_sum;
    half_sum = a ^ b;
    g = {a & b, carry_in};
    p = {half_sum, 1'b0};
    for (int span = 1; span < 41; span = span * 2) begin
      g_next = g;
      p_next = p;
      for (int i = span; i < 41; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-span]);
        p_next[i] = p[i] & p[i-span];
      end
      g = g_next;
      p = p_next;
    end
    return {g[40], half_sum ^ g[39:0]};
  endfunction

  // OPERATION DECODER
  function automatic op_info_t op_info(logic [27:0] op, int media_regs);
    op_info_t   info;
    logic [5:0] opc;
    logic [3:0] funct;
    logic [2:0] cond;
    logic [2:0] pd;
    logic [2:0] pn;
    info = '0;
    opc = op[27:22];
    funct = op[3:0];
    cond = op[5:3];
    pd = op[11:9];
    pn = op[8:6];
    info.legal = 1'b1;
    info.reg_d = op[21:17];
    info.reg_a = op[16:12];
    info.reg_b = op[11:7];
    info.reg_ma = op[16:12];
    info.reg_mb = op[11:7];
    if (op[27:26] == 2'b11) begin
      info.int_class = 1'b1;
      info.reg_d = op[24:20];
      info.write_int = 1'b1;
    end else begin
      info.int_class = (opc <= OPC_HALT);
      info.media_class = (opc >= OPC_ADDH);
      case (opc)
        OPC_NOP: begin
        end
        OPC_OP: begin
          info.legal = (funct <= 4'd9);
          info.read_a = 1'b1;
          info.read_b = 1'b1;
          info.write_int = 1'b1;
        end
        OPC_ADDI, OPC_SLTI, OPC_SLTIU, OPC_XORI, OPC_ORI, OPC_ANDI, OPC_SLLI, OPC_SRLI, OPC_SRAI: begin
          info.read_a = 1'b1;
          info.write_int = 1'b1;
        end
        OPC_LB, OPC_LH, OPC_LW, OPC_LBU, OPC_LHU: begin
          info.mem_slot = 1'b1;
          info.read_a = 1'b1;
          info.write_int = 1'b1;
          info.late = 1'b1;
          info.nx_load = op[11];
        end
        OPC_MLW: begin
          info.mem_slot = 1'b1;
          info.read_a = 1'b1;
          info.write_media = 1'b1;
          info.media_writer = 1'b1;
          info.late = 1'b1;
          info.nx_load = op[11];
        end
        OPC_SB, OPC_SH, OPC_SW: begin
          info.mem_slot = 1'b1;
          info.store = 1'b1;
          info.read_a = 1'b1;
          info.read_b = 1'b1;
          info.reg_b = op[21:17];
        end
        OPC_MSW: begin
          info.mem_slot = 1'b1;
          info.store = 1'b1;
          info.read_a = 1'b1;
          info.media_reader = 1'b1;
          info.media_reads = 2'd1;
          info.read_mb = 1'b1;
          info.reg_mb = op[21:17];
        end
        OPC_BEQ, OPC_BNE, OPC_BLT, OPC_BGE, OPC_BLTU, OPC_BGEU: begin
          info.control = 1'b1;
          info.read_a = 1'b1;
          info.read_b = 1'b1;
          info.reg_a = op[21:17];
          info.reg_b = op[16:12];
        end
        OPC_JAL: begin
          info.control = 1'b1;
          info.write_int = 1'b1;
        end
        OPC_JALR: begin
          info.control = 1'b1;
          info.read_a = 1'b1;
          info.write_int = 1'b1;
        end
        OPC_PCMP: begin
          info.legal = (cond <= 3'd5) && !((pd == pn) && (pd != 3'd0));
          info.read_a = 1'b1;
          info.read_b = 1'b1;
          info.reg_a = op[21:17];
          info.reg_b = op[16:12];
        end
        OPC_MTM: begin
          info.read_a = 1'b1;
          info.write_media = 1'b1;
          info.media_writer = 1'b1;
        end
        OPC_MFM: begin
          info.media_reader = 1'b1;
          info.media_reads = 2'd1;
          info.read_mb = 1'b1;
          info.reg_mb = op[16:12];
          info.write_int = 1'b1;
        end
        OPC_SPOP: begin
          info.mem_slot = 1'b1;
          info.spop = 1'b1;
          info.write_media = 1'b1;
          info.media_writer = 1'b1;
        end
        OPC_LOOP: begin
          info.legal = (op[7:0] != 8'd0);
          info.control = 1'b1;
          info.solo_control = 1'b1;
          info.read_a = 1'b1;
        end
        OPC_ICINV: begin
          info.mem_slot = 1'b1;
          info.control = 1'b1;
          info.solo_control = 1'b1;
          info.read_a = 1'b1;
        end
        OPC_DCWBI: begin
          info.mem_slot = 1'b1;
          info.read_a = 1'b1;
        end
        OPC_RDSTAT: begin
          info.rdstat = 1'b1;
          info.write_int = 1'b1;
        end
        OPC_HALT: begin
          info.control = 1'b1;
          info.solo_control = 1'b1;
        end
        OPC_ADDH, OPC_SUBH: begin
          info.media_reads = 2'd2;
          info.read_ma = 1'b1;
          info.read_mb = 1'b1;
          info.write_media = 1'b1;
        end
        OPC_SLLH, OPC_SRLH, OPC_SRAH, OPC_MMOV: begin
          info.media_reads = 2'd1;
          info.read_ma = 1'b1;
          info.write_media = 1'b1;
        end
        OPC_MAC: begin
          info.acc_op = 1'b1;
          info.acc = op[21:19];
          info.media_reads = 2'd2;
          info.read_ma = 1'b1;
          info.read_mb = 1'b1;
        end
        OPC_ACLR: begin
          info.acc_op = 1'b1;
          info.acc = op[21:19];
        end
        OPC_EXT: begin
          info.legal = (op[5:0] <= 6'd39);
          info.acc_op = 1'b1;
          info.acc = op[16:14];
          info.write_media = 1'b1;
          info.late = 1'b1;
        end
        OPC_SPUSH: begin
          info.mem_slot = 1'b1;
          info.spush = 1'b1;
          info.media_reads = 2'd2;
          info.read_ma = 1'b1;
          info.read_mb = 1'b1;
        end
        default: begin
          info.legal = 1'b0;
        end
      endcase
    end
    info.acc_owner = info.acc[2];

    // Media fields at or above the file size are illegal wherever they are used
    if (info.read_ma && (32'(info.reg_ma) >= media_regs)) begin
      info.legal = 1'b0;
    end
    if (info.read_mb && (32'(info.reg_mb) >= media_regs)) begin
      info.legal = 1'b0;
    end
    if (info.write_media && (32'(info.reg_d) >= media_regs)) begin
      info.legal = 1'b0;
    end

    // x0 is never written
    if (info.reg_d == 5'd0) begin
      info.write_int = 1'b0;
    end
    if (!info.read_a) begin
      info.reg_a = 5'd0;
    end
    if (!info.read_b) begin
      info.reg_b = 5'd0;
    end
    return info;
  endfunction

endpackage
