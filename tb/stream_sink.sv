module stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] data,
  output logic        ready
);

  localparam int DEPTH = 4096;

  int          ready_percent = 100;
  logic [63:0] words [0:DEPTH-1];
  int          count = 0;
  logic [63:0] expected [0:DEPTH-1];
  int          expected_count = -1;  // below zero: not known, nothing compared
  int          miss_count = 0;
  longint      cycle = 0;

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = 64'h0;
  int          steady = 0;           // edges since rst_n was last seen low

  initial begin
    ready = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      words[i] = 64'h0;
      expected[i] = 64'h0;
    end
  end

  function automatic void miss(input string text);
    miss_count++;
    $display("MISS stream out cycle %0d: %s", cycle, text);
  endfunction

  task automatic clear();
    count = 0;
    expected_count = -1;
  endtask

  always @(posedge clk) begin
    cycle++;

    if (rst_n && steady > 0 && last_valid && !last_ready) begin
      if (!valid)
        miss("stream_out_valid fell before the word was taken");
      else if (data !== last_data)
        miss($sformatf("stream_out_data changed from %h to %h while waiting", last_data, data));
    end

    if (valid && ready) begin
      if (expected_count >= 0 && count >= expected_count)
        miss($sformatf("word %0d (%h) is more than the %0d expected", count, data, expected_count));
      else if (expected_count >= 0 && data !== expected[count])
        miss($sformatf("word %0d is %h, expected %h", count, data, expected[count]));
      if (count < DEPTH) begin
        words[count] = data;
        count++;
      end
    end

    ready <= ($urandom % 100) < ready_percent;
    last_valid = valid;
    last_ready = ready;
    last_data = data;
    steady = rst_n ? steady + 1 : 0;
  end

endmodule
