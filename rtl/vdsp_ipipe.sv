// Integer pipe: ALU, compares, branch resolution and address generation in E1, results carried to W.
module vdsp_ipipe
  import vdsp_exec_pkg::*;
#(
  parameter bit REDIRECT_SELECT = 1'b0    // I0 also drives the redirect address select in decode
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             stall,

  // ISSUE
  input  logic             issue,
  input  logic             capture,           // load E1, also for a bundle a load fault then drops
  input  int_ctrl_t        d_ctrl,
  input  logic [31:0]      d_a,
  input  logic [31:0]      d_b,
  input  int_late_t        d_late_a,
  input  int_late_t        d_late_b,

  // KILLS AND SHARED STATE
  input  logic             kill_e1,
  input  logic             kill_e2,
  input  logic             kill_w,
  input  logic             squash,            // the E1 bundle entered behind a redirect or fault
  input  logic [7:0]       pred_file,
  input  logic [1:0]       status_flags,

  // E1 OPERAND SOURCES
  input  logic [1:0][31:0] bypass_result,   // E2 results of I0 and I1
  input  logic [31:0]      lsu_w_data,        // load result copies: integer file,
  input  logic [31:0]      lsu_w_data_media,  // media file,
  input  logic [31:0]      lsu_w_data_bypass, // bypass
  input  logic [31:0]      e1_media_data,
  input  logic [63:0]      sin_head,

  // E1 STATE
  output logic             e1_write_int,
  output logic             e1_write_media,
  output logic             e1_int_wen,        // with the predicate
  output logic             e1_media_wen,
  output logic [4:0]       e1_dest,
  output logic             e1_late,
  output logic             e1_nx_load,

  // E1 RESULTS
  output logic             e1_control,        // may redirect, before its predicate and compare
  output logic             e2_redirect,       // registered at the end of E1
  output logic [3:0]       e2_redirect_select, // copies of e2_redirect, one per 8 address bits
  output logic [31:0]      e2_redirect_addr,
  output logic             e2_loop_set,
  output logic             e2_loop_clear,
  output logic [31:0]      e2_loop_start,
  output logic [7:0]       e2_loop_lines,
  output logic [31:0]      e2_loop_count,
  output logic             e1_mem_fault,      // misaligned excepting access
  output logic [3:0]       e1_mem_kind,
  output logic             e1_mem_nonexcepting,
  output logic [31:0]      e1_mem_address,
  output logic [31:0]      e1_mem_data,
  output logic             e1_spop_remove,
  output logic [7:0]       e1_pcmp_targets,
  output logic [7:1]       e2_pred_write,     // compare results registered at the end of E1
  output logic [7:1]       e2_pred_value,
  output logic             e1_rdstat_clear,

  // LATER STAGES
  output logic             e2_int_wen,
  output logic             e2_media_wen,
  output logic [4:0]       e2_dest,
  output logic             e2_late,
  output logic             e2_nx_load,
  output logic [31:0]      e2_result,
  output logic             e3_int_wen,
  output logic             e3_media_wen,
  output logic [4:0]       e3_dest,
  output logic             e3_late,
  output logic [31:0]      e3_result,
  output logic             w_int_wen,
  output logic             w_media_wen,
  output logic [4:0]       w_dest,
  output logic [31:0]      w_result,
  output logic             rf_int_write,
  output logic             rf_media_write,
  output logic [31:0]      rf_data_low,      // integer registers 0 to 15
  output logic [31:0]      rf_data_high,     // integer registers 16 to 31
  output logic [31:0]      rf_media_data,    // media file load port
  output logic [1:0]       rf_media_select   // copies of w_media_wen, one per 16 bits
);

  // RESULT SELECTS
  // The ALU and result selects are combined in D into one level, held for each 8 bits
  typedef struct packed {
    logic sum;
    logic less;
    logic less_unsigned;
    logic bit_xor;
    logic bit_or;
    logic bit_and;
    logic shift;
    logic link;
    logic media;
    logic stream;
    logic status;
    logic move;
  } result_pick_t;

  function automatic result_pick_t result_pick(alu_sel_t alu, result_sel_t res);
    result_pick_t pick;
    pick.sum = res.res_alu && (alu.alu_add || alu.alu_sub);
    pick.less = res.res_alu && alu.alu_slt;
    pick.less_unsigned = res.res_alu && alu.alu_sltu;
    pick.bit_xor = res.res_alu && alu.alu_xor;
    pick.bit_or = res.res_alu && alu.alu_or;
    pick.bit_and = res.res_alu && alu.alu_and;
    pick.shift = res.res_alu && (alu.alu_sll || alu.alu_srl || alu.alu_sra);
    pick.link = res.res_link;
    pick.media = res.res_media;
    pick.stream = res.res_stream;
    pick.status = res.res_status;
    pick.move = res.res_move;
    return pick;
  endfunction

  // E1 REGISTERS
  logic        e1_valid;
  // The operand flags a_zero and b_imm act in D, and the result selects through their own
  // registers
  /* verilator lint_off UNUSEDSIGNAL */
  int_ctrl_t   ctrl;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] e1_a;
  logic [31:0] e1_b;
  int_late_t   late_a;            // bits 15:0
  int_late_t   late_b;
  logic        e1_clk;

  (* keep *) int_late_t late_a_high;     // bits 31:16
  (* keep *) int_late_t late_b_high;

  result_pick_t pick_low;                  // bits 7:0
  // The compare and status selects of the upper copies are not used
  /* verilator lint_off UNUSEDSIGNAL */
  result_pick_t [3:1] pick_upper;          // bits 31:8, one copy per byte
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) logic shift_left_copy0;         // operand reversal, low half
  (* keep *) logic shift_left_copy1;         // operand reversal, high half
  (* keep *) logic shift_left_copy2;         // result reversal, low half
  (* keep *) logic shift_left_copy3;         // result reversal, high half
  (* keep *) logic shift_right_copy2;        // result straight through, low half
  (* keep *) logic shift_right_copy3;        // result straight through, high half
  (* keep *) logic jump_register_copy0;      // redirect address select, low half
  (* keep *) logic jump_register_copy1;      // redirect address select, high half
  (* keep *) logic jump_offset_copy0;        // the same selects inverted, one per half
  (* keep *) logic jump_offset_copy1;
  (* keep *) logic subtract_copy0;           // operand inversion, low half
  (* keep *) logic subtract_copy1;           // operand inversion, high half
  (* keep *) logic stream_high_copy0;        // stream word select, low half
  (* keep *) logic stream_high_copy1;        // stream word select, high half
  (* keep *) logic stream_low_copy0;
  (* keep *) logic stream_low_copy1;
  (* keep *) logic media_store_high;         // store data select, high half

  vdsp_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else if (!stall) begin
      e1_valid <= issue;
    end
  end

  always_ff @(posedge e1_clk) begin
    ctrl <= d_ctrl;
    e1_a <= d_a;
    e1_b <= d_b;
    late_a <= d_late_a;
    late_b <= d_late_b;
    pick_low <= result_pick(d_ctrl.alu, d_ctrl.result);
  end

  for (genvar i = 1; i < 4; i++) begin : g_pick
    (* keep *) result_pick_t copy;

    (* keep *) always_ff @(posedge e1_clk) begin
      copy <= result_pick(d_ctrl.alu, d_ctrl.result);
    end

    assign pick_upper[i] = copy;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    late_a_high <= d_late_a;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    late_b_high <= d_late_b;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_left_copy0 <= d_ctrl.alu.alu_sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_left_copy1 <= d_ctrl.alu.alu_sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_left_copy2 <= d_ctrl.alu.alu_sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_left_copy3 <= d_ctrl.alu.alu_sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_right_copy2 <= !d_ctrl.alu.alu_sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_right_copy3 <= !d_ctrl.alu.alu_sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    jump_register_copy0 <= d_ctrl.jalr;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    jump_register_copy1 <= d_ctrl.jalr;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    jump_offset_copy0 <= !d_ctrl.jalr;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    jump_offset_copy1 <= !d_ctrl.jalr;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    subtract_copy0 <= d_ctrl.alu.alu_sub;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    subtract_copy1 <= d_ctrl.alu.alu_sub;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    stream_high_copy0 <= d_ctrl.spop_remove;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    stream_high_copy1 <= d_ctrl.spop_remove;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    stream_low_copy0 <= !d_ctrl.spop_remove;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    stream_low_copy1 <= !d_ctrl.spop_remove;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    media_store_high <= d_ctrl.media_store;
  end

  // OPERAND BYPASS FROM E2 AND W
  function automatic logic [15:0] late_value(int_late_t sel, logic [15:0] captured, logic [15:0] e2_i0,
                                             logic [15:0] e2_i1, logic [15:0] load_value);
    return ({16{sel.e2_i1}} & e2_i1)
         | ({16{sel.e2_i0}} & e2_i0)
         | ({16{sel.w_load}} & load_value)
         | ({16{sel.d_value}} & captured);
  endfunction

  logic [31:0] a;
  logic [31:0] b;

  assign a[15:0] = late_value(late_a, e1_a[15:0], bypass_result[0][15:0], bypass_result[1][15:0],
                              lsu_w_data_bypass[15:0]);
  assign a[31:16] = late_value(late_a_high, e1_a[31:16], bypass_result[0][31:16], bypass_result[1][31:16],
                               lsu_w_data_bypass[31:16]);
  assign b[15:0] = late_value(late_b, e1_b[15:0], bypass_result[0][15:0], bypass_result[1][15:0],
                              lsu_w_data_bypass[15:0]);
  assign b[31:16] = late_value(late_b_high, e1_b[31:16], bypass_result[0][31:16], bypass_result[1][31:16],
                               lsu_w_data_bypass[31:16]);

  // PREDICATE
  logic active;

  assign active = e1_valid && pred_file[ctrl.pred];

  // ALU
  logic [31:0] alu_b;
  logic [31:0] sum;
  logic        equal;
  logic        less;
  logic        less_unsigned;
  logic [31:0] reversed_a;
  logic [31:0] reversed_out;
  logic [31:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] shifted;

  // Only the borrow of the compare is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // The zero a operand of LUI and AUIPC and every immediate b operand are applied in D
  assign alu_b = {b[31:16] ^ {16{subtract_copy1}}, b[15:0] ^ {16{subtract_copy0}}};

  vdsp_prefix_adder #(.WIDTH(32)) u_sum_adder (
    .a        (a),
    .b        (alu_b),
    .carry_in (ctrl.alu.alu_sub),
    .sum      (sum)
  );

  vdsp_prefix_adder #(.WIDTH(33)) u_compare_adder (
    .a        ({1'b0, a}),
    .b        ({1'b0, ~b}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign equal = (a == b);
  assign less_unsigned = !difference[32];
  assign less = less_unsigned ^ a[31] ^ b[31];

  // Left shifts run through the right shifter with the bits reversed
  for (genvar i = 0; i < 32; i++) begin : g_reverse
    assign reversed_a[i] = a[31-i];
    assign reversed_out[i] = shift_out[31-i];
  end
  assign shift_in[15:0] = shift_left_copy0 ? reversed_a[15:0] : a[15:0];
  assign shift_in[31:16] = shift_left_copy1 ? reversed_a[31:16] : a[31:16];
  assign shift_out = (shift_in >> b[4:0]) | ({32{ctrl.alu.alu_sra && a[31]}} & ~(32'hFFFF_FFFF >> b[4:0]));
  assign shifted[15:0] = ({16{shift_left_copy2}} & reversed_out[15:0]) | ({16{shift_right_copy2}} & shift_out[15:0]);
  assign shifted[31:16] = ({16{shift_left_copy3}} & reversed_out[31:16]) | ({16{shift_right_copy3}} & shift_out[31:16]);

  // RESULT
  logic [31:0] stream_word;
  logic [31:0] result;

  assign stream_word[15:0] = ({16{stream_high_copy0}} & sin_head[47:32]) | ({16{stream_low_copy0}} & sin_head[15:0]);
  assign stream_word[31:16] = ({16{stream_high_copy1}} & sin_head[63:48]) | ({16{stream_low_copy1}} & sin_head[31:16]);
  // The compare and status bits enter the low byte as low_bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] result_byte(result_pick_t pick, logic [7:0] a_byte, logic [7:0] b_byte,
                                             logic [7:0] sum_byte, logic [7:0] shifted_byte, logic [7:0] link_byte,
                                             logic [7:0] media_byte, logic [7:0] stream_byte, logic [7:0] low_bits);
    return ({8{pick.sum}} & sum_byte)
         | ({8{pick.bit_xor}} & (a_byte ^ b_byte))
         | ({8{pick.bit_or}} & (a_byte | b_byte))
         | ({8{pick.bit_and}} & (a_byte & b_byte))
         | ({8{pick.shift}} & shifted_byte)
         | ({8{pick.link}} & link_byte)
         | ({8{pick.media}} & media_byte)
         | ({8{pick.stream}} & stream_byte)
         | ({8{pick.move}} & a_byte)
         | low_bits;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign result[7:0] = result_byte(pick_low, a[7:0], b[7:0], sum[7:0], shifted[7:0], ctrl.link[7:0],
                                   e1_media_data[7:0], stream_word[7:0],
                                   {6'd0, pick_low.status & status_flags[1],
                                    (pick_low.status & status_flags[0]) | (pick_low.less & less)
                                    | (pick_low.less_unsigned & less_unsigned)});

  for (genvar i = 1; i < 4; i++) begin : g_result
    assign result[8*i +: 8] = result_byte(pick_upper[i], a[8*i +: 8], b[8*i +: 8], sum[8*i +: 8], shifted[8*i +: 8],
                                          ctrl.link[8*i +: 8], e1_media_data[8*i +: 8], stream_word[8*i +: 8], 8'd0);
  end

  // BRANCHES, JUMPS AND LOOPS
  logic        condition;
  logic [31:0] address;
  logic        count_zero;
  logic        e1_redirect;
  logic [31:0] e1_redirect_addr;
  logic        e1_loop_set;
  logic        e1_loop_clear;
  logic        redirect_take;

  always_comb begin
    case (ctrl.cond)
      COND_EQ: condition = equal;
      COND_NE: condition = !equal;
      COND_LT: condition = less;
      COND_GE: condition = !less;
      COND_LTU: condition = less_unsigned;
      COND_GEU: condition = !less_unsigned;
      default: condition = 1'b0;
    endcase
  end

  vdsp_prefix_adder #(.WIDTH(32)) u_address_adder (
    .a        (a),
    .b        (ctrl.imm),
    .carry_in (1'b0),
    .sum      (address)
  );

  assign count_zero = (a == 32'd0);

  assign e1_redirect = active && ((ctrl.branch && condition) || ctrl.jal || ctrl.jalr || ctrl.loop || ctrl.icinv);
  logic [31:0] loop_target;

  assign loop_target = (ctrl.loop && count_zero) ? ctrl.link : ctrl.target;
  assign e1_redirect_addr[31:16] = ({16{jump_register_copy1}} & address[31:16])
                                 | ({16{jump_offset_copy1}} & loop_target[31:16]);
  assign e1_redirect_addr[15:0] = ({16{jump_register_copy0}} & {address[15:2], 2'b00})
                                | ({16{jump_offset_copy0}} & loop_target[15:0]);

  assign e1_loop_set = active && ctrl.loop && !count_zero;
  assign e1_loop_clear = active && ctrl.loop && count_zero;
  assign e1_control = e1_valid && (ctrl.branch || ctrl.jal || ctrl.jalr || ctrl.loop || ctrl.icinv);

  // The redirect is registered here, beside the compare, and execute merges the two pipes
  // from registers.
  assign redirect_take = e1_redirect && !squash && !stall && !kill_e2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_redirect <= 1'b0;
      e2_loop_set <= 1'b0;
      e2_loop_clear <= 1'b0;
    end else begin
      e2_redirect <= redirect_take;
      e2_loop_set <= redirect_take && e1_loop_set;
      e2_loop_clear <= redirect_take && e1_loop_clear;
    end
  end

  if (REDIRECT_SELECT) begin : g_redirect_select
    for (genvar i = 0; i < 4; i++) begin : g_copy
      (* keep *) logic copy;

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= redirect_take;
        end
      end

      assign e2_redirect_select[i] = copy;
    end
  end else begin : g_no_redirect_select
    assign e2_redirect_select = '0;
  end

  always_ff @(posedge clk) begin
    e2_redirect_addr <= e1_redirect_addr;
    e2_loop_start <= ctrl.target;
    e2_loop_lines <= ctrl.imm[7:0];
    e2_loop_count <= a;
  end

  // MEMORY, STREAM, COMPARE AND STATUS
  // The LSU makes the same alignment check. It is repeated here so the fault kill of E1
  // does not wait for a round trip to the LSU.
  logic access_half;
  logic access_word;
  logic excepting;

  assign access_half = (ctrl.mem_op == MEM_LH) || (ctrl.mem_op == MEM_LHU) || (ctrl.mem_op == MEM_SH);
  assign access_word = (ctrl.mem_op == MEM_LW) || (ctrl.mem_op == MEM_MLW) || (ctrl.mem_op == MEM_SW)
                    || (ctrl.mem_op == MEM_MSW);
  assign excepting = (ctrl.mem_op >= MEM_SB) ? (ctrl.mem_op <= MEM_MSW) : !ctrl.mem_nx;
  assign e1_mem_fault = active && ctrl.mem && excepting
                     && ((access_half && address[0]) || (access_word && (address[1:0] != 2'd0)));
  assign e1_mem_kind = ctrl.mem_op;
  assign e1_mem_nonexcepting = ctrl.mem_nx;
  assign e1_mem_address = address;
  // An MSW reads no integer register, so b is zero for it
  assign e1_mem_data = b | {{16{media_store_high}} & e1_media_data[31:16], {16{ctrl.media_store}} & e1_media_data[15:0]};
  assign e1_spop_remove = active && ctrl.spop && ctrl.spop_remove;
  assign e1_rdstat_clear = active && ctrl.rdstat_clear;

  always_comb begin
    e1_pcmp_targets = '0;
    if (e1_valid && ctrl.pcmp) begin
      e1_pcmp_targets[ctrl.pd] = 1'b1;
      e1_pcmp_targets[ctrl.pn] = 1'b1;
    end
    e1_pcmp_targets[0] = 1'b0;
  end

  // PREDICATE WRITE
  // The compare result is registered here, beside the compare, and decode writes the
  // predicate file from these registers a cycle later. Until then decode merges them into
  // every predicate read, so the next bundle still sees the result in its own E1.
  logic [7:1] pred_write;
  logic [7:1] pred_value;

  always_comb begin
    for (int k = 1; k < 8; k++) begin
      pred_write[k] = active && ctrl.pcmp && !kill_e1 && ((ctrl.pd == 3'(k)) || (ctrl.pn == 3'(k)));
      pred_value[k] = condition ^ (ctrl.pn == 3'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_pred_write <= '0;
    end else if (!stall) begin
      e2_pred_write <= pred_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      e2_pred_value <= pred_value;
    end
  end

  assign e1_write_int = e1_valid && ctrl.write_int;
  assign e1_write_media = e1_valid && ctrl.write_media;
  assign e1_int_wen = active && ctrl.write_int;
  assign e1_media_wen = active && ctrl.write_media;
  assign e1_dest = ctrl.dest;
  assign e1_late = ctrl.late;
  assign e1_nx_load = e1_valid && ctrl.nx_load;

  // E2
  logic e2_load;
  logic e2_clk;

  assign e2_load = active && (ctrl.write_int || ctrl.write_media) && !kill_e1 && !stall;

  vdsp_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e2_load),
    .test_enable (scan_mode),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_int_wen <= 1'b0;
      e2_media_wen <= 1'b0;
      e2_nx_load <= 1'b0;
    end else if (!stall) begin
      e2_int_wen <= active && ctrl.write_int && !kill_e1;
      e2_media_wen <= active && ctrl.write_media && !kill_e1;
      e2_nx_load <= active && ctrl.nx_load && !kill_e1;
    end
  end

  always_ff @(posedge e2_clk) begin
    e2_dest <= ctrl.dest;
    e2_late <= ctrl.late;
    e2_result <= result;
  end

  // E3
  logic e3_load;
  logic e3_clk;

  assign e3_load = (e2_int_wen || e2_media_wen) && !kill_e2 && !stall;

  vdsp_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e3_load),
    .test_enable (scan_mode),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_int_wen <= 1'b0;
      e3_media_wen <= 1'b0;
    end else if (!stall) begin
      e3_int_wen <= e2_int_wen && !kill_e2;
      e3_media_wen <= e2_media_wen && !kill_e2;
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_dest <= e2_dest;
    e3_late <= e2_late;
    e3_result <= e2_result;
  end

  // W
  // The result is held in three copies: integer registers 0 to 15, integer registers 16 to 31,
  // and the bypass with the media load port. Each 16-bit half of a copy has its own load select.
  logic w_load;
  logic w_clk;

  (* keep *) logic [31:0] w_result_copy0;
  (* keep *) logic [31:0] w_result_copy1;
  (* keep *) logic [31:0] w_result_copy2;
  (* keep *) logic        w_late_copy0;       // one select per 16 bits
  (* keep *) logic        w_late_copy1;
  (* keep *) logic        w_late_copy2;
  (* keep *) logic        w_late_copy3;
  (* keep *) logic        w_late_copy4;
  (* keep *) logic        w_late_copy5;
  (* keep *) logic        w_late_copy6;
  (* keep *) logic        w_late_copy7;

  assign w_load = (e3_int_wen || e3_media_wen) && !kill_e2 && !stall;

  vdsp_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_mode),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_int_wen <= 1'b0;
      w_media_wen <= 1'b0;
    end else if (!stall) begin
      w_int_wen <= e3_int_wen && !kill_e2;
      w_media_wen <= e3_media_wen && !kill_e2;
    end
  end

  always_ff @(posedge w_clk) begin
    w_dest <= e3_dest;
  end

  // Each copy sits in its own kept block, so synthesis does not merge them.
  (* keep *) always_ff @(posedge w_clk) begin
    w_result_copy0 <= e3_result;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_result_copy1 <= e3_result;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_result_copy2 <= e3_result;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy0 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy1 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy2 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy3 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy4 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy5 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy6 <= e3_late;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_late_copy7 <= e3_late;
  end

  // The media port select leaves the pipe in two copies, one per 16 bits of the port
  (* keep *) logic w_media_copy0;
  (* keep *) logic w_media_copy1;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_media_copy0 <= 1'b0;
    end else if (!stall) begin
      w_media_copy0 <= e3_media_wen && !kill_e2;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_media_copy1 <= 1'b0;
    end else if (!stall) begin
      w_media_copy1 <= e3_media_wen && !kill_e2;
    end
  end

  assign rf_media_select = {w_media_copy1, w_media_copy0};

  function automatic logic [31:0] load_pick(logic late_high, logic late_low, logic [31:0] value, logic [31:0] load);
    return {late_high ? load[31:16] : value[31:16], late_low ? load[15:0] : value[15:0]};
  endfunction

  assign rf_data_low = load_pick(w_late_copy1, w_late_copy0, w_result_copy0, lsu_w_data);
  assign rf_data_high = load_pick(w_late_copy3, w_late_copy2, w_result_copy1, lsu_w_data);
  assign w_result = load_pick(w_late_copy5, w_late_copy4, w_result_copy2, lsu_w_data_bypass);
  assign rf_media_data = load_pick(w_late_copy7, w_late_copy6, w_result_copy2, lsu_w_data_media);
  assign rf_int_write = w_int_wen && !kill_w && !stall;
  assign rf_media_write = w_media_wen && !kill_w && !stall;

endmodule
