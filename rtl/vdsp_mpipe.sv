// Media pipe with four accumulators: SIMD ALU and multiplier front in E1, accumulate in E2, extract in E3.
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
  logic        e1_valid;
  media_ctrl_t ctrl;
  logic [31:0] e1_a;
  logic [31:0] e1_b;
  media_late_t late_a;
  media_late_t late_b;
  logic        e1_clk;

  (* keep *) logic       shift_left_copy0;   // operand reversal
  (* keep *) logic       shift_left_copy1;   // result reversal
  (* keep *) logic [3:0] shift_copy1;        // lane 1 shift amount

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
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_left_copy0 <= d_ctrl.sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_left_copy1 <= d_ctrl.sll;
  end

  (* keep *) always_ff @(posedge e1_clk) begin
    shift_copy1 <= d_ctrl.shift;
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

  logic [31:0] a;
  logic [31:0] b;

  assign a = late_value(late_a, e1_a, bypass_result, bypass_w_result, lsu_w_data_bypass);
  assign b = late_value(late_b, e1_b, bypass_result, bypass_w_result, lsu_w_data_bypass);

  // PREDICATE
  logic active;

  assign active = e1_valid && pred_file[ctrl.pred];

  // SIMD ALU
  logic [31:0] simd_result;

  logic [3:0] amount [2];

  assign amount[0] = ctrl.shift;
  assign amount[1] = shift_copy1;

  logic [1:0][15:0] lane_sum;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_adder
    vdsp_prefix_adder #(.WIDTH(16)) u_adder (
      .a        (a[16*lane +: 16]),
      .b        (ctrl.sub ? ~b[16*lane +: 16] : b[16*lane +: 16]),
      .carry_in (ctrl.sub),
      .sum      (lane_sum[lane])
    );
  end

  always_comb begin
    simd_result = '0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [15:0] x;
      logic [15:0] shift_in;
      logic [15:0] shift_out;
      logic [15:0] shifted;
      x = a[16*lane +: 16];
      shift_in = shift_left_copy0 ? {<<{x}} : x;
      shift_out = (shift_in >> amount[lane]) | ({16{ctrl.sra && x[15]}} & ~(16'hFFFF >> amount[lane]));
      shifted = shift_left_copy1 ? {<<{shift_out}} : shift_out;
      simd_result[16*lane +: 16] = ({16{ctrl.add || ctrl.sub}} & lane_sum[lane])
                                 | ({16{ctrl.sll || ctrl.srl || ctrl.sra}} & shifted)
                                 | ({16{ctrl.move}} & x);
    end
  end

  // MULTIPLIER FRONT
  // Radix-4 Booth rows with the sign extension folded into one constant row, reduced by
  // carry-save adders to a sum and a carry vector. Everything is modulo 2^40, so the
  // two vectors add straight into a 40-bit accumulator lane.
  localparam logic [39:0] SIGN_CONSTANT = 40'hFF_AAAB_0000;

  function automatic logic [79:0] csa(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    logic [39:0] s;
    logic [39:0] c;
    s = x ^ y ^ z;
    c = {((x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0])), 1'b0};
    return {c, s};
  endfunction

  logic [1:0][39:0] product_sum;
  logic [1:0][39:0] product_carry;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [15:0]      x;
      logic [16:0]      y;
      logic [8:0][39:0] row;
      logic [7:0]       negative;
      logic [5:0][39:0] level1;
      logic [3:0][39:0] level2;
      logic [2:0][39:0] level3;
      logic [79:0]      pair;
      x = a[16*lane +: 16];
      y = {b[16*lane +: 16], 1'b0};
      row = '0;
      for (int i = 0; i < 8; i++) begin
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [16:0] partial;
        one = y[2*i+1] ^ y[2*i];
        two = (y[2*i+2] && !y[2*i+1] && !y[2*i]) || (!y[2*i+2] && y[2*i+1] && y[2*i]);
        negative[i] = y[2*i+2];
        magnitude = ({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0});
        partial = magnitude ^ {17{negative[i]}};
        row[i][2*i +: 17] = {!partial[16], partial[15:0]};
        if (i > 0) begin
          row[i][2*i-2] = negative[i-1];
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
      level3[0] = pair[39:0];
      level3[1] = pair[79:40];
      level3[2] = level2[3];
      pair = csa(level3[0], level3[1], level3[2]);
      product_sum[lane] = pair[39:0];
      product_carry[lane] = pair[79:40];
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
  // The accumulator select and the extract shift come in one copy per lane half, the MAC
  // mask in one copy per lane half for each of the two product vectors.
  logic             e2_load;
  logic             e2_clk;
  logic             e2_acc_write;
  logic [1:0][39:0] e2_sum;
  logic [1:0][39:0] e2_carry;

  (* keep *) logic [3:0] e2_select_copy0;
  (* keep *) logic [3:0] e2_select_copy1;
  (* keep *) logic [3:0] e2_select_copy2;
  (* keep *) logic [3:0] e2_select_copy3;
  (* keep *) logic       e2_mac_copy0;       // sum masks
  (* keep *) logic       e2_mac_copy1;
  (* keep *) logic       e2_mac_copy2;
  (* keep *) logic       e2_mac_copy3;
  (* keep *) logic       e2_mac_copy4;       // carry masks
  (* keep *) logic       e2_mac_copy5;
  (* keep *) logic       e2_mac_copy6;
  (* keep *) logic       e2_mac_copy7;
  (* keep *) logic [5:0] e2_shift_copy0;
  (* keep *) logic [5:0] e2_shift_copy1;
  (* keep *) logic [5:0] e2_shift_copy2;
  (* keep *) logic [5:0] e2_shift_copy3;

  logic [3:0] acc_onehot;
  logic [3:0] read_onehot;
  logic [3:0] e2_write_select;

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
    e2_sum <= product_sum;
    e2_carry <= product_carry;
    e2_write_select <= acc_onehot;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_shift_copy0 <= ctrl.extract;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_shift_copy1 <= ctrl.extract;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_shift_copy2 <= ctrl.extract;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_shift_copy3 <= ctrl.extract;
  end

  // Each copy sits in its own kept block, so synthesis does not merge them.
  (* keep *) always_ff @(posedge e2_clk) begin
    e2_select_copy0 <= read_onehot;
    e2_mac_copy0 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_mac_copy4 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_select_copy1 <= read_onehot;
    e2_mac_copy1 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_mac_copy5 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_select_copy2 <= read_onehot;
    e2_mac_copy2 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_mac_copy6 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_select_copy3 <= read_onehot;
    e2_mac_copy3 <= ctrl.mac;
  end

  (* keep *) always_ff @(posedge e2_clk) begin
    e2_mac_copy7 <= ctrl.mac;
  end

  // ACCUMULATE
  // ACLR reads no accumulator and masks the product, so the adder returns zero.
  logic [3:0][1:0][39:0] acc;
  logic [1:0][39:0]      acc_read;
  logic [1:0][39:0]      acc_next;
  logic [1:0][39:0]      acc_sum;
  logic [1:0][39:0]      acc_carry;

  always_comb begin
    logic [3:0] select [4];
    logic       mac_sum [4];
    logic       mac_carry [4];
    select[0] = e2_select_copy0;
    select[1] = e2_select_copy1;
    select[2] = e2_select_copy2;
    select[3] = e2_select_copy3;
    mac_sum[0] = e2_mac_copy0;
    mac_sum[1] = e2_mac_copy1;
    mac_sum[2] = e2_mac_copy2;
    mac_sum[3] = e2_mac_copy3;
    mac_carry[0] = e2_mac_copy4;
    mac_carry[1] = e2_mac_copy5;
    mac_carry[2] = e2_mac_copy6;
    mac_carry[3] = e2_mac_copy7;
    for (int lane = 0; lane < 2; lane++) begin
      logic [39:0] current;
      logic [39:0] s;
      logic [39:0] c;
      logic [79:0] pair;
      for (int bit_index = 0; bit_index < 40; bit_index++) begin
        logic [1:0] half;
        half = 2'(2 * lane + bit_index / 20);
        current[bit_index] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          current[bit_index] = current[bit_index] | (select[half][k] & acc[k][lane][bit_index]);
        end
        s[bit_index] = mac_sum[half] & e2_sum[lane][bit_index];
        c[bit_index] = mac_carry[half] & e2_carry[lane][bit_index];
      end
      pair = csa(current, s, c);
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
    logic [1:0][39:0] value;

    vdsp_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (e2_acc_write && e2_write_select[k] && !kill_e2 && !stall),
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
  // An EXT shifts its accumulator in E2, right after the read, and E3 rounds and saturates.
  // {v, 0} shifted right by sh gives floor(v / 2^sh) above the guard bit and the rounding
  // bit (bit sh-1 of v) in it, so rounding half up is one increment.
  logic [1:0][40:0] extract_shifted;

  for (genvar lane = 0; lane < 2; lane++) begin : g_extract_shift
    always_comb begin
      logic [5:0]  shift [2];
      logic [40:0] stage [7];
      shift[0] = (lane == 0) ? e2_shift_copy0 : e2_shift_copy2;
      shift[1] = (lane == 0) ? e2_shift_copy1 : e2_shift_copy3;
      stage[0] = {acc_read[lane], 1'b0};
      for (int level = 0; level < 6; level++) begin
        for (int bit_index = 0; bit_index < 41; bit_index++) begin
          logic half;
          half = (bit_index > 20);
          if (bit_index + (1 << level) < 41) begin
            stage[level+1][bit_index] = shift[half][level] ? stage[level][bit_index + (1 << level)] : stage[level][bit_index];
          end else begin
            stage[level+1][bit_index] = shift[half][level] ? acc_read[lane][39] : stage[level][bit_index];
          end
        end
      end
      extract_shifted[lane] = stage[6];
    end
  end

  // E3 REGISTERS
  logic             e3_load;
  logic             e3_clk;
  logic             e3_extract;
  logic [1:0][40:0] e3_shifted;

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
    e3_extract <= e2_late;
    e3_shifted <= extract_shifted;
  end

  // ROUND AND SATURATE
  // Saturation is decided from the quotient alone, beside the increment.
  logic [31:0] extract_result;

  for (genvar lane = 0; lane < 2; lane++) begin : g_extract
    logic [39:0] quotient;
    logic        round;
    logic        fits;
    logic        high;
    logic        low;
    logic [15:0] rounded;

    assign quotient = e3_shifted[lane][40:1];
    assign round = e3_shifted[lane][0];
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
  logic w_load;
  logic w_clk;
  logic [31:0] e3_final;

  (* keep *) logic [31:0] w_result_copy0;
  (* keep *) logic [31:0] w_result_copy1;
  (* keep *) logic [31:0] w_result_copy2;

  assign e3_final = e3_extract ? extract_result : e3_result;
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
