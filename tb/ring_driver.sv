module ring_driver (
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  input  logic       scan_mode,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam logic [7:0] NODE = 8'h5D;
  localparam int REPLIES = 16;

  int miss_count = 0;
  int frame_count = 0;
  int cycle = 0;

  // RESET TRACKING
  // Bytes sampled in reset and at the first three edges after it are dropped. With
  // scan_mode high the reset comes straight from the pin, so none after it is dropped.
  int   reset_edges = 0;
  int   release_edges = 0;
  logic armed = 1'b0;

  // BYTES SAMPLED ONE AND TWO EDGES AGO
  logic       sent_valid [0:1];
  logic [7:0] sent_data [0:1];
  logic       sent_replaced [0:1];
  int         sent_position [0:1];
  int         sent_frame [0:1];
  int         position = 0;
  logic [7:0] frame_node = 8'h00;
  logic       frame_read_here = 1'b0;

  // DRIVEN FRAME AND ITS REPLY
  int          drive_frame = 0;          // tags the bytes now on ring_in
  int          frames_sent = 0;
  logic [31:0] reply_value [0:REPLIES-1];
  int          forwarded [0:REPLIES-1];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int i = 0; i < 2; i++) begin
      sent_valid[i] = 1'b0;
      sent_data[i] = 8'h00;
      sent_replaced[i] = 1'b0;
      sent_position[i] = 0;
      sent_frame[i] = 0;
    end
    for (int i = 0; i < REPLIES; i++) begin
      reply_value[i] = 32'h0;
      forwarded[i] = 0;
    end
  end

  function automatic void miss(input string text);
    miss_count++;
    $display("MISS ring cycle %0d: %s", cycle, text);
  endfunction

  // FORWARDING CHECK
  always @(posedge cfg_clk) begin
    logic taken;
    logic expected_valid;
    int   slot;

    cycle++;

    // Nothing is judged until the first reset has acted. A reset straight from
    // the pin in scan mode drops the bytes in flight at once.
    expected_valid = sent_valid[1] && !(scan_mode && !cfg_rst_n);
    if (armed) begin
      if (ring_out_valid !== expected_valid)
        miss($sformatf("ring_out_valid %0b at %s, expected %0b from the byte sampled two edges earlier", ring_out_valid,
                       cfg_rst_n ? $sformatf("edge R+%0d", release_edges) : $sformatf("edge %0d of the ring reset", reset_edges + 1),
                       expected_valid));
      else if (expected_valid && !sent_replaced[1] && ring_out_data !== sent_data[1])
        miss($sformatf("forwarded byte %02h, expected %02h", ring_out_data, sent_data[1]));
    end
    if (ring_out_valid && sent_valid[1]) begin
      slot = sent_frame[1] % REPLIES;
      forwarded[slot]++;
      if (sent_replaced[1])
        reply_value[slot][8 * (sent_position[1] - 2) +: 8] = ring_out_data;
    end

    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_replaced[1] = sent_replaced[0];
    sent_position[1] = sent_position[0];
    sent_frame[1] = sent_frame[0];

    taken = ring_in_valid && cfg_rst_n && (scan_mode || release_edges >= 3);
    sent_valid[0] = taken;
    sent_data[0] = ring_in_data;
    sent_position[0] = position;
    sent_frame[0] = drive_frame;
    sent_replaced[0] = 1'b0;
    if (taken) begin
      if (position == 0)
        frame_node = ring_in_data;
      if (position == 1)
        frame_read_here = frame_node == NODE && !ring_in_data[7];
      sent_replaced[0] = position >= 2 && frame_read_here;
      position = position == 5 ? 0 : position + 1;
    end else begin
      position = 0;
    end

    if (!cfg_rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 2)
        armed = 1'b1;
    end else begin
      reset_edges = 0;
      if (release_edges < 100)
        release_edges++;
    end
  end

  // FRAMES
  // Bytes change on the falling edge, so the block and the checker both take
  // them at the next rising edge.
  task automatic drive_frame_bytes(input logic [7:0] node, input logic write, input logic [6:0] register,
                                   input logic [31:0] data, input int count, output int serial);
    logic [7:0] frame [0:5];
    frame[0] = node;
    frame[1] = {write, register};
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    frames_sent++;
    serial = frames_sent;
    reply_value[serial % REPLIES] = 32'h0;
    forwarded[serial % REPLIES] = 0;
    drive_frame = serial;
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      @(negedge cfg_clk);
    end
  endtask

  task automatic end_frames();
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    drive_frame = 0;
    repeat (2) @(negedge cfg_clk);
  endtask

  function automatic logic [31:0] reply_of(input int serial, input logic [7:0] node, input logic write, input logic [31:0] data);
    return node == NODE && !write ? reply_value[serial % REPLIES] : data;
  endfunction

  // One frame, then an idle cycle. bytes_out counts the bytes that came out.
  task automatic transact(input logic [7:0] node, input logic write, input logic [6:0] register,
                          input logic [31:0] data, output logic [31:0] reply, output int bytes_out);
    int serial;
    @(negedge cfg_clk);
    drive_frame_bytes(node, write, register, data, 6, serial);
    end_frames();
    reply = reply_of(serial, node, write, data);
    bytes_out = forwarded[serial % REPLIES];
    frame_count++;
  endtask

  // Two frames with no idle cycle between them.
  task automatic transact_pair(input logic [7:0] node, input logic [6:0] first_register, input logic [6:0] second_register,
                               output logic [31:0] first_reply, output logic [31:0] second_reply, output int bytes_out);
    int first;
    int second;
    @(negedge cfg_clk);
    drive_frame_bytes(node, 1'b0, first_register, 32'h0, 6, first);
    drive_frame_bytes(node, 1'b0, second_register, 32'h0, 6, second);
    end_frames();
    first_reply = reply_of(first, node, 1'b0, 32'h0);
    second_reply = reply_of(second, node, 1'b0, 32'h0);
    bytes_out = forwarded[first % REPLIES] + forwarded[second % REPLIES];
    frame_count += 2;
  endtask

  // The first bytes of a frame, then an idle cycle that ends it.
  task automatic cut_frame(input logic [7:0] node, input logic write, input logic [6:0] register,
                           input logic [31:0] data, input int count);
    int serial;
    @(negedge cfg_clk);
    drive_frame_bytes(node, write, register, data, count, serial);
    end_frames();
    frame_count++;
  endtask

endmodule
