// Execute cluster: aligner, decode, both register files, two integer and two media pipes.
module vdsp_exec
  import vdsp_exec_pkg::*;
#(
  parameter int MEDIA_REGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         stall,

  // FETCH
  // Operations 4 to 7 of the buffer never reach A, so their flags and tags are not read.
  input  logic [3:0]   fb_count,
  input  logic [255:0] fb_ops,
  input  logic [31:0]  fb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   fb_fault,
  input  logic [7:0]   fb_loop_last,
  input  logic [23:0]  fb_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   al_offer,
  output logic         al_load,
  output logic         ex_redirect,
  output logic [31:0]  ex_redirect_addr,
  output logic [2:0]   ex_redirect_seq,
  output logic         ex_loop_set,
  output logic         ex_loop_clear,
  output logic [31:0]  ex_loop_start,
  output logic [7:0]   ex_loop_lines,
  output logic [31:0]  ex_loop_count,

  // LSU
  output logic         e1_mem_valid,
  output logic [3:0]   e1_mem_op,
  output logic         e1_mem_nx,
  output logic [31:0]  e1_mem_addr,
  output logic [31:0]  e1_mem_wdata,
  input  logic [31:0]  lsu_w_data,          // load result copies: integer file,
  input  logic [31:0]  lsu_w_data_media,    // media file,
  input  logic [31:0]  lsu_w_data_bypass,   // bypass
  input  logic         lsu_w_fault,
  input  logic         lsu_w_nx,
  input  logic         lsu_write_error,
  input  logic         lsu_hold_store,

  // STREAM
  output logic         e1_pop,
  output logic         e1_push,
  output logic [63:0]  e1_push_data,
  input  logic [1:0]   sin_count,
  input  logic [63:0]  sin_head,
  input  logic [1:0]   sout_free,

  // EVENTS
  output logic         ev_bundle,
  output logic [2:0]   ev_macs,

  // HALT AND STATUS
  input  logic         ring_halt,
  input  logic         ring_resume,
  output logic         core_halted,
  output logic         start_halted,
  output logic [3:0]   halt_cause,
  output logic [31:0]  halt_addr,
  output logic         halt_event,
  output logic         sticky_nx,
  output logic         write_error
);

  // D STAGE
  logic        d_load;
  logic        d_flush;
  logic        d_valid;
  logic        d_illegal;
  logic        d_fetch_fault;
  logic [31:0] d_addr;
  logic [2:0]  d_length;
  logic [2:0]  d_seq;
  logic        d_i0_valid;
  logic [30:0] d_i0_op;
  logic [31:0] d_i0_pc;
  logic        d_i1_valid;
  logic [30:0] d_i1_op;
  logic [31:0] d_i1_pc;
  logic        d_m0_valid;
  logic [30:0] d_m0_op;
  logic        d_m1_valid;
  logic [30:0] d_m1_op;
  logic [3:0][4:0] d_int_addr;
  logic [3:0]      d_int_used;
  logic [3:0][4:0] d_media_addr;
  logic [3:0]      d_media_used;
  logic            d_reader;
  logic            d_store;
  logic [2:0]      d_store_pred;
  logic            d_rdstat;
  logic            d_spop;
  logic            d_spop_remove;
  logic [2:0]      d_spop_pred;
  logic            d_spush;
  logic [2:0]      d_spush_pred;
  logic            d_halt;
  logic [2:0]      d_halt_pred;
  logic [3:0][31:1]           irf_read_select;
  logic [3:0][MEDIA_REGS-1:0] mrf_read_select;

  vdsp_align #(
    .MEDIA_REGS (MEDIA_REGS)
  ) u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .stall         (stall),
    .fb_count      (fb_count),
    .fb_ops        (fb_ops),
    .fb_addr       (fb_addr),
    .fb_fault      (fb_fault[3:0]),
    .fb_loop_last  (fb_loop_last[3:0]),
    .fb_seq        (fb_seq[2:0]),
    .al_offer      (al_offer),
    .al_load       (al_load),
    .d_load        (d_load),
    .d_flush       (d_flush),
    .d_valid       (d_valid),
    .d_illegal     (d_illegal),
    .d_fetch_fault (d_fetch_fault),
    .d_addr        (d_addr),
    .d_length      (d_length),
    .d_seq         (d_seq),
    .d_i0_valid    (d_i0_valid),
    .d_i0_op       (d_i0_op),
    .d_i0_pc       (d_i0_pc),
    .d_i1_valid    (d_i1_valid),
    .d_i1_op       (d_i1_op),
    .d_i1_pc       (d_i1_pc),
    .d_m0_valid    (d_m0_valid),
    .d_m0_op       (d_m0_op),
    .d_m1_valid    (d_m1_valid),
    .d_m1_op       (d_m1_op),
    .d_int_addr    (d_int_addr),
    .d_int_select  (irf_read_select),
    .d_int_used    (d_int_used),
    .d_media_addr  (d_media_addr),
    .d_media_select (mrf_read_select),
    .d_media_used  (d_media_used),
    .d_reader      (d_reader),
    .d_store       (d_store),
    .d_store_pred  (d_store_pred),
    .d_rdstat      (d_rdstat),
    .d_spop        (d_spop),
    .d_spop_remove (d_spop_remove),
    .d_spop_pred   (d_spop_pred),
    .d_spush       (d_spush),
    .d_spush_pred  (d_spush_pred),
    .d_halt        (d_halt),
    .d_halt_pred   (d_halt_pred)
  );

  // REGISTER FILES
  logic [3:0][31:0] irf_read_data;
  logic [3:0][31:0] mrf_read_data;
  logic [1:0]       irf_write_enable;
  logic [1:0][4:0]  irf_write_addr;
  logic [1:0][31:0] irf_write_low;
  logic [1:0][31:0] irf_write_high;
  logic [2:0]       mrf_write_enable;
  logic [2:0][4:0]  mrf_write_addr;
  logic [2:0][31:0] mrf_write_low;
  logic [2:0][31:0] mrf_write_high;

  vdsp_irf u_irf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .read_select     (irf_read_select),
    .read_data       (irf_read_data),
    .write_enable    (irf_write_enable),
    .write_addr      (irf_write_addr),
    .write_data_low  (irf_write_low),
    .write_data_high (irf_write_high)
  );

  vdsp_mrf #(
    .MEDIA_REGS (MEDIA_REGS)
  ) u_mrf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .read_select     (mrf_read_select),
    .read_data       (mrf_read_data),
    .write_enable    (mrf_write_enable),
    .write_addr      (mrf_write_addr),
    .write_data_low  (mrf_write_low),
    .write_data_high (mrf_write_high)
  );

  // PIPE STATE (0 I0, 1 I1, 2 M0, 3 M1)
  logic [1:0]       e1_write_int;
  logic [3:0]       e1_write_media;
  logic [1:0]       e1_int_wen;
  logic [3:0]       e1_media_wen;
  logic [3:0][4:0]  e1_dest;
  logic [3:0]       e1_late;
  logic [1:0]       e2_int_wen;
  logic [3:0]       e2_media_wen;
  logic [3:0][4:0]  e2_dest;
  logic [3:0]       e2_late;
  logic [3:0][31:0] e2_result;
  logic [1:0]       e3_int_wen;
  logic [3:0]       e3_media_wen;
  logic [3:0][4:0]  e3_dest;
  logic [3:0]       e3_late;
  logic [3:0][31:0] e3_result;
  logic [1:0]       w_int_wen;
  logic [3:0]       w_media_wen;
  logic [3:0][4:0]  w_dest;
  logic [3:0][31:0] w_result;
  logic [1:0]       e1_nx_load;
  logic [1:0]       e2_nx_load;

  // ISSUE
  logic        i0_issue;
  logic        i0_capture;
  int_ctrl_t   i0_ctrl;
  logic [31:0] i0_a;
  logic [31:0] i0_b;
  int_late_t   i0_late_a;
  int_late_t   i0_late_b;
  logic        i1_issue;
  logic        i1_capture;
  int_ctrl_t   i1_ctrl;
  logic [31:0] i1_a;
  logic [31:0] i1_b;
  int_late_t   i1_late_a;
  int_late_t   i1_late_b;
  logic        m0_issue;
  logic        m0_capture;
  media_ctrl_t m0_ctrl;
  logic [31:0] m0_a;
  logic [31:0] m0_b;
  media_late_t m0_late_a;
  media_late_t m0_late_b;
  logic        m1_issue;
  logic        m1_capture;
  media_ctrl_t m1_ctrl;
  logic [31:0] m1_a;
  logic [31:0] m1_b;
  media_late_t m1_late_a;
  media_late_t m1_late_b;

  // E1 RESULTS
  logic [1:0]       e1_control;
  logic             e1_squash;
  logic [1:0]       e2_redirect;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0]  e2_redirect_select;     // I1 has none
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][31:0] e2_redirect_addr;
  logic [1:0]       e2_loop_set;
  logic [1:0]       e2_loop_clear;
  logic [1:0][31:0] e2_loop_start;
  logic [1:0][7:0]  e2_loop_lines;
  logic [1:0][31:0] e2_loop_count;
  logic [1:0]       e1_mem_fault;
  logic [1:0][3:0]  e1_mem_kind;
  logic [1:0]       e1_mem_nonexcepting;
  logic [1:0][31:0] e1_mem_address;
  logic [1:0][31:0] e1_mem_data;
  logic [1:0]       e1_spop_remove;
  logic [1:0][7:0]  e1_pcmp_targets;
  logic [1:0][7:1]  e2_pred_write;
  logic [1:0][7:1]  e2_pred_value;
  logic [1:0]       e1_rdstat_clear;
  logic [1:0]       e1_mac;
  logic [1:0]       e1_spush;
  logic [1:0][63:0] e1_spush_data;

  logic [7:0]       pred_file;
  logic [1:0]       status_flags;
  logic             kill_e1;
  logic             kill_e2;
  logic             kill_w;

  vdsp_decode #(
    .MEDIA_REGS (MEDIA_REGS)
  ) u_decode (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .stall               (stall),
    .d_valid             (d_valid),
    .d_illegal           (d_illegal),
    .d_fetch_fault       (d_fetch_fault),
    .d_addr              (d_addr),
    .d_length            (d_length),
    .d_seq               (d_seq),
    .d_i0_valid          (d_i0_valid),
    .d_i0_op             (d_i0_op),
    .d_i0_pc             (d_i0_pc),
    .d_i1_valid          (d_i1_valid),
    .d_i1_op             (d_i1_op),
    .d_i1_pc             (d_i1_pc),
    .d_m0_valid          (d_m0_valid),
    .d_m0_op             (d_m0_op),
    .d_m1_valid          (d_m1_valid),
    .d_m1_op             (d_m1_op),
    .d_int_addr          (d_int_addr),
    .d_int_used          (d_int_used),
    .d_media_addr        (d_media_addr),
    .d_media_used        (d_media_used),
    .d_reader            (d_reader),
    .d_store             (d_store),
    .d_store_pred        (d_store_pred),
    .d_rdstat            (d_rdstat),
    .d_spop              (d_spop),
    .d_spop_remove       (d_spop_remove),
    .d_spop_pred         (d_spop_pred),
    .d_spush             (d_spush),
    .d_spush_pred        (d_spush_pred),
    .d_halt              (d_halt),
    .d_halt_pred         (d_halt_pred),
    .d_load              (d_load),
    .d_flush             (d_flush),
    .irf_read_data       (irf_read_data),
    .mrf_read_data       (mrf_read_data),
    .e1_write_int        (e1_write_int),
    .e1_write_media      (e1_write_media),
    .e1_int_wen          (e1_int_wen),
    .e1_media_wen        (e1_media_wen),
    .e1_dest             (e1_dest),
    .e1_late             (e1_late),
    .e2_int_wen          (e2_int_wen),
    .e2_media_wen        (e2_media_wen),
    .e2_dest             (e2_dest),
    .e2_late             (e2_late),
    .e2_result           (e2_result),
    .e3_int_wen          (e3_int_wen),
    .e3_media_wen        (e3_media_wen),
    .e3_dest             (e3_dest),
    .e3_late             (e3_late),
    .e3_result           (e3_result),
    .w_int_wen           (w_int_wen),
    .w_media_wen         (w_media_wen),
    .w_dest              (w_dest),
    .w_result            (w_result),
    .e1_nx_load          (e1_nx_load),
    .e2_nx_load          (e2_nx_load),
    .i0_issue            (i0_issue),
    .i0_capture          (i0_capture),
    .i0_ctrl             (i0_ctrl),
    .i0_a                (i0_a),
    .i0_b                (i0_b),
    .i0_late_a           (i0_late_a),
    .i0_late_b           (i0_late_b),
    .i1_issue            (i1_issue),
    .i1_capture          (i1_capture),
    .i1_ctrl             (i1_ctrl),
    .i1_a                (i1_a),
    .i1_b                (i1_b),
    .i1_late_a           (i1_late_a),
    .i1_late_b           (i1_late_b),
    .m0_issue            (m0_issue),
    .m0_capture          (m0_capture),
    .m0_ctrl             (m0_ctrl),
    .m0_a                (m0_a),
    .m0_b                (m0_b),
    .m0_late_a           (m0_late_a),
    .m0_late_b           (m0_late_b),
    .m1_issue            (m1_issue),
    .m1_capture          (m1_capture),
    .m1_ctrl             (m1_ctrl),
    .m1_a                (m1_a),
    .m1_b                (m1_b),
    .m1_late_a           (m1_late_a),
    .m1_late_b           (m1_late_b),
    .e1_control          (e1_control),
    .e2_redirect         (e2_redirect),
    .e2_redirect_select  (e2_redirect_select[0]),
    .e2_redirect_addr    (e2_redirect_addr),
    .e2_loop_set         (e2_loop_set),
    .e2_loop_clear       (e2_loop_clear),
    .e2_loop_start       (e2_loop_start),
    .e2_loop_lines       (e2_loop_lines),
    .e2_loop_count       (e2_loop_count),
    .e1_mem_fault        (e1_mem_fault),
    .e1_mem_kind         (e1_mem_kind),
    .e1_mem_nonexcepting (e1_mem_nonexcepting),
    .e1_mem_address      (e1_mem_address),
    .e1_mem_data         (e1_mem_data),
    .e1_spop_remove      (e1_spop_remove),
    .e1_pcmp_targets     (e1_pcmp_targets),
    .e2_pred_write       (e2_pred_write),
    .e2_pred_value       (e2_pred_value),
    .e1_rdstat_clear     (e1_rdstat_clear),
    .e1_mac              (e1_mac),
    .e1_spush            (e1_spush),
    .e1_spush_data       (e1_spush_data),
    .pred_file           (pred_file),
    .status_flags        (status_flags),
    .kill_e1             (kill_e1),
    .kill_e2             (kill_e2),
    .kill_w              (kill_w),
    .e1_squash           (e1_squash),
    .ex_redirect         (ex_redirect),
    .ex_redirect_addr    (ex_redirect_addr),
    .ex_redirect_seq     (ex_redirect_seq),
    .ex_loop_set         (ex_loop_set),
    .ex_loop_clear       (ex_loop_clear),
    .ex_loop_start       (ex_loop_start),
    .ex_loop_lines       (ex_loop_lines),
    .ex_loop_count       (ex_loop_count),
    .e1_mem_valid        (e1_mem_valid),
    .e1_mem_op           (e1_mem_op),
    .e1_mem_nx           (e1_mem_nx),
    .e1_mem_addr         (e1_mem_addr),
    .e1_mem_wdata        (e1_mem_wdata),
    .lsu_w_fault         (lsu_w_fault),
    .lsu_w_nx            (lsu_w_nx),
    .lsu_write_error     (lsu_write_error),
    .lsu_hold_store      (lsu_hold_store),
    .e1_pop              (e1_pop),
    .e1_push             (e1_push),
    .e1_push_data        (e1_push_data),
    .sin_count           (sin_count),
    .sout_free           (sout_free),
    .ev_bundle           (ev_bundle),
    .ev_macs             (ev_macs),
    .ring_halt           (ring_halt),
    .ring_resume         (ring_resume),
    .core_halted         (core_halted),
    .start_halted        (start_halted),
    .halt_cause          (halt_cause),
    .halt_addr           (halt_addr),
    .halt_event          (halt_event),
    .sticky_nx           (sticky_nx),
    .write_error         (write_error)
  );

  // INTEGER PIPES
  logic [1:0]       int_rf_write;
  logic [1:0]       media_rf_write;
  logic [1:0][31:0] int_rf_low;
  logic [1:0][31:0] int_rf_high;
  logic [1:0][31:0] media_port_data;
  logic [1:0][1:0]  media_port_select;
  logic [1:0]       int_issue;
  logic [1:0]       int_capture;
  int_ctrl_t [1:0]  int_ctrl;
  logic [1:0][31:0] int_a;
  logic [1:0][31:0] int_b;
  int_late_t [1:0]  int_late_a;
  int_late_t [1:0]  int_late_b;

  assign int_issue = {i1_issue, i0_issue};
  assign int_capture = {i1_capture, i0_capture};
  assign int_ctrl = {i1_ctrl, i0_ctrl};
  assign int_a = {i1_a, i0_a};
  assign int_b = {i1_b, i0_b};
  assign int_late_a = {i1_late_a, i0_late_a};
  assign int_late_b = {i1_late_b, i0_late_b};

  for (genvar p = 0; p < 2; p++) begin : g_ipipe
    vdsp_ipipe #(
      .REDIRECT_SELECT (p == 0)
    ) u_ipipe (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_mode           (scan_mode),
      .stall               (stall),
      .issue               (int_issue[p]),
      .capture             (int_capture[p]),
      .d_ctrl              (int_ctrl[p]),
      .d_a                 (int_a[p]),
      .d_b                 (int_b[p]),
      .d_late_a            (int_late_a[p]),
      .d_late_b            (int_late_b[p]),
      .kill_e1             (kill_e1),
      .kill_e2             (kill_e2),
      .kill_w              (kill_w),
      .squash              (e1_squash),
      .pred_file           (pred_file),
      .status_flags        (status_flags),
      .bypass_result       (e2_result[1:0]),
      .lsu_w_data          (lsu_w_data),
      .lsu_w_data_media    (lsu_w_data_media),
      .lsu_w_data_bypass   (lsu_w_data_bypass),
      .e1_media_data       (e1_spush_data[1][63:32]),
      .sin_head            (sin_head),
      .e1_write_int        (e1_write_int[p]),
      .e1_write_media      (e1_write_media[p]),
      .e1_int_wen          (e1_int_wen[p]),
      .e1_media_wen        (e1_media_wen[p]),
      .e1_dest             (e1_dest[p]),
      .e1_late             (e1_late[p]),
      .e1_nx_load          (e1_nx_load[p]),
      .e1_control          (e1_control[p]),
      .e2_redirect         (e2_redirect[p]),
      .e2_redirect_select  (e2_redirect_select[p]),
      .e2_redirect_addr    (e2_redirect_addr[p]),
      .e2_loop_set         (e2_loop_set[p]),
      .e2_loop_clear       (e2_loop_clear[p]),
      .e2_loop_start       (e2_loop_start[p]),
      .e2_loop_lines       (e2_loop_lines[p]),
      .e2_loop_count       (e2_loop_count[p]),
      .e1_mem_fault        (e1_mem_fault[p]),
      .e1_mem_kind         (e1_mem_kind[p]),
      .e1_mem_nonexcepting (e1_mem_nonexcepting[p]),
      .e1_mem_address      (e1_mem_address[p]),
      .e1_mem_data         (e1_mem_data[p]),
      .e1_spop_remove      (e1_spop_remove[p]),
      .e1_pcmp_targets     (e1_pcmp_targets[p]),
      .e2_pred_write       (e2_pred_write[p]),
      .e2_pred_value       (e2_pred_value[p]),
      .e1_rdstat_clear     (e1_rdstat_clear[p]),
      .e2_int_wen          (e2_int_wen[p]),
      .e2_media_wen        (e2_media_wen[p]),
      .e2_dest             (e2_dest[p]),
      .e2_late             (e2_late[p]),
      .e2_nx_load          (e2_nx_load[p]),
      .e2_result           (e2_result[p]),
      .e3_int_wen          (e3_int_wen[p]),
      .e3_media_wen        (e3_media_wen[p]),
      .e3_dest             (e3_dest[p]),
      .e3_late             (e3_late[p]),
      .e3_result           (e3_result[p]),
      .w_int_wen           (w_int_wen[p]),
      .w_media_wen         (w_media_wen[p]),
      .w_dest              (w_dest[p]),
      .w_result            (w_result[p]),
      .rf_int_write        (int_rf_write[p]),
      .rf_media_write      (media_rf_write[p]),
      .rf_data_low         (int_rf_low[p]),
      .rf_data_high        (int_rf_high[p]),
      .rf_media_data       (media_port_data[p]),
      .rf_media_select     (media_port_select[p])
    );
  end

  // MEDIA PIPES
  logic [1:0]       media_pipe_write;
  logic [1:0][31:0] media_pipe_low;
  logic [1:0][31:0] media_pipe_high;
  logic [1:0]         media_issue;
  logic [1:0]         media_capture;
  media_ctrl_t [1:0]  media_ctrl;
  logic [1:0][31:0]   media_a;
  logic [1:0][31:0]   media_b;
  media_late_t [1:0]  media_late_a;
  media_late_t [1:0]  media_late_b;

  assign media_issue = {m1_issue, m0_issue};
  assign media_capture = {m1_capture, m0_capture};
  assign media_ctrl = {m1_ctrl, m0_ctrl};
  assign media_a = {m1_a, m0_a};
  assign media_b = {m1_b, m0_b};
  assign media_late_a = {m1_late_a, m0_late_a};
  assign media_late_b = {m1_late_b, m0_late_b};

  for (genvar p = 0; p < 2; p++) begin : g_mpipe
    vdsp_mpipe u_mpipe (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_mode         (scan_mode),
      .stall             (stall),
      .issue             (media_issue[p]),
      .capture           (media_capture[p]),
      .d_ctrl            (media_ctrl[p]),
      .d_a               (media_a[p]),
      .d_b               (media_b[p]),
      .d_late_a          (media_late_a[p]),
      .d_late_b          (media_late_b[p]),
      .kill_e1           (kill_e1),
      .kill_e2           (kill_e2),
      .kill_w            (kill_w),
      .pred_file         (pred_file),
      .bypass_result     (e2_result),
      .bypass_w_result   (w_result[3:2]),
      .lsu_w_data_bypass (lsu_w_data_bypass),
      .e1_write_media    (e1_write_media[p+2]),
      .e1_media_wen      (e1_media_wen[p+2]),
      .e1_dest           (e1_dest[p+2]),
      .e1_late           (e1_late[p+2]),
      .e1_mac            (e1_mac[p]),
      .e1_spush          (e1_spush[p]),
      .e1_spush_data     (e1_spush_data[p]),
      .e2_media_wen      (e2_media_wen[p+2]),
      .e2_dest           (e2_dest[p+2]),
      .e2_late           (e2_late[p+2]),
      .e2_result         (e2_result[p+2]),
      .e3_media_wen      (e3_media_wen[p+2]),
      .e3_dest           (e3_dest[p+2]),
      .e3_late           (e3_late[p+2]),
      .e3_result         (e3_result[p+2]),
      .w_media_wen       (w_media_wen[p+2]),
      .w_dest            (w_dest[p+2]),
      .w_result          (w_result[p+2]),
      .rf_write          (media_pipe_write[p]),
      .rf_data_low       (media_pipe_low[p]),
      .rf_data_high      (media_pipe_high[p])
    );
  end

  // REGISTER FILE WRITES
  // At most one integer-class media writer is in a bundle, so port 2 ORs the two integer
  // pipes, each gated by its own write flag.
  logic [31:0] media_port;

  assign irf_write_enable = int_rf_write;
  assign irf_write_addr = w_dest[1:0];
  assign irf_write_low = int_rf_low;
  assign irf_write_high = int_rf_high;

  assign media_port[31:16] = ({16{media_port_select[0][1]}} & media_port_data[0][31:16])
                           | ({16{media_port_select[1][1]}} & media_port_data[1][31:16]);
  assign media_port[15:0] = ({16{media_port_select[0][0]}} & media_port_data[0][15:0])
                          | ({16{media_port_select[1][0]}} & media_port_data[1][15:0]);
  assign mrf_write_enable = {|media_rf_write, media_pipe_write};
  assign mrf_write_addr = {w_media_wen[1] ? w_dest[1] : w_dest[0], w_dest[3], w_dest[2]};
  assign mrf_write_low = {media_port, media_pipe_low};
  assign mrf_write_high = {media_port, media_pipe_high};

endmodule
