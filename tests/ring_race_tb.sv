module ring_race_tb;

  // RING REGISTERS AND CODES
  localparam logic [7:0]  NODE = 8'h5D;
  localparam logic [6:0]  REG_CTRL = 7'h01;
  localparam logic [6:0]  REG_RESET_VECTOR = 7'h02;
  localparam logic [6:0]  REG_STATUS = 7'h03;
  localparam logic [6:0]  REG_HALT_ADDR = 7'h04;
  localparam logic [31:0] CTRL_HALT = 32'h1;
  localparam logic [31:0] CTRL_COPY_BACK = 32'h2;
  localparam logic [31:0] CTRL_RESUME = 32'h4;
  localparam logic [3:0]  CAUSE_HALT_OP = 4'd1;
  localparam logic [3:0]  CAUSE_RING = 4'd6;

  // BENCH LIMITS
  localparam int CORE_RESET_EDGES = 10;
  localparam int RING_RESET_EDGES = 8;
  localparam int FIRST_FRAME_EDGES = 2;    // falling cfg_clk edges after a release, so that byte 0 is sampled at edge R+3
  localparam int HALT_WAIT = 20000;
  localparam int FAULT_LIMIT = 8;          // printed per scenario

  // CLOCKS
  localparam real PERIOD_NS = 7.52;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // The ring clock starts out of phase, since the two are asynchronous
  initial begin
    #3.3;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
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

  logic        stream_in_ready;
  logic        stream_out_valid;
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
    .stream_in_valid  (1'b0),
    .stream_in_ready  (stream_in_ready),
    .stream_in_data   (64'h0),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (1'b1),
    .stream_out_data  (stream_out_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // MEMORY AND RING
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

  ring_driver u_ring (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // FAULTS
  string  scenario = "setup";
  string  first_fault = "";
  string  failed_scenarios = "";
  int     fault_count = 0;
  int     scenario_faults = 0;
  int     passes = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  function automatic void fault(input string text);
    fault_count++;
    scenario_faults++;
    if (first_fault == "")
      first_fault = {scenario, ": ", text};
    if (scenario_faults == 1)
      failed_scenarios = {failed_scenarios, failed_scenarios == "" ? "" : ", ", scenario};
    if (scenario_faults <= FAULT_LIMIT)
      $display("FAULT cycle %0d %s: %s", cycle, scenario, text);
  endfunction

  function automatic void begin_scenario(input string name);
    scenario = name;
    scenario_faults = 0;
  endfunction

  // RING NETS ON CLK EDGES
  // The clk copy of the ring reset and the ring controls that reach the core may change
  // only in the time step of a rising clk edge. Scan mode takes the resets straight from
  // their pins, so changes while it is high, or as it switches, are not judged.
  realtime clk_edge_ns = -1.0;
  realtime scan_switch_ns = -1.0;
  int      net_changes = 0;
  int      off_edge_changes = 0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  always @(scan_mode)
    scan_switch_ns = $realtime;

  function automatic void check_on_clk_edge(input string net);
    if (clk_edge_ns < 0.0 || scan_mode || $realtime == scan_switch_ns)
      return;
    net_changes++;
    if ($realtime == clk_edge_ns)
      return;
    off_edge_changes++;
    fault($sformatf("%s changed at %0.3f ns, %0.3f ns after the rising clk edge, expected changes only at a rising clk edge",
                    net, $realtime, $realtime - clk_edge_ns));
  endfunction

  always @(dut.ring_rst_clk_n)
    check_on_clk_edge("dut.ring_rst_clk_n");

  always @(dut.ring_halt)
    check_on_clk_edge("dut.ring_halt");

  always @(dut.ring_resume)
    check_on_clk_edge("dut.ring_resume");

  always @(dut.cfg_copy_back)
    check_on_clk_edge("dut.cfg_copy_back");

  always @(dut.reset_vector)
    check_on_clk_edge("dut.reset_vector");

  // STREAM OUT
  logic [63:0] stream_words [$];

  always @(posedge clk)
    if (rst_n && stream_out_valid)
      stream_words.push_back(stream_out_data);

  // LATE CONFIGURATION
  // Zero-delay simulation brings the configuration synchronizer in together with the halt
  // and resume ones. The mode scenarios hold it back one clk cycle with a force, as a
  // slower path would, since only then can a resume overtake the mode written with it.
  logic [30:0] config_copy;
  logic [30:0] config_late;

  always @(posedge clk) begin
    config_copy <= dut.u_ring_sync.u_config_sync.stage1;
    config_late <= config_copy;
  end

  // OPERATION ENCODING
  localparam logic [31:0] LAST = 32'h8000_0000;

  localparam int NOP = 'h00;
  localparam int ADDI = 'h02;
  localparam int LW = 'h0D;
  localparam int SW = 'h13;
  localparam int MTM = 'h1E;
  localparam int LOOP = 'h21;
  localparam int DCWBI = 'h23;
  localparam int HALT = 'h25;
  localparam int SPUSH = 'h2E;

  function automatic logic [31:0] i_op(input int opcode, input int rd, input int rs1, input int imm);
    return {4'b0, 6'(opcode), 5'(rd), 5'(rs1), 12'(imm)};
  endfunction

  function automatic logic [31:0] lw_op(input int rd, input int rs1, input int imm);
    return {4'b0, 6'(LW), 5'(rd), 5'(rs1), 1'b0, 11'(imm)};
  endfunction

  function automatic logic [31:0] sw_op(input int data, input int base, input int imm);
    return {4'b0, 6'(SW), 5'(data), 5'(base), 12'(imm)};
  endfunction

  function automatic logic [31:0] lui_op(input int rd, input logic [19:0] imm);
    return {4'b0011, 1'b0, 5'(rd), imm};
  endfunction

  function automatic logic [31:0] m_op(input int opcode, input int md, input int ma, input int mb);
    return {4'b0, 6'(opcode), 5'(md), 5'(ma), 5'(mb), 7'b0};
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

  function automatic void emit_nops(input int count);
    for (int i = 0; i < count; i++)
      emit(LAST | i_op(NOP, 0, 0, 0));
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

  function automatic void clear_memory();
    for (int i = 0; i < 8192; i++)
      u_memory.words[i] = 64'h0;
  endfunction

  // RING ACCESS
  task automatic ring_read(input logic [6:0] register, output logic [31:0] value);
    int bytes;
    u_ring.transact(NODE, 1'b0, register, 32'h0, value, bytes);
    if (bytes != 6)
      fault($sformatf("read of ring register %0h: %0d of 6 bytes came back", register, bytes));
  endtask

  task automatic ring_write(input logic [6:0] register, input logic [31:0] value);
    logic [31:0] echo;
    int          bytes;
    u_ring.transact(NODE, 1'b1, register, value, echo, bytes);
    if (bytes != 6)
      fault($sformatf("write of ring register %0h: %0d of 6 bytes came back", register, bytes));
  endtask

  task automatic expect_register(input logic [6:0] register, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(register, value);
    if (value !== expected)
      fault($sformatf("%s: ring register %0h reads %h, expected %h", what, register, value, expected));
  endtask

  task automatic expect_halt_status(input logic [3:0] cause, input logic [31:0] address, input string what);
    logic [31:0] status;
    logic [31:0] halt_addr;
    ring_read(REG_STATUS, status);
    ring_read(REG_HALT_ADDR, halt_addr);
    if (!status[0] || status[11] || status[7:4] !== cause || halt_addr !== address)
      fault($sformatf("%s: STATUS %h HALT_ADDR %h, expected halted with cause %0d at %h", what, status, halt_addr, cause,
                      address));
  endtask

  // Polls STATUS until it shows a halt outside a core reset, and returns the last value read
  task automatic wait_for_halt(input string what, output logic [31:0] status);
    longint start;
    start = cycle;
    status = 32'h0;
    while (cycle - start < HALT_WAIT) begin
      ring_read(REG_STATUS, status);
      if (status[0] && !status[11])
        return;
    end
    fault($sformatf("%s: no halt within %0d cycles, STATUS %h", what, HALT_WAIT, status));
  endtask

  task automatic wait_port_quiet(input int words);
    int waited;
    waited = 0;
    while ((u_memory.idle_cycles < 16 || stream_words.size() < words) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // CORE CONTROL
  // Reset pins change on the falling edge, away from the edge that samples them
  task automatic enter_core_reset(input logic [31:0] ctrl, input logic [31:0] vector);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    u_memory.copy_back = ctrl[1];
    ring_write(REG_CTRL, ctrl);
    ring_write(REG_RESET_VECTOR, vector);
  endtask

  task automatic leave_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RING_RESET_EDGES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);
  endtask

  // Low from a point inside a clk period through three rising cfg_clk edges
  task automatic pulse_ring_reset(input real phase);
    @(posedge clk);
    #(phase * PERIOD_NS);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // SCENARIO: RING RESET BETWEEN CLK EDGES
  // A loop pushes a count to stream out. It is halted from the ring, and the ring reset
  // then falls inside a clk period and must resume it. In the last pass the ring halt is
  // still crossing to the core when the reset falls.
  localparam int          RESET_LOOP_WORDS = 240;
  localparam logic [31:0] RESET_RESULT = 32'h6000;
  localparam real         CROSSING_PHASE = 0.5;

  int ring_halt_rises = 0;

  always @(posedge dut.ring_halt)
    ring_halt_rises++;

  task automatic reset_pass(input real phase, input logic halt_crossing);
    logic [31:0] status;
    logic [31:0] echo;
    longint      start;
    int          words;
    int          rises;
    int          changes;
    int          bytes;

    words = stream_words.size() + 20;
    start = cycle;
    while (stream_words.size() < words && cycle - start < HALT_WAIT)
      @(posedge clk);
    changes = net_changes;
    rises = ring_halt_rises;

    // Ring halt, then the reset
    if (halt_crossing) begin
      fork
        u_ring.transact(NODE, 1'b1, REG_CTRL, CTRL_HALT, echo, bytes);
        begin
          @(posedge dut.ctrl_halt);
          pulse_ring_reset(phase);
        end
      join
      words = stream_words.size();
      if (ring_halt_rises == rises)
        fault("the ring halt never reached the core before the ring reset, so the race was not reached");
    end else begin
      ring_write(REG_CTRL, CTRL_HALT);
      wait_for_halt("ring halt", status);
      if (status[7:4] !== CAUSE_RING) begin
        fault($sformatf("cause %0d under a ring halt, expected %0d, so the loop ended before the halt", status[7:4],
                        CAUSE_RING));
        return;
      end
      wait_port_quiet(0);
      words = stream_words.size();
      pulse_ring_reset(phase);
    end
    repeat (FIRST_FRAME_EDGES) @(negedge cfg_clk);

    // The core runs on
    expect_register(REG_CTRL, 32'h0, "CTRL after the ring reset");
    ring_read(REG_STATUS, status);
    if (status[0])
      fault($sformatf("STATUS %h in the first frame after the ring reset, expected bit 0 low", status));
    repeat (50) @(posedge clk);
    if (stream_words.size() <= words)
      fault($sformatf("%0d stream words after the ring reset, %0d before it, expected the core running again",
                      stream_words.size(), words));
    passes++;
    $display("RUN %s: %0d stream words at the reset, %0d after it, %0d ring net changes on clk edges, ring halt rose %0d times",
             scenario, words, stream_words.size(), net_changes - changes, ring_halt_rises - rises);
  endtask

  task automatic reset_run();
    logic [31:0] halt_addr;
    logic [31:0] status;
    int          wrong;

    begin_scenario("reset between edges, program");
    clear_memory();
    asm_pc = 0;
    emit(LAST | i_op(ADDI, 1, 0, 0));
    emit_li(2, RESET_LOOP_WORDS);
    emit(LAST | i_op(LOOP, 0, 2, 1));
    emit_line_start();
    emit(LAST | i_op(ADDI, 1, 1, 1));
    emit(LAST | i_op(MTM, 1, 1, 0));
    emit(LAST | m_op(SPUSH, 0, 1, 1));
    emit(LAST | i_op(NOP, 0, 0, 0));
    emit_li(20, RESET_RESULT);
    emit(LAST | sw_op(1, 20, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    emit_nops(8);
    enter_core_reset(32'h0, 32'h0);
    stream_words.delete();
    leave_core_reset();

    begin_scenario("reset between edges at 0.3 of a clk period");
    reset_pass(0.3, 1'b0);
    begin_scenario("reset between edges at 0.7 of a clk period");
    reset_pass(0.7, 1'b0);
    begin_scenario("reset between edges with a ring halt crossing");
    reset_pass(CROSSING_PHASE, 1'b1);

    // The loop ends as written
    begin_scenario("reset between edges, end of the program");
    wait_for_halt("final HALT", status);
    wait_port_quiet(RESET_LOOP_WORDS);
    expect_halt_status(CAUSE_HALT_OP, halt_addr, "final HALT");
    wrong = 0;
    foreach (stream_words[i])
      if (stream_words[i] !== {32'(i + 1), 32'(i + 1)})
        wrong++;
    if (stream_words.size() != RESET_LOOP_WORDS || wrong != 0)
      fault($sformatf("%0d stream words, %0d of them out of sequence, expected 1 to %0d in order", stream_words.size(),
                      wrong, RESET_LOOP_WORDS));
    if (peek(RESET_RESULT) !== 32'(RESET_LOOP_WORDS))
      fault($sformatf("memory at %h holds %h, expected the final count %h", RESET_RESULT, peek(RESET_RESULT),
                      32'(RESET_LOOP_WORDS)));
  endtask

  // SCENARIO: MODE AFTER A RESUME
  // The core loads a line clean and halts, from the ring or by HALT. One CTRL write
  // resumes it and selects the other cache mode, and the store to that line after the
  // resume must follow the new mode: held in the line in copy-back, written at once in
  // write-through. A DCWBI and a last resume then bring the line to memory.
  localparam logic [31:0] MODE_LINE = 32'h0000_6040;
  localparam logic [31:0] MODE_OLD = 32'h0DD0_0001;
  localparam logic [31:0] MODE_NEW = 32'h0DD0_0002;
  localparam int          MODE_SPIN = 150;

  task automatic mode_run(input logic from_copy_back, input logic by_ring);
    logic        to_copy_back;
    logic [31:0] body;
    logic [31:0] first_halt;
    logic [31:0] store_halt;
    logic [31:0] halt_addr;
    logic [31:0] status;
    longint      start;
    int          writes;
    string       modes [0:1];

    to_copy_back = !from_copy_back;
    modes[0] = "write-through";
    modes[1] = "copy-back";
    begin_scenario({"mode after resume, ", by_ring ? "ring halt" : "HALT", " from ", modes[from_copy_back], " into ",
                    modes[to_copy_back]});

    // Load, halt, store, halt, write back, halt
    clear_memory();
    poke(MODE_LINE, MODE_OLD);
    asm_pc = 0;
    emit_li(20, MODE_LINE);
    emit_li(5, MODE_NEW);
    emit(LAST | lw_op(1, 20, 0));
    emit(LAST | i_op(MTM, 1, 1, 0));
    emit(LAST | m_op(SPUSH, 0, 1, 1));
    if (by_ring) begin
      emit_li(2, MODE_SPIN);
      emit(LAST | i_op(LOOP, 0, 2, 1));
      emit_line_start();
      body = asm_pc;
      emit(LAST | i_op(ADDI, 6, 6, 1));
      emit_nops(3);
    end else begin
      first_halt = asm_pc;
      emit(LAST | i_op(HALT, 0, 0, 0));
    end
    emit(LAST | sw_op(5, 20, 0));
    store_halt = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    emit(LAST | i_op(DCWBI, 0, 20, 0));
    halt_addr = asm_pc;
    emit(LAST | i_op(HALT, 0, 0, 0));
    emit_nops(8);
    enter_core_reset(from_copy_back ? CTRL_COPY_BACK : 32'h0, 32'h0);
    u_memory.copy_back = 1'b0;
    u_memory.mode_change = 1'b1;
    stream_words.delete();
    leave_core_reset();

    // Halt with the line clean
    if (by_ring) begin
      start = cycle;
      while (stream_words.size() < 1 && cycle - start < HALT_WAIT)
        @(posedge clk);
      ring_write(REG_CTRL, {30'h0, from_copy_back, 1'b1});
      wait_for_halt("ring halt in the loop", status);
      ring_read(REG_HALT_ADDR, first_halt);
      if (status[7:4] !== CAUSE_RING || first_halt < body || first_halt > body + 32'hC) begin
        fault($sformatf("cause %0d at %h, expected a ring halt in the loop at %h", status[7:4], first_halt, body));
        u_memory.mode_change = 1'b0;
        return;
      end
    end else begin
      wait_for_halt("first HALT", status);
      expect_halt_status(CAUSE_HALT_OP, first_halt, "first HALT");
    end
    wait_port_quiet(1);
    if (stream_words.size() != 1 || stream_words[0] !== {MODE_OLD, MODE_OLD})
      fault($sformatf("%0d stream words, the first %h, expected one with the loaded word %h", stream_words.size(),
                      stream_words.size() != 0 ? stream_words[0] : 64'h0, MODE_OLD));
    writes = u_memory.write_beats;

    // Resume and mode change in one write, with the mode one cycle late
    force dut.u_ring_sync.config_synced = config_late;
    ring_write(REG_CTRL, {29'h0, !by_ring, to_copy_back, 1'b0});
    wait_for_halt("store after the resume", status);
    wait_port_quiet(1);
    release dut.u_ring_sync.config_synced;
    expect_halt_status(CAUSE_HALT_OP, store_halt, "store after the resume");
    if (to_copy_back && (peek(MODE_LINE) !== MODE_OLD || u_memory.write_beats != writes))
      fault($sformatf("memory holds %h after the store with %0d writes, expected %h and no write before a write-back",
                      peek(MODE_LINE), u_memory.write_beats - writes, MODE_OLD));
    if (!to_copy_back && (peek(MODE_LINE) !== MODE_NEW || u_memory.write_beats != writes + 1))
      fault($sformatf("memory holds %h after the store with %0d writes, expected %h written through in one write",
                      peek(MODE_LINE), u_memory.write_beats - writes, MODE_NEW));

    // Write back
    ring_write(REG_CTRL, CTRL_RESUME | (to_copy_back ? CTRL_COPY_BACK : 32'h0));
    wait_for_halt("write-back", status);
    wait_port_quiet(1);
    expect_halt_status(CAUSE_HALT_OP, halt_addr, "write-back");
    if (peek(MODE_LINE) !== MODE_NEW)
      fault($sformatf("memory holds %h after the DCWBI, expected %h", peek(MODE_LINE), MODE_NEW));
    passes++;
    $display("RUN %s: %0d writes from the resume to the DCWBI", scenario, u_memory.write_beats - writes);
    u_memory.mode_change = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    string only;

    if (!$value$plusargs("scenario=%s", only))
      only = "all";
    u_memory.response_percent = 100;
    power_on();

    if (only == "all" || only == "reset")
      reset_run();

    if (only == "all" || only == "mode") begin
      mode_run(1'b0, 1'b1);
      mode_run(1'b1, 1'b1);
      mode_run(1'b0, 1'b0);
      mode_run(1'b1, 1'b0);
    end

    // VERDICT
    begin_scenario("models");
    if (u_memory.miss_count + u_ring.miss_count != 0)
      fault($sformatf("%0d protocol misses from the memory and ring models", u_memory.miss_count + u_ring.miss_count));
    $display("SUMMARY %0d passes, %0d clk cycles, %0d ring net changes on clk edges, %0d away from them",
             passes, cycle, net_changes - off_edge_changes, off_edge_changes);
    if (fault_count == 0)
      $display("PASS ring_race");
    else
      $display("FAIL ring_race  %s (%0d faults, in %s)", first_fault, fault_count, failed_scenarios);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    begin_scenario("watchdog");
    fault("more than 2 ms of simulated time");
    $display("FAIL ring_race  %s (%0d faults, in %s)", first_fault, fault_count, failed_scenarios);
    $finish;
  end

endmodule
