// Stage A: finds the bundle in the fetch buffer, checks the bundle rules and steers it into D.
module vdsp_align
  import vdsp_exec_pkg::*;
#(
  parameter int MEDIA_REGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         stall,

  // FETCH BUFFER
  input  logic [3:0]   fb_count,
  input  logic [255:0] fb_ops,
  input  logic [31:0]  fb_addr,
  input  logic [3:0]   fb_fault,       // operations 0 to 3 of the buffer
  input  logic [3:0]   fb_loop_last,
  input  logic [2:0]   fb_seq,
  output logic [3:0]   al_offer,       // operations of the bundle to D, 0 if none
  output logic         al_load,

  // D STAGE CONTROL
  input  logic         d_load,      // D takes a new bundle this cycle
  input  logic         d_flush,

  // D STAGE BUNDLE
  output logic         d_valid,
  output logic         d_illegal,
  output logic         d_fetch_fault,
  output logic [31:0]  d_addr,
  output logic [2:0]   d_length,
  output logic [2:0]   d_seq,
  output logic         d_i0_valid,
  output logic [30:0]  d_i0_op,
  output logic [31:0]  d_i0_pc,
  output logic         d_i1_valid,
  output logic [30:0]  d_i1_op,
  output logic [31:0]  d_i1_pc,
  output logic         d_m0_valid,
  output logic [30:0]  d_m0_op,
  output logic         d_m1_valid,
  output logic [30:0]  d_m1_op,

  // D STAGE REGISTER READS AND INTERLOCK FIELDS
  output logic [3:0][4:0] d_int_addr,      // I0 a, I0 b, I1 a, I1 b
  output logic [3:0][31:1] d_int_select,   // the same, one-hot for the file
  output logic [3:0]      d_int_used,
  output logic [3:0][4:0] d_media_addr,    // M0 ma, M0 mb, M1 ma, M1 mb or the port 3 reader
  output logic [3:0][MEDIA_REGS-1:0] d_media_select,
  output logic [3:0]      d_media_used,
  output logic            d_reader,        // an integer-class media reader uses port 3
  output logic            d_store,
  output logic [2:0]      d_store_pred,
  output logic            d_rdstat,
  output logic            d_spop,
  output logic            d_spop_remove,
  output logic [2:0]      d_spop_pred,
  output logic            d_spush,
  output logic [2:0]      d_spush_pred,
  output logic            d_halt,
  output logic [2:0]      d_halt_pred
);

  logic [31:0] op [4];
  op_info_t [3:0] info;
  logic [3:0]  end_bit;
  logic [3:0]  present;
  logic [3:0]  window;
  logic [3:0]  in_bundle;
  logic        complete;
  logic        no_end;
  logic        fault_seen;
  logic        past_loop_end;
  logic        ready;
  logic [2:0]  length;

  // BUNDLE END
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      op[i] = fb_ops[32*i +: 32];
      info[i] = op_info(op[i][27:0], MEDIA_REGS);
      end_bit[i] = op[i][31];
      present[i] = (fb_count > 4'(i));
    end
  end

  assign window[0] = present[0];
  assign window[1] = present[1] && !end_bit[0];
  assign window[2] = present[2] && !end_bit[0] && !end_bit[1];
  assign window[3] = present[3] && !end_bit[0] && !end_bit[1] && !end_bit[2];

  assign complete = |(window & end_bit);
  assign no_end = window[3] && !end_bit[3];
  assign fault_seen = |(window & fb_fault);
  assign past_loop_end = |(window & fb_loop_last & ~end_bit);
  assign ready = complete || no_end || fault_seen || past_loop_end;

  always_comb begin
    length = 3'd4;
    if (window[0] && end_bit[0]) begin
      length = 3'd1;
    end else if (window[1] && end_bit[1]) begin
      length = 3'd2;
    end else if (window[2] && end_bit[2]) begin
      length = 3'd3;
    end else if (!complete && !no_end) begin
      length = 3'(fb_count > 4'd4 ? 4'd4 : fb_count);
    end
  end

  assign in_bundle[0] = window[0];
  assign in_bundle[1] = window[1] && (length > 3'd1);
  assign in_bundle[2] = window[2] && (length > 3'd2);
  assign in_bundle[3] = window[3] && (length > 3'd3);

  // Fetch shifts its buffer by the offer when D loads, and takes the load late
  assign al_offer = ready ? {1'b0, length} : 4'd0;
  assign al_load = d_load;

  // BUNDLE RULES
  logic [3:0] is_int;
  logic [3:0] is_media;
  logic [3:0] is_mem;
  logic [3:0] is_control;
  logic [3:0] is_solo;
  logic [3:0] is_reader;
  logic [3:0] is_writer;
  logic [3:0] op_illegal;
  logic [2:0] int_count;
  logic [2:0] media_count;
  logic [2:0] mem_count;
  logic [2:0] control_count;
  logic [2:0] reader_count;
  logic [2:0] writer_count;
  logic [3:0] media_reads;
  logic       solo_conflict;
  logic       acc_conflict;
  logic       m1_port_conflict;
  logic       illegal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_int[i] = in_bundle[i] && info[i].int_class;
      is_media[i] = in_bundle[i] && info[i].media_class;
      is_mem[i] = in_bundle[i] && info[i].mem_slot;
      is_control[i] = in_bundle[i] && info[i].control;
      is_solo[i] = in_bundle[i] && info[i].solo_control;
      is_reader[i] = in_bundle[i] && info[i].media_reader;
      is_writer[i] = in_bundle[i] && info[i].media_writer;
      op_illegal[i] = in_bundle[i] && !info[i].legal;
    end
  end

  always_comb begin
    int_count = '0;
    media_count = '0;
    mem_count = '0;
    control_count = '0;
    reader_count = '0;
    writer_count = '0;
    media_reads = '0;
    for (int i = 0; i < 4; i++) begin
      int_count = int_count + 3'(is_int[i]);
      media_count = media_count + 3'(is_media[i]);
      mem_count = mem_count + 3'(is_mem[i]);
      control_count = control_count + 3'(is_control[i]);
      reader_count = reader_count + 3'(is_reader[i]);
      writer_count = writer_count + 3'(is_writer[i]);
      media_reads = media_reads + (in_bundle[i] ? 4'(info[i].media_reads) : 4'd0);
    end
  end

  assign solo_conflict = (|is_solo) && (control_count > 3'd1);

  // STEERING
  logic [3:0] int_first;
  logic [3:0] int_second;
  logic [3:0] media_first;
  logic [3:0] media_second;
  logic [3:0] to_m0;
  logic [3:0] to_m1;
  logic       first_acc;
  logic       first_owner;
  logic       second_acc;
  logic       second_owner;
  logic       has_second;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int_first[i] = is_int[i];
      int_second[i] = 1'b0;
      media_first[i] = is_media[i];
      media_second[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && is_int[j]) begin
          int_first[i] = 1'b0;
          int_second[i] = is_int[i];
        end
        if (j < i && is_media[j]) begin
          media_first[i] = 1'b0;
          media_second[i] = is_media[i];
        end
      end
    end
  end

  always_comb begin
    first_acc = 1'b0;
    first_owner = 1'b0;
    second_acc = 1'b0;
    second_owner = 1'b0;
    has_second = |media_second;
    for (int i = 0; i < 4; i++) begin
      if (media_first[i]) begin
        first_acc = info[i].acc_op;
        first_owner = info[i].acc_owner;
      end
      if (media_second[i]) begin
        second_acc = info[i].acc_op;
        second_owner = info[i].acc_owner;
      end
    end
  end

  // The first media operation goes to M1 only when it names an a4..a7 accumulator, or
  // when the second one names an a0..a3 accumulator and the first has none.
  logic first_to_m1;
  assign first_to_m1 = first_acc ? first_owner : (has_second && second_acc && !second_owner);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      to_m0[i] = (media_first[i] && !first_to_m1) || (media_second[i] && first_to_m1);
      to_m1[i] = (media_first[i] && first_to_m1) || (media_second[i] && !first_to_m1);
    end
  end

  assign acc_conflict = first_acc && has_second && second_acc && (first_owner == second_owner);

  // The M1 operation shares its second read port with an integer-class media reader
  logic m1_reads_two;
  always_comb begin
    m1_reads_two = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (to_m1[i] && (info[i].media_reads == 2'd2)) begin
        m1_reads_two = 1'b1;
      end
    end
  end
  assign m1_port_conflict = (reader_count != 3'd0) && m1_reads_two;

  assign illegal = no_end
                || (|op_illegal)
                || (int_count > 3'd2)
                || (media_count > 3'd2)
                || (mem_count > 3'd1)
                || (media_reads > 4'd4)
                || (reader_count > 3'd1)
                || m1_port_conflict
                || (writer_count > 3'd1)
                || acc_conflict
                || solo_conflict
                || past_loop_end;

  // SLOT MULTIPLEXERS
  logic [31:0] i0_op;
  logic [31:0] i1_op;
  logic [31:0] m0_op;
  logic [31:0] m1_op;
  logic [31:0] op_pc [4];
  logic [31:0] i0_pc;
  logic [31:0] i1_pc;

  always_comb begin
    i0_op = '0;
    i1_op = '0;
    m0_op = '0;
    m1_op = '0;
    i0_pc = '0;
    i1_pc = '0;
    for (int i = 0; i < 4; i++) begin
      op_pc[i] = 32'(prefix_add({8'd0, fb_addr}, 40'(4 * i), 1'b0));
      i0_op = i0_op | ({32{int_first[i]}} & op[i]);
      i1_op = i1_op | ({32{int_second[i]}} & op[i]);
      m0_op = m0_op | ({32{to_m0[i]}} & op[i]);
      m1_op = m1_op | ({32{to_m1[i]}} & op[i]);
      i0_pc = i0_pc | ({32{int_first[i]}} & op_pc[i]);
      i1_pc = i1_pc | ({32{int_second[i]}} & op_pc[i]);
    end
  end

  // REGISTER READS AND INTERLOCK FIELDS
  // Read addresses and the operations D holds for are steered here, so the register files
  // and interlocks in D start from flops.
  logic [3:0][4:0] int_addr;
  logic [3:0]      int_used;
  logic [3:0][4:0] media_addr;
  logic [3:0]      media_used;
  logic [4:0]      m1_mb;
  logic [4:0]      reader_mb;
  logic            m1_reads_mb;
  logic            reader_present;
  logic            store;
  logic [2:0]      store_pred;
  logic            rdstat;
  logic            spop;
  logic            spop_remove;
  logic [2:0]      spop_pred;
  logic            spush;
  logic [2:0]      spush_pred;
  logic            halt;
  logic [2:0]      halt_pred;

  always_comb begin
    int_addr = '0;
    int_used = '0;
    media_addr = '0;
    media_used = '0;
    m1_mb = '0;
    reader_mb = '0;
    m1_reads_mb = 1'b0;
    store = 1'b0;
    store_pred = '0;
    rdstat = 1'b0;
    spop = 1'b0;
    spop_remove = 1'b0;
    spop_pred = '0;
    spush = 1'b0;
    spush_pred = '0;
    halt = 1'b0;
    halt_pred = '0;
    for (int i = 0; i < 4; i++) begin
      int_addr[0] = int_addr[0] | ({5{int_first[i]}} & info[i].reg_a);
      int_addr[1] = int_addr[1] | ({5{int_first[i]}} & info[i].reg_b);
      int_addr[2] = int_addr[2] | ({5{int_second[i]}} & info[i].reg_a);
      int_addr[3] = int_addr[3] | ({5{int_second[i]}} & info[i].reg_b);
      int_used[0] = int_used[0] | (int_first[i] && info[i].read_a && (info[i].reg_a != 5'd0));
      int_used[1] = int_used[1] | (int_first[i] && info[i].read_b && (info[i].reg_b != 5'd0));
      int_used[2] = int_used[2] | (int_second[i] && info[i].read_a && (info[i].reg_a != 5'd0));
      int_used[3] = int_used[3] | (int_second[i] && info[i].read_b && (info[i].reg_b != 5'd0));
      media_addr[0] = media_addr[0] | ({5{to_m0[i]}} & info[i].reg_ma);
      media_addr[1] = media_addr[1] | ({5{to_m0[i]}} & info[i].reg_mb);
      media_addr[2] = media_addr[2] | ({5{to_m1[i]}} & info[i].reg_ma);
      m1_mb = m1_mb | ({5{to_m1[i]}} & info[i].reg_mb);
      reader_mb = reader_mb | ({5{is_reader[i]}} & info[i].reg_mb);
      media_used[0] = media_used[0] | (to_m0[i] && info[i].read_ma);
      media_used[1] = media_used[1] | (to_m0[i] && info[i].read_mb);
      media_used[2] = media_used[2] | (to_m1[i] && info[i].read_ma);
      m1_reads_mb = m1_reads_mb | (to_m1[i] && info[i].read_mb);
      store = store | (is_int[i] && info[i].store);
      store_pred = store_pred | ({3{is_int[i] && info[i].store}} & op[i][30:28]);
      rdstat = rdstat | (is_int[i] && info[i].rdstat);
      spop = spop | (is_int[i] && info[i].spop);
      spop_remove = spop_remove | (is_int[i] && info[i].spop && op[i][0]);
      spop_pred = spop_pred | ({3{is_int[i] && info[i].spop}} & op[i][30:28]);
      spush = spush | (is_media[i] && info[i].spush);
      spush_pred = spush_pred | ({3{is_media[i] && info[i].spush}} & op[i][30:28]);
      halt = halt | (is_int[i] && op[i][27:22] == OPC_HALT);
      halt_pred = halt_pred | ({3{is_int[i] && op[i][27:22] == OPC_HALT}} & op[i][30:28]);
    end

    // An integer-class media reader takes M1's second port
    media_addr[3] = reader_present ? reader_mb : m1_mb;
    media_used[3] = reader_present || m1_reads_mb;
  end

  assign reader_present = |is_reader;

  // The file read multiplexers take decoded selects from their own flops, which also keeps
  // their load off the address flops of the bypass compares.
  logic [3:0][31:1]           int_select;
  logic [3:0][MEDIA_REGS-1:0] media_select;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [31:1]           int_hit;
      logic [MEDIA_REGS-1:0] media_hit;
      for (int r = 1; r < 32; r++) begin
        int_hit[r] = int_addr[port] == 5'(r);
      end
      for (int r = 0; r < MEDIA_REGS; r++) begin
        media_hit[r] = media_addr[port] == 5'(r);
      end
      int_select[port] = int_hit;
      media_select[port] = media_hit;
    end
  end

  // D STAGE REGISTERS
  logic take;
  logic d_clk;

  assign take = ready && d_load;

  vdsp_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (d_clk)
  );

  // The flush also acts in a stall, because fetch drops its lines in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_flush) begin
      d_valid <= 1'b0;
    end else if (!stall && d_load) begin
      d_valid <= ready;
    end
  end

  always_ff @(posedge d_clk) begin
    d_illegal <= illegal;
    d_fetch_fault <= fault_seen;
    d_addr <= fb_addr;
    d_length <= length;
    d_seq <= fb_seq;
    d_i0_valid <= |int_first;
    d_i0_op <= i0_op[30:0];
    d_i0_pc <= i0_pc;
    d_i1_valid <= |int_second;
    d_i1_op <= i1_op[30:0];
    d_i1_pc <= i1_pc;
    d_m0_valid <= |to_m0;
    d_m0_op <= m0_op[30:0];
    d_m1_valid <= |to_m1;
    d_m1_op <= m1_op[30:0];
    d_int_addr <= int_addr;
    d_int_select <= int_select;
    d_int_used <= int_used;
    d_media_select <= media_select;
    d_media_used <= media_used;
    d_reader <= reader_present;
    d_store <= store;
    d_store_pred <= store_pred;
    d_rdstat <= rdstat;
    d_spop <= spop;
    d_spop_remove <= spop_remove;
    d_spop_pred <= spop_pred;
    d_spush <= spush;
    d_spush_pred <= spush_pred;
    d_halt <= halt;
    d_halt_pred <= halt_pred;
  end

  // The media read addresses of M0 and of M1's first port equal fields of d_m0_op and
  // d_m1_op. They are kept apart so that the bypass compares do not load the operation
  // registers.
  (* keep *) always_ff @(posedge d_clk) begin
    d_media_addr <= media_addr;
  end

endmodule
