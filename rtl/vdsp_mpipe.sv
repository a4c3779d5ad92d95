// Media pipe with four accumulators: SIMD ALU and multiplier rows in E1, accumulate in E2, extract in E3.
module vdsp_mpipe
  import vdsp_exec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             stall,

  // ISSUE
  input  logic             issue,
  input  logic             capture,           // load the operands, also for a port 3 reader
  input  media_ctrl_t      d_ctrl,
  input  logic [31:0]      d_a,
  input  logic [31:0]      d_b,
  input  media_late_t      d_late_a,
  input  media_late_t      d_late_b,

  // KILLS AND SHARED STATE
  input  logic             kill_e1,
  input  logic             kill_e2,
  input  logic             kill_w,
  input  logic [7:0]       pred_file,

  // E1 OPERAND SOURCES
  input  logic [3:0][31:0] bypass_result,     // E2 results of I0, I1, M0, M1
  input  logic [1:0][31:0] bypass_w_result,   // W results of M0, M1
  input  logic [31:0]      lsu_w_data_bypass,

  // E1 STATE AND RESULTS
  output logic             e1_write_media,
  output logic             e1_media_wen,      // with the predicate
  output logic [4:0]       e1_dest,
  output logic             e1_late,
  output logic             e1_mac,
  output logic             e1_spush,
  output logic [63:0]      e1_spush_data,     // {b, a}, b also feeds port 3 readers

  // LATER STAGES
  output logic             e2_media_wen,
  output logic [4:0]       e2_dest,
  output logic             e2_late,
  output logic [31:0]      e2_result,
  output logic             e3_media_wen,
  output logic [4:0]       e3_dest,
  output logic             e3_late,
  output logic [31:0]      e3_result,
  output logic             w_media_wen,
  output logic [4:0]       w_dest,
  output logic [31:0]      w_result,
  output logic             rf_write,
  output logic [31:0]      rf_data_low,       // media registers 0 to 15
  output logic [31:0]      rf_data_high       // media registers 16 to 31
);

  // E1 REGISTERS
  // The operand selects, SUB and MOVE come in one copy per lane, and the shift amount and
  // the left-shift reversals in one copy per byte, so that no flop drives more than 32 loads.
  logic              e1_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  media_ctrl_t       ctrl;            // SUB, MOVE and the shift amount are read from their copies
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]       e1_a;
  logic [31:0]       e1_b;
  media_late_t [1:0] late_a;
  media_late_t [1:0] late_b;
  logic              e1_clk;
  logic [1:0]        e1_sub;
  logic [1:0]        e1_move;
  logic [3:0][3:0]   e1_shift;
  logic [3:0]        e1_reverse_in;   // operand reversal
  logic [3:0]        e1_reverse_out;  // result reversal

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
  end

  // Each copy sits in its own kept block, so synthesis does not merge them.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_copy
    (* keep *) always_ff @(posedge e1_clk) begin
      late_a[lane] <= d_late_a;
    end

    (* keep *) always_ff @(posedge e1_clk) begin
      late_b[lane] <= d_late_b;
    end

    (* keep *) always_ff @(posedge e1_clk) begin
      e1_sub[lane] <= d_ctrl.sub;
    end

    (* keep *) always_ff @(posedge e1_clk) begin
      e1_move[lane] <= d_ctrl.move;
    end
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte_copy
    (* keep *) always_ff @(posedge e1_clk) begin
      e1_shift[byte_index] <= d_ctrl.shift;
    end

    (* keep *) always_ff @(posedge e1_clk) begin
      e1_reverse_in[byte_index] <= d_ctrl.sll;
    end

    (* keep *) always_ff @(posedge e1_clk) begin
      e1_reverse_out[byte_index] <= d_ctrl.sll;
    end
  end

  // OPERAND BYPASS FROM E2 AND W
  function automatic logic [31:0] late_value(media_late_t sel, logic [31:0] captured, logic [3:0][31:0] e2_value,
                                             logic [1:0][31:0] w_value, logic [31:0] load_value);
    return ({32{sel.e2_i1}} & e2_value[1])
         | ({32{sel.e2_i0}} & e2_value[0])
         | ({32{sel.e2_m1}} & e2_value[3])
         | ({32{sel.e2_m0}} & e2_value[2])
         | ({32{sel.w_load}} & load_value)
         | ({32{sel.w_m1}} & w_value[1])
         | ({32{sel.w_m0}} & w_value[0])
         | ({32{sel.d_value}} & captured);
  endfunction

  logic [31:0]      a;
  logic [31:0]      b;
  logic [1:0][31:0] a_lane;
  logic [1:0][31:0] b_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : g_bypass
    assign a_lane[lane] = late_value(late_a[lane], e1_a, bypass_result, bypass_w_result, lsu_w_data_bypass);
    assign b_lane[lane] = late_value(late_b[lane], e1_b, bypass_result, bypass_w_result, lsu_w_data_bypass);
    assign a[16*lane +: 16] = a_lane[lane][16*lane +: 16];
    assign b[16*lane +: 16] = b_lane[lane][16*lane +: 16];
  end

  // PREDICATE
  logic active;

  assign active = e1_valid && pred_file[ctrl.pred];

  // SIMD ALU
  function automatic logic [15:0] reverse(logic [15:0] x);
    logic [15:0] reversed;
    for (int i = 0; i < 16; i++) begin
      reversed[i] = x[15-i];
    end
    return reversed;
  endfunction

  logic [31:0]      simd_result;
  logic [1:0][15:0] addend;
  logic [1:0][15:0] lane_sum;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      addend[lane] = b[16*lane +: 16] ^ {16{e1_sub[lane]}};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_adder
    vdsp_prefix_adder #(.WIDTH(16)) u_adder (
      .a        (a[16*lane +: 16]),
      .b        (addend[lane]),
      .carry_in (e1_sub[lane]),
      .sum      (lane_sum[lane])
    );
  end

  // A left shift reverses the lane around the right shifter.
  logic [31:0] shifted;

  for (genvar lane = 0; lane < 2; lane++) begin : g_simd_shift
    logic [15:0]      x;
    logic             fill;
    logic [15:0]      reversed_in;
    logic [15:0]      reversed_out;
    logic [4:0][15:0] stage;

    assign x = a[16*lane +: 16];
    assign fill = ctrl.sra && x[15];
    assign reversed_in = reverse(x);
    assign reversed_out = reverse(stage[4]);

    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign stage[0][i] = e1_reverse_in[2*lane + i/8] ? reversed_in[i] : x[i];
      assign shifted[16*lane + i] = e1_reverse_out[2*lane + i/8] ? reversed_out[i] : stage[4][i];
      for (genvar level = 0; level < 4; level++) begin : g_level
        if (i + (1 << level) < 16) begin : g_shift
          assign stage[level+1][i] = e1_shift[2*lane + i/8][level] ? stage[level][i + (1 << level)] : stage[level][i];
        end else begin : g_fill
          assign stage[level+1][i] = e1_shift[2*lane + i/8][level] ? fill : stage[level][i];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      simd_result[16*lane +: 16] = ({16{ctrl.add || e1_sub[lane]}} & lane_sum[lane])
                                 | ({16{ctrl.sll || ctrl.srl || ctrl.sra}} & shifted[16*lane +: 16])
                                 | ({16{e1_move[lane]}} & a[16*lane +: 16]);
    end
  end

  // MULTIPLIER ROWS
  // Radix-4 Booth rows with the sign extension folded into one constant row, reduced by
  // carry-save adders. Everything is modulo 2^40, so the vectors add straight into a 40-bit
  // accumulator lane. E1 takes the nine rows down to three vectors and E2 does the last
  // level beside the accumulator read.
  localparam logic [39:0] SIGN_CONSTANT = 40'hFF_AAAB_0000;

  function automatic logic [79:0] csa(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    logic [39:0] s;
    logic [39:0] c;
    s = x ^ y ^ z;
    c = {((x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0])), 1'b0};
    return {c, s};
  endfunction

  logic [1:0][2:0][39:0] partial;

  for (genvar lane = 0; lane < 2; lane++) begin : g_multiplier
    always_comb begin
      logic [15:0]      x;
      logic [16:0]      y;
      logic [8:0][39:0] row;
      logic [7:0]       negative;
      logic [5:0][39:0] level1;
      logic [3:0][39:0] level2;
      logic [79:0]      pair;
      x = a[16*lane +: 16];
      y = {b[16*lane +: 16], 1'b0};
      for (int i = 0; i < 8; i++) begin
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [16:0] partial_row;
        one = y[2*i+1] ^ y[2*i];
        two = (y[2*i+2] && !y[2*i+1] && !y[2*i]) || (!y[2*i+2] && y[2*i+1] && y[2*i]);
        negative[i] = y[2*i+2];
        magnitude = ({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0});
        partial_row = magnitude ^ {17{negative[i]}};
        row[i] = 40'({!partial_row[16], partial_row[15:0]}) << (2 * i);
        if (i > 0) begin
          row[i] = row[i] | (40'(negative[i-1]) << (2 * i - 2));
        end
      end
      row[8] = SIGN_CONSTANT | (40'(negative[7]) << 14);
      pair = csa(row[0], row[1], row[2]);
      level1[0] = pair[39:0];
      level1[1] = pair[79:40];
      pair = csa(row[3], row[4], row[5]);
      level1[2] = pair[39:0];
      level1[3] = pair[79:40];
      pair = csa(row[6], row[7], row[8]);
      level1[4] = pair[39:0];
      level1[5] = pair[79:40];
      pair = csa(level1[0], level1[1], level1[2]);
      level2[0] = pair[39:0];
      level2[1] = pair[79:40];
      pair = csa(level1[3], level1[4], level1[5]);
      level2[2] = pair[39:0];
      level2[3] = pair[79:40];
      pair = csa(level2[0], level2[1], level2[2]);
      partial[lane][0] = pair[39:0];
      partial[lane][1] = pair[79:40];
      partial[lane][2] = level2[3];
    end
  end

  // E1 OUTPUTS
  assign e1_write_media = e1_valid && ctrl.write_media;
  assign e1_media_wen = active && ctrl.write_media;
  assign e1_dest = ctrl.dest;
  assign e1_late = ctrl.late;
  assign e1_mac = active && ctrl.mac;
  assign e1_spush = active && ctrl.spush;
  assign e1_spush_data = {b, a};

  // E2 REGISTERS
  // The accumulator select comes in one copy per lane half, the MAC mask in one copy per
  // lane half for each of the two product vectors, and the coarse extract shift in one copy
  // per third of a lane.
  logic                  e2_load;
  logic                  e2_clk;
  logic                  e2_acc_write;
  logic [1:0][2:0][39:0] e2_partial;
  logic [3:0]            e2_write_select;
  logic [3:0][3:0]       e2_select;
  logic [3:0]            e2_mac_sum;
  logic [3:0]            e2_mac_carry;
  logic [5:0][2:0]       e2_coarse;         // shift by 8, 16 and 32
  logic [2:0]            e2_fine;           // shift by 1, 2 and 4, used in E3

  logic [3:0] acc_onehot;
  logic [3:0] read_onehot;

  // An EXT reads its accumulator in E2 through the MAC's read multiplexer
  assign acc_onehot = 4'b0001 << ctrl.acc;
  assign read_onehot = (ctrl.mac || ctrl.ext) ? acc_onehot : 4'b0000;
  assign e2_load = active && !kill_e1 && !stall && (ctrl.write_media || ctrl.mac || ctrl.aclr || ctrl.ext);

  vdsp_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e2_load),
    .test_enable (scan_mode),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_media_wen <= 1'b0;
      e2_acc_write <= 1'b0;
    end else if (!stall) begin
      e2_media_wen <= active && ctrl.write_media && !kill_e1;
      e2_acc_write <= active && (ctrl.mac || ctrl.aclr) && !kill_e1;
    end
  end

  always_ff @(posedge e2_clk) begin
    e2_dest <= ctrl.dest;
    e2_late <= ctrl.late;
    e2_result <= simd_result;
    e2_partial <= partial;
    e2_write_select <= acc_onehot;
    e2_fine <= ctrl.extract[2:0];
  end

  for (genvar half = 0; half < 4; half++) begin : g_half_copy
    (* keep *) always_ff @(posedge e2_clk) begin
      e2_select[half] <= read_onehot;
    end

    (* keep *) always_ff @(posedge e2_clk) begin
      e2_mac_sum[half] <= ctrl.mac;
    end

    (* keep *) always_ff @(posedge e2_clk) begin
      e2_mac_carry[half] <= ctrl.mac;
    end
  end

  for (genvar third = 0; third < 6; third++) begin : g_coarse_copy
    (* keep *) always_ff @(posedge e2_clk) begin
      e2_coarse[third] <= ctrl.extract[5:3];
    end
  end

  // ACCUMULATE
  // The last carry-save level of the product runs beside the accumulator read, which is
  // the later input. ACLR reads no accumulator and masks the product, so the adder
  // returns zero.
  logic [3:0][1:0][39:0] acc;
  logic [1:0][39:0]      acc_read;
  logic [1:0][39:0]      acc_next;
  logic [1:0][39:0]      acc_sum;
  logic [1:0][39:0]      acc_carry;

  for (genvar lane = 0; lane < 2; lane++) begin : g_accumulate
    always_comb begin
      logic [39:0] current;
      logic [79:0] product;
      logic [79:0] pair;
      current = ({{20{e2_select[2*lane+1][0]}}, {20{e2_select[2*lane][0]}}} & acc[0][lane])
              | ({{20{e2_select[2*lane+1][1]}}, {20{e2_select[2*lane][1]}}} & acc[1][lane])
              | ({{20{e2_select[2*lane+1][2]}}, {20{e2_select[2*lane][2]}}} & acc[2][lane])
              | ({{20{e2_select[2*lane+1][3]}}, {20{e2_select[2*lane][3]}}} & acc[3][lane]);
      product = csa(e2_partial[lane][0], e2_partial[lane][1], e2_partial[lane][2]);
      product[39:0] = product[39:0] & {{20{e2_mac_sum[2*lane+1]}}, {20{e2_mac_sum[2*lane]}}};
      product[79:40] = product[79:40] & {{20{e2_mac_carry[2*lane+1]}}, {20{e2_mac_carry[2*lane]}}};
      pair = csa(current, product[39:0], product[79:40]);
      acc_read[lane] = current;
      acc_sum[lane] = pair[39:0];
      acc_carry[lane] = pair[79:40];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_acc_adder
    vdsp_prefix_adder #(.WIDTH(40)) u_adder (
      .a        (acc_sum[lane]),
      .b        (acc_carry[lane]),
      .carry_in (1'b0),
      .sum      (acc_next[lane])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_acc
    logic             acc_clk;
    logic             acc_enable;
    logic [1:0][39:0] value;

    assign acc_enable = e2_acc_write && e2_write_select[k] && !kill_e2 && !stall;

    vdsp_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_enable),
      .test_enable (scan_mode),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= acc_next;
      end
    end

    assign acc[k] = value;
  end

  // EXTRACT SHIFT
  // An EXT shifts its accumulator by the multiples of 8 in E2, right after the read, and by
  // the rest in E3 ahead of rounding and saturation. {v, 0} shifted right by sh gives
  // floor(v / 2^sh) above the guard bit and the rounding bit (bit sh-1 of v) in it, so
  // rounding half up is one increment.
  logic [1:0][40:0] coarse_shifted;

  for (genvar lane = 0; lane < 2; lane++) begin : g_extract_coarse
    logic [3:0][40:0] stage;

    assign stage[0] = {acc_read[lane], 1'b0};
    assign coarse_shifted[lane] = stage[3];

    for (genvar level = 0; level < 3; level++) begin : g_level
      for (genvar i = 0; i < 41; i++) begin : g_bit
        if (i + (8 << level) < 41) begin : g_shift
          assign stage[level+1][i] = e2_coarse[3*lane + i/14][level] ? stage[level][i + (8 << level)] : stage[level][i];
        end else begin : g_fill
          assign stage[level+1][i] = e2_coarse[3*lane + i/14][level] ? acc_read[lane][39] : stage[level][i];
        end
      end
    end
  end

  // E3 REGISTERS
  // The fine extract shift comes in one copy per third of a lane and the extract flag in
  // one copy per result byte.
  logic             e3_load;
  logic             e3_clk;
  logic [1:0][40:0] e3_shifted;
  logic [5:0][2:0]  e3_fine;
  logic [3:0]       e3_extract;

  assign e3_load = e2_media_wen && !kill_e2 && !stall;

  vdsp_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e3_load),
    .test_enable (scan_mode),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_media_wen <= 1'b0;
    end else if (!stall) begin
      e3_media_wen <= e2_media_wen && !kill_e2;
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_dest <= e2_dest;
    e3_late <= e2_late;
    e3_result <= e2_result;
    e3_shifted <= coarse_shifted;
  end

  for (genvar third = 0; third < 6; third++) begin : g_fine_copy
    (* keep *) always_ff @(posedge e3_clk) begin
      e3_fine[third] <= e2_fine;
    end
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_extract_copy
    (* keep *) always_ff @(posedge e3_clk) begin
      e3_extract[byte_index] <= e2_late;
    end
  end

  // FINE SHIFT, ROUND AND SATURATE
  // Saturation is decided from the quotient alone, beside the increment.
  logic [1:0][40:0] fine_shifted;
  logic [31:0]      extract_result;

  for (genvar lane = 0; lane < 2; lane++) begin : g_extract_fine
    logic [3:0][40:0] stage;

    assign stage[0] = e3_shifted[lane];
    assign fine_shifted[lane] = stage[3];

    for (genvar level = 0; level < 3; level++) begin : g_level
      for (genvar i = 0; i < 41; i++) begin : g_bit
        if (i + (1 << level) < 41) begin : g_shift
          assign stage[level+1][i] = e3_fine[3*lane + i/14][level] ? stage[level][i + (1 << level)] : stage[level][i];
        end else begin : g_fill
          assign stage[level+1][i] = e3_fine[3*lane + i/14][level] ? e3_shifted[lane][40] : stage[level][i];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_extract
    logic [39:0] quotient;
    logic        round;
    logic        fits;
    logic        high;
    logic        low;
    logic [15:0] rounded;

    assign quotient = fine_shifted[lane][40:1];
    assign round = fine_shifted[lane][0];
    assign fits = (quotient[39:15] == {25{quotient[39]}});
    assign high = (!fits && !quotient[39]) || (fits && (quotient[15:0] == 16'h7FFF) && round);
    assign low = !fits && quotient[39];

    vdsp_prefix_adder #(.WIDTH(16)) u_round_adder (
      .a        (quotient[15:0]),
      .b        (16'd0),
      .carry_in (round),
      .sum      (rounded)
    );

    assign extract_result[16*lane +: 16] = high ? 16'h7FFF : (low ? 16'h8000 : rounded);
  end

  // W
  // The result is held in three copies: media registers 0 to 15, 16 to 31, and the bypass.
  logic        w_load;
  logic        w_clk;
  logic [31:0] e3_final;

  (* keep *) logic [31:0] w_result_copy0;
  (* keep *) logic [31:0] w_result_copy1;
  (* keep *) logic [31:0] w_result_copy2;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      e3_final[i] = e3_extract[i/8] ? extract_result[i] : e3_result[i];
    end
  end

  assign w_load = e3_media_wen && !kill_e2 && !stall;

  vdsp_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_mode),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_media_wen <= 1'b0;
    end else if (!stall) begin
      w_media_wen <= e3_media_wen && !kill_e2;
    end
  end

  always_ff @(posedge w_clk) begin
    w_dest <= e3_dest;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_result_copy0 <= e3_final;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_result_copy1 <= e3_final;
  end

  (* keep *) always_ff @(posedge w_clk) begin
    w_result_copy2 <= e3_final;
  end

  assign rf_data_low = w_result_copy0;
  assign rf_data_high = w_result_copy1;
  assign w_result = w_result_copy2;
  assign rf_write = w_media_wen && !kill_w && !stall;

endmodule
