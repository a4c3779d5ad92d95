// AXI4 master for the instruction refill, the data refill and the write queue.
module vdsp_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // REFILL REQUESTS
  input  logic        iread_valid,
  input  logic [31:0] iread_addr,
  output logic        iread_ready,
  input  logic        dread_valid,
  input  logic [31:0] dread_addr,
  output logic        dread_ready,

  // READ DATA
  output logic        rsp_valid,
  output logic [1:0]  rsp_id,
  output logic [63:0] rsp_data,
  output logic        rsp_error,
  output logic        rsp_last,

  // WRITES
  input  logic        write_valid,
  input  logic [31:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_strb,
  output logic        write_ready,
  output logic        write_busy,   // a write is issued and has no response yet
  output logic        write_error,  // pulse per error response

  // AXI4 MASTER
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
  output logic        m_axi_rready
);

  // FIXED ATTRIBUTES
  assign m_axi_awid    = 2'd2;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;
  assign m_axi_awqos   = 4'b0000;
  assign m_axi_wlast   = 1'b1;
  assign m_axi_arsize  = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;
  assign m_axi_arqos   = 4'b0000;

  // READ ADDRESS
  // The data refill goes first because it holds the whole pipeline.
  logic ar_load;

  assign ar_load     = port_enable && !m_axi_arvalid && (dread_valid || iread_valid);
  assign dread_ready = ar_load && dread_valid;
  assign iread_ready = ar_load && !dread_valid;

  // Handshake flops are cleared by port_enable, which falls one cycle ahead of the core
  // reset, and stay low until the core reset has ended, so no transfer is accepted while
  // the logic behind the port is in reset.
  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable)
      m_axi_arvalid <= 1'b0;
    else if (!rst_n)
      m_axi_arvalid <= 1'b0;
    else if (ar_load)
      m_axi_arvalid <= 1'b1;
    else if (m_axi_arready)
      m_axi_arvalid <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arid   <= 2'd0;
      m_axi_araddr <= 32'd0;
      m_axi_arlen  <= 8'd0;
    end else if (ar_load) begin
      m_axi_arid   <= dread_valid ? 2'd1 : 2'd0;
      m_axi_araddr <= dread_valid ? {dread_addr[31:3], 3'b000} : {iread_addr[31:4], 4'b0000};
      m_axi_arlen  <= dread_valid ? 8'd0 : 8'd1;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable)
      m_axi_rready <= 1'b0;
    else
      m_axi_rready <= rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id    <= 2'd0;
      rsp_error <= 1'b0;
      rsp_last  <= 1'b0;
    end else begin
      rsp_valid <= m_axi_rready && m_axi_rvalid;
      rsp_id    <= m_axi_rid;
      rsp_error <= m_axi_rresp != 2'b00;
      rsp_last  <= m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= m_axi_rdata;
  end

  // WRITE ADDRESS AND DATA
  logic [2:0] outstanding;
  logic       write_load;
  logic       response;

  assign write_load  = port_enable && write_valid && !m_axi_awvalid && !m_axi_wvalid && outstanding != 3'd4;
  assign write_ready = write_load;
  assign write_busy  = outstanding != 3'd0;

  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else if (write_load) begin
      m_axi_awvalid <= 1'b1;
      m_axi_wvalid  <= 1'b1;
    end else begin
      if (m_axi_awready)
        m_axi_awvalid <= 1'b0;
      if (m_axi_wready)
        m_axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awaddr <= 32'd0;
      m_axi_wstrb  <= 8'd0;
      m_axi_wdata  <= 64'd0;
    end else if (write_load) begin
      m_axi_awaddr <= {write_addr[31:3], 3'b000};
      m_axi_wstrb  <= write_strb;
      m_axi_wdata  <= write_data;
    end
  end

  // WRITE RESPONSE
  // Every write uses ID 2, so the response ID is not looked at.
  logic bvalid_q;
  logic berror_q;

  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable)
      m_axi_bready <= 1'b0;
    else
      m_axi_bready <= rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end else begin
      bvalid_q <= m_axi_bready && m_axi_bvalid;
      berror_q <= m_axi_bresp != 2'b00;
    end
  end

  // A response with nothing outstanding belongs to a transfer from before a reset and is dropped
  assign response    = bvalid_q && outstanding != 3'd0;
  assign write_error = response && berror_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= 3'd0;
    else if (write_load && !response)
      outstanding <= outstanding + 3'd1;
    else if (!write_load && response)
      outstanding <= outstanding - 3'd1;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] unused_bits;
  // verilator lint_on UNUSEDSIGNAL
  assign unused_bits = {m_axi_bid, iread_addr[3:0], dread_addr[2:0], write_addr[2:0]};

endmodule
