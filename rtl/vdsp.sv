// VDSP core: four-issue VLIW media DSP with its caches, stream ports and configuration ring node.
module vdsp #(
  parameter int MEDIA_REGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_mode,
  // Scan inputs are connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  output logic [1:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awlock,
  output logic [3:0]  m_axi_awcache,
  output logic [2:0]  m_axi_awprot,
  output logic [3:0]  m_axi_awqos,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [1:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [1:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arlock,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic [3:0]  m_axi_arqos,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [1:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  input  logic        stream_in_valid,
  output logic        stream_in_ready,
  input  logic [63:0] stream_in_data,
  output logic        stream_out_valid,
  input  logic        stream_out_ready,
  output logic [63:0] stream_out_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // RESETS
  logic core_port_enable;
  logic core_rst_n;
  logic ring_port_enable;
  logic ring_rst_n;
  logic ring_rst_clk_n;                    // ring reset in the clk domain

  vdsp_core_reset u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .scan_mode   (scan_mode),
    .port_enable (core_port_enable),
    .rst_out_n   (core_rst_n)
  );

  vdsp_core_reset u_ring_reset (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .scan_mode   (scan_mode),
    .port_enable (ring_port_enable),
    .rst_out_n   (ring_rst_n)
  );

  vdsp_reset_sync u_ring_reset_clk (
    .clk       (clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_clk_n)
  );

  // SCAN
  assign scan_out = 8'd0;

  // FETCH AND EXECUTE SIGNALS
  logic         stall_counters;
  logic         stall_execute;
  logic [3:0]   fb_count;
  logic [255:0] fb_ops;
  logic [31:0]  fb_addr;
  logic [7:0]   fb_fault;
  logic [7:0]   fb_loop_last;
  logic [23:0]  fb_seq;
  logic [3:0]   al_offer;
  logic         al_load;
  logic         ex_redirect;
  logic [31:0]  ex_redirect_addr;
  logic [2:0]   ex_redirect_seq;
  logic         ex_loop_set;
  logic         ex_loop_clear;
  logic [31:0]  ex_loop_start;
  logic [7:0]   ex_loop_lines;
  logic [31:0]  ex_loop_count;

  // LSU SIGNALS
  logic         e1_mem_valid;
  logic [3:0]   e1_mem_op;
  logic         e1_mem_nx;
  logic [31:0]  e1_mem_addr;
  logic [31:0]  e1_mem_wdata;
  logic [31:0]  lsu_w_data;
  logic [31:0]  lsu_w_data_media;
  logic [31:0]  lsu_w_data_bypass;
  logic         lsu_w_fault;
  logic         lsu_w_nx;
  logic         lsu_write_error;
  logic         lsu_hold_store;
  logic         dcache_ready;
  logic         icinv_start;
  logic         icinv_req;
  logic [7:0]   icinv_set;
  logic         icinv_ack;

  // AXI SIDE SIGNALS
  logic         iread_valid;
  logic [31:0]  iread_addr;
  logic         iread_ready;
  logic         dread_valid;
  logic [31:0]  dread_addr;
  logic         dread_ready;
  logic         rsp_valid;
  logic [1:0]   rsp_id;
  logic [63:0]  rsp_data;
  logic         rsp_error;
  logic         rsp_last;
  logic         write_valid;
  logic [31:0]  write_addr;
  logic [63:0]  write_data;
  logic [7:0]   write_strb;
  logic         write_ready;
  logic         write_busy;
  logic         write_error_pulse;

  // STREAM SIGNALS
  logic         e1_pop;
  logic         e1_push;
  logic [63:0]  e1_push_data;
  logic [1:0]   sin_count;
  logic [63:0]  sin_head;
  logic [1:0]   sout_free;

  // EVENTS AND STATUS
  logic         ev_bundle;
  logic [2:0]   ev_macs;
  logic         ev_imiss;
  logic         ev_dmiss;
  logic         ring_halt;
  logic         ring_resume;
  logic         core_halted;
  logic         start_halted;
  logic         core_stopped;
  logic [3:0]   stop_cause;
  logic [31:0]  stop_addr;
  logic [3:0]   halt_cause;
  logic [31:0]  halt_addr;
  logic         halt_event;
  logic         sticky_nx;
  logic         write_error;
  logic         cfg_copy_back;
  logic [31:0]  reset_vector;

  // FRONT END
  vdsp_fetch u_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .reset_vector     (reset_vector),
    .dcache_ready     (dcache_ready),
    .halted           (core_stopped),
    .fb_count         (fb_count),
    .fb_ops           (fb_ops),
    .fb_addr          (fb_addr),
    .fb_fault         (fb_fault),
    .fb_loop_last     (fb_loop_last),
    .fb_seq           (fb_seq),
    .al_offer         (al_offer),
    .al_load          (al_load),
    .ex_redirect      (ex_redirect),
    .ex_redirect_addr (ex_redirect_addr),
    .ex_redirect_seq  (ex_redirect_seq),
    .ex_loop_set      (ex_loop_set),
    .ex_loop_clear    (ex_loop_clear),
    .ex_loop_start    (ex_loop_start),
    .ex_loop_lines    (ex_loop_lines),
    .ex_loop_count    (ex_loop_count),
    .icinv_start      (icinv_start),
    .icinv_req        (icinv_req),
    .icinv_set        (icinv_set),
    .icinv_ack        (icinv_ack),
    .ev_imiss         (ev_imiss),
    .iread_valid      (iread_valid),
    .iread_addr       (iread_addr),
    .iread_ready      (iread_ready),
    .rsp_valid        (rsp_valid),
    .rsp_id           (rsp_id),
    .rsp_data         (rsp_data),
    .rsp_error        (rsp_error),
    .rsp_last         (rsp_last)
  );

  // EXECUTE
  vdsp_exec #(
    .MEDIA_REGS (MEDIA_REGS)
  ) u_exec (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .stall            (stall_execute),
    .fb_count         (fb_count),
    .fb_ops           (fb_ops),
    .fb_addr          (fb_addr),
    .fb_fault         (fb_fault),
    .fb_loop_last     (fb_loop_last),
    .fb_seq           (fb_seq),
    .al_offer         (al_offer),
    .al_load          (al_load),
    .ex_redirect      (ex_redirect),
    .ex_redirect_addr (ex_redirect_addr),
    .ex_redirect_seq  (ex_redirect_seq),
    .ex_loop_set      (ex_loop_set),
    .ex_loop_clear    (ex_loop_clear),
    .ex_loop_start    (ex_loop_start),
    .ex_loop_lines    (ex_loop_lines),
    .ex_loop_count    (ex_loop_count),
    .e1_mem_valid     (e1_mem_valid),
    .e1_mem_op        (e1_mem_op),
    .e1_mem_nx        (e1_mem_nx),
    .e1_mem_addr      (e1_mem_addr),
    .e1_mem_wdata     (e1_mem_wdata),
    .lsu_w_data       (lsu_w_data),
    .lsu_w_data_media (lsu_w_data_media),
    .lsu_w_data_bypass(lsu_w_data_bypass),
    .lsu_w_fault      (lsu_w_fault),
    .lsu_w_nx         (lsu_w_nx),
    .lsu_write_error  (lsu_write_error),
    .lsu_hold_store   (lsu_hold_store),
    .e1_pop           (e1_pop),
    .e1_push          (e1_push),
    .e1_push_data     (e1_push_data),
    .sin_count        (sin_count),
    .sin_head         (sin_head),
    .sout_free        (sout_free),
    .ev_bundle        (ev_bundle),
    .ev_macs          (ev_macs),
    .ring_halt        (ring_halt),
    .ring_resume      (ring_resume),
    .core_halted      (core_halted),
    .start_halted     (start_halted),
    .halt_cause       (halt_cause),
    .halt_addr        (halt_addr),
    .halt_event       (halt_event),
    .sticky_nx        (sticky_nx),
    .write_error      (write_error)
  );

  // LOAD AND STORE
  vdsp_lsu u_lsu (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .cfg_copy_back     (cfg_copy_back),
    .e1_mem_valid      (e1_mem_valid),
    .e1_mem_op         (e1_mem_op),
    .e1_mem_nx         (e1_mem_nx),
    .e1_mem_addr       (e1_mem_addr),
    .e1_mem_wdata      (e1_mem_wdata),
    .stall_counters    (stall_counters),
    .stall_execute     (stall_execute),
    .lsu_w_data        (lsu_w_data),
    .lsu_w_data_media  (lsu_w_data_media),
    .lsu_w_data_bypass (lsu_w_data_bypass),
    .lsu_w_fault       (lsu_w_fault),
    .lsu_w_nx          (lsu_w_nx),
    .lsu_write_error   (lsu_write_error),
    .lsu_hold_store    (lsu_hold_store),
    .ev_dmiss          (ev_dmiss),
    .dcache_ready      (dcache_ready),
    .icinv_start       (icinv_start),
    .icinv_req         (icinv_req),
    .icinv_set         (icinv_set),
    .icinv_ack         (icinv_ack),
    .dread_valid       (dread_valid),
    .dread_addr        (dread_addr),
    .dread_ready       (dread_ready),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_data          (rsp_data),
    .rsp_error         (rsp_error),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_strb        (write_strb),
    .write_ready       (write_ready),
    .write_busy        (write_busy),
    .write_error       (write_error_pulse)
  );

  // AXI MASTER
  vdsp_axi u_axi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_enable   (core_port_enable),
    .iread_valid   (iread_valid),
    .iread_addr    (iread_addr),
    .iread_ready   (iread_ready),
    .dread_valid   (dread_valid),
    .dread_addr    (dread_addr),
    .dread_ready   (dread_ready),
    .rsp_valid     (rsp_valid),
    .rsp_id        (rsp_id),
    .rsp_data      (rsp_data),
    .rsp_error     (rsp_error),
    .rsp_last      (rsp_last),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_ready   (write_ready),
    .write_busy    (write_busy),
    .write_error   (write_error_pulse),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // STREAM PORTS
  vdsp_stream u_stream (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_enable      (core_port_enable),
    .stream_in_valid  (stream_in_valid),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (stream_out_ready),
    .stream_out_data  (stream_out_data),
    .e1_pop           (e1_pop),
    .e1_push          (e1_push),
    .e1_push_data     (e1_push_data),
    .sin_count        (sin_count),
    .sin_head         (sin_head),
    .sout_free        (sout_free)
  );

  // RING NODE
  logic        ctrl_halt;
  logic        ctrl_copy_back;
  logic        ctrl_resume;
  logic [31:2] ctrl_reset_vector;
  logic        status_request;
  logic        status_halted;
  logic [3:0]  status_cause;
  logic [31:0] status_addr;
  logic        status_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [31:0] hold_cycles;
  logic [31:0] hold_bundles;
  logic [31:0] hold_macs;
  logic [31:0] hold_imisses;
  logic [31:0] hold_dmisses;
  logic [31:0] hold_stalls;

  vdsp_ring u_ring (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (ring_rst_n),
    .port_enable       (ring_port_enable),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ctrl_halt         (ctrl_halt),
    .ctrl_copy_back    (ctrl_copy_back),
    .ctrl_resume       (ctrl_resume),
    .ctrl_reset_vector (ctrl_reset_vector),
    .core_running      (core_port_enable),
    .sticky_nx         (sticky_nx),
    .write_error       (write_error),
    .status_request    (status_request),
    .status_halted     (status_halted),
    .status_cause      (status_cause),
    .status_addr       (status_addr),
    .status_ack        (status_ack),
    .snapshot_request  (snapshot_request),
    .snapshot_ack      (snapshot_ack),
    .hold_cycles       (hold_cycles),
    .hold_bundles      (hold_bundles),
    .hold_macs         (hold_macs),
    .hold_imisses      (hold_imisses),
    .hold_dmisses      (hold_dmisses),
    .hold_stalls       (hold_stalls)
  );

  vdsp_ring_sync u_ring_sync (
    .clk               (clk),
    .ring_rst_n        (ring_rst_clk_n),
    .core_running      (core_port_enable),
    .core_halted       (core_stopped),
    .ctrl_halt         (ctrl_halt),
    .ctrl_copy_back    (ctrl_copy_back),
    .ctrl_resume       (ctrl_resume),
    .ctrl_reset_vector (ctrl_reset_vector),
    .ring_halt         (ring_halt),
    .ring_resume       (ring_resume),
    .cfg_copy_back     (cfg_copy_back),
    .reset_vector      (reset_vector)
  );

  // HALT STATUS
  // A halt taken before the first bundle reads as a ring halt at the reset vector, until a
  // bundle that was already on its way halts in D
  assign core_stopped = core_halted || start_halted;
  assign stop_cause   = start_halted && !core_halted ? vdsp_exec_pkg::CAUSE_RING : halt_cause;
  assign stop_addr    = start_halted && !core_halted ? reset_vector : halt_addr;

  // COUNTERS AND HALT STATUS
  vdsp_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_rst_n       (ring_rst_clk_n),
    .ev_bundle        (ev_bundle),
    .ev_macs          (ev_macs),
    .ev_imiss         (ev_imiss),
    .ev_dmiss         (ev_dmiss),
    .ev_stall         (stall_counters),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .hold_cycles      (hold_cycles),
    .hold_bundles     (hold_bundles),
    .hold_macs        (hold_macs),
    .hold_imisses     (hold_imisses),
    .hold_dmisses     (hold_dmisses),
    .hold_stalls      (hold_stalls),
    .core_halted      (core_stopped),
    .halt_cause       (stop_cause),
    .halt_addr        (stop_addr),
    .halt_event       (halt_event),
    .status_ack       (status_ack),
    .status_request   (status_request),
    .status_halted    (status_halted),
    .status_cause     (status_cause),
    .status_addr      (status_addr)
  );

endmodule
