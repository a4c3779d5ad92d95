module vdsp_tb;

  // RING REGISTERS AND CODES
  localparam logic [7:0]  NODE = 8'h5D;
  localparam logic [6:0]  REG_ID = 7'h00;
  localparam logic [6:0]  REG_CTRL = 7'h01;
  localparam logic [6:0]  REG_RESET_VECTOR = 7'h02;
  localparam logic [6:0]  REG_STATUS = 7'h03;
  localparam logic [6:0]  REG_HALT_ADDR = 7'h04;
  localparam logic [6:0]  REG_SNAPSHOT = 7'h05;
  localparam logic [6:0]  REG_CYCLES = 7'h06;
  localparam logic [6:0]  REG_BUNDLES = 7'h07;
  localparam logic [6:0]  REG_MACS = 7'h08;
  localparam logic [6:0]  REG_IMISSES = 7'h09;
  localparam logic [6:0]  REG_DMISSES = 7'h0A;
  localparam logic [6:0]  REG_STALLS = 7'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5644_5350;

  localparam logic [3:0] CAUSE_HALT_OP = 4'd1;
  localparam logic [3:0] CAUSE_RING = 4'd6;

  localparam int CORE_RESET_EDGES = 10;
  localparam int RING_RESET_EDGES = 8;
  localparam int FIRST_FRAME_EDGES = 2;    // falling cfg_clk edges after the release, so that byte 0 is sampled at edge R+3
  localparam int SWEEP_EDGES = 258;        // no AXI request before edge R+2 plus 256
  localparam int HALT_LIMIT = 60000;       // clk cycles a case may run
  localparam int MISS_LIMIT = 40;
  localparam int WORKLOAD_GOAL = 4000;
  localparam int WINDOW_MIN = 256;

  // CLOCKS
  real  period_ns = 7.52;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts out of phase, since the two are asynchronous.
  initial begin
    #3.3;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  logic [1:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awlock;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic [3:0]  m_axi_awqos;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [1:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [1:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arlock;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic [3:0]  m_axi_arqos;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [1:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  logic        stream_in_valid;
  logic        stream_in_ready;
  logic [63:0] stream_in_data;
  logic        stream_out_valid;
  logic        stream_out_ready;
  logic [63:0] stream_out_data;

  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  vdsp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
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
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .stream_in_valid  (stream_in_valid),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (stream_out_ready),
    .stream_out_data  (stream_out_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // MEMORY, STREAMS AND RING
  axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  stream_source u_source (
    .clk   (clk),
    .valid (stream_in_valid),
    .data  (stream_in_data),
    .ready (stream_in_ready)
  );

  stream_sink u_sink (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (stream_out_valid),
    .data  (stream_out_data),
    .ready (stream_out_ready)
  );

  ring_driver u_ring (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // MISSES AND VERDICT
  string  test = "";
  int     miss_count = 0;
  longint cycle = 0;

  function automatic int total_misses();
    return miss_count + u_memory.miss_count + u_sink.miss_count + u_ring.miss_count;
  endfunction

  function automatic void miss(input string text);
    miss_count++;
    $display("MISS cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    int misses;
    misses = total_misses();
    $display("run %s: %0d clk cycles, %0d ring frames, %0d misses", test, cycle, u_ring.frame_count, misses);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses in run %s", misses, test);
    $finish;
  endtask

  // Stops early once a broken design has shown enough.
  always @(posedge clk)
    if (total_misses() >= MISS_LIMIT) begin
      $display("stopping after %0d misses", MISS_LIMIT);
      finish_run();
    end

  // WATCHDOG
  initial begin
    #(3_000_000.0);
    miss("watchdog: the run took more than 3 ms of simulated time, expected far less");
    finish_run();
  end

  // PORTS AROUND A CORE RESET
  // Edge 1 is the first rising edge with rst_n low and edge R the first with it
  // high again. Handshakes are low from edge 3 of the reset through edge R+2.
  // With scan_mode high the reset acts straight from the pin instead, so the
  // handshakes are low from edge 1 and stream_in_ready is up by edge R+2.
  int   core_reset_edges = 0;
  int   core_running_edges = 0;
  logic core_armed = 1'b0;

  function automatic string core_edge_name();
    return rst_n ? $sformatf("edge R+%0d", core_running_edges) : $sformatf("edge %0d of the core reset", core_reset_edges + 1);
  endfunction

  always @(posedge clk) begin
    logic closed;
    int   sweep_edges;
    cycle++;
    if (scan_mode)
      closed = !rst_n;
    else
      closed = rst_n ? core_running_edges < 3 : core_reset_edges >= 2;
    sweep_edges = scan_mode ? 256 : SWEEP_EDGES;
    if (core_armed && closed) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_rready)
        miss($sformatf("AXI handshake high at %s (arvalid %b awvalid %b wvalid %b bready %b rready %b), expected all low",
                       core_edge_name(), m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_rready));
      if (stream_in_ready || stream_out_valid)
        miss($sformatf("stream handshake high at %s (stream_in_ready %b stream_out_valid %b), expected low",
                       core_edge_name(), stream_in_ready, stream_out_valid));
    end
    if (core_armed && rst_n && core_running_edges == (scan_mode ? 2 : 4) && !stream_in_ready)
      miss($sformatf("stream_in_ready low at %s%s, expected high with the buffer empty", core_edge_name(),
                     scan_mode ? " in scan mode" : ""));
    if (core_armed && rst_n && core_running_edges < sweep_edges && (m_axi_arvalid || m_axi_awvalid))
      miss($sformatf("AXI request at %s, expected none until the tag sweep of 256 cycles ends", core_edge_name()));

    // Fixed AXI fields hold their values in every cycle outside the reset.
    if (core_armed && rst_n && core_running_edges >= 3 &&
        ({m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos, m_axi_wlast}
           !== {2'd2, 8'd0, 3'd3, 2'b01, 1'b0, 4'b0011, 3'd0, 4'd0, 1'b1} ||
         {m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos}
           !== {3'd3, 2'b01, 1'b0, 4'b0011, 3'd0, 4'd0}))
      miss($sformatf("fixed AXI fields at %s: aw id %0d len %0d size %0d burst %0d lock %0d cache %h prot %0d qos %0d wlast %0d, ar size %0d burst %0d lock %0d cache %h prot %0d qos %0d",
                     core_edge_name(), m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
                     m_axi_awprot, m_axi_awqos, m_axi_wlast, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
                     m_axi_arprot, m_axi_arqos));

    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_running_edges = rst_n ? core_running_edges + 1 : 0;
    if (core_reset_edges >= 2)
      core_armed = 1'b1;
  end

  // OPERATION ENCODING
  localparam logic [31:0] LAST = 32'h8000_0000;

  localparam int NOP = 'h00;
  localparam int ADDI = 'h02;
  localparam int LW = 'h0D;
  localparam int SW = 'h13;
  localparam int BEQ = 'h15;
  localparam int JAL = 'h1B;
  localparam int JALR = 'h1C;
  localparam int MTM = 'h1E;
  localparam int SPOP = 'h20;
  localparam int LOOP = 'h21;
  localparam int ICINV = 'h22;
  localparam int DCWBI = 'h23;
  localparam int HALT = 'h25;
  localparam int SUBH = 'h27;
  localparam int MMOV = 'h2F;
  localparam int MAC = 'h2B;
  localparam int ACLR = 'h2C;
  localparam int SPUSH = 'h2E;

  function automatic logic [31:0] i_op(input int opcode, input int rd, input int rs1, input int imm);
    return {4'b0, 6'(opcode), 5'(rd), 5'(rs1), 12'(imm)};
  endfunction

  function automatic logic [31:0] l_op(input int opcode, input int rd, input int rs1, input int nx, input int imm);
    return {4'b0, 6'(opcode), 5'(rd), 5'(rs1), 1'(nx), 11'(imm)};
  endfunction

  function automatic logic [31:0] s_op(input int opcode, input int data, input int base, input int imm);
    return {4'b0, 6'(opcode), 5'(data), 5'(base), 12'(imm)};
  endfunction

  function automatic logic [31:0] lui_op(input int rd, input logic [19:0] imm);
    return {4'b0011, 1'b0, 5'(rd), imm};
  endfunction

  function automatic logic [31:0] auipc_op(input int rd, input logic [19:0] imm);
    return {4'b0011, 1'b1, 5'(rd), imm};
  endfunction

  function automatic logic [31:0] jal_op(input int rd, input int offset);
    return {4'b0, 6'(JAL), 5'(rd), 17'(offset / 4)};
  endfunction

  function automatic logic [31:0] m_op(input int opcode, input int md, input int ma, input int mb);
    return {4'b0, 6'(opcode), 5'(md), 5'(ma), 5'(mb), 7'b0};
  endfunction

  function automatic logic [31:0] mac_op(input int acc, input int ma, input int mb);
    return {4'b0, 6'(MAC), 3'(acc), 2'b0, 5'(ma), 5'(mb), 7'b0};
  endfunction

  function automatic logic [31:0] aclr_op(input int acc);
    return {4'b0, 6'(ACLR), 3'(acc), 19'b0};
  endfunction

  // PROGRAM WRITER
  int asm_pc = 0;

  function automatic void poke(input logic [31:0] addr, input logic [31:0] value);
    u_memory.words[addr[15:3]][32 * addr[2] +: 32] = value;
  endfunction

  function automatic logic [31:0] peek(input logic [31:0] addr);
    return u_memory.words[addr[15:3]][32 * addr[2] +: 32];
  endfunction

  function automatic void emit(input logic [31:0] op);
    poke(asm_pc, op);
    asm_pc += 4;
  endfunction

  function automatic void emit_line_start();
    while (asm_pc % 16 != 0)
      emit(LAST | i_op(NOP, 0, 0, 0));
  endfunction

  function automatic void emit_li(input int rd, input logic [31:0] value);
    logic [31:0] upper;
    upper = (value + 32'h800) >> 12;
    if ($signed(value) >= -2048 && $signed(value) < 2048) begin
      emit(LAST | i_op(ADDI, rd, 0, value));
    end else begin
      emit(LAST | lui_op(rd, upper[19:0]));
      if (value[11:0] != 12'h0)
        emit(LAST | i_op(ADDI, rd, rd, value[11:0]));
    end
  endfunction

  // Pushes {value, value} to stream out through x14 and m15.
  function automatic void emit_marker(input int value);
    emit_li(14, value);
    emit(LAST | i_op(MTM, 15, 14, 0));
    emit(LAST | m_op(SPUSH, 0, 15, 15));
  endfunction

  function automatic void clear_memory();
    for (int i = 0; i < 8192; i++)
      u_memory.words[i] = 64'h0;
  endfunction

  // RING ACCESS
  task automatic ring_read(input logic [6:0] register, output logic [31:0] value);
    int bytes;
    u_ring.transact(NODE, 1'b0, register, 32'h0, value, bytes);
    if (bytes != 6)
      miss($sformatf("read of ring register %0h: %0d of 6 bytes came back", register, bytes));
  endtask

  task automatic ring_write(input logic [6:0] register, input logic [31:0] value);
    logic [31:0] echo;
    int          bytes;
    u_ring.transact(NODE, 1'b1, register, value, echo, bytes);
    if (bytes != 6)
      miss($sformatf("write of ring register %0h: %0d of 6 bytes came back", register, bytes));
  endtask

  task automatic ring_expect(input logic [6:0] register, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(register, value);
    if (value !== expected)
      miss($sformatf("%s: ring register %0h reads %h, expected %h", what, register, value, expected));
  endtask

  // Waits until a requested snapshot is held.
  task automatic wait_snapshot_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (!status[10] && polls < 20);
    if (!status[10])
      miss("snapshot ready never rose after a snapshot request");
  endtask

  task automatic snapshot(output logic [31:0] counters [0:5]);
    ring_write(REG_SNAPSHOT, 32'h0);
    wait_snapshot_ready();
    for (int i = 0; i < 6; i++)
      ring_read(REG_CYCLES + 7'(i), counters[i]);
  endtask

  task automatic settle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CORE RESET
  // Reset pins change on the falling edge, away from the edge that samples them.
  task automatic enter_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
  endtask

  task automatic leave_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Sets the cache mode and reset vector while the core is held in reset.
  task automatic configure_core(input logic copy_back, input logic [31:0] reset_vector);
    logic [31:0] status;
    u_memory.copy_back = copy_back;
    ring_write(REG_CTRL, {30'h0, copy_back, 1'b0});
    ring_expect(REG_CTRL, {30'h0, copy_back, 1'b0}, "cache mode before the case");
    ring_write(REG_RESET_VECTOR, reset_vector);
    ring_read(REG_STATUS, status);
    if (!status[11])
      miss($sformatf("STATUS %h does not show the core in reset", status));
  endtask

  // Polls STATUS until the core halts. Returns the STATUS value.
  task automatic wait_for_halt(input string what, input int limit, output logic [31:0] status);
    longint start;
    start = cycle;
    status = 32'h0;
    while (cycle - start < limit) begin
      ring_read(REG_STATUS, status);
      if (status[0] && !status[11])
        return;
    end
    miss($sformatf("%s: no halt within %0d cycles, STATUS %h", what, limit, status));
  endtask

  // Waits until the memory port is quiet and stream out has delivered what is expected.
  task automatic settle(input int words_expected);
    int waited;
    waited = 0;
    while ((u_memory.idle_cycles < 16 || u_sink.count < words_expected) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // CASE FILES
  localparam string CASE_DIR = "tests/cases/";
  localparam string CASE_LIST = "tb/cases.list";

  string       case_names [$];
  logic [31:0] expect_addr [$];
  logic [31:0] expect_word [$];
  logic [63:0] expect_out [$];
  logic [3:0]  expect_cause;
  logic [31:0] expect_halt_addr;
  logic [1:0]  expect_flags;
  logic        case_copy_back;

  function automatic logic starts_with(input string text, input string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  // Collects the case names of a run from the case index.
  task automatic find_cases(input string run);
    int    fd;
    string line;
    string name;
    case_names.delete();
    fd = $fopen(CASE_LIST, "r");
    if (fd == 0) begin
      miss($sformatf("case index %s cannot be opened", CASE_LIST));
      return;
    end
    while ($fgets(line, fd)) begin
      name = trim(line);
      if (name.len() != 0 && (name == run || starts_with(name, {run, "_"})))
        case_names.push_back(name);
    end
    $fclose(fd);
  endtask

  // Loads image, stream input and expectations of one case. Returns 0 if a file is missing or unreadable.
  task automatic load_case(input string name, output logic loaded);
    int          fd;
    int          count;
    string       line;
    string       text;
    logic [31:0] first;
    logic [63:0] second;
    logic        have_cause;
    logic        have_flags;
    logic        have_mode;

    loaded = 1'b0;
    expect_addr.delete();
    expect_word.delete();
    expect_out.delete();
    have_cause = 1'b0;
    have_flags = 1'b0;
    have_mode = 1'b0;

    // Image
    fd = $fopen({CASE_DIR, name, ".mem"}, "r");
    if (fd == 0) begin
      miss($sformatf("case %s: %s.mem cannot be opened", name, name));
      return;
    end
    $fclose(fd);
    clear_memory();
    $readmemh({CASE_DIR, name, ".mem"}, u_memory.words);

    // Stream input
    fd = $fopen({CASE_DIR, name, ".sin"}, "r");
    if (fd == 0) begin
      miss($sformatf("case %s: %s.sin cannot be opened", name, name));
      return;
    end
    u_source.flush();
    while ($fgets(line, fd)) begin
      text = trim(line);
      if (text.len() == 0 || starts_with(text, "//"))
        continue;
      if ($sscanf(text, "%h", second) != 1) begin
        miss($sformatf("case %s: unreadable stream input line '%s'", name, text));
        $fclose(fd);
        return;
      end
      u_source.words[u_source.count] = second;
      u_source.count++;
    end
    $fclose(fd);

    // Expectations
    fd = $fopen({CASE_DIR, name, ".exp"}, "r");
    if (fd == 0) begin
      miss($sformatf("case %s: %s.exp cannot be opened", name, name));
      return;
    end
    while ($fgets(line, fd)) begin
      text = trim(line);
      if (text.len() == 0 || starts_with(text, "//"))
        continue;
      count = -1;
      case (text[0])
        "m": begin
          count = $sscanf(text, "m %h %h", first, second);
          if (count == 2) begin
            expect_addr.push_back(first);
            expect_word.push_back(second[31:0]);
          end
        end
        "o": begin
          count = $sscanf(text, "o %h", second) + 1;
          if (count == 2)
            expect_out.push_back(second);
        end
        "h": begin
          count = $sscanf(text, "h %h %h", first, second);
          expect_cause = first[3:0];
          expect_halt_addr = second[31:0];
          have_cause = 1'b1;
        end
        "s": begin
          count = $sscanf(text, "s %h", first) + 1;
          expect_flags = first[1:0];
          have_flags = 1'b1;
        end
        "c": begin
          count = $sscanf(text, "c %h", first) + 1;
          case_copy_back = first[0];
          have_mode = 1'b1;
        end
        default: count = -1;
      endcase
      if (count != 2) begin
        miss($sformatf("case %s: unreadable expectation line '%s'", name, text));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    if (!have_cause || !have_flags || !have_mode) begin
      miss($sformatf("case %s: the expectations lack an h, s or c line", name));
      return;
    end
    loaded = 1'b1;
  endtask

  // Checks what a halted case left behind against its expectations.
  task automatic check_case(input string name);
    logic [31:0] status;
    logic [31:0] halt_addr;
    logic [31:0] word;
    int          wrong;

    settle(expect_out.size());
    ring_read(REG_STATUS, status);
    ring_read(REG_HALT_ADDR, halt_addr);

    if (status[7:4] !== expect_cause || halt_addr !== expect_halt_addr)
      miss($sformatf("case %s: halt cause %0d at %h, expected cause %0d at %h", name, status[7:4], halt_addr, expect_cause, expect_halt_addr));
    if (status[9:8] !== expect_flags)
      miss($sformatf("case %s: flags {write error, NX} %b, expected %b", name, status[9:8], expect_flags));
    if (status[11:10] !== 2'b01)
      miss($sformatf("case %s: STATUS %h after the halt, expected snapshot ready and the core out of reset", name, status));

    if (u_sink.count != expect_out.size())
      miss($sformatf("case %s: %0d stream words out, expected %0d", name, u_sink.count, expect_out.size()));

    wrong = 0;
    foreach (expect_addr[i]) begin
      word = peek(expect_addr[i]);
      if (word !== expect_word[i]) begin
        wrong++;
        if (wrong <= 8)
          miss($sformatf("case %s: memory word at %h is %h, expected %h", name, expect_addr[i], word, expect_word[i]));
      end
    end
    if (wrong > 8)
      miss($sformatf("case %s: %0d memory words differ in all", name, wrong));
  endtask

  // Starts one case from a core reset.
  longint case_start = 0;
  logic   case_loaded = 1'b0;

  task automatic start_case(input string name);
    enter_core_reset();
    u_sink.clear();
    load_case(name, case_loaded);
    if (!case_loaded)
      return;
    foreach (expect_out[i])
      u_sink.expected[i] = expect_out[i];
    u_sink.expected_count = expect_out.size();
    configure_core(case_copy_back, 32'h0);
    case_start = cycle;
    leave_core_reset();
  endtask

  task automatic finish_case(input string name);
    logic [31:0] status;
    if (!case_loaded)
      return;
    wait_for_halt(name, HALT_LIMIT, status);
    check_case(name);
    $display("case %s: %0d cycles, %0d stream words, %0d memory words checked",
             name, cycle - case_start, u_sink.count, expect_addr.size());
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case(name);
  endtask

  task automatic run_cases(input string run);
    find_cases(run);
    if (case_names.size() == 0)
      miss($sformatf("no cases of run %s in %s", run, CASE_LIST));
    foreach (case_names[i])
      run_case(case_names[i]);
  endtask

  // COUNTER WINDOWS
  // Snapshots the counters `lead` cycles after stream word `marker` has come
  // out, and again `delay` cycles later, before word marker + 1 comes out. The
  // lead keeps the cold first pass of the loop out of the window.
  task automatic counter_window(input string what, input int marker, input int lead, input int delay,
                                output logic [31:0] cycles, output logic [31:0] bundles, output logic [31:0] macs,
                                output longint opened_ns, output longint closed_ns);
    logic [31:0] earlier [0:3];
    logic [31:0] later [0:3];
    longint      start;

    cycles = 0;
    bundles = 0;
    macs = 0;
    opened_ns = 0;
    closed_ns = 0;
    start = cycle;
    while (u_sink.count <= marker && cycle - start < HALT_LIMIT)
      @(posedge clk);
    if (u_sink.count <= marker) begin
      miss($sformatf("%s: stream word %0d never came out", what, marker));
      return;
    end
    settle_cycles(lead);
    ring_write(REG_SNAPSHOT, 32'h0);
    opened_ns = longint'($realtime);
    wait_snapshot_ready();
    for (int i = 0; i < 4; i++)
      ring_read(REG_CYCLES + 7'(i), earlier[i]);
    settle_cycles(delay);
    ring_write(REG_SNAPSHOT, 32'h0);
    closed_ns = longint'($realtime);
    if (u_sink.count > marker + 1)
      miss($sformatf("%s: stream word %0d came out before the second snapshot, so the window is not inside the loop", what, marker + 1));
    wait_snapshot_ready();
    for (int i = 0; i < 4; i++)
      ring_read(REG_CYCLES + 7'(i), later[i]);
    cycles = later[0] - earlier[0];
    bundles = later[1] - earlier[1];
    macs = later[2] - earlier[2];
    if (cycles < WINDOW_MIN)
      miss($sformatf("%s: window of %0d cycles, expected at least %0d", what, cycles, WINDOW_MIN));
    if (later[3] != earlier[3])
      miss($sformatf("%s: %0d instruction refills inside the window, expected a warm loop", what, later[3] - earlier[3]));
  endtask

  // POWER-ON
  task automatic power_on();
    logic [31:0] status;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RING_RESET_EDGES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);
    ring_expect(REG_ID, ID_VALUE, "ID after power-on");
  endtask

  // RUN SETTINGS
  task automatic configure_run(input string run);
    u_memory.read_latency = 4;
    u_memory.write_latency = 2;
    u_memory.ready_percent = 100;
    u_memory.response_percent = 100;
    u_memory.aw_hold_cycles = 0;
    u_memory.w_hold_cycles = 0;
    u_memory.reorder = 1'b0;
    u_memory.late_writes = 1'b0;
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    case (run)
      "workload": begin
        u_memory.read_latency = 2;
      end
      "integer", "illegal": begin
        u_memory.read_latency = 3;
        u_memory.ready_percent = 90;
      end
      "loop", "media": begin
        u_memory.read_latency = 6;
        u_memory.ready_percent = 80;
        u_memory.response_percent = 80;
      end
      "writethrough": begin
        u_memory.write_latency = 30;
        u_memory.aw_hold_cycles = 3;
        u_memory.w_hold_cycles = 5;
        u_memory.ready_percent = 70;
        u_memory.late_writes = 1'b1;
      end
      "copyback": begin
        u_memory.read_latency = 8;
        u_memory.write_latency = 6;
        u_memory.ready_percent = 60;
        u_memory.response_percent = 70;
        u_memory.reorder = 1'b1;
        u_memory.late_writes = 1'b1;
      end
      "faults": begin
        u_memory.read_latency = 5;
        u_memory.write_latency = 4;
        u_memory.ready_percent = 90;
        u_memory.reorder = 1'b1;
      end
      "stream": begin
        u_source.gap_percent = 30;
        u_sink.ready_percent = 40;
      end
      "reset_core", "reset_ring": begin
        u_memory.read_latency = 10;
        u_memory.write_latency = 12;
        u_memory.ready_percent = 70;
        u_memory.response_percent = 80;
        u_memory.aw_hold_cycles = 2;
        u_memory.reorder = 1'b1;
        u_source.gap_percent = 20;
        u_sink.ready_percent = 60;
      end
      default: ;
    endcase
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("run %s at clk period %0.3f ns", test, period_ns);
    configure_run(test);
    power_on();
    case (test)
      "integer", "writethrough", "faults", "illegal", "stream":
        run_cases(test);
      "copyback":
        run_copyback();
      "loop":
        run_loop();
      "workload":
        run_workload();
      "media":
        run_media();
      "reset_core":
        run_reset_core();
      "reset_ring":
        run_reset_ring();
      "ring":
        run_ring();
      default:
        miss($sformatf("unknown run '%s'", test));
    endcase
    finish_run();
  end

  // RUN BODIES
  // WORKLOAD
  task automatic run_workload();
    logic [31:0] cycles;
    logic [31:0] bundles;
    logic [31:0] macs;
    longint      figure;
    longint      opened_ns;
    longint      closed_ns;

    find_cases("workload");
    if (case_names.size() == 0)
      miss($sformatf("no cases of run workload in %s", CASE_LIST));
    foreach (case_names[i]) begin
      start_case(case_names[i]);
      if (!case_loaded)
        continue;
      counter_window(case_names[i], 0, 400, 40, cycles, bundles, macs, opened_ns, closed_ns);
      figure = cycles == 0 ? 0 : longint'(macs) * 1000 / longint'(cycles);
      $display("case %s: window of %0d cycles, %0d bundles, %0d multiply-accumulates", case_names[i], cycles, bundles, macs);
      // The window also bounds the activity for the power figure.
      if (i == 0) begin
        $display("FIGURE macs_per_kcycle %0d", figure);
        $display("FIGURE window_start_ns %0d", opened_ns);
        $display("FIGURE window_end_ns %0d", closed_ns);
      end
      if (figure < WORKLOAD_GOAL)
        miss($sformatf("case %s: %0d multiply-accumulates per 1000 cycles, expected at least %0d", case_names[i], figure, WORKLOAD_GOAL));
      finish_case(case_names[i]);
    end
  endtask

  // LOOPS
  // Besides the model cases, an ICINV closes a loop body. The next bundle after
  // it is the loop start while iterations remain, and it is fetched again.
  task automatic run_loop();
    logic [31:0] halt_addr;
    logic [31:0] status;

    run_cases("loop");

    enter_core_reset();
    clear_memory();
    u_source.flush();
    asm_pc = 0;
    emit(LAST | i_op(ADDI, 1, 0, 0));
    emit(LAST | i_op(ADDI, 2, 0, 3));
    emit(LAST | i_op(LOOP, 0, 2, 1));
    emit_line_start();
    emit(LAST | i_op(ADDI, 1, 1, 1));
    emit(LAST | i_op(MTM, 1, 1, 0));
    emit(LAST | m_op(SPUSH, 0, 1, 1));
    emit(LAST | i_op(ICINV, 0, 0, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_sink.clear();
    for (int i = 0; i < 3; i++)
      u_sink.expected[i] = {32'(i + 1), 32'(i + 1)};
    u_sink.expected_count = 3;
    configure_core(1'b0, 32'h0);
    leave_core_reset();
    wait_for_halt("ICINV closing a loop body", HALT_LIMIT, status);
    settle(3);
    expect_status_halt("ICINV closing a loop body", CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 3)
      miss($sformatf("ICINV closing a loop body: %0d stream words, expected one from each of 3 iterations", u_sink.count));

    run_high_addresses();
  endtask

  // HIGH ADDRESSES
  // Code just below 2^k for every k from 16 to 32, with the bits above k clear
  // or in either alternating pattern, so that the fetch, operation address,
  // loop and branch adders carry through every upper address bit. Such
  // code aliases the top of the 64 KB test memory, so the error region there is
  // turned off for this test. The program itself starts at a reset vector with
  // the upper half set. Each landing takes its own address with AUIPC, and a
  // shared routine stores x6 and x10.
  localparam logic [31:0] HIGH_VECTOR = 32'hFFFF_3FFC;
  localparam logic [31:0] HIGH_RESULTS = 32'h0000_6000;
  localparam int HIGH_KINDS = 4;

  task automatic run_high_addresses();
    logic [31:0] expected [$];
    logic [31:0] top;
    logic [31:0] origin;
    logic [31:0] halt_addr;
    logic [31:0] status;
    int          wrong;

    enter_core_reset();
    clear_memory();
    u_source.flush();
    u_memory.error_region_on = 1'b0;

    // Landings below 2^k + 0x40 and the routine that stores and returns through x9
    asm_pc = 'h0;
    emit(auipc_op(6, 0));
    emit(LAST | jal_op(10, 'h100 - 'h4));
    for (int kind = 1; kind < HIGH_KINDS; kind++) begin
      asm_pc = 'h10 * kind;
      emit(LAST | auipc_op(6, 0));
      emit(LAST | jal_op(0, 'h100 - asm_pc));
    end
    asm_pc = 'h100;
    emit(LAST | s_op(SW, 6, 7, 0));
    emit(LAST | s_op(SW, 10, 7, 4));
    emit(LAST | i_op(ADDI, 7, 7, 8));
    emit(LAST | i_op(JALR, 0, 9, 0));

    // A bundle across 2^k, LOOP of count 0 from I1 and from I0, and a taken branch
    asm_pc = 'hFFF8;
    emit(m_op(MMOV, 1, 1, 0));
    emit(m_op(MMOV, 2, 2, 0));
    asm_pc = 'hFFB0;
    emit(i_op(NOP, 0, 0, 0));
    emit(LAST | i_op(LOOP, 0, 5, 5));
    asm_pc = 'hFFC0;
    emit(LAST | i_op(LOOP, 0, 5, 5));
    asm_pc = 'hFFD0;
    emit(LAST | i_op(BEQ, 0, 0, 'h60 / 4));

    asm_pc = HIGH_VECTOR[15:0];
    emit(LAST | auipc_op(6, 0));
    emit_li(7, HIGH_RESULTS);
    emit(LAST | i_op(ADDI, 5, 0, 0));
    emit(LAST | i_op(ADDI, 10, 0, 0));
    emit(LAST | s_op(SW, 6, 7, 0));
    emit(LAST | i_op(ADDI, 7, 7, 8));
    expected.push_back(HIGH_VECTOR);
    expected.push_back(32'h0);
    for (int k = 16; k <= 32; k++)
      for (int kind = 0; kind < HIGH_KINDS * 3; kind++) begin
        top = k == 32 ? 32'h0 : 32'h1 << k;
        if (k < 31 && kind >= HIGH_KINDS)
          top |= (kind < 2 * HIGH_KINDS ? 32'hAAAA_AAAA : 32'h5555_5555) & ~((32'h2 << k) - 32'h1);
        else if (kind >= HIGH_KINDS)
          continue;
        origin = top - 32'h1_0000 + (kind % HIGH_KINDS == 0 ? 32'hFFF8 : 32'hFFA0 + 32'h10 * (kind % HIGH_KINDS));
        emit_li(1, origin);
        emit(LAST | i_op(JALR, 9, 1, 0));
        emit(LAST | i_op(ADDI, 10, 0, 0));
        expected.push_back(top + 32'h10 * (kind % HIGH_KINDS));
        expected.push_back(kind % HIGH_KINDS == 0 ? top + 32'h8 : 32'h0);
      end
    halt_addr = HIGH_VECTOR + (asm_pc - HIGH_VECTOR[15:0]);
    emit(LAST | i_op(HALT, 0, 0, 0));

    u_sink.clear();
    configure_core(1'b0, HIGH_VECTOR);
    leave_core_reset();
    wait_for_halt("code at high addresses", HALT_LIMIT, status);
    settle(0);
    expect_status_halt("code at high addresses", CAUSE_HALT_OP, halt_addr);
    wrong = 0;
    foreach (expected[i])
      if (peek(HIGH_RESULTS + 4 * i) !== expected[i]) begin
        wrong++;
        if (wrong <= 8)
          miss($sformatf("code at high addresses: word %0d stored %h, expected %h", i, peek(HIGH_RESULTS + 4 * i), expected[i]));
      end
    $display("code at high addresses: %0d words checked", expected.size());
    u_memory.error_region_on = 1'b1;
  endtask

  // CACHE MODE CHANGED WHILE HALTED
  // Write-through stores fill the write queue behind a slow write channel, the
  // core halts, and the ring sets copy-back and resumes it before the queue has
  // drained. Two stores then dirty both ways of a set, and a load to a third
  // line of that set must write a victim back behind the queued stores.
  task automatic run_copyback();
    logic [31:0] halt_addr;
    logic [31:0] first_halt;
    logic [31:0] status;
    logic [31:0] loaded;
    logic [31:0] sets [3];
    int          latency;

    run_cases("copyback");

    enter_core_reset();
    clear_memory();
    u_source.flush();
    sets = '{32'h4100, 32'h4900, 32'h5100};
    foreach (sets[i])
      poke(sets[i], 32'h5E7_0000 + i);
    asm_pc = 0;
    emit_li(29, sets[0]);
    emit_li(28, sets[1]);
    emit_li(27, sets[2]);
    emit_li(26, 32'h6000);
    emit_li(10, 32'h0C0B_0000);
    emit(LAST | l_op(LW, 1, 29, 0, 0));
    emit(LAST | l_op(LW, 1, 28, 0, 0));
    for (int i = 0; i < 8; i++) begin
      emit(s_op(SW, 10, 26, 8 * i));
      emit(LAST | i_op(ADDI, 10, 10, 1));
    end
    first_halt = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    emit(LAST | s_op(SW, 10, 29, 0));
    emit(LAST | s_op(SW, 10, 28, 4));
    emit(LAST | l_op(LW, 2, 27, 0, 0));
    emit(LAST | s_op(SW, 2, 26, 'h100));
    emit(LAST | i_op(DCWBI, 0, 29, 0));
    emit(LAST | i_op(DCWBI, 0, 28, 0));
    emit(LAST | i_op(DCWBI, 0, 26, 'h100));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));

    latency = u_memory.write_latency;
    u_memory.write_latency = 800;
    u_memory.mode_change = 1'b1;
    u_sink.clear();
    configure_core(1'b0, 32'h0);
    leave_core_reset();
    wait_for_halt("mode change: write-through part", HALT_LIMIT, status);
    expect_status_halt("mode change: write-through part", CAUSE_HALT_OP, first_halt);
    if (u_memory.writes_outstanding == 0)
      miss("mode change: the write-through stores had drained before the halt, so the queue case was not reached");
    ring_write(REG_CTRL, 32'h0000_0002);
    ring_write(REG_CTRL, 32'h0000_0006);
    u_memory.write_latency = latency;
    wait_for_halt("mode change: copy-back part", HALT_LIMIT, status);
    settle(0);
    expect_status_halt("mode change: copy-back part", CAUSE_HALT_OP, halt_addr);
    loaded = peek(32'h6100);
    if (loaded !== 32'h5E7_0002)
      miss($sformatf("mode change: load behind the write-back read %h, expected %h", loaded, 32'h5E7_0002));
    for (int i = 0; i < 8; i++)
      if (peek(32'h6000 + 8 * i) !== 32'h0C0B_0000 + i)
        miss($sformatf("mode change: write-through store %0d left %h, expected %h", i, peek(32'h6000 + 8 * i), 32'h0C0B_0000 + i));
    if (peek(sets[0]) !== 32'h0C0B_0008 || peek(sets[1] + 4) !== 32'h0C0B_0008)
      miss($sformatf("mode change: copy-back lines hold %h and %h, expected both %h",
                     peek(sets[0]), peek(sets[1] + 4), 32'h0C0B_0008));
    u_memory.mode_change = 1'b0;
    ring_write(REG_CTRL, 32'h0);
  endtask

  // MEDIA LATENCIES
  // Each latency case repeats a chain of dependent operations in a loop between
  // two marker words. Bundles per step is how many bundles one step of the chain
  // takes, so cycles per step = cycles * bundles per step / bundles.
  task automatic latency_limits(input string name, output int bundles_per_step, output int limit, output int planned, output logic known);
    known = 1'b1;
    case (name)
      "media_lat_alu": begin bundles_per_step = 1; limit = 1; planned = 1; end   // ALU result to the next bundle
      "media_lat_mac": begin bundles_per_step = 1; limit = 1; planned = 1; end   // accumulation every bundle
      "media_lat_load": begin bundles_per_step = 1; limit = 6; planned = 3; end  // load hit to dependent load
      "media_lat_ext": begin bundles_per_step = 2; limit = 7; planned = 4; end   // MAC, EXT, dependent MAC
      default: begin bundles_per_step = 0; limit = 0; planned = 0; known = 1'b0; end
    endcase
  endtask

  task automatic measure_latency(input string name);
    logic [31:0] cycles;
    logic [31:0] bundles;
    logic [31:0] macs;
    int          bundles_per_step;
    int          limit;
    int          planned;
    logic        known;
    int          step_x100;
    longint      opened_ns;
    longint      closed_ns;

    latency_limits(name, bundles_per_step, limit, planned, known);
    if (!known) begin
      miss($sformatf("case %s: no latency limit is known for it", name));
      return;
    end
    counter_window(name, 0, 60, 0, cycles, bundles, macs, opened_ns, closed_ns);
    if (bundles == 0) begin
      miss($sformatf("case %s: no bundles in the window", name));
      return;
    end
    step_x100 = int'(longint'(cycles) * bundles_per_step * 100 / longint'(bundles));
    $display("case %s: %0d cycles, %0d bundles, %0d.%02d cycles per step (requirement %0d, planned %0d)",
             name, cycles, bundles, step_x100 / 100, step_x100 % 100, limit, planned);

    // The window edges can cut one step at each end, so the bundle count is
    // known to within one step.
    if (longint'(cycles) * bundles_per_step > longint'(limit) * (bundles + bundles_per_step))
      miss($sformatf("case %s: %0d.%02d cycles per dependent step, the requirement allows %0d",
                     name, step_x100 / 100, step_x100 % 100, limit));
    if (longint'(cycles) * bundles_per_step > longint'(planned) * (bundles + bundles_per_step) ||
        longint'(cycles) * bundles_per_step < longint'(planned) * (bundles - bundles_per_step))
      miss($sformatf("case %s: %0d.%02d cycles per dependent step, expected %0d from the pipeline timing",
                     name, step_x100 / 100, step_x100 % 100, planned));
  endtask

  task automatic run_media();
    int measured;
    find_cases("media");
    if (case_names.size() == 0)
      miss($sformatf("no cases of run media in %s", CASE_LIST));
    measured = 0;
    foreach (case_names[i]) begin
      if (starts_with(case_names[i], "media_lat_")) begin
        start_case(case_names[i]);
        if (!case_loaded)
          continue;
        measure_latency(case_names[i]);
        finish_case(case_names[i]);
        measured++;
      end else begin
        run_case(case_names[i]);
      end
    end
    if (measured < 4)
      miss($sformatf("%0d latency cases measured, expected the four loops of the latency requirement", measured));
  endtask

  task automatic expect_status_halt(input string what, input logic [3:0] cause, input logic [31:0] addr);
    logic [31:0] status;
    logic [31:0] halt_addr;
    ring_read(REG_STATUS, status);
    ring_read(REG_HALT_ADDR, halt_addr);
    if (!status[0] || status[7:4] !== cause || halt_addr !== addr)
      miss($sformatf("%s: STATUS %h HALT_ADDR %h, expected halted with cause %0d at %h", what, status, halt_addr, cause, addr));
  endtask

  // ECHO PROGRAM
  // Copies `count` stream words from stream in to stream out, then halts.
  // Returns the address of the HALT bundle.
  task automatic write_echo_program(input logic [31:0] origin, input int count, output logic [31:0] halt_addr);
    asm_pc = origin;
    emit_li(1, count);
    emit(LAST | i_op(LOOP, 0, 1, 1));
    emit_line_start();
    emit(LAST | i_op(SPOP, 1, 0, 0));
    emit(LAST | i_op(SPOP, 2, 0, 1));
    emit(LAST | m_op(SPUSH, 0, 1, 2));
    emit(LAST | i_op(NOP, 0, 0, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
  endtask

  task automatic fill_stream_input(input int count);
    u_source.flush();
    for (int i = 0; i < count; i++)
      u_source.words[i] = {$urandom, $urandom};
    u_source.count = count;
  endtask

  task automatic expect_stream(input int first, input int count);
    u_sink.clear();
    for (int i = 0; i < count; i++)
      u_sink.expected[i] = u_source.words[first + i];
    u_sink.expected_count = count;
  endtask

  // TRAFFIC PROGRAM
  // Long straight code, so every line is an instruction refill, with a store,
  // a data refill and a stream copy in each group.
  task automatic write_traffic_program(input logic [31:0] origin);
    logic [31:0] top;
    asm_pc = origin;
    emit_li(1, 32'h4000);
    emit_li(3, 1);
    top = asm_pc;
    for (int group = 0; group < 150; group++) begin
      emit(LAST | i_op(SPOP, 1, 0, 0));
      emit(LAST | i_op(SPOP, 2, 0, 1));
      emit(LAST | m_op(SPUSH, 0, 1, 2));
      emit(s_op(SW, 3, 1, 0));
      emit(LAST | i_op(ADDI, 1, 1, 8));
      emit(LAST | l_op(LW, 4, 1, 0, 'h200));
      emit(LAST | i_op(ADDI, 3, 3, 1));
    end
    emit(LAST | {4'b0, 6'(JAL), 5'd0, 17'((int'(top) - int'(asm_pc)) / 4)});
  endtask

  // CORE RESET IN MID-TRAFFIC
  localparam logic [31:0] TRAFFIC_ORIGIN = 32'h0000_0800;

  task automatic core_reset_in_traffic(input int point);
    logic [31:0] held [0:5];
    logic [31:0] halt_addr;
    logic [31:0] status;
    longint      start;
    int          first;
    logic        found;
    string       what;

    what = point == 0 ? "core reset in a read burst" : "core reset with a write and a stream word waiting";

    // Traffic from a fresh start
    enter_core_reset();
    clear_memory();
    write_traffic_program(TRAFFIC_ORIGIN);
    fill_stream_input(2000);
    u_source.gap_percent = 20;
    u_sink.clear();
    configure_core(1'b0, TRAFFIC_ORIGIN);
    leave_core_reset();

    start = cycle;
    while ((u_source.taken < 6 || u_sink.count < 3) && cycle - start < HALT_LIMIT)
      @(posedge clk);
    if (u_sink.count < 3) begin
      miss($sformatf("%s: the traffic program moved no stream words", what));
      return;
    end
    snapshot(held);

    // Reset point
    found = 1'b0;
    start = cycle;
    while (!found && cycle - start < 20000) begin
      @(negedge clk);
      if (point == 0)
        found = u_memory.burst_midway && stream_in_valid;
      else
        found = ((m_axi_awvalid && !m_axi_awready) || (m_axi_wvalid && !m_axi_wready)) && stream_out_valid && !stream_out_ready;
    end
    if (!found)
      miss($sformatf("%s: the traffic never reached the reset point", what));
    u_source.gap_percent = 0;
    rst_n = 1'b0;
    $display("%s at cycle %0d: %0d reads and %0d writes open, %0d stream words in, %0d out",
             what, cycle, u_memory.reads_outstanding, u_memory.writes_outstanding, u_source.taken, u_sink.count);
    repeat (CORE_RESET_EDGES) @(posedge clk);

    // Ring during the core reset
    ring_expect(REG_ID, ID_VALUE, {what, ", ID"});
    ring_expect(REG_CTRL, 32'h0, {what, ", CTRL"});
    ring_expect(REG_RESET_VECTOR, TRAFFIC_ORIGIN, {what, ", RESET_VECTOR"});
    ring_read(REG_STATUS, status);
    if (!status[11])
      miss($sformatf("%s: STATUS %h does not show the core in reset", what, status));
    ring_expect(REG_CYCLES, held[0], {what, ", held CYCLES"});
    ring_expect(REG_BUNDLES, held[1], {what, ", held BUNDLES"});

    // Stream out so far must be an exact prefix of stream in
    for (int i = 0; i < u_sink.count; i++)
      if (u_sink.words[i] !== u_source.words[i]) begin
        miss($sformatf("%s: stream word %0d out is %h, expected %h", what, i, u_sink.words[i], u_source.words[i]));
        break;
      end

    // The word on offer through the reset must be the first one copied after it.
    first = u_source.taken;
    if (!stream_in_valid || stream_in_data !== u_source.words[first])
      miss($sformatf("%s: stream in is not offering word %0d through the reset", what, first));
    clear_memory();
    write_echo_program(TRAFFIC_ORIGIN, 16, halt_addr);
    expect_stream(first, 16);

    // Release, with a ring frame in the first cycle after it
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(posedge rst_n);
        ring_expect(REG_RESET_VECTOR, TRAFFIC_ORIGIN, {what, ", RESET_VECTOR in the first cycle after the reset"});
      end
    join
    wait_for_halt(what, HALT_LIMIT, status);
    settle(16);
    expect_status_halt({what, ", copy program after the reset"}, CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 16)
      miss($sformatf("%s: %0d words copied after the reset, expected 16", what, u_sink.count));
  endtask

  // Resets a model case in mid-run, then runs it again from that reset.
  task automatic reset_case_in_traffic(input string name);
    longint start;
    int     writes;
    start_case(name);
    if (!case_loaded)
      return;
    start = cycle;
    writes = u_memory.write_beats;
    while (u_memory.write_beats - writes < 24 && cycle - start < HALT_LIMIT)
      @(posedge clk);
    while (u_memory.reads_outstanding + u_memory.writes_outstanding == 0 && cycle - start < HALT_LIMIT)
      @(negedge clk);
    if (u_memory.write_beats - writes < 24)
      miss($sformatf("case %s: fewer than 24 writes before the reset point", name));
    $display("case %s reset at cycle %0d with %0d reads and %0d writes open",
             name, cycle, u_memory.reads_outstanding, u_memory.writes_outstanding);
    rst_n = 1'b0;
    run_case(name);
  endtask

  task automatic run_reset_core();
    core_reset_in_traffic(0);
    core_reset_in_traffic(1);
    find_cases("reset_core");
    if (case_names.size() == 0)
      miss($sformatf("no cases of run reset_core in %s", CASE_LIST));
    foreach (case_names[i])
      reset_case_in_traffic(case_names[i]);
    run_scan_mode();
  endtask

  // SCAN MODE
  // With scan_mode high every clock gate is on, so a register that is not
  // written still loads the write data of its file. Each register is written
  // once and read back after six filler bundles. In functional mode it must
  // still hold its value, in scan mode the value must be gone. The fillers are
  // {ADDI x0, x0, 0x123; SUBH m15, m15, m15}, so neither write port carries a
  // tested value by then. The program runs twice in a loop and only the warm
  // second pass is judged in scan mode, because I-cache bubbles let D and E1
  // capture stray operands.
  localparam logic [31:0] SCAN_ORIGIN = 32'h0000_1000;
  localparam int MEDIA_COUNT = 16;         // media registers of the specification
  localparam int SCAN_SCRATCH = MEDIA_COUNT - 1;
  localparam int SCAN_CHECKS = 31 + SCAN_SCRATCH;  // x1 to x31, then m0 to m14
  localparam int SCAN_FILLERS = 6;

  function automatic logic [31:0] scan_value(input int check);
    return {8'hC3, 8'(check), ~8'(check), 8'h3C};
  endfunction

  function automatic void emit_li_full(input int rd, input logic [31:0] value);
    logic [31:0] upper;
    upper = (value + 32'h800) >> 12;
    emit(LAST | lui_op(rd, upper[19:0]));
    emit(LAST | i_op(ADDI, rd, rd, value[11:0]));
  endfunction

  task automatic write_scan_program(output logic [31:0] halt_addr);
    clear_memory();
    asm_pc = 0;
    emit(LAST | i_op(HALT, 0, 0, 0));

    asm_pc = SCAN_ORIGIN;
    emit(LAST | i_op(ADDI, 5, 0, 2));
    emit(LAST | i_op(LOOP, 0, 5, SCAN_CHECKS * (4 + 2 * SCAN_FILLERS) / 4));
    emit_line_start();
    for (int check = 0; check < SCAN_CHECKS; check++) begin
      if (check < 31) begin
        emit_li_full(check + 1, scan_value(check));
      end else begin
        emit_li_full(5, scan_value(check));
        emit(LAST | i_op(MTM, check - 31, 5, 0));
      end
      for (int i = 0; i < SCAN_FILLERS; i++) begin
        emit(i_op(ADDI, 0, 0, 'h123));
        emit(LAST | m_op(SUBH, SCAN_SCRATCH, SCAN_SCRATCH, SCAN_SCRATCH));
      end
      if (check < 31) begin
        emit(LAST | i_op(MTM, SCAN_SCRATCH, check + 1, 0));
        emit(LAST | m_op(SPUSH, 0, SCAN_SCRATCH, SCAN_SCRATCH));
      end else begin
        emit(LAST | m_op(SPUSH, 0, check - 31, check - 31));
      end
    end
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
  endtask

  task automatic run_scan_mode();
    logic [31:0] halt_addr;
    logic [31:0] status;
    logic [31:0] counters [0:5];
    logic [31:0] reference [0:5];
    logic [31:0] value;
    int          kept;
    int          bytes;
    longint      start;

    // Functional reference
    enter_core_reset();
    write_scan_program(halt_addr);
    u_source.flush();
    u_sink.clear();
    for (int pass = 0; pass < 2; pass++)
      for (int check = 0; check < SCAN_CHECKS; check++)
        u_sink.expected[pass * SCAN_CHECKS + check] = {2{scan_value(check)}};
    u_sink.expected_count = 2 * SCAN_CHECKS;
    configure_core(1'b0, SCAN_ORIGIN);
    leave_core_reset();
    wait_for_halt("register check in functional mode", HALT_LIMIT, status);
    settle(2 * SCAN_CHECKS);
    expect_status_halt("register check in functional mode", CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 2 * SCAN_CHECKS)
      miss($sformatf("register check in functional mode: %0d stream words, expected %0d", u_sink.count, 2 * SCAN_CHECKS));
    snapshot(reference);

    // Both resets straight from their pins. A ring frame from edge R+1 is taken.
    enter_core_reset();
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (RING_RESET_EDGES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    ring_expect(REG_ID, ID_VALUE, "scan mode: ID in a frame from edge R+1 of the ring reset");
    ring_expect(REG_RESET_VECTOR, 32'h0, "scan mode: RESET_VECTOR after the ring reset");

    // Same program with every clock gate on
    write_scan_program(halt_addr);
    u_sink.clear();
    configure_core(1'b0, SCAN_ORIGIN);
    leave_core_reset();
    wait_for_halt("register check in scan mode", HALT_LIMIT, status);
    settle(2 * SCAN_CHECKS);
    expect_status_halt("register check in scan mode", CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 2 * SCAN_CHECKS)
      miss($sformatf("register check in scan mode: %0d stream words, expected %0d", u_sink.count, 2 * SCAN_CHECKS));
    kept = 0;
    for (int check = 0; check < SCAN_CHECKS && SCAN_CHECKS + check < u_sink.count; check++)
      if (u_sink.words[SCAN_CHECKS + check] === {2{scan_value(check)}}) begin
        kept++;
        if (kept <= 8)
          miss($sformatf("scan mode: %s%0d still holds %h after %0d bundles without a write, expected its clock gate forced on",
                         check < 31 ? "x" : "m", check < 31 ? check + 1 : check - 31, scan_value(check), SCAN_FILLERS));
      end
    $display("scan mode: %0d of %0d registers kept a value through %0d bundles without a write (x1 reads %h)",
             kept, SCAN_CHECKS, SCAN_FILLERS, u_sink.words[SCAN_CHECKS][31:0]);
    snapshot(counters);
    if (counters[1] !== reference[1])
      miss($sformatf("scan mode: BUNDLES %0d, expected the %0d of the functional run", counters[1], reference[1]));

    // Both resets in mid-traffic. The port checkers expect every handshake and
    // ring_out_valid low at the first edge that sees the pin low.
    u_sink.clear();
    u_sink.ready_percent = 0;
    enter_core_reset();
    leave_core_reset();
    start = cycle;
    do
      @(negedge clk);
    while (!(stream_out_valid && m_axi_rready && u_memory.reads_outstanding != 0) && cycle - start < HALT_LIMIT);
    if (!stream_out_valid)
      miss("scan mode: stream out never held a word for the reset in mid-traffic");
    fork
      begin
        u_ring.transact(NODE, 1'b0, REG_ID, 32'h0, value, bytes);
        if (bytes == 6)
          miss("scan mode: a frame cut by the ring reset came out whole");
      end
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RING_RESET_EDGES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);
      end
    join
    u_sink.ready_percent = 100;
    ring_expect(REG_ID, ID_VALUE, "scan mode: ID after a ring reset in mid-frame");

    // Back to functional mode, with the core in reset
    enter_core_reset();
    @(negedge clk);
    scan_mode = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
  endtask

  // RING RESET
  task automatic run_reset_ring();
    logic [31:0] halt_addr;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] earlier [0:5];
    logic [31:0] later [0:5];
    int          bytes;
    int          writes;
    longint      start;

    // Ring reset in mid-frame while the core runs a model case. The second pass
    // halts the core from the ring first, and the ring reset must resume it.
    find_cases("reset_ring");
    if (case_names.size() == 0)
      miss($sformatf("no cases of run reset_ring in %s", CASE_LIST));
    foreach (case_names[i])
      for (int pass = 0; pass < 2; pass++) begin
        start_case(case_names[i]);
        if (!case_loaded)
          continue;
        start = cycle;
        writes = u_memory.write_beats;
        while (u_memory.write_beats - writes < 16 && cycle - start < HALT_LIMIT)
          @(posedge clk);
        if (pass == 1) begin
          ring_write(REG_CTRL, 32'h0000_0001);
          wait_for_halt({case_names[i], " under a ring halt"}, 2000, status);
          if (status[7:4] !== CAUSE_RING)
            miss($sformatf("case %s: cause %0d under a ring halt, expected %0d", case_names[i], status[7:4], CAUSE_RING));
        end
        fork
          begin
            u_ring.transact(NODE, 1'b0, REG_ID, 32'h0, value, bytes);
            if (bytes == 6)
              miss("ring reset in mid-frame: the whole frame came out, expected its tail to be dropped");
          end
          begin
            repeat (4) @(negedge cfg_clk);
            cfg_rst_n = 1'b0;
            repeat (RING_RESET_EDGES) @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
            repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);
          end
        join

        // A frame at edge R+3, the first that the ring takes
        ring_expect(REG_ID, ID_VALUE, "ID in a frame from edge R+3 of the ring reset");
        ring_expect(REG_CTRL, 32'h0, "CTRL after the ring reset");
        ring_expect(REG_RESET_VECTOR, 32'h0, "RESET_VECTOR after the ring reset");
        ring_read(REG_STATUS, status);
        if (status[0] || status[7:4] != 4'd0 || status[10] != 1'b1 || status[11] != 1'b0)
          miss($sformatf("STATUS %h after a ring reset with the core running, expected 00000400 apart from the flags", status));
        finish_case(case_names[i]);
      end

    // Ring reset with the core halted by HALT
    // The halt status returns only after its toggle has crossed the ring's synchronizer,
    // which stays in reset through edge R+2, so the frame at edge R+3 still reads the
    // reset value and a later frame the halt that the core kept.
    expect_status_halt("HALT before a ring reset", CAUSE_HALT_OP, expect_halt_addr);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (RING_RESET_EDGES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);
    ring_read(REG_STATUS, status);
    if ({status[31:10], status[7:0]} !== {22'h1, 8'h00})
      miss($sformatf("STATUS %h in the frame from edge R+3 of a ring reset with the core halted, expected 00000400 apart from the flags",
                     status));
    expect_status_halt("HALT kept through a ring reset", CAUSE_HALT_OP, expect_halt_addr);

    // Ring reset while a snapshot request crosses to the core
    snapshot(earlier);
    fork
      ring_write(REG_SNAPSHOT, 32'h0);
      begin
        repeat (7) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (RING_RESET_EDGES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);
      end
    join
    ring_read(REG_STATUS, status);
    if (!status[10])
      miss($sformatf("ring reset during a snapshot: STATUS %h, expected snapshot ready after the reset", status));
    for (int i = 0; i < 6; i++)
      ring_expect(REG_CYCLES + 7'(i), 32'h0, "counter after a ring reset during a snapshot");
    snapshot(later);
    if (later[0] <= earlier[0])
      miss($sformatf("snapshot after a ring reset: CYCLES %h, expected more than the earlier %h", later[0], earlier[0]));
    for (int i = 1; i < 6; i++)
      if (later[i] !== earlier[i])
        miss($sformatf("snapshot after a ring reset: counter %0d is %h, expected the halted core's %h", i, later[i], earlier[i]));

    // Core reset while the ring reads a held counter
    fork
      begin
        u_ring.transact(NODE, 1'b0, REG_CYCLES, 32'h0, value, bytes);
        if (value !== later[0] || bytes != 6)
          miss($sformatf("core reset during a counter read: CYCLES read %h with %0d bytes, expected the held %h", value, bytes, later[0]));
      end
      begin
        repeat (3) @(posedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    ring_expect(REG_BUNDLES, later[1], "held BUNDLES in core reset");
    ring_expect(REG_CYCLES, later[0], "held CYCLES in core reset");

    // Snapshot during the core reset
    snapshot(earlier);
    for (int i = 0; i < 6; i++)
      if (earlier[i] !== 32'h0)
        miss($sformatf("snapshot in core reset: counter %0d is %h, expected 0", i, earlier[i]));
    clear_memory();
    asm_pc = 0;
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_source.flush();
    u_sink.clear();
    start = cycle;
    leave_core_reset();
    wait_for_halt("halt after a core reset", HALT_LIMIT, status);
    expect_status_halt("halt after a core reset", CAUSE_HALT_OP, halt_addr);
    snapshot(later);
    if (later[0] > cycle - start || later[0] < 256)
      miss($sformatf("CYCLES %0d after a core reset, expected the sweep and at most the %0d cycles since the release",
                     later[0], cycle - start));
    if (later[1] !== 32'd1)
      miss($sformatf("BUNDLES %0d after a core reset and one HALT bundle, expected 1", later[1]));
  endtask

  // INSTRUCTION REFILL ADDRESSES
  logic [31:0] refill_lines [$];

  always @(posedge clk)
    if (rst_n && m_axi_arvalid && m_axi_arready && m_axi_arid == 2'd0)
      refill_lines.push_back(m_axi_araddr);

  // RING REGISTERS
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] halt_addr;
    logic [31:0] first_halt;
    logic [31:0] counters [0:5];
    logic [31:0] again [0:5];
    logic [31:0] body;
    longint      start;
    int          bytes;
    int          issued;
    int          writes;
    logic [6:0]  unused [0:5];
    logic [7:0]  others [0:4];

    unused = '{7'h0C, 7'h0F, 7'h10, 7'h3F, 7'h40, 7'h7F};
    others = '{8'h00, 8'h5C, 8'h5E, 8'hDD, 8'hFF};

    // Register access with the core in reset
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CTRL, 32'h0, "CTRL reset value");
    ring_expect(REG_RESET_VECTOR, 32'h0, "RESET_VECTOR reset value");
    ring_expect(REG_HALT_ADDR, 32'h0, "HALT_ADDR reset value");
    ring_expect(REG_SNAPSHOT, 32'h0, "SNAPSHOT reads 0");
    for (int i = 0; i < 6; i++)
      ring_expect(REG_CYCLES + 7'(i), 32'h0, "counter snapshot reset value");
    ring_read(REG_STATUS, status);
    if (status !== 32'h0000_0C00)
      miss($sformatf("STATUS %h in core reset after power-on, expected 00000c00", status));
    ring_write(REG_CTRL, 32'hFFFF_FFFA);
    ring_expect(REG_CTRL, 32'h0000_0002, "CTRL keeps only its defined bits");
    ring_write(REG_CTRL, 32'h0000_0005);
    ring_expect(REG_CTRL, 32'h0000_0001, "CTRL resume bit reads 0");
    ring_write(REG_CTRL, 32'h0);
    ring_expect(REG_CTRL, 32'h0, "CTRL cleared");
    ring_write(REG_RESET_VECTOR, 32'hFFFF_FFFF);
    ring_expect(REG_RESET_VECTOR, 32'hFFFF_FFFC, "RESET_VECTOR low bits read 0");
    ring_write(REG_RESET_VECTOR, 32'h0000_1003);
    ring_expect(REG_RESET_VECTOR, 32'h0000_1000, "RESET_VECTOR");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_HALT_ADDR, 32'hFFFF_FFFF);
    ring_write(REG_CYCLES, 32'hFFFF_FFFF);
    ring_expect(REG_HALT_ADDR, 32'h0, "HALT_ADDR is read-only");
    ring_expect(REG_CYCLES, 32'h0, "CYCLES is read-only");
    foreach (unused[i]) begin
      ring_write(unused[i], 32'hFFFF_FFFF);
      ring_expect(unused[i], 32'h0, "unused ring address");
    end
    ring_expect(REG_CTRL, 32'h0, "CTRL after writes to other addresses");
    ring_expect(REG_RESET_VECTOR, 32'h0000_1000, "RESET_VECTOR after writes to other addresses");

    // A frame cut short changes nothing
    for (int count = 2; count < 6; count++)
      u_ring.cut_frame(NODE, 1'b1, REG_RESET_VECTOR, 32'h0000_2000, count);
    ring_expect(REG_RESET_VECTOR, 32'h0000_1000, "RESET_VECTOR after frames cut short");

    // Frames back to back
    u_ring.transact_pair(NODE, REG_ID, REG_RESET_VECTOR, value, halt_addr, bytes);
    if (value !== ID_VALUE || halt_addr !== 32'h0000_1000 || bytes != 12)
      miss($sformatf("frames back to back: read %h and %h with %0d bytes out, expected %h, 00001000 and 12",
                     value, halt_addr, bytes, ID_VALUE));

    // Frames for other nodes pass unchanged and change nothing here
    foreach (others[i]) begin
      u_ring.transact(others[i], 1'b1, REG_CTRL, 32'h0000_0003, value, bytes);
      u_ring.transact(others[i], 1'b0, REG_ID, 32'hA5C3_0F96, value, bytes);
      if (bytes != 6)
        miss($sformatf("frame for node %02h: %0d of 6 bytes forwarded", others[i], bytes));
    end
    ring_expect(REG_CTRL, 32'h0, "CTRL after frames for other nodes");

    // The reset vector moves the start address
    clear_memory();
    asm_pc = 0;
    emit(LAST | i_op(HALT, 0, 0, 0));
    asm_pc = 32'h1000;
    emit_marker(32'h77);
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_sink.clear();
    u_sink.expected[0] = 64'h0000_0077_0000_0077;
    u_sink.expected_count = 1;
    ring_write(REG_CTRL, 32'h0000_0001);
    leave_core_reset();
    wait_for_halt("ring halt held through the core reset", HALT_LIMIT, status);
    expect_status_halt("ring halt held through the core reset", CAUSE_RING, 32'h0000_1000);
    snapshot(counters);
    if (counters[1] !== 32'h0 || u_sink.count != 0)
      miss($sformatf("ring halt held through the core reset: %0d bundles and %0d stream words, expected none", counters[1], u_sink.count));
    ring_write(REG_CTRL, 32'h0);
    settle_cycles(50);
    wait_for_halt("start at the reset vector", HALT_LIMIT, status);
    settle(1);
    expect_status_halt("start at the reset vector", CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 1)
      miss($sformatf("start at the reset vector: %0d stream words, expected 1", u_sink.count));
    ring_read(REG_STATUS, status);
    if (status[11:8] !== 4'b0100)
      miss($sformatf("STATUS %h after a clean halt, expected snapshot ready, no flags and the core out of reset", status));

    // Exact counters of a short program
    enter_core_reset();
    clear_memory();
    asm_pc = 0;
    emit(LAST | aclr_op(0));
    emit(mac_op(0, 1, 2));
    emit(LAST | mac_op(4, 1, 2));
    emit(LAST | mac_op(1, 1, 2));
    emit_li(1, 32'h4000);
    emit(LAST | l_op(LW, 2, 1, 0, 0));
    emit(LAST | l_op(LW, 3, 1, 0, 8));
    emit(LAST | l_op(LW, 4, 1, 0, 4));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    configure_core(1'b0, 32'h0);
    u_sink.clear();
    start = cycle;
    leave_core_reset();
    wait_for_halt("counter program", HALT_LIMIT, status);
    expect_status_halt("counter program", CAUSE_HALT_OP, halt_addr);
    snapshot(counters);
    if (counters[0] < 256 || counters[0] > cycle - start)
      miss($sformatf("counter program: CYCLES %0d, expected between the sweep and the %0d cycles since the release", counters[0], cycle - start));
    if (counters[1] !== 32'd8)
      miss($sformatf("counter program: BUNDLES %0d, expected 8", counters[1]));
    if (counters[2] !== 32'd6)
      miss($sformatf("counter program: MACS %0d, expected 6", counters[2]));
    if (counters[3] < 32'd3 || counters[3] > 32'd8)
      miss($sformatf("counter program: IMISSES %0d, expected the 3 lines of code and little prefetch", counters[3]));
    if (counters[4] !== 32'd2)
      miss($sformatf("counter program: DMISSES %0d, expected 2", counters[4]));
    if (counters[5] == 32'd0)
      miss("counter program: STALLS 0 after two data refills");
    snapshot(again);
    if (again[0] <= counters[0])
      miss($sformatf("counter program: CYCLES did not advance between snapshots (%0d, %0d)", counters[0], again[0]));
    for (int i = 1; i < 6; i++)
      if (again[i] !== counters[i])
        miss($sformatf("counter program: counter %0d moved from %0d to %0d while halted", i, counters[i], again[i]));

    // Model case: ring halt inside its loop, then its HALT and a resume
    find_cases("ring");
    if (case_names.size() == 0)
      miss($sformatf("no cases of run ring in %s", CASE_LIST));
    foreach (case_names[i]) begin
      start_case(case_names[i]);
      if (!case_loaded)
        continue;
      start = cycle;
      writes = u_memory.write_beats;
      while (u_memory.write_beats - writes < 20 && cycle - start < HALT_LIMIT)
        @(posedge clk);
      ring_write(REG_CTRL, 32'h0000_0001);
      wait_for_halt({case_names[i], " under a ring halt"}, 2000, status);
      if (status[7:4] !== CAUSE_RING)
        miss($sformatf("case %s: cause %0d under a ring halt, expected %0d", case_names[i], status[7:4], CAUSE_RING));
      snapshot(counters);
      settle_cycles(60);
      snapshot(again);
      if (again[1] !== counters[1])
        miss($sformatf("case %s: BUNDLES moved from %0d to %0d under a ring halt", case_names[i], counters[1], again[1]));
      ring_write(REG_CTRL, 32'h0);
      settle_cycles(50);
      wait_for_halt({case_names[i], " up to its HALT"}, HALT_LIMIT, status);
      if (status[7:4] !== CAUSE_HALT_OP)
        miss($sformatf("case %s: cause %0d at the first stop after the resume, expected %0d", case_names[i], status[7:4], CAUSE_HALT_OP));
      ring_read(REG_HALT_ADDR, first_halt);
      ring_write(REG_CTRL, 32'h0000_0004);
      ring_expect(REG_CTRL, 32'h0, "CTRL after a resume");
      settle_cycles(50);
      finish_case(case_names[i]);
      if (first_halt === expect_halt_addr)
        miss($sformatf("case %s: the first HALT and the last stop are both at %h, so the resume did not move on", case_names[i], first_halt));
    end

    // Ring halt in a loop, then resume
    enter_core_reset();
    clear_memory();
    asm_pc = 0;
    emit(LAST | i_op(ADDI, 1, 0, 0));
    emit(LAST | i_op(ADDI, 2, 0, 150));
    emit(LAST | i_op(LOOP, 0, 2, 1));
    emit_line_start();
    body = asm_pc;
    emit(LAST | i_op(ADDI, 1, 1, 1));
    emit(LAST | i_op(MTM, 1, 1, 0));
    emit(LAST | m_op(SPUSH, 0, 1, 1));
    emit(LAST | i_op(NOP, 0, 0, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_sink.clear();
    for (int i = 0; i < 150; i++)
      u_sink.expected[i] = {32'(i + 1), 32'(i + 1)};
    u_sink.expected_count = 150;
    configure_core(1'b0, 32'h0);
    leave_core_reset();
    start = cycle;
    while (u_sink.count < 10 && cycle - start < HALT_LIMIT)
      @(posedge clk);
    ring_write(REG_CTRL, 32'h0000_0001);
    wait_for_halt("ring halt", 2000, status);
    settle(0);
    ring_read(REG_HALT_ADDR, value);
    snapshot(counters);
    if (status[7:4] !== CAUSE_RING)
      miss($sformatf("ring halt: cause %0d, expected %0d", status[7:4], CAUSE_RING));
    // Bundles issued give the next bundle and the words pushed so far.
    issued = int'(counters[1]) - 3;
    if (value !== body + 32'(4 * (issued % 4)))
      miss($sformatf("ring halt: HALT_ADDR %h after %0d loop bundles, expected %h", value, issued, body + 32'(4 * (issued % 4))));
    if (u_sink.count != (issued + 1) / 4)
      miss($sformatf("ring halt: %0d words pushed after %0d loop bundles, expected %0d", u_sink.count, issued, (issued + 1) / 4));
    if (u_sink.count >= 150)
      miss("ring halt: the loop had finished before the halt");
    settle_cycles(100);
    snapshot(again);
    if (again[1] !== counters[1] || again[2] !== counters[2])
      miss($sformatf("ring halt: BUNDLES moved from %0d to %0d while halted", counters[1], again[1]));
    ring_expect(REG_CTRL, 32'h0000_0001, "CTRL while halted by the ring");
    ring_write(REG_CTRL, 32'h0);
    settle_cycles(50);
    ring_read(REG_STATUS, status);
    if (status[0] || status[7:4] !== CAUSE_RING)
      miss($sformatf("running after a ring resume: STATUS %h, expected bit 0 low and the cause of the last halt (%0d) kept",
                     status, CAUSE_RING));
    wait_for_halt("resume after a ring halt", HALT_LIMIT, status);
    settle(150);
    expect_status_halt("resume after a ring halt", CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 150)
      miss($sformatf("resume after a ring halt: %0d stream words, expected 150", u_sink.count));

    // A fault halt ignores both resumes
    enter_core_reset();
    clear_memory();
    asm_pc = 0;
    emit_li(1, 32'h4002);
    halt_addr = asm_pc;
    emit(LAST | l_op(LW, 2, 1, 0, 0));
    emit_marker(32'hBAD);
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_sink.clear();
    u_sink.expected_count = 0;
    configure_core(1'b0, 32'h0);
    leave_core_reset();
    wait_for_halt("load fault", HALT_LIMIT, status);
    expect_status_halt("load fault", 4'd3, halt_addr);
    ring_write(REG_CTRL, 32'h0000_0004);
    ring_write(REG_CTRL, 32'h0000_0001);
    ring_write(REG_CTRL, 32'h0000_0000);
    settle_cycles(100);
    expect_status_halt("load fault after resume attempts", 4'd3, halt_addr);

    // Sticky flags in STATUS
    enter_core_reset();
    ring_read(REG_STATUS, status);
    if (status[0] || status[7:4] !== 4'd3 || !status[11])
      miss($sformatf("core reset after a load fault: STATUS %h, expected the core in reset and the cause of the last halt (3) kept",
                     status));
    clear_memory();
    asm_pc = 0;
    emit_li(1, 32'h4001);
    emit(LAST | l_op(LW, 2, 1, 1, 0));
    emit_li(3, 32'hF000);
    emit(LAST | s_op(SW, 0, 3, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_sink.clear();
    configure_core(1'b0, 32'h0);
    leave_core_reset();
    wait_for_halt("flags", HALT_LIMIT, status);
    settle(0);
    expect_status_halt("flags", CAUSE_HALT_OP, halt_addr);
    ring_read(REG_STATUS, status);
    if (status[9:8] !== 2'b11)
      miss($sformatf("flags: STATUS %h, expected the NX and write error flags set", status));

    // HALT with the next line still on its way
    // Nothing moves from A into D while the core is halted, so past the HALT the front
    // end keeps at most the eight operations of its buffer, the two lines after the
    // HALT's own, and sends no refill for a third. The refill of the first line is held
    // until the halt shows, so that D is empty when the core stops.
    enter_core_reset();
    clear_memory();
    asm_pc = 0;
    for (int i = 0; i < 3; i++)
      emit(LAST | i_op(NOP, 0, 0, 0));
    first_halt = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    emit(i_op(ADDI, 5, 0, 5));
    emit(i_op(ADDI, 6, 0, 6));
    emit(m_op(SUBH, 14, 14, 14));
    emit(LAST | m_op(SUBH, 15, 15, 15));
    emit_marker(32'h5A);
    emit(LAST | i_op(NOP, 0, 0, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    u_sink.clear();
    u_sink.expected[0] = 64'h0000_005A_0000_005A;
    u_sink.expected_count = 1;
    u_memory.hold_line = first_halt + 32'h4;
    u_memory.hold_on = 1'b1;
    configure_core(1'b0, 32'h0);
    leave_core_reset();
    wait_for_halt("HALT before a held refill", HALT_LIMIT, status);
    expect_status_halt("HALT before a held refill", CAUSE_HALT_OP, first_halt);
    refill_lines.delete();
    u_memory.hold_on = 1'b0;
    settle_cycles(100);
    settle(0);
    foreach (refill_lines[i])
      if (refill_lines[i][31:4] > first_halt[31:4] + 28'd2)
        miss($sformatf("HALT before a held refill: line %h refilled while halted, expected none past %h",
                       refill_lines[i], {first_halt[31:4] + 28'd2, 4'h0}));
    ring_write(REG_CTRL, 32'h0000_0004);
    wait_for_halt("resume after a held refill", HALT_LIMIT, status);
    settle(1);
    expect_status_halt("resume after a held refill", CAUSE_HALT_OP, halt_addr);
    if (u_sink.count != 1)
      miss($sformatf("resume after a held refill: %0d stream words, expected 1", u_sink.count));
  endtask
endmodule
