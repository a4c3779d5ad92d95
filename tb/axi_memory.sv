module axi_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awlock,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic [3:0]  awqos,
  input  logic        awvalid,
  output logic        awready,

  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,

  output logic [1:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [1:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arlock,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic [3:0]  arqos,
  input  logic        arvalid,
  output logic        arready,

  output logic [1:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  localparam int WORDS = 8192;
  localparam int MAX_WRITES = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // SETTINGS
  int   read_latency = 4;        // address handshake to first data beat
  int   write_latency = 2;       // data and address both taken to response
  int   ready_percent = 100;     // chance of a ready in a cycle
  int   response_percent = 100;  // chance of presenting a due beat or response
  int   aw_hold_cycles = 0;      // AWREADY stays low this long into each address phase
  int   w_hold_cycles = 0;       // WREADY stays low this long into each data phase
  logic reorder = 1'b0;          // interleave the beats of the two IDs at random
  logic late_writes = 1'b0;      // a write reaches memory only with its response
  logic copy_back = 1'b0;
  logic error_region_on = 1'b1;  // 0 turns 0x0000_F000 to 0x0000_FFFF and its aliases into plain memory
  logic mode_change = 1'b0;      // writes of both cache modes may be in flight
  logic        hold_on = 1'b0;   // an instruction refill of hold_line waits while this is set
  logic [31:0] hold_line = 32'h0;

  logic [63:0] words [0:WORDS-1];
  int          miss_count = 0;
  longint      cycle = 0;

  // ACTIVITY, FOR THE SEQUENCER
  int reads_outstanding = 0;
  int writes_outstanding = 0;
  int write_beats = 0;
  int idle_cycles = 0;
  logic burst_midway = 1'b0;     // a two-beat refill has given its first beat

  // READ STATE
  logic [1:0]  read_id [0:3];
  logic [31:0] read_addr [0:3];
  int          read_beats_left [0:3];
  longint      read_due [0:3];
  int          read_count = 0;
  int          presented = -1;     // read whose beat is on the R channel
  int          id_open [0:3];

  // WRITE STATE
  logic [31:0] aw_addr [$];
  logic [1:0]  aw_id [$];
  logic [63:0] w_data [$];
  logic [7:0]  w_strb [$];
  logic [1:0]  b_id [$];
  logic [1:0]  b_resp [$];
  longint      b_due [$];
  logic [31:0] pending_addr [$];
  logic [63:0] pending_data [$];
  logic [7:0]  pending_strb [$];
  int          aw_wait = 0;
  int          w_wait = 0;

  // PREVIOUS CYCLE, FOR STABILITY CHECKS
  logic        last_arvalid = 1'b0;
  logic        last_arready = 1'b0;
  logic [46:0] last_ar = 47'h0;
  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [46:0] last_aw = 47'h0;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [72:0] last_w = 73'h0;
  logic        last_rst_n = 1'b0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = 2'b00;
    bresp = 2'b00;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = 2'b00;
    rdata = 64'h0;
    rresp = 2'b00;
    rlast = 1'b0;
    for (int i = 0; i < WORDS; i++)
      words[i] = 64'h0;
    for (int i = 0; i < 4; i++) begin
      read_id[i] = 2'b00;
      read_addr[i] = 32'h0;
      read_beats_left[i] = 0;
      read_due[i] = 0;
      id_open[i] = 0;
    end
  end

  function automatic void miss(input string text);
    miss_count++;
    $display("MISS axi cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic error_region(input logic [31:0] addr);
    return error_region_on && addr[15:12] == 4'hF;
  endfunction

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic strobe_shape_ok(input logic [7:0] strobe);
    if (copy_back || (mode_change && strobe == 8'hFF))
      return strobe == 8'hFF;
    case (strobe)
      8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
      8'h03, 8'h0C, 8'h30, 8'hC0, 8'h0F, 8'hF0:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic held(input int i);
    return hold_on && read_id[i] == 2'd0 && read_addr[i][31:4] == hold_line[31:4];
  endfunction

  task automatic clear_state();
    read_count = 0;
    presented = -1;
    for (int i = 0; i < 4; i++)
      id_open[i] = 0;
    aw_addr.delete();
    aw_id.delete();
    w_data.delete();
    w_strb.delete();
    b_id.delete();
    b_resp.delete();
    b_due.delete();
    pending_addr.delete();
    pending_data.delete();
    pending_strb.delete();
    aw_wait = 0;
    w_wait = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    burst_midway = 1'b0;
  endtask

  always @(posedge clk) begin
    logic ar_take;
    logic aw_take;
    logic w_take;
    logic r_take;
    logic b_take;
    logic stable;

    cycle++;

    if (!rst_n) begin
      // The fabric port is reset with the core, so every transfer in flight is dropped.
      clear_state();
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      last_rst_n = 1'b0;
      last_arvalid = 1'b0;
      last_awvalid = 1'b0;
      last_wvalid = 1'b0;
      idle_cycles = 0;
    end else begin
      ar_take = arvalid && arready;
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      r_take = rvalid && rready;
      b_take = bvalid && bready;
      stable = last_rst_n;

      // HANDSHAKE STABILITY
      if (stable && last_arvalid && !last_arready) begin
        if (!arvalid)
          miss("arvalid fell before arready");
        else if ({arid, araddr, arlen, arsize, arburst} != last_ar)
          miss("read address changed while waiting for arready");
      end
      if (stable && last_awvalid && !last_awready) begin
        if (!awvalid)
          miss("awvalid fell before awready");
        else if ({awid, awaddr, awlen, awsize, awburst} != last_aw)
          miss("write address changed while waiting for awready");
      end
      if (stable && last_wvalid && !last_wready) begin
        if (!wvalid)
          miss("wvalid fell before wready");
        else if ({wdata, wstrb, wlast} != last_w)
          miss("write data changed while waiting for wready");
      end

      // READ ADDRESS
      if (ar_take) begin
        if (arburst != 2'b01 || arlock != 1'b0 || arcache != 4'b0011 || arprot != 3'b000 || arqos != 4'b0000)
          miss($sformatf("read attributes burst %0d lock %0d cache %h prot %0d qos %0d, expected INCR, 0, 3, 0, 0",
                         arburst, arlock, arcache, arprot, arqos));
        if (arsize != 3'd3)
          miss($sformatf("arsize %0d, expected 3", arsize));
        case (arid)
          2'd0: if (arlen != 8'd1 || araddr[3:0] != 4'h0)
                  miss($sformatf("instruction refill arlen %0d address %h, expected 1 and 16-byte aligned", arlen, araddr));
          2'd1: if (arlen != 8'd0 || araddr[2:0] != 3'h0)
                  miss($sformatf("data refill arlen %0d address %h, expected 0 and 8-byte aligned", arlen, araddr));
          default: miss($sformatf("arid %0d, expected 0 or 1", arid));
        endcase
        if (id_open[arid] != 0)
          miss($sformatf("second read on ID %0d before the first completed", arid));
        if (arid == 2'd1 && (writes_outstanding != 0 || w_data.size() != 0))
          miss($sformatf("data refill at %h sent before every earlier write had its response", araddr));
        if (read_count < 4) begin
          read_id[read_count] = arid;
          read_addr[read_count] = arid == 2'd0 ? {araddr[31:4], 4'h0} : {araddr[31:3], 3'h0};
          read_beats_left[read_count] = int'(arlen) + 1;
          read_due[read_count] = cycle + read_latency;
          read_count++;
        end else begin
          miss("more than four reads outstanding");
        end
        id_open[arid]++;
        reads_outstanding++;
      end

      // READ DATA
      if (r_take) begin
        read_addr[presented] += 8;
        read_beats_left[presented]--;
        if (read_beats_left[presented] == 0) begin
          id_open[read_id[presented]]--;
          reads_outstanding--;
          for (int i = presented; i < read_count - 1; i++) begin
            read_id[i] = read_id[i + 1];
            read_addr[i] = read_addr[i + 1];
            read_beats_left[i] = read_beats_left[i + 1];
            read_due[i] = read_due[i + 1];
          end
          read_count--;
        end
        presented = -1;
      end
      burst_midway = 1'b0;
      for (int i = 0; i < read_count; i++)
        if (read_id[i] == 2'd0 && read_beats_left[i] == 1)
          burst_midway = 1'b1;
      if (rvalid && !r_take) begin
        rvalid <= 1'b1;
      end else begin
        int choice;
        choice = -1;
        if (chance(response_percent))
          for (int i = 0; i < read_count; i++)
            if (read_due[i] <= cycle && !held(i) && (choice < 0 || (reorder && chance(50))))
              choice = i;
        presented = choice;
        if (choice >= 0) begin
          logic [31:0] addr;
          addr = read_addr[choice];
          rvalid <= 1'b1;
          rid <= read_id[choice];
          rlast <= read_beats_left[choice] == 1;
          rresp <= error_region(addr) ? SLVERR : OKAY;
          rdata <= error_region(addr) ? 64'h0 : words[addr[15:3]];
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
          rdata <= {$urandom, $urandom};
          rid <= 2'($urandom);
        end
      end
      arready <= chance(ready_percent);

      // WRITE ADDRESS AND DATA
      if (aw_take) begin
        if (awburst != 2'b01 || awlock != 1'b0 || awcache != 4'b0011 || awprot != 3'b000 || awqos != 4'b0000)
          miss($sformatf("write attributes burst %0d lock %0d cache %h prot %0d qos %0d, expected INCR, 0, 3, 0, 0",
                         awburst, awlock, awcache, awprot, awqos));
        if (awid != 2'd2 || awlen != 8'd0 || awsize != 3'd3 || awaddr[2:0] != 3'h0)
          miss($sformatf("write id %0d len %0d size %0d address %h, expected 2, 0, 3 and 8-byte aligned",
                         awid, awlen, awsize, awaddr));
        aw_addr.push_back(awaddr);
        aw_id.push_back(awid);
        writes_outstanding++;
        if (writes_outstanding > MAX_WRITES)
          miss($sformatf("%0d writes outstanding, at most %0d allowed", writes_outstanding, MAX_WRITES));
      end
      if (w_take) begin
        write_beats++;
        if (!wlast)
          miss("wlast low on a single-beat write");
        if (!strobe_shape_ok(wstrb))
          miss($sformatf("wstrb %h does not match one %s store", wstrb, copy_back ? "line write-back" : "aligned byte, halfword or word"));
        w_data.push_back(wdata);
        w_strb.push_back(wstrb);
        if (w_data.size() > MAX_WRITES)
          miss("more than four write beats ahead of their addresses");
      end
      while (aw_addr.size() != 0 && w_data.size() != 0) begin
        logic [31:0] addr;
        logic [63:0] data;
        logic [7:0]  strobe;
        addr = aw_addr.pop_front();
        data = w_data.pop_front();
        strobe = w_strb.pop_front();
        // AXI orders no read against a write before its response, so reads may still
        // return the old data until then
        if (!error_region(addr) && !late_writes)
          for (int i = 0; i < 8; i++)
            if (strobe[i])
              words[addr[15:3]][8 * i +: 8] = data[8 * i +: 8];
        pending_addr.push_back(addr);
        pending_data.push_back(data);
        pending_strb.push_back(strobe);
        b_id.push_back(aw_id.pop_front());
        b_resp.push_back(error_region(addr) ? SLVERR : OKAY);
        b_due.push_back(cycle + write_latency);
      end

      // WRITE RESPONSE
      if (b_take) begin
        logic [31:0] addr;
        logic [63:0] data;
        logic [7:0]  strobe;
        addr = pending_addr.pop_front();
        data = pending_data.pop_front();
        strobe = pending_strb.pop_front();
        if (!error_region(addr) && late_writes)
          for (int i = 0; i < 8; i++)
            if (strobe[i])
              words[addr[15:3]][8 * i +: 8] = data[8 * i +: 8];
        void'(b_id.pop_front());
        void'(b_resp.pop_front());
        void'(b_due.pop_front());
        writes_outstanding--;
      end
      if (bvalid && !b_take) begin
        bvalid <= 1'b1;
      end else if (b_id.size() != 0 && b_due[0] <= cycle && chance(response_percent)) begin
        bvalid <= 1'b1;
        bid <= b_id[0];
        bresp <= b_resp[0];
      end else begin
        bvalid <= 1'b0;
        bid <= 2'($urandom);
        bresp <= 2'($urandom);
      end

      // READY HOLD-OFF
      aw_wait = awvalid && !aw_take ? aw_wait + 1 : 0;
      w_wait = wvalid && !w_take ? w_wait + 1 : 0;
      awready <= aw_wait >= aw_hold_cycles && chance(ready_percent);
      wready <= w_wait >= w_hold_cycles && chance(ready_percent);

      if (arvalid || awvalid || wvalid || rvalid || bvalid || read_count != 0 || writes_outstanding != 0)
        idle_cycles = 0;
      else
        idle_cycles++;

      last_rst_n = 1'b1;
      last_arvalid = arvalid;
      last_arready = arready;
      last_ar = {arid, araddr, arlen, arsize, arburst};
      last_awvalid = awvalid;
      last_awready = awready;
      last_aw = {awid, awaddr, awlen, awsize, awburst};
      last_wvalid = wvalid;
      last_wready = wready;
      last_w = {wdata, wstrb, wlast};
    end
  end

endmodule
