module stream_source (
  input  logic        clk,
  output logic        valid,
  output logic [63:0] data,
  input  logic        ready
);

  localparam int DEPTH = 4096;

  int          gap_percent = 0;   // chance of leaving a cycle empty
  logic [63:0] words [0:DEPTH-1];
  int          count = 0;
  int          taken = 0;
  logic        flush_request = 1'b0;

  initial begin
    valid = 1'b0;
    data = 64'h0;
    for (int i = 0; i < DEPTH; i++)
      words[i] = 64'h0;
  end

  // Drops the word on offer. Only used while the core is held in reset between cases.
  task automatic flush();
    flush_request = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (flush_request) begin
      count = 0;
      taken = 0;
    end else if (valid && ready) begin
      taken++;
    end

    // A word on offer stays until it is taken, whatever the core does.
    if (flush_request) begin
      valid <= 1'b0;
      flush_request = 1'b0;
    end else if (valid && !ready) begin
      valid <= 1'b1;
    end else if (taken < count && ($urandom % 100) >= gap_percent) begin
      valid <= 1'b1;
      data <= words[taken];
    end else begin
      valid <= 1'b0;
      data <= {$urandom, $urandom};
    end
  end

endmodule
