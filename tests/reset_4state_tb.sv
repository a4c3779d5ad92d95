// Holds both resets with the clocks running, releases them, and flags any unknown control output.
`timescale 1ns/1ps

module reset_4state_tb;

  localparam int  ACTED_EDGES = 8;      // edges of each clock before its reset has reached the ports
  localparam real RESET_NS = 600.0;     // both resets low, 15 cfg_clk cycles
  localparam int  RUN_CYCLES = 400;     // clk cycles after the release, past the tag sweep

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #3.76 clk = ~clk;

  initial begin
    #3.3;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  // DESIGN
  // Handshake inputs are held low and every data and response input is unknown, so a
  // control output that depends on unqualified data shows up as unknown too.
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  wire  [7:0]  scan_out;

  wire  [1:0]  m_axi_awid;
  wire  [31:0] m_axi_awaddr;
  wire  [7:0]  m_axi_awlen;
  wire  [2:0]  m_axi_awsize;
  wire  [1:0]  m_axi_awburst;
  wire         m_axi_awlock;
  wire  [3:0]  m_axi_awcache;
  wire  [2:0]  m_axi_awprot;
  wire  [3:0]  m_axi_awqos;
  wire         m_axi_awvalid;
  wire  [63:0] m_axi_wdata;
  wire  [7:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire  [1:0]  m_axi_arid;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire  [2:0]  m_axi_arsize;
  wire  [1:0]  m_axi_arburst;
  wire         m_axi_arlock;
  wire  [3:0]  m_axi_arcache;
  wire  [2:0]  m_axi_arprot;
  wire  [3:0]  m_axi_arqos;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire         stream_in_ready;
  wire         stream_out_valid;
  wire  [63:0] stream_out_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  vdsp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awlock     (m_axi_awlock),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awqos      (m_axi_awqos),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (1'b0),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (1'b0),
    .m_axi_bid        (2'bxx),
    .m_axi_bresp      (2'bxx),
    .m_axi_bvalid     (1'b0),
    .m_axi_bready     (m_axi_bready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (1'b0),
    .m_axi_rid        (2'bxx),
    .m_axi_rdata      ({64{1'bx}}),
    .m_axi_rresp      (2'bxx),
    .m_axi_rlast      (1'bx),
    .m_axi_rvalid     (1'b0),
    .m_axi_rready     (m_axi_rready),
    .stream_in_valid  (1'b0),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   ({64{1'bx}}),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (1'b0),
    .stream_out_data  (stream_out_data),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'hxx),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // CHECKS
  int unknown = 0;
  int checked = 0;

  task automatic check(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    checked++;
    if ($isunknown(value & mask)) begin
      if (unknown < 20)
        $display("UNKNOWN %s = %0h at %0.2f ns, rst_n %b, cfg_rst_n %b", name, value & mask, $realtime, rst_n, cfg_rst_n);
      unknown++;
    end
  endtask

  int clk_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // Outputs are sampled mid-cycle, away from the edges that move them.
  always @(negedge clk) begin
    if (clk_edges >= ACTED_EDGES) begin
      check("m_axi_awvalid", m_axi_awvalid, 1);
      check("m_axi_awid", m_axi_awid, 2);
      check("m_axi_awaddr", m_axi_awaddr, 32);
      check("m_axi_awlen", m_axi_awlen, 8);
      check("m_axi_awsize", m_axi_awsize, 3);
      check("m_axi_awburst", m_axi_awburst, 2);
      check("m_axi_awlock", m_axi_awlock, 1);
      check("m_axi_awcache", m_axi_awcache, 4);
      check("m_axi_awprot", m_axi_awprot, 3);
      check("m_axi_awqos", m_axi_awqos, 4);
      check("m_axi_wvalid", m_axi_wvalid, 1);
      check("m_axi_wstrb", m_axi_wstrb, 8);
      check("m_axi_wlast", m_axi_wlast, 1);
      check("m_axi_bready", m_axi_bready, 1);
      check("m_axi_arvalid", m_axi_arvalid, 1);
      check("m_axi_arid", m_axi_arid, 2);
      check("m_axi_araddr", m_axi_araddr, 32);
      check("m_axi_arlen", m_axi_arlen, 8);
      check("m_axi_arsize", m_axi_arsize, 3);
      check("m_axi_arburst", m_axi_arburst, 2);
      check("m_axi_arlock", m_axi_arlock, 1);
      check("m_axi_arcache", m_axi_arcache, 4);
      check("m_axi_arprot", m_axi_arprot, 3);
      check("m_axi_arqos", m_axi_arqos, 4);
      check("m_axi_rready", m_axi_rready, 1);
      check("stream_in_ready", stream_in_ready, 1);
      check("stream_out_valid", stream_out_valid, 1);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= ACTED_EDGES)
      check("ring_out_valid", ring_out_valid, 1);
  end

  // SEQUENCE
  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown == 0 && checked > 0)
      $display("RESET PASS %0d samples", checked);
    else
      $display("RESET FAIL %0d of %0d samples unknown", unknown, checked);
    $finish;
  end

endmodule
